eco-2: release 1.6 on the six-context part, new cells in free sites
===================================================================

The six-context part has no spares, so it takes ``STATUS[11]`` and ``ID`` 0x0CF10102 as an ECO of release
1.5's routed database, which is release 1.3's layout, rebuilt from commit ``ba3f4fb`` in ``build/base``
(``13_final.odb``, md5 ``6217cf54``) with release 1.5's GDS, netlist and SPEF sums. The stage
``flow/eco_change.tcl`` ran as ``make PART=cfl change`` at commit ``6145925`` on ``eco/loop_flag/cfl.tcl``.

The base was synthesized apart from the eight-context part's, so the patch names other nets, each traced to
the address, strobe and phase flops, and the base has ``loop_removed`` only as its flop's QN, so one inverter
more: 13 gates and 2 flops. Net names of the synthesized netlist can't be trusted in the routed one: one of them
(``_019011_``) holds the inverse there.

What the stage did
------------------

::

  new cells: 15, of them 0 from hold and slew repair
  u_regs.flag_clear\[3\]$_DFF_P_ on clknet_leaf_4__013593_ (clk_cfg, 21 sinks before), 5.0 um from its buffer
  u_regs.flag\[3\]$_DFF_P_ on clknet_leaf_48_clk_core (clk_core, 22 sinks before), 7.9 um from its buffer
  u_regs.flag_clear\[3\]$_DFF_P_ into chain 7 at 67, from u_regs.s_axi_rdata\[19\] ahead of u_regs.depth_limit\[4\]
  u_regs.flag\[3\]$_DFF_P_ into chain 1 at 21, from u_regs.vertices\[10\] ahead of u_regs.vertices\[13\]
  fillers removed: 71, placed: 11
  nets routed again: 31
  lines in the router's DRC report of the whole layout: 0

Each new cell lies 0.1 to 1.4 um from the place that its pins give it, in the register slave's corner. The
nets routed again include the two clock leaves, the phase net behind a timing repair inverter (52 loads) and one
scan enable net. No base cell other than fill differs in master, place or orientation.

.. list-table::
   :header-rows: 1

   * - Worst slack of the stage (ps)
     - Base
     - ECO
     - Through the new cells
   * - setup at SS, 1 GHz
     - +30.21
     - +30.21
     - +226.52
   * - hold at SS
     - +26.94
     - +26.94
     - +38.19
   * - setup at FF
     - +184.53
     - +184.54
     - +555.23
   * - hold at FF
     - +12.85
     - +12.85
     - +13.67

The least hold through the new cells is the new scan hop ``vertices[10]`` to ``flag[3]/SI``, 1.7 ps above the
stage's repair margin of 12 ps, so no hold buffer was needed. A trial with the margin raised to 20 ps added six
hold buffers on new nets alone and left every base cell as it was, which exercised the repair path once.

Checks on the change
--------------------

- Scan shift, scan capture (12,632 chain flops and 2 held registers matched by name, 0 wrong) and reset state
  passed on the ECO's netlist and chain report.
- ``change_case``: a register of the base moved by one site fails the stage, as it must.
- A trial of ``frozen`` failed ``clock_tree`` on the two new flops alone, so they are listed under ``except``
  with the reason, and ``placement`` passed with the fill that gave way.
- Layer-by-layer comparison with the base's GDS: 97 cell placements differ (the new cells and the fill round
  them), so every layer of those cells changes; shapes and vias differ on M1 to M7 and V1 to V6, in 21 drc
  windows. The six-context part of release 1.6 is therefore a new base.
- Views: the LEF and both SDC files equal release 1.5's (release 1.3's) byte for byte; the port arcs of both
  Liberty views move by fractions of a picosecond.
