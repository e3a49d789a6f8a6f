signoff-12: the whole sign-off of release 1.2
=============================================

``make signoff SIGNOFF_FLAGS=--record`` in the working checkout of commit ``b89c32d`` (the RTL of ``f92f968`` and
the hand-off views built from it): the flow from synthesis to GDS, the views, ``signoff run signoff/cfl.toml``
at 6 jobs with ``--record``, and then the project's own checks. The layout is route-6's r7. The run took 38
minutes, on a machine that also ran one drc draw of the sign-off and the CI steps.

.. code-block:: text

   PASS  lock         3 of 3 items passed, 0 s
   PASS  rebuilt      4 of 4 items passed, 1 s
   PASS  bench        15 of 15 items passed, 500 s
   PASS  equiv        6 of 6 items passed, 504 s
   PASS  slack        36 of 36 items passed, 1080 s
   PASS  power        3 of 3 items passed, 1226 s
   PASS  rtl          7 of 7 items passed, 1256 s
   PASS  drc          3 of 3 items passed, 1784 s
   PASS  mutants      2 of 2 items passed, 1803 s
   PASS  goals        4 of 4 items passed, 0 s
   PASS  faults       11 of 11 items passed, 190 s
   N/A   record       17 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS cfl: 30 passed; not applicable: frozen, antenna, levels, record
   PASS check_lef
   PASS check_lockstep
   check_lockstep: fails with a wrong clock gate enable as it must
   signoff: 0 of 14 steps failed

The goal ``logic_power_mw`` reads 14.207 mW against its bound of 17.5 mW, and release 1.1's 20.99 mW (power-1).
The ``lock`` check compared the testbench, the model and the limits with the locked files beside the checkout.
The ``rtl`` check proved all outputs, clocks, resets and macro inputs against the RTL and 12,143 of 12,638
registers' next states, and took 495 of 39,037 compare points from 64 random runs of 20,000 cycles, as it did
for release 1.1 (484). The survivor of the mutants check is release 1.0's, on line 248 of the repair unit, and
``make mutant_proof`` proved it equal to the original on the packed RTL (``tools/logs/mutant_proof.txt``).

.. list-table::
   :header-rows: 1

   * - Figure
     - signoff-10 (release 1.1)
     - signoff-12 (release 1.2)
   * - setup slack at SS, TT, FF
     - +62.0, +263.4, +330.9 ps
     - +52.5, +324.6, +371.9 ps
   * - hold slack at SS, TT, FF
     - +21.0, +13.0, +6.3 ps
     - +26.8, +19.0, +11.6 ps
   * - mode ``shift``, setup at SS
     - +537.9 ps
     - +554.9 ps
   * - clock slew (TT)
     - 30.8 ps
     - 46.8 ps
   * - mean arrival at SS, ``clk_core`` and ``clk_cfg``
     - 344.0, 412.7 ps
     - 344.6, 413.4 ps
   * - port registers against the mean, modes ``func`` and ``shift``
     - 6.0, 16.2 ps
     - 10.9, 18.5 ps
   * - synthesized cells, placed cells, cell area
     - 52,298, 60,247, 9,711.1 um2
     - 51,309, 62,374, 9,820.7 um2
   * - hold buffers (``make hold_report``)
     - 3,653 (route-5's 3,652 and one of the ECO)
     - 6,215, 395.1 um2
   * - wire length
     - 422,263 um
     - 430,611 um
   * - power on the workload at TT (estimate)
     - 62.25 mW, of it 20.99 mW logic
     - 55.47 mW, of it 14.21 mW logic
   * - static drop on VDD, VSS (estimate)
     - 0.48%, 0.44%
     - 0.44%, 0.48%
   * - DRC markers in the run's 68 windows
     - 50,830 in 15 stock rules
     - 51,370 in 14 stock rules
   * - testbench runs, coverage
     - 12 runs, 843 lines and 291 branches
     - 12 runs, 847 lines and 287 branches, all covered

The worst setup path at SS runs inside the repair unit, from ``u_repair.read_vc[1][5]`` to
``u_repair.product[3][43]``. The worst hold path at FF is a scan path between two register file contexts
(``u_context_rf.g_context[1].stored[92]`` to the scan input of ``g_context[3].stored[177]``). The clock slew
rose with the gated branches, and its worst pin is the divider's clock pin in ``u_clock_reset``, 13 ps inside
the limit of 60 ps.

Where the power went
--------------------

``scripts/power_breakdown.py`` on the run's ``power/instances.tsv`` gives 14.207 mW outside the SRAMs. The
flops behind clock gates rose from 3,522 to 8,762 of 12,632 and draw 1.54 mW, where the 9,110 ungated flops of
release 1.1 drew 10.79 mW. The leaf buffers fell from 3.80 to 2.53 mW, because a closed gate stops its leaves
too. The 26 new gates cost 0.02 mW, and the 2,562 more hold buffers cost nothing that the breakdown can tell
(0.185 mW for all of them, against 0.209 mW). The README's table gives the groups side by side. ``make
clock_buildup`` puts the root delay buffers' outputs at 190.1 ps, the leaf buffers' inputs at 328.9 ps, the
clock gates' clock pins at 244.3 ps and the register clock pins at 370.6 ps (late arrivals at SS).

What was not run
----------------

The release bars were not applied here. The drc check read the run's default 68 windows. Other draws on the
same GDS are in the hand-off notes.
