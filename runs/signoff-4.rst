signoff-4: the whole sign-off of route-3
========================================

The layout of route-3 (commit ``c21bf56``) judged by ``signoff run signoff/cfl.toml -j 8 --record`` (36
minutes). Every check that applies passed. The verdict was FAIL on one item alone: the pending list still held
the row ``cfl:record``, which the run read before it wrote ``runs/signoff.csv``, so the record check failed on a
row under which nothing failed. The row is gone, and the file it wrote is committed.

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   N/A   frozen       the configuration freezes nothing
   N/A   rebuilt      no [[rebuilt]] view is listed
   PASS  size         2 of 2 items passed, 77 s
   N/A   antenna      the kit has no antenna rules
   PASS  structure    7 of 7 items passed, 93 s
   PASS  design       14 of 14 items passed, 108 s
   PASS  bench        15 of 15 items passed, 140 s
   PASS  coverage     3 of 3 items passed, 221 s
   PASS  crossings    3 of 3 items passed, 247 s
   PASS  equiv        6 of 6 items passed, 498 s
   PASS  placement    4 of 4 items passed, 553 s
   PASS  grid         7 of 7 items passed, 578 s
   PASS  parasitics   3 of 3 items passed, 596 s
   PASS  electrical   13 of 13 items passed, 597 s
   PASS  slack        36 of 36 items passed, 600 s
   PASS  corners      11 of 11 items passed, 600 s
   PASS  lvs          7 of 7 items passed, 645 s
   PASS  power        3 of 3 items passed, 1113 s
   PASS  rtl          7 of 7 items passed, 1357 s
   PASS  routing      6 of 6 items passed, 1453 s
   PASS  macros       11 of 11 items passed, 1470 s
   PASS  ir           2 of 2 items passed, 1610 s
   PASS  gatesim      24 of 24 items passed, 1833 s
   PASS  exceptions   3 of 3 items passed, 1915 s
   PASS  clocks       16 of 16 items passed, 1916 s
   PASS  constrained  19 of 19 items passed, 1916 s
   PASS  sdc          20 of 20 items passed, 1917 s
   PASS  mutants      2 of 2 items passed, 2021 s
   PASS  drc          3 of 3 items passed, 2126 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        1 of 1 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   FAIL  record       0 of 1 items passed, 0 s
   SIGNOFF FAIL cfl (not signed off): 28 passed; failed: record; not applicable: frozen, antenna, rebuilt, levels
           fail pending/*: nothing fails under the pending row cfl:record: remove the row
           note: 16 figures were written to runs/signoff.csv, not compared

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - setup slack, func, SS / TT / FF
     - +46.2 / +310.2 / +362.5 ps
   * - hold slack, func, SS / TT / FF
     - +23.1 / +12.0 / +7.0 ps
   * - setup slack, shift, SS
     - +560.1 ps
   * - mean register arrival at SS, ``clk_core`` / ``clk_cfg``
     - 344.1 / 412.4 ps
   * - port registers against the mean, worst
     - 9.2 ps
   * - clock slew at TT, worst
     - 25.9 ps (limit 60)
   * - power on the sustained workload, TT
     - 76.2 mW, of which 48 mW is the SRAMs' budget (estimate)
   * - static drop, worse rail
     - 4.2 mV, 0.60% (estimate)
   * - cells (buffers and ties aside) / placed cells
     - 58,402 / 74,325
   * - core utilization, routed
     - 58.0%
   * - DRC markers beyond a stock block's / stock markers
     - 0 / 62,756
   * - coverage, lines / branches
     - 100% / 99.6%
   * - mutants caught, all / control
     - 29 of 30 / 20 of 20

``rtl`` passed once the divider's stage registers were packed (signoff-3). ``gatesim`` ran every testbench run on
the synthesized and on the final netlist from three random starts and from all ones. The static drop is fed
over the block's 45 M9 strap pins of each rail, which is the block's own share; the chip's grid adds its own.
