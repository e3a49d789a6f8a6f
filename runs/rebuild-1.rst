rebuild-1: release 1.1 rebuilt from its commit in a worktree
============================================================

Release 1.1 was rebuilt as the release notes' section Rebuilding earlier releases gives it: a worktree of
``cb2ceb0`` (``git worktree add``), whose ``build/`` was a link to an empty folder, and ``make signoff
SIGNOFF_FLAGS=--release`` in it. The make rebuilt release 1.0's routed database, applied the ECO, wrote the
ECO's GDS and views, signed off ``signoff/cfl_eco.toml`` with the release bars and ran the project's checks of
that commit. It took 36 minutes, beside the drc draws of release 1.2 on the same machine.

.. code-block:: text

   signoff run signoff/cfl_eco.toml -j 6 --release
   PASS  frozen       4 of 4 items passed
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS cfl_eco: 31 passed; not applicable: lock, antenna, levels
   signoff: 0 of 10 steps failed

The seven views in ``build/cfl_eco/views`` equal the sums of the release notes' section Release 1.1 byte for
byte: GDS ``567a58a1...``, netlist ``5af52573...``, SPEF ``de1c6119...``, LEF ``f4846d18...``, Liberty at SS
``faf26525...`` and at FF ``88b0c258...``, SDC ``7d52ff89...``.

The worktree lay in a cache folder with no locked files beside it, so ``lock`` was not applicable. Beside the
locked files it would compare ``cb2ceb0``'s testbench, which keeps release 1.1's change as a patch in ``eco/``,
with the locked copies, which hold it folded in. That was not run. Release 1.0 (``e286df3``) was not rebuilt in
a worktree.
