signoff-9: make signoff from a clean checkout of the release commit
===================================================================

``make signoff`` in a fresh clone of commit ``e286df3`` (release 1.0) with an empty build folder: synthesis,
every stage of the flow to GDS, the views, ``signoff run signoff/cfl.toml`` at 6 jobs, then the project's own
checks. It took 56 minutes, with CI running beside it in another clone for 8 of them.

.. code-block:: text

   PASS  faults       8 of 8 items passed, 266 s
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS cfl: 31 passed; not applicable: frozen, antenna, levels
   PASS floorplan, utilization, rf_distance, vt_mix, insertion_delay
   PASS check_scan_shift, check_scan_capture, check_reset_state
   check_sim_cases: all 6 bad cases fail as they must
   PASS check_dropin
   signoff: 0 of 10 steps failed

The final DEF came out byte for byte equal to route-5's, and so did the netlist, the SPEF and the four committed
views, which the ``rebuilt`` check found equal. The GDS differs from route-5's in 1,128 bytes, all of them in
the date fields of its library and structure records. Every figure of the report equals signoff-8's, and the
``record`` check compared 18 of them with ``runs/signoff.csv`` and found them within 2%. The checkout was
still clean afterwards: the run changes no committed file.

The same commit passed ``.ci/run`` in another fresh clone with an empty HOME: 5 of 5 steps in 8 minutes 22
seconds.
