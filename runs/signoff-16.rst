signoff-16: release 1.3 from a clean checkout, both grades, with the release bars
==================================================================================

``make signoff SIGNOFF_FLAGS=--release`` in a fresh clone of commit ``f6035db``, beside the locked files and
with an empty build folder: synthesis at 1 ns, the flow to GDS, the views, ``signoff run signoff/cfl_1g.toml -j
6 --release``, then ``signoff run signoff/cfl.toml -j 6 --release``, then the project's own checks. It took 63
minutes, with drc draws and the views of rebuild-3 sharing the machine.

1 GHz, ``signoff/cfl_1g.toml``:

.. code-block:: text

   PASS  lock         3 of 3 items passed, 0 s
   PASS  rebuilt      4 of 4 items passed, 1 s
   PASS  slack        36 of 36 items passed, 490 s
   PASS  clocks       16 of 16 items passed, 979 s
   PASS  power        3 of 3 items passed, 1104 s
   PASS  drc          3 of 3 items passed, 1288 s
   PASS  goals        3 of 3 items passed, 0 s
   PASS  faults       11 of 11 items passed, 116 s
   PASS  record       19 of 19 items passed, 0 s
   figures: ... power_mw=65.305 period_ns=1 setup_slack_ns=0.037107 hold_slack_ns=0.012612 ... logic_power_mw=16.649
   SIGNOFF PASS cfl_1g: 31 passed; not applicable: frozen, antenna, levels

850 MHz, ``signoff/cfl.toml``, on the same layout:

.. code-block:: text

   PASS  lock         3 of 3 items passed, 1 s
   PASS  rebuilt      4 of 4 items passed, 1 s
   PASS  slack        36 of 36 items passed, 359 s
   PASS  clocks       16 of 16 items passed, 794 s
   PASS  drc          3 of 3 items passed, 1039 s
   PASS  goals        4 of 4 items passed, 0 s
   PASS  faults       11 of 11 items passed, 116 s
   PASS  record       19 of 19 items passed, 0 s
   figures: ... power_mw=55.452 period_ns=1.176 setup_slack_ns=0.21311 hold_slack_ns=0.012612 ... logic_power_mw=14.186
   SIGNOFF PASS cfl: 31 passed; not applicable: frozen, antenna, levels

The project's checks:

.. code-block:: text

   PASS check_scan_shift
   PASS check_dropin
   PASS check_lockstep
   PASS clock_spread
   clock_spread: fails on a limit of 3 ps as it must
   hold_cause: 935 of 5180 buffers sit on ends that would meet hold without their skew, 38 of them between free and gated registers
   hold_cause: fails on a limit of 0 buffers as it must
   signoff: 0 of 21 steps failed

The build gave the GDS of signoff-15's layout byte for byte (SHA-256 ``5a760bb5...``), and the figures equal
signoff-15's, which ``record`` compared for each grade. ``lock`` compared the testbench, the model and both
limits files with the locked files. signoff/pending was empty, so nothing was open in either grade. The drc
check read the same 68 windows in both runs, with 51,719 markers in 14 stock rules and none outside them.

``make handoff_reports`` then wrote the timing and drop reports of both grades and the Vt report in
``handoff/`` from this run, in the same clone.
