signoff-8: the closure layout with scan enable and capture timed
================================================================

``make signoff_run SIGNOFF_FLAGS=--record`` on the layout of route-5 in the working checkout of commit
``ce4da2f`` with the hand-off views, the drop-in check and the rebuilt entries that the next commit holds:
the whole ``signoff run`` at 6 jobs, 48 minutes. The project's own checks ran on the same layout beside it.

.. code-block:: text

   PASS  lock, rebuilt, size, structure, design, crossings, grid, equiv, lvs, placement, electrical, macros,
         parasitics, corners, slack, coverage, bench, rtl, routing, power, exceptions, constrained, clocks,
         sdc, gatesim, ir, mutants, drc, goals, faults
   PASS  faults       8 of 8 items passed, 300 s
   N/A   record       16 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS cfl: 30 passed; not applicable: frozen, antenna, levels, record

Mode ``shift`` now leaves ``scan_en`` free, and its setup and hold passed at every corner (+537.9 ps and
+25.9 ps at SS, +568.0 ps and +10.2 ps at FF). The ``rebuilt`` check found the four committed views equal to
the built ones, and the ``faults`` check caught all eight planted faults. ``runs/signoff.csv`` took the new
figures: setup +62.0 ps at SS, hold +10.2 ps at FF, 9,682.7 um2 of cells, 62.22 mW, 420 mm of wire, 64,789
timed endpoints and 5 exceptions (the shift mode's case analysis on ``scan_en`` is gone).

Own checks on the same layout:

.. code-block:: text

   PASS floorplan, utilization, rf_distance (36.8 um), vt_mix
   insertion_delay: clk_core mean 343.8 ps over 12473 registers (band 335.0 to 350.0), latest 360.0
   insertion_delay: clk_core 6 SRAM clock pins, earliest 327.1, latest 331.9
   insertion_delay: clk_cfg mean 410.1 ps over 130 registers (band 405.0 to 420.0)
   PASS check_scan_shift, check_scan_capture (7 patterns, 0 faults), check_reset_state
   check_sim_cases: all 6 bad cases fail as they must
   PASS check_dropin (layout, SS, FF); check_dropin_cases: both fail as they must

The run before it on trial D's layout (route-5) failed ``crossings``, whose reset entry named mode ``func``
alone, and ``record``, and that layout's register file distance reached 41.6 um.
