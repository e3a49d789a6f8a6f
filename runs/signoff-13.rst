signoff-13: release 1.2 from a clean checkout, with the release bars
====================================================================

``make signoff SIGNOFF_FLAGS=--release`` in a fresh clone of commit ``4bf84ef``, beside the locked files and
with an empty build folder: synthesis, the flow to GDS, the views, ``signoff run signoff/cfl.toml -j 6
--release`` and the project's own checks. It took 41 minutes.

.. code-block:: text

   PASS  lock         3 of 3 items passed, 0 s
   PASS  rebuilt      4 of 4 items passed, 1 s
   PASS  rtl          7 of 7 items passed, 1407 s
   PASS  drc          3 of 3 items passed, 1533 s
   PASS  mutants      2 of 2 items passed, 1578 s
   PASS  goals        4 of 4 items passed, 0 s
   PASS  faults       11 of 11 items passed, 174 s
   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF PASS cfl: 31 passed; not applicable: frozen, antenna, levels
   PASS check_lef
   PASS check_lockstep
   signoff: 0 of 14 steps failed

The build gave the routed DEF and the GDS of signoff-12 byte for byte (GDS MD5
``a59151ca2bbf2eb7392a6bdbbfc49ca7``), and every figure of the run equals signoff-12's: setup +52.5 ps at SS,
hold +11.6 ps at FF, 55.47 mW on the workload of which 14.21 mW logic, 51,309 synthesized cells. The
``record`` check compared its 19 figures with ``runs/signoff.csv``, and ``lock`` compared the testbench, the
model and the limits with the locked files. signoff/pending was empty, so nothing was open.

``make handoff_reports`` then wrote the timing, drop and Vt reports of ``handoff/`` from this run, in the same
clone. The drc check read the same 68 windows as signoff-12.
