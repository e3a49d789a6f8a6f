signoff-10: the whole sign-off of release 1.1's ECO
===================================================

``make signoff SIGNOFF_FLAGS=--record`` in the working checkout of commit ``85e534d``: release 1.0's database as
the flow left it, the three ECO stages, the GDS and views of the ECO, ``signoff run signoff/cfl_eco.toml`` at 6
jobs, and then the project's own checks on the ECO's layout, netlist and chain report. It took 54 minutes.

.. code-block:: text

   PASS  frozen       4 of 4 items passed, 343 s
   PASS  equiv        6 of 6 items passed, 401 s
   PASS  slack        36 of 36 items passed, 414 s
   PASS  bench        15 of 15 items passed, 1118 s
   PASS  coverage     3 of 3 items passed, 1203 s
   PASS  drc          3 of 3 items passed, 2410 s
   PASS  mutants      2 of 2 items passed, 2448 s
   PASS  goals        6 of 6 items passed, 0 s
   PASS  faults       11 of 11 items passed, 379 s
   N/A   record       16 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS cfl_eco: 31 passed; not applicable: antenna, levels, record
   check_sim_cases: all 5 bad cases fail as they must
   PASS check_dropin
   signoff: 0 of 10 steps failed

``frozen`` compared placement, pins, pin order and outline with release 1.0's routed DEF and found no change,
with 214 cells added, none removed, resized or moved, and 298 nets rerouted, inside the goals of at most 400, 0
and 1,500. ``equiv`` paired the ECO's netlist with the resynthesized patched RTL register by register (12,638
next states), and the project's proof of the routed ECO netlist against the patched RTL ended equivalent in 29 s
(``make eco_equivalence``; its lines are in ``tools/logs/eco_equivalence.txt``). The
same netlist against release 1.0's RTL ends not equivalent on ``s_axi_rdata[0]`` with the new registers
unpaired (``make eco_equivalence_case``), as it must.

The mutants check drew its 50 mutants from the patched RTL. The one survivor is release 1.0's in the repair unit,
which the patch does not touch and ``make mutant_proof`` proves equivalent. The faults check caught the eight
faults of the review findings, each patched into the frozen RTL before the release 1.1 patches, and the three
faults of the count in the register run.

.. list-table::
   :header-rows: 1

   * - Figure
     - signoff-8 (release 1.0)
     - signoff-10 (release 1.1)
   * - setup slack at SS, TT, FF
     - +62.0, +275.5, +339.4 ps
     - +62.0, +263.4, +330.9 ps
   * - hold slack at SS, TT, FF
     - +25.9, +17.3, +10.2 ps
     - +21.0, +13.0, +6.3 ps
   * - clock slew
     - 29.9 ps
     - 30.8 ps
   * - mean arrival at SS, ``clk_core`` and ``clk_cfg``
     - 343.8, 410.1 ps
     - 344.0, 412.7 ps
   * - placed cells, cell area
     - 60,033, 9,682.7 um2
     - 60,247, 9,711.1 um2
   * - power on the workload at TT (estimate)
     - 62.22 mW
     - 62.25 mW
   * - DRC markers in the run's 68 windows
     - 51,211 in 14 stock rules
     - 50,830 in 15 stock rules
   * - testbench runs, coverage
     - 12 runs, 832 lines and 288 branches, all covered
     - 12 runs, 843 lines and 291 branches, all covered

The worst hold path at FF runs from ``scan_in[2]`` to ``u_subdivide.l2_at_limit``, whose leaf took four of the
new flops. The first ECO layout, before a leaf took at most four new flops, gave +5.6 ps there on another path and
a clock slew of 37.2 ps in a sign-off run of the timing checks alone (``--only timing``), which the ECO's run
record describes.
