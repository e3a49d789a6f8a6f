signoff-23: release 1.6 from clean checkouts, both parts
========================================================

Two clean clones of ``517ea30`` beside the locked files, each with ``build/`` a link to an empty folder of its
own, ran the release sign-off of the two parts side by side: clone A ``make signoff SIGNOFF_FLAGS=--release``
for the six-context part, clone B ``make PART=cfl8 signoff_part SIGNOFF_FLAGS=--release`` for the eight-context
part, started 25 minutes later to save time. Each built its part's release 1.5 base from ``ba3f4fb``, checked
its sums, ran the change stage, wrote the views, ran the whole sign-off of each configuration at 6 jobs and then
the part's project checks. Clone A was stopped when it reached the eight-context part's turn, which clone B had
done. The SRAMs have a typical view only, so timing through them, power and drop are estimates.

.. code-block:: text

   check_base: the GDS, netlist and SPEF of build/base/source/build/cfl equal release 1.5's
   SIGNOFF PASS cfl_1g: 32 passed; not applicable: antenna, levels
   SIGNOFF PASS cfl: 32 passed; not applicable: antenna, levels
   check_base: the GDS, netlist and SPEF of build/base/source/build/cfl8 equal release 1.5's
   ERROR faults       0 of 12 items passed, 74 s
           error one_pending_record: the project could not be copied: [Errno 28] No space left on device
   SIGNOFF FAIL cfl8 (not signed off): 31 passed; failed: faults; not applicable: antenna, levels
   SIGNOFF PASS cfl8: 32 passed; not applicable: antenna, levels        (second whole run, --out cfl8.release2)
   signoff cfl8: 2 of 26 steps failed       (the first whole run, and check_sim_cases, both run again)

What went wrong, and what was run again
---------------------------------------

- An earlier attempt in clone A, with ``--release --record``, stopped at once: the command refuses to record in
  a release run. It was stopped and its build folder emptied, but one of its make processes lived on for 15
  minutes and ran the six-context part's base and change stages in the new build folder beside the new run.
  Every product of the new run was compared afterwards with this session's own builds: the base passed
  ``check_base``, and the change's DEF, netlist, GDS and every view are equal byte for byte, so the run judged the
  same layout. The own-check lines of the stray process are in the log before the new run's first sign-off and
  are not counted here.
- The eight-context part's ``faults`` check could not copy the project, because the disk was full: the folders
  of the drc seed trials of this release (73 GB) were still on it. They were removed, and the whole sign-off of
  ``signoff/cfl8.toml`` ran again in clone B with ``--release`` into ``build/signoff/cfl8.release2``, the same
  command with another ``--out``.
- ``check_sim_cases`` of the eight-context part failed: its capture case with the core reset synchronizer tied
  ran without the change's name list, so it stopped on the used spare ``spare_2_flop_0`` before it reached the
  planted fault. ``0810129`` gives the name list to the cases too, and the check ran again in clone B at that
  commit.
- To save time, clone A's make loop was stopped at ``drc_seeds`` of the six-context part, the four seed draws
  ran by hand side by side with the same command and ``--out`` folders, and the steps after them ran one by one
  with ``make PART=cfl``.

Figures
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - cfl_1g
     - cfl
     - cfl8
   * - setup at SS; FF (ps)
     - +37.1; +191.9
     - +213.1; +367.9
     - +30.9; +378.9
   * - hold at SS; FF (ps)
     - +27.5; +12.6
     - +27.5; +12.6
     - +31.1; +11.4
   * - shift setup at SS (ps)
     - +550.8
     - +550.8
     - +554.2
   * - clock arrival at SS, ``clk_core``, ``clk_cfg`` (ps)
     - 341.6, 411.9
     - 341.6, 411.9
     - 343.3, 413.9
   * - static drop, worse rail
     - 0.621%
     - 0.528%
     - 0.434%
   * - power total; logic (mW, estimates)
     - 65.31; 16.66
     - 55.46; 14.19
     - 68.34; 14.81
   * - cells synthesized; placed
     - 53,692; 63,303
     - 53,692; 63,303
     - 57,514; 68,774
   * - cells added, removed, resized, moved; nets rerouted
     - 15, 0, 0, 0; 31
     - 15, 0, 0, 0; 31
     - 0, 0, 0, 0; 30
   * - wire length (um)
     - 440,913
     - 440,913
     - 521,791
   * - drc beyond stock; stock markers; windows of the draw
     - 0; 51,728; 68 of 336
     - 0; 51,728; 68 of 336
     - 0; 66,489; 83 of 414
   * - faults; record; frozen; goals
     - 12/12; 19/19; 11/11; 8/8
     - 12/12; 19/19; 11/11; 9/9
     - 12/12; 19/19; 11/11; 11/11

The record check compares with the rows of release 1.5 in ``runs/signoff.csv`` and passes within 2%, so the
rows were not written again: a release run can't record.

Changed drc windows
-------------------

``make PART=P gds_compare`` lists the windows that hold a changed shape, ``drc_union.py`` finds which of them the
release draw and the seeds read, and the platform's deck checks the rest on the change and on the base, cut
out alike (``check_changed_windows``).

.. code-block:: text

   cfl8: windows read: 200 of 414
   cfl8: drc_union: 8 of 12 changed windows read, 4 left: c4r1 c5r1 c6r1 c7r1
   cfl8: c1r0 seed 14; c2r0 release draw; c3r0 seed 22; c1r1 seed 7; c2r1 release draw and seeds 7, 14, 22;
         c3r1 seeds 7, 14; c8r1 seed 14; c3r2 seed 22
   cfl8: window c4r1: 80 markers in the base, 80 in the change, 0 new (c5r1 108, c6r1 108, c7r1 68, 0 new)
   cfl8: PASS window_drc
   cfl:  windows read: 113 of 336
   cfl:  drc_union: 9 of 21 changed windows read, 12 left: c3r0 c1r1 c1r2 c2r2 c11r3 c3r4 c11r4 c3r5 c11r5 c2r6 c3r6 c2r7
   cfl:  c1r0, c2r0, c3r1, c2r3, c2r4 seed 3; c2r1, c2r5, c3r7, c3r8 release draw
   cfl:  window c1r1: 206 markers in the base, 208 in the change, 2 new
   cfl:  FAULT c1r1: M5.S.5 edge: (19.464,11.528;19.464,11.527)
   cfl:  FAULT c1r1: M5.S.5 edge: (19.488,11.527;19.488,11.528)
   cfl:  the other 11 windows: 0 new
   cfl:  FAIL window_drc

The six-context part's seeds 7, 10 and 11 would have read ten more of its windows. They were started and
stopped part way, because a draw took more than an hour beside the other runs, so ``DRC_SEEDS`` of that part
is now 3 alone and the deck checked twelve windows. M5.S.5 is a rule that stock blocks break too: the release
draw alone has 560 of its markers, and the sign-off's drc does not count it. The change made these two, 1 nm
edges of an M5 spacing at about (19.46 to 19.49, 11.53) um, so they stand as a miss in ``signoff/pending``. No
draw found a marker outside the stock rules.

Project checks
--------------

The make loop of the six-context part ran 20 steps from ``signoff_run_cfl_1g`` to ``gds_compare`` with none
failed, then the steps after ``drc_seeds`` ran by hand: ``check_changed_windows`` failed as above, and
``check_changed_windows_case``, ``check_lockstep``, ``check_lockstep_case``, ``check_lockstep_enable_case``,
``check_flag_edge`` and ``check_flag_edge_case`` passed. The eight-context part's loop counted 2 of 26 steps
failed, the first whole sign-off and ``check_sim_cases``, and both passed when run again.

.. code-block:: text

   check_base: the GDS, netlist and SPEF of build/base/source/build/cfl8 equal release 1.5's
   spare_used: 14 used, named in build/cfl8_loop_flag/reports/spares_used.txt, in clusters 1, 2, 5
   spare_left: ao22 155, buf 79, flop 156, inv 155, nand2 78, nor2 76, oai21 77, xor2 79
   spare_reach_unused: 30.43 um from the site at (37.719, 3.915) um to cluster 8, over 76 clusters without a used spare
   CAPTURE spare flops: 156 compared with their tie in 9 patterns, 0 wrong, 2 by the name list
   insertion_delay: clk_core mean 343.3 ps over 14698 registers (band 335.0 to 350.0), earliest 200.1, latest 351.7
   hold_cause: 1315 of 5188 buffers sit on ends that would meet hold without their skew, 62 of them between free and gated registers
   hold_cause (cfl): 937 of 5180 buffers sit on ends that would meet hold without their skew, 38 of them between free and gated registers
   timing: FF s_axi_*  out  41 pins, setup 965.3 ps at s_axi_rdata[14], hold 10.9 ps at s_axi_rdata[24]   (cfl, 850 MHz)
   MASKED ID (offset 0x00): ID[1:0] differs on 14 of 14 reads
   MASKED STATUS (offset 0x04): STATUS[11] differs on 12 of 36 reads
   lockstep: 12 runs, 12 equal over 98827 cycles, 0 with a difference, 0 without a complete pair of traces
   eco_change: fails on a moved cell as it must
   metal_change: fails on a moved cell as it must
   check_flag_edge: fails with a clear that wins as it must

The timing, drop and Vt reports in ``handoff/`` and ``handoff/cfl8/`` were written by ``make handoff_reports`` in
the two clones from these runs (the eight-context part's from the second whole run).
