release-1: the release run of release 1.0
=========================================

``signoff run signoff/cfl.toml --release -j 6`` in the clean clone of commit ``e286df3`` right after its
``make signoff`` (signoff-9), without ``--record``, so that the ``record`` check compares the run with
``runs/signoff.csv``. It took 44 minutes.

.. code-block:: text

   PASS  drc          3 of 3 items passed
         note: 51211 markers lie in 14 rules that stock blocks break too, and are not judged
   PASS  mutants      2 of 2 items passed, 2325 s
         note: survivor 16 (all): rtl/cfl_repair.sv:247: u_repair.size_after[0] stuck at 1 in 'size_after > 2'd1'
   PASS  faults       8 of 8 items passed, 312 s
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS cfl: 31 passed; not applicable: frozen, antenna, levels

The report marks the run as a release run, with nothing left out and nothing open. Its figures equal
signoff-8's and signoff-9's. The faults check noted that the project's copies, at over 3 GB, left out 77 built
files of over 1 MB; all eight faults are bench faults, which rebuild nothing, and all eight were caught. The
surviving mutant is the one that ``make mutant_proof`` proves equal to the original.
