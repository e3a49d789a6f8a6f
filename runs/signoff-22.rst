signoff-22: release 1.5 from a clean checkout, both parts
=========================================================

A clean clone of ``ba3f4fb`` beside the locked files, with ``build/`` a link to an empty folder, ran ``make signoff
SIGNOFF_FLAGS=--release`` in 86 minutes. It built the six-context part from synthesis to GDS and its views, ran
the whole sign-off of ``signoff/cfl_1g.toml`` and ``signoff/cfl.toml`` and the part's 19 project checks, and then
did the same for the eight-context part with ``signoff/cfl8.toml`` and its 18. Every sign-off was at 6 jobs, the
flow at 8 threads. The SRAMs have a typical view only, so timing through them, power and drop are estimates.

.. code-block:: text

   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF PASS cfl_1g: 31 passed; not applicable: frozen, antenna, levels
   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF PASS cfl: 31 passed; not applicable: frozen, antenna, levels
   signoff cfl: 0 of 21 steps failed
   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF PASS cfl8: 31 passed; not applicable: frozen, antenna, levels
   signoff cfl8: 0 of 19 steps failed
   signoff: 0 of 2 parts failed

The six-context part's views, GDS, netlist and SPEF equal release 1.3's byte for byte (GDS ``5a760bb5...``,
netlist ``1ed9a5e2...``, SPEF ``124c63ca...``), so its figures are signoff-16's and signoff-20's, although every
stage ran its changed scripts: the settings that the eight-context part adds are empty in its file.

The eight-context part's layout equals layout-9-6 of the working tree byte for byte (GDS ``c4cfd82c...``, netlist
``c78cec34...``, SPEF ``3f427cd7...``), and every figure of its report equals signoff-21's:

.. code-block:: text

   figures: bench_step_rate_pct=100 bench_cycles=4022 synth_cells=57529 die_area_um2=38658 cell_area_um2=11100
     wire_length_um=5.2169e+05 power_mw=68.339 period_ns=1.176 setup_slack_ns=0.030942 hold_slack_ns=0.011404
     logic_power_mw=14.812
   insertion_delay: clk_core mean 343.3 ps over 14698 registers (band 335.0 to 350.0), earliest 200.1, latest 351.7
   rf_distance: 2016 flops (224 by port B), 224 port A registers, largest distance 37.0 um
   vt_mix: 68774 cells, LVT 62711, SLVT 6063 (8.8%), RVT 0
   spare_area: 133.6 um2, 1.22% of the 10966.1 um2 of placed cells, limits 1% to 2%
   spare_reach: 21.52 um from the site at (148.743, 154.845) um to cluster 73, over 1994 rows of 1697016 sites, limit 25 um
   hold_cause: 1315 of 5188 buffers sit on ends that would meet hold without their skew, 62 of them between free and gated registers

No check of the sign-off flagged a spare cell, so ``signoff/cfl8.toml`` lists none. The hand-off reports of the
eight-context part (``handoff/cfl8/*.rpt``) were written by ``make PART=cfl8 handoff_reports`` in the same
checkout after the run. Not run here: the extra drc draws and the dry run, which ran afterwards on the same GDS
and database with their own ``--out`` and copy.
