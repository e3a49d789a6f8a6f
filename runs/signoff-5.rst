signoff-5: make signoff from a clean checkout
=============================================

``make signoff`` in a fresh clone of commit ``ce91b2d``, with an empty build folder: synthesis, every stage of
the flow to GDS and the views (13 minutes), then ``signoff run signoff/cfl.toml`` at 6 jobs (47 minutes), then
the project's own checks. The layout came out identical to route-3, and every figure equal to signoff-4's.

.. code-block:: text

   PASS  size, structure, design, bench, placement, grid, crossings, coverage, lvs, macros, electrical,
         equiv, parasitics, corners, slack, power, rtl, ir, routing, exceptions, constrained, clocks, sdc,
         gatesim, mutants, drc, goals
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS cfl: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults

``lock`` was not applicable only because the clone had no copy of the locked limits' source beside it; in the
project's own checkout it passes (signoff-4, CI).

The own checks of the same run:

.. code-block:: text

   PASS floorplan
   utilization: core 216.000 x 166.320 um (1.299 to 1), 54.90% used          (placed design)
   rf_distance: 2016 flops, largest distance 35.9 um, limit 40 um             (routed design)
   vt_mix: 74325 cells, LVT 69551, SLVT 4774 (6.4%), RVT 0                    (routed design)
   insertion_delay: clk_core mean 344.1 ps over 14515 registers (band 335.0 to 350.0), latest 368.0
   insertion_delay: clk_core 333 port registers, the farthest -5.8 ps from the mean (limit 30.0)
   insertion_delay: clk_cfg mean 412.4 ps over 130 registers (band 405.0 to 420.0), latest 413.3
   SCAN 8 chains, 2333 clk_core cycles of 10.0 ns, 0 failed
   RESET 23 of 23 control outputs known from the release to cycle 256
   signoff: 0 of 7 steps failed

The whole target took 64 minutes on 15 cores. This is the N = 8 trial: the chosen N = 6 design has not been
built (run record synth-1).
