signoff-6: the whole sign-off at six contexts
=============================================

``make signoff SIGNOFF_FLAGS=--record`` in the working checkout on the route-4 layout: the views, then
``signoff run signoff/cfl.toml`` at 6 jobs (38 minutes) with its figures written to ``runs/signoff.csv``, then
the project's own checks (43 minutes in all). It is the first sign-off of the design to hand off.

.. code-block:: text

   PASS  size, structure, design, placement, grid, equiv, crossings, bench, lvs, parasitics, electrical,
         slack, corners, coverage, power, macros, ir, rtl, exceptions, constrained, clocks, sdc, routing,
         gatesim, drc, mutants, goals
   SIGNOFF PASS cfl: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   signoff: 0 of 7 steps failed

.. list-table::
   :header-rows: 1

   * - Figure
     - N = 8 trial (signoff-4)
     - N = 6 (signoff-6)
   * - setup slack, ``func`` at SS
     - +46.2 ps
     - +30.9 ps
   * - hold slack at SS, TT, FF
     - +23.1, +12.0, +7.0 ps
     - +12.0, +9.5, +3.3 ps
   * - setup slack, ``shift`` at SS
     - +560.1 ps
     - +538.2 ps
   * - mean clock arrival at SS, ``clk_core`` and ``clk_cfg``
     - 344.1 and 412.4 ps
     - 343.2 and 413.3 ps
   * - port registers against the mean
     - 9.2 ps
     - 6.6 ps
   * - clock slew
     - 25.9 ps
     - 29.8 ps
   * - synthesized cells (sign-off's count)
     - 58,567
     - 52,002
   * - placed cells
     - 74,325
     - 64,778
   * - die
     - 223.560 x 173.880 um
     - 202.986 x 157.680 um (32,007 um2)
   * - power, sustained workload at TT
     - 76.2 mW
     - 62.4 mW (41.3 mW in the SRAMs)
   * - static drop, worse rail
     - 0.60%
     - 0.46% (3.23 mV)
   * - DRC markers beyond a stock block's
     - 0
     - 0 (49,944 stock markers)
   * - coverage, lines and branches
     - 100%, 99.6%
     - 100%, 100%
   * - mutants, all and control
     - 29 of 30, 20 of 20
     - 29 of 30, 20 of 20

The worst setup path at SS runs from a divide and snap stage register (``u_divide_snap.stage_weight[2][0]``) and
the worst hold path at FF starts at the register file's port A output register
(``u_context_rf.read_a_values[147]``). Power, the drop and every path through an SRAM rest on the SRAMs'
typical-only views, so they are estimates.

Notes of the run that say what it left out: ``equiv`` and ``rtl`` compared with ``scan_en`` at 0 and did not
compare the scan outputs (the scan shift simulation covers them); ``rtl`` proved 38,450 of 38,932 compare points
and rested the other 482 (in divide and snap and the ingest's arc translation) on 20,000 random cycles; the
project's own equivalence check of the placed netlist (CI) is a full proof. ``crossings`` did not search mode
``shift``. Power leaves out glitches, since its activity comes from a run without cell delays.
