signoff-11: make signoff from a clean checkout of release 1.1, with the release bars
====================================================================================

``make signoff SIGNOFF_FLAGS=--release`` in a fresh clone of commit ``cb2ceb0`` (release 1.1) with an empty build
folder: synthesis, every stage of release 1.0's flow to its routed database, the synthesis of the patched RTL and
of the ECO's module, the three ECO stages, the GDS and views of the ECO, ``signoff run signoff/cfl_eco.toml
--release`` at 6 jobs, and the project's own checks. It took 71 minutes, with CI running beside it in another
clone for 11 of them and DRC runs of other seeds throughout.

.. code-block:: text

   PASS  frozen       4 of 4 items passed, 504 s
   PASS  faults       11 of 11 items passed, 320 s
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS cfl_eco: 31 passed; not applicable: lock, antenna, levels
   check_sim_cases: all 5 bad cases fail as they must
   PASS check_dropin
   signoff: 0 of 10 steps failed

The report gives release true and nothing not run or open. ``lock`` was not applicable there because the clone
lay outside the folder that holds the locked limits; the same limits file passed ``lock`` in signoff-10. The
``record`` check compared 18 figures with ``runs/signoff.csv`` (signoff-10's) and found them within 2%.

Release 1.0's routed DEF came out byte for byte equal to the one the earlier builds gave, and so did the ECO's
DEF, netlist, SPEF, GDS and the four committed views, so the GDS, which is now written without time stamps, has
one sum for every build. Every figure of the report equals signoff-10's. ``make handoff_reports`` then wrote the
hand-off reports from this clean build, and they name ``cb2ceb0``.

The same commit passed ``.ci/run`` in another fresh clone with an empty HOME: 6 of 6 steps in 11 minutes.

Taking a check that only the router's own command set has out of the ECO's routing stage afterwards, so that
the stage keeps to OpenROAD's commands, gave the same DEF and netlist byte for byte in the same clone.
