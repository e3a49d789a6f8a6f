signoff-7: make signoff from a clean checkout at six contexts
=============================================================

``make signoff SIGNOFF_FLAGS=--record`` in a fresh clone of commit ``f752b73``, with an empty build folder:
synthesis, every stage of the flow to GDS with the outline fixed since the RTL freeze, the views, then
``signoff run signoff/cfl.toml`` at 6 jobs, then the project's own checks. It took 51 minutes, with CI running
beside it for 8 of them. An earlier clean run of commit ``4422fdf`` was stopped in the sign-off when the slot
run gained its load-phase sweep, and decided nothing.

.. code-block:: text

   PASS  lock, size, structure, design, placement, grid, equiv, crossings, bench, lvs, parasitics,
         electrical, slack, corners, coverage, power, macros, ir, rtl, exceptions, constrained, clocks, sdc,
         routing, gatesim, drc, mutants, goals
   SIGNOFF PASS cfl: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   signoff: 0 of 7 steps failed

The floorplan stage reported that the netlist alone gives the fixed core, 195.426 x 150.120 um, and the final
DEF came out byte for byte equal to route-4's. Every figure of the report equals signoff-6's (setup +30.9 ps
at SS, hold +3.3 ps at FF, 0.46% drop at 62.4 mW, coverage 100% and 100%, mutants 29 of 30 and 20 of 20), so
``runs/signoff.csv`` is unchanged. The bench now includes the slot run's sweep of 42 load delays, which passed.

The own checks of the same run:

.. code-block:: text

   PASS floorplan
   utilization: core 195.426 x 150.120 um (1.302 to 1), 55.05% used          (placed design)
   rf_distance: 1512 flops, largest distance 38.1 um, limit 40 um             (routed design)
   vt_mix: 64778 cells, LVT 59720, SLVT 5058 (7.8%), RVT 0                    (routed design)
   insertion_delay: clk_core mean 343.2 ps over 12473 registers (band 335.0 to 350.0), latest 371.4
   insertion_delay: clk_core 6 SRAM clock pins, earliest 340.1, latest 343.9
   insertion_delay: clk_core 333 port registers, the farthest -3.3 ps from the mean (limit 30.0)
   insertion_delay: clk_cfg mean 413.3 ps over 130 registers (band 405.0 to 420.0), latest 414.4
   SCAN 8 chains, 2042 clk_core cycles of 10.0 ns, 0 failed
   RESET at cycle 256: seg_ready 1, seg_slot_ready 00111111, vtx_valid 0, scan_out 00000000

The same commit passed ``.ci/run`` in another fresh clone with an empty HOME: 5 of 5 steps in 8 minutes.
