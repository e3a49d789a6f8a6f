dry-run-1: a metal-only change on the eight-context part's spare cells
======================================================================

Release 1.5 proves its spare cells with one dry run before it is released. We took the eight-context part's
released routed database (layout-9-6 of commit ``ba3f4fb``: ``build/cfl8/13_final.odb``, the flow's last stage
with fill, md5 ``3e8e0c11``, and its ``final.def``, md5 ``3ecf4b3d``) and put a small register change on it with
the metal-only stage ``flow/metal_change.tcl``, in a scratch copy of the checkout beside the locked files
(``make PART=cfl8 metal_change CHANGE=dry_run CHANGE_COPY=/work/cfl8-dry-run``). The RTL, testbench and model of
the copy carry the change as the patches in ``eco/dry_run/``. Nothing of the change went into the checkout's
``rtl/``, ``tb/`` or ``model/``, and ``ID`` still reads ``0x0CF10101``. The stage was first written and run on
layout-9-1, whose runs are summed up at the end.

The change
----------

``STATUS[11]`` becomes a sticky flag of removed loops, like the three flags below it: every loop that repair
removes sets it, and a write of 1 to it (byte 1 strobed) clears it in the first ``clk_core`` cycle of the
strobe. A cfg reset clears it, a core reset keeps it. In the RTL this is ``FLAGS`` raised from 3 to 4, so the
register unit gains ``flag[3]`` and ``flag_clear[3]``, and bit 11 of the ``STATUS`` read value.

.. list-table::
   :header-rows: 1

   * - Register of the changed RTL's netlist
     - Clock
     - Spare
     - Next state
   * - ``u_regs.flag_clear[3]$_DFF_P_``
     - ``clk_cfg``
     - ``spare_1_flop_1``
     - a ``STATUS`` write with byte 1 and ``wdata[11]``, low in the cfg reset
   * - ``u_regs.flag[3]$_DFF_P_``
     - ``clk_core``
     - ``spare_2_flop_0``
     - kept unless cleared, set by ``loop_removed``, low in the cfg reset
   * - ``u_regs.read_snapshot[11]$_DFFE_PP_`` (D moved)
     - ``clk_core``
     - base flop
     - its old D, or the flag at a ``STATUS`` read

The gate-level patch (``eco/dry_run/patch.tcl``) has eight gates and the two flops, and takes its inputs from the
base's nets of ``write_status``, ``loop_removed``, ``cfg_phase`` and the ``STATUS`` read select, named as
they are, and from the nets on the QN pins of the cfg reset synchronizer, ``cfg_phase`` and ``wdata_q[11]`` and
on the D pin of ``read_snapshot[11]``. One AO22 (``spare_2_ao22_1``) is the flag's load mux, which holds or sets
it, and the other (``spare_2_ao22_0``) ORs the flag into the snapshot's load mux. ``eco/dry_run/spares.txt`` pairs the two spare flops with their registers, and the stage
refuses to go on if the flops that it takes differ from it.

Synthesized in the copy, the patched RTL has 57,664 cells and 14,674 registers (the base's synthesis: 57,537
and 14,672).

What the stage did
------------------

The stage found 869 spare gates and flops in 79 clusters, all free, 149 flops on ``clk_core`` and 9 on
``clk_cfg``. Each gate took the free spare of its function nearest the mean of its anchors (the pins of the
base's nets at its inputs and the D input that moves to its output) and of the gates it shares a net with. All
ten are in clusters 1 and 2, between 19.9 and 33.4 um from the west edge on the row at 8.64 um, inside the
register slave's corner (3.78 to 37.78 um by 3.78 to 33.78 um).

.. list-table::
   :header-rows: 1

   * - Spare
     - Gate of the patch
     - From its place (um)
   * - ``spare_1_nand2``
     - ``status_write_n``
     - 5.9
   * - ``spare_1_nor2``
     - ``loop_clear_next``
     - 1.0
   * - ``spare_1_flop_1``
     - ``flag_clear[3]``
     - 3.3
   * - ``spare_2_oai21``
     - ``loop_drop``
     - 5.7
   * - ``spare_2_inv_1``
     - ``loop_keep``
     - 0.3
   * - ``spare_2_inv_0``
     - ``loop_flag``
     - 0.8
   * - ``spare_2_ao22_1``
     - ``loop_flag_next``
     - 5.6
   * - ``spare_2_flop_0``
     - ``flag[3]``
     - 3.4
   * - ``spare_2_nor2``
     - ``loop_read``
     - 4.4
   * - ``spare_2_ao22_0``
     - ``snapshot_11_next``
     - 3.4

22 nets were routed again in ECO mode (``global_route -start_incremental``, the edits, ``odb::dbWire_destroy``
on each net whose pins changed, ``global_route -end_incremental``, ``detailed_route``):

- the 8 new nets of the patch, 0.2 to 4.7 um each;
- 8 nets of the base that gained a load: ``_000217_`` (``wdata_q[11]``), ``_014476_`` (``cfg_phase``),
  ``_014477_`` (cfg reset, three loads, 11.5 to 23.8 um), ``_016499_``, ``_016506_`` (``loop_removed``, 57.4 to
  61.8 um), ``_016616_``, ``_016685_`` (old D of ``read_snapshot[11]``) and ``_017043_``;
- the two spare flops' scan nets, which now also feed the patch;
- the four tie nets of clusters 1 and 2, which lost the inputs of the used gates.

Detailed routing needed one pass with no violation, DRT-1231 did not occur, and no other net's wire changed
length. The router's check of the whole layout found 0 violations. Every instance, fill included, kept its
master, place and orientation, and the stage checks this before it writes anything. The stage, from copy to
GDS, took 33 s at 4 threads.

Timing
------

The stage's own figures, at SS and FF on extracted wires, before and after:

.. list-table::
   :header-rows: 1

   * - Worst slack (ps)
     - Base
     - Change
   * - setup at SS
     - 21.84
     - 21.84
   * - hold at SS
     - 30.70
     - 30.70
   * - setup at FF
     - 373.71
     - 373.71
   * - hold at FF
     - 12.14
     - 12.14

The change lies far from the worst paths. The sign-off's figures of the base (signoff-21) and of the change:

.. list-table::
   :header-rows: 1

   * - Figure
     - Base
     - Change
   * - setup slack, func, SS (ps)
     - 30.94
     - 30.94
   * - hold slack, func and shift, FF (ps)
     - 11.40
     - 11.40
   * - worst clock slew at TT (ps)
     - 30.31
     - 30.31
   * - wire length (um)
     - 521,685
     - 521,745
   * - logic power (mW)
     - 14.812
     - 14.812

Sign-off
--------

The change's configuration (``eco/dry_run/cfl8_dry_run.toml``, copied into the copy's ``signoff/``) includes the
part's locked limits and the shared settings, repeats the part's modes, goals and planted faults, adds one
fault of its own (the flag ignores its clear), and holds the layout to the base with ``[frozen]``: start
``build/cfl8_dry_run/start.def`` (the base's DEF), keep ``base_layers``, ``placement``, ``clock_tree``,
``ports``, ``pins``, ``pin_order`` and ``outline``, and the layers V7, M8, V8 and M9 unchanged. Its goals, set
before the first run, allow no added, removed, resized or moved cell and at most 100 nets rerouted.

The whole run (``make PART=cfl8 metal_change_signoff CHANGE=dry_run CHANGE_COPY=/work/cfl8-dry-run``, 22
minutes at 6 jobs) ended ``SIGNOFF FAIL cfl8_dry_run (not signed off): 29 passed; failed: lock, record; not
applicable: antenna, rebuilt, levels``:

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - lock
     - FAIL, as planned: ``2 of 7 locked files are missing or changed: model/cfl_model.sv, tb/cfl_tb_pkg.sv``
   * - record
     - ERROR: ``runs/signoff.csv has no row for cfl8_dry_run``. The copy is made anew from the checkout for each
       change, so the row that an earlier ``--record`` run wrote into an earlier copy was gone. The record run
       below wrote the rows, which ``runs/signoff.csv`` now holds.
   * - frozen
     - PASS, 11 of 11: 0 changes in the base layers, placement, clock tree, ports, pins, pin order, outline and
       V7 to M9; 0 cells added, removed, resized or moved, 22 nets rerouted
   * - equiv, rtl, structure, crossings, size
     - PASS: the routed netlist equals the patched RTL's netlist and the patched RTL, with the two spare flops in
       place of ``flag[3]`` and ``flag_clear[3]``
   * - design, bench, coverage, mutants, gatesim
     - PASS (bench 15 of 15, gatesim 24 of 24)
   * - placement, macros, grid, routing, power, ir, drc, lvs
     - PASS
   * - corners, parasitics, slack, clocks, electrical, sdc, constrained, exceptions
     - PASS (slack 36 of 36, clocks 16 of 16)
   * - goals
     - PASS, 11 of 11: 0 cells added, removed, resized and moved, 22 nets rerouted (at most 100)
   * - faults
     - PASS, 12 of 12, the change's own among them
   * - antenna, rebuilt, levels
     - N/A: the kit has no antenna rules, no view is listed, no hardened block

Record run and run after it
~~~~~~~~~~~~~~~~~~~~~~~~~~~

The copy was laid anew from the checkout on the same base, which a new build reproduced byte for byte (GDS
``c4cfd82c...``, netlist ``c78cec34...``). The stage took the same ten spares and routed the same 22 nets again, and
``metal_change_checks`` passed 4 of 4, ``change_case`` failing as it must. The whole run with ``--record``
(``make PART=cfl8 metal_change_signoff CHANGE=dry_run CHANGE_COPY=/work/cfl8-dry-run SIGNOFF_FLAGS=--record``)
ended:

.. code-block:: text

   FAIL  lock         1 of 2 items passed, 0 s
           fail files: 2 of 7 locked files are missing or changed: model/cfl_model.sv, tb/cfl_tb_pkg.sv
   PASS  faults       12 of 12 items passed, 105 s
   N/A   record       17 figures were written to runs/signoff.csv, not compared
   figures: bench_step_rate_pct=100 bench_cycles=4022 bench_mixed_step_rate_pct=100 synth_cells=57656
     die_area_um2=38658 core_area_um2=35719 cell_area_um2=11100 wire_length_um=5.2175e+05 power_mw=68.339
     period_ns=1.176 setup_slack_ns=0.030942 hold_slack_ns=0.011404 timed_endpoints=76264 exceptions=5
     excepted_endpoints=8 max_delays_ns=0.6 logic_power_mw=14.812
   SIGNOFF FAIL cfl8_dry_run (not signed off): 29 passed; failed: lock; not applicable: antenna, rebuilt, levels, record

Its 17 ``cfl8_dry_run`` rows are committed in ``runs/signoff.csv``, so that a copy laid from the checkout holds
them. The next whole run in the same copy, without ``--record``, compared them: ``PASS record 19 of 19
items passed``, and ``SIGNOFF FAIL cfl8_dry_run (not signed off): 30 passed; failed: lock; not applicable:
antenna, rebuilt, levels``, ``frozen`` 11 of 11 and ``clocks`` 16 of 16 among the passes.

The project's own checks of the change, run in the copy on its layout and netlist (``make metal_change_checks``):

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - spare check, with the stage's list of the 10 used spares
     - PASS: 79 clusters, 1.22% of the placed cell area, reach 21.52 um (also without the two used clusters)
   * - scan shift
     - PASS: 8 chains, 14,828 flops (158 spare), 0 wrong
   * - scan capture, with the name list
     - PASS: 9 patterns, 0 faults; 156 spare flops against their ties, 2 by the name list
   * - reset state
     - PASS: 23 of 23 control outputs known from the release

The bench of the copy passes all 12 runs at N = 8 with the patched testbench. The patched testbench and model
fail 4 runs (``registers``, ``repair``, ``core_reset``, ``cfg_reset``) against the unpatched RTL, and the
locked testbench fails the same 4 against the patched RTL, because ``STATUS`` then reads bit 11.

The first base
--------------

The stage was developed on layout-9-1, whose routed database held the same spares. The same patch took the same
ten spares and routed the same 22 nets again there. Two whole sign-off runs of that change failed ``clocks`` on
the divider's clock slew (63.6 ps at TT against 60), which was the base's own miss and which layout-9-6 fixed,
and ``lock``, as planned. The first of them also lost ``faults`` to a full disk (``No space left on device``),
and ``--only faults`` then passed 12 of 12.

What failed on the way
----------------------

- The first stage run stopped at ``set_global_routing_layer_adjustment``, which takes one layer range and one
  value: ``ROUTING_LAYER_ADJUSTMENT`` holds pairs, so the stage now applies each pair as the global route stage
  does.
- The first placement rule took the driver of each input net as the anchor. The inverter that drives
  ``loop_removed`` lies about 50 um east of the register unit, and in a trial on the part's database after the
  clock tree it pulled ``loop_flag_next`` 17 um from its neighbours' spares. The anchor of a net is now its pin
  nearest the gate, so a gate taps a long net where it passes.
- The spare check flagged every used spare gate as off its ties, since the name list names flops only. The stage
  now writes all used spares (``reports/spares_used.txt``), which the spare check takes.

Not run or not checked
----------------------

- No hand-off views were built from the change, and the configuration lists no ``[[rebuilt]]`` view, because a
  dry run hands off nothing.
- The interface specification does not describe ``STATUS[11]``, since the change is not released.
- The testbench does not test a flag clear in the same cycle as a new loop.
- The stage's way round DRT-1231 never ran, since the router did not stop.
- The project's own equivalence proof was not run on the change's netlist.

Commands
--------

.. code-block:: text

   make PART=cfl8 metal_change CHANGE=dry_run CHANGE_COPY=/work/cfl8-dry-run
   make PART=cfl8 metal_change_checks change_case CHANGE=dry_run CHANGE_COPY=/work/cfl8-dry-run
   make PART=cfl8 metal_change_signoff CHANGE=dry_run CHANGE_COPY=/work/cfl8-dry-run
