Runs
====

One row a run, newest last. Slacks are the worst of all clock groups at SS (setup, then hold), in ps, from the
flow's own timing unless the row says sign-off. Area is the placed standard-cell and macro area.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Stage reached
     - WNS
     - TNS
     - Hold
     - Overflow
     - DRC
     - Area (um2)
     - Record
   * - synth-1
     - ``376955a``
     - synthesis, N = 8
     - +27 (estimate)
     - 0
     - 
     - 
     - 
     - 17,920
     - synth-1
   * - synth-2
     - ``376955a``, N = 6 copy
     - synthesis, N = 6
     - +17 (estimate)
     - 0
     - 
     - 
     - 
     - 14,614
     - synth-1
   * - place-1
     - ``37b02de``
     - detailed placement, N = 8
     - +21.5
     - 0
     - -9.8 (before repair)
     - 0 (trial route)
     - 
     - 19,694
     - place-1
