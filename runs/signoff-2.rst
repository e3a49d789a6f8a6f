signoff-2: the second whole sign-off, stopped before its end
============================================================

The layout of commit ``d984834`` (``cfg_sync``'s own port register, port buffers, the scan enable tree's new
names, the scan outputs gated with ``scan_en``), judged by ``signoff run signoff/cfl.toml -j 6 --record``. The
run was stopped after 37 minutes, before drc, gatesim, mutants and record had ended, because the project's own
scan shift simulation had by then found a fault in the same layout (chain 7 unknown, see route-2) that needed a
new layout anyway.

What it had judged:

.. code-block:: text

   PASS  lock, size, design, bench, placement, coverage, grid, equiv, lvs, parasitics, corners, slack,
         power, macros, ir, exceptions, constrained, clocks, sdc, routing
   FAIL  structure    unread_input: 8 unread inputs not listed under [[allow]] what = "unread_input":
                      s_axi_araddr[0], s_axi_araddr[1], s_axi_awaddr[0], s_axi_awaddr[1], s_axi_wdata[28] and 3 more
                      listed: 8 [[allow]] names that match no finding: constant_output scan_out[0], ...
   FAIL  crossings    other/rst_core_n: matches no crossing that an earlier entry has not taken
                      (mode shift only shifts scan chains, and was not searched)
   FAIL  electrical   port_buffers: 8 ports meet logic with no buffer or pad between: scan_out[0], ...
   FAIL  rtl          registers: 52 of 14649 registers' next states differ from the RTL:
                      u_divide_snap.stage_negative[0][0], u_divide_snap.stage_overflow[0][0],
                      u_divide_snap.vertex_x[0], ...

``clocks`` now passed: with ``cfg_sync``'s own port register no port register is far from the mean.

Fixes that followed: the unread address bits 1 and 0 and data bits 31 to 28 are listed with their reason, the
constant-output entry for the scan outputs (which the check does not report) and the crossing entry for mode
``shift`` are gone, and each scan output gets a buffer of its own. The ``rtl`` item was traced in signoff-3.
