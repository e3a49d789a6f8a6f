signoff-20: release 1.4 from a clean checkout, both parts
=========================================================

A clean clone of ``a392183`` beside the locked files, with ``build/`` a link to an empty folder, ran ``make signoff
SIGNOFF_FLAGS=--release`` in 88 minutes. It built the six-context part from synthesis to GDS and its views, ran
the whole sign-off of ``signoff/cfl_1g.toml`` and ``signoff/cfl.toml`` and the part's 19 project checks, and then
did the same for the eight-context part with ``signoff/cfl8.toml`` and its 16. Every sign-off was at 6 jobs, the
flow at 8 threads. The SRAMs have a typical view only, so timing through them, power and drop are estimates.

.. code-block:: text

   PASS  faults       11 of 11 items passed, 119 s
   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF PASS cfl_1g: 31 passed; not applicable: frozen, antenna, levels
   PASS  goals        6 of 6 items passed, 0 s
   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF PASS cfl: 31 passed; not applicable: frozen, antenna, levels
   signoff cfl: 0 of 21 steps failed
   PASS  goals        6 of 6 items passed, 0 s
   PASS  faults       11 of 11 items passed, 152 s
   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF PASS cfl8: 31 passed; not applicable: frozen, antenna, levels
   signoff cfl8: 0 of 17 steps failed
   signoff: 0 of 2 parts failed

The six-context part's layout, views, GDS, netlist and SPEF equal release 1.3's byte for byte (GDS
``5a760bb5...``, netlist ``1ed9a5e2...``, SPEF ``124c63ca...``), and its figures equal signoff-16's: setup
+37.1 ps at 1 GHz and +213.1 ps at 850 MHz at SS, hold +12.6 ps at FF. Its planted faults, now in
``six_context.toml``, were caught 11 of 11 in each grade, and ``check_lockstep`` held every port to release 1.1's
RTL.

The eight-context part's layout equals layout-8-3 of the working tree byte for byte (GDS ``971dedd0...``, netlist
``ccd6f2fd...``, SPEF ``731795f0...``), so the recorded figures of signoff-19 held:

.. code-block:: text

   figures: bench_step_rate_pct=100 bench_cycles=4022 synth_cells=57529 die_area_um2=38658 cell_area_um2=11061
     wire_length_um=5.1141e+05 power_mw=68.132 period_ns=1.176 setup_slack_ns=0.038149 hold_slack_ns=0.011914
     logic_power_mw=14.602
   insertion_delay: clk_core mean 347.1 ps over 14549 registers (band 335.0 to 350.0), earliest 154.4, latest 360.3
   rf_distance: 2016 flops (224 by port B), 224 port A registers, largest distance 36.9 um
   vt_mix: 68661 cells, LVT 63986, SLVT 4675 (6.8%), RVT 0
   hold_cause: 1383 of 6365 buffers sit on ends that would meet hold without their skew, 100 of them between free and gated registers

The hand-off reports of the eight-context part (``handoff/cfl8/*.rpt``) were written by ``make PART=cfl8
handoff_reports`` in the same checkout after the run. The six-context part's reports in ``handoff/`` stay those
of signoff-16, on the same layout. Not run here: extra drc draws (hand-off notes, section The eight-context
part), which ran afterwards on the same GDS with their own ``--out``.
