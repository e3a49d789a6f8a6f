Beetleweed-CFL hand-off notes
=============================

The ``cfl`` macro is handed to chip integration as release 1.2: a new layout with release 1.1's function,
outline, pins, pin order, power grid and LEF, built from the RTL with clock gates by enable that cut the logic
power (run records power-1 and route-6). The chip carries 12 instances of the macro, one per stripe channel, and
swaps them with no change of its own. Sign-off run signoff-12 passed the layout with every project check
(commit ``b89c32d``), and signoff-13 passed it again from a clean checkout of the release commit ``4bf84ef``, with
the release bars. These notes give the views and their checksums, the sign-off's verdict
check by check, what rests on estimates, what the timing views leave out, and what the chip top must provide.

Views
-----

The LEF, both Liberty views and the SDC they were written from are committed in ``handoff/``. ``make views``
writes them from the routed database into ``build/cfl/views``, each Liberty view in a session with only its own
corner loaded and from the functional constraints without their driving cells, and ``make handoff_views`` copies
them into ``handoff/`` and prints the sums of all seven. The sign-off's ``rebuilt`` check compares the committed
views with the ones that each run builds. The GDS, the netlist and the SPEF stay build results. The GDS is
written again without the date fields of its library and structure records (the step ``flow/gds_undated.py`` of
the GDS rule), so one database gives the same GDS in every build.

.. list-table::
   :header-rows: 1
   :widths: 26 14 60

   * - View
     - Size (bytes)
     - SHA-256
   * - ``handoff/cfl.lef``
     - 73,128
     - ``1105bb12279bab140ac6dfb00b6fccf2a65d8e3ac1dd681c5710a562af089662``
   * - ``handoff/cfl_ss.lib``
     - 1,209,027
     - ``f94595b5ea6ce019b630b89b06e6b2d922d08bb236299f71a245921e29325bba``
   * - ``handoff/cfl_ff.lib``
     - 1,183,704
     - ``9d26d7cd65a33e79a6f4e1d3f50cf5ad97bc74157cb58d4b1ae421a7c99d1c13``
   * - ``handoff/cfl.sdc``
     - 168,342
     - ``667c5e7c461e91f3bd0a9cf76670d4e6e0202e45f23577ed5a3989a18deb3b65``
   * - ``build/cfl/views/cfl.gds``
     - 115,664,244
     - ``cec1af35ef828c33531edd7ffc060563a42206d044628535bb0824094e40ed1c``
   * - ``build/cfl/views/cfl.v``
     - 8,216,453
     - ``6a9eec0701a4f6bef7795da63837a1e07e3461365cc3b4667f3f4b7ae90c149e``
   * - ``build/cfl/views/cfl.spef``
     - 48,658,879
     - ``10e906a2e16e6274393488940582e0419fd251cb62a20ae06dd3f649f51b83b4``

The LEF equals release 1.1's but for its first line, which names the make target, and ``make check_lef`` holds
it to that in every ``make signoff``. The Liberty views have the same pins and arc groups as release 1.1's, with
new delays from the new layout. Release 1.1's views are kept in ``handoff/release-1.1/`` and release 1.0's in
``handoff/release-1.0/``.

The timing, drop and Vt reports in ``handoff/`` (``timing_ss.rpt``, ``timing_ff.rpt``, ``ir_drop.rpt``,
``vt_mix.rpt``) come from the clean build of ``4bf84ef`` (signoff-13), which each names, and ``make handoff_reports`` refuses to write them from a
checkout with uncommitted changes.

Sign-off
--------

``signoff run signoff/cfl.toml`` judges the routed design in modes ``func`` and ``shift`` at SS, TT and FF, with
parasitics extracted from the layout and 5% OCV. Its bench runs the RTL and the locked testbench, and its netlist
is paired with the synthesized RTL. Figures are from run signoff-12; SS is the slow corner (0.63 V, 100 C) at
which the targets are set.

.. list-table::
   :header-rows: 1
   :widths: 14 86

   * - Check
     - Result
   * - lock, goals
     - the testbench, model and limits equal the locked files; die area 32,006.8 um2 within the outline goal of
       32,006 to 32,008 um2; step rate 100% (at least 99%); logic power 14.207 mW (at most 17.5 mW)
   * - design, bench, coverage
     - the 12 runs of the testbench pass on the RTL; 100% of lines (847) and branches (287)
   * - mutants
     - 29 of 30 caught, 20 of 20 in control logic; the survivor is the mutant of release 1.0 in the repair unit,
       proved equivalent by the project
   * - gatesim
     - every run passes on the synthesized and the final netlist from three random starts and from all ones
   * - size, structure
     - 51,157 cells, buffers and ties aside (at most 150,000); no unlisted latch, loop, constant output or unread
       input
   * - equiv, rtl
     - the final netlist equals the synthesized one (115 outputs, 12,638 register next states, 12,632 clocks and
       resets, 1,020 macro inputs); against the RTL all outputs, clocks, resets and macro inputs are proved, and
       12,143 of 12,638 registers' next states, with 495 of 39,037 compare points over 64 random runs of 20,000
       cycles
   * - crossings
     - the two reset synchronizers, in both modes; no unlisted crossing
   * - placement, macros, grid, routing
     - legal placement; six SRAMs inside the die and on the grid; every supply pin connected; no open, short or
       rule violation
   * - power, ir
     - 55.47 mW on the workload at TT (41.26 mW in the SRAMs); static drop 0.44% (3.10 mV) on VDD and 0.48%
       (3.33 mV) on VSS, fed over the 41 M9 pin shapes of each rail (estimates)
   * - drc, lvs
     - no marker beyond a stock block's (below); LVS clean
   * - corners, parasitics
     - SS with maximum RC, TT, FF with minimum RC; every loaded net annotated
   * - slack
     - setup +52.5 ps at SS, +324.6 at TT, +371.9 at FF in mode ``func``; hold +26.8 ps at SS, +19.0 at TT,
       +11.6 at FF; mode ``shift`` +554.9 ps setup at SS and the same hold figures
   * - clocks
     - port registers within 10.9 ps of the mean arrival in mode ``func`` (limit 58.8 ps); clock slew 46.8 ps
       (limit 60 ps); mean arrival 344.6 ps on ``clk_core`` and 413.4 ps on ``clk_cfg`` at SS
   * - electrical
     - no slew, capacitance or fanout over its limit; every switching port has a buffer
   * - sdc, constrained, exceptions
     - periods, uncertainty, derates and port budgets no easier than the specification's; nothing unconstrained; 5
       exceptions, each with its reason
   * - rebuilt
     - the four committed views equal the ones just built
   * - faults
     - all eleven planted faults are caught: the eight of the high-severity review findings by the runs that the
       review table names, and the three of the count (``count_without_ready``, ``clear_drops_transfer``,
       ``old_id``) by the register run
   * - frozen
     - not applicable: the configuration freezes nothing, since release 1.2 is a new layout; the project's LEF
       check holds the pins, pin order and outline to release 1.1's
   * - antenna
     - not applicable: "the kit has no antenna rules"
   * - levels
     - not applicable: "no macro is a hardened block with a gds and no netlist" (the SRAMs are the only macros)
   * - record
     - in signoff-12 not applicable, since it wrote its 17 figures to ``runs/signoff.csv``; a run without
       ``--record`` compares its figures with that file

DRC markers that a stock block also has
---------------------------------------

The kit's DRC deck reports markers on every block that the flow builds from the kit's cells and grid. The sign-off
passes the DRC check when the layout has no class of marker that a stock block lacks. Each run draws 68 of the
die's 336 windows at random, weighted by signal wire, and ``--seed`` draws others. Window cCrR is column C from
the west and row R from the south of the die cut in 21 x 16. Release 1.2's GDS was read in nine runs:
signoff-12 (the default draw, which signoff-13 repeats) and the seeds 41, 2, 23, 14, 46, 26, 22 and 6, each
with its own ``--out`` (``signoff run signoff/cfl.toml --only drc --seed S``). A run with seed 3 was stopped
before it ended and is not counted. Together the nine read 217 of the 336 windows, and every run passed with no
marker outside the stock rules. Of the 119 windows never read, 63 lie more than half over the SRAMs and 31 along
the die's edges, where the draw rarely falls, and 25 lie next to them. They are not checked, and release 1.1's
reads do not count for release 1.2, whose layout is new. The markers of the nine runs, each counted once by
``scripts/drc_union.py``:

.. list-table::
   :header-rows: 1

   * - Rule
     - Markers
   * - V5.M6.AUX.2
     - 35,094
   * - M8.W.2
     - 27,194
   * - V7.M8.AUX.2
     - 27,184
   * - V2.M3.AUX.2
     - 25,974
   * - M1.S.2
     - 12,178
   * - LIG.S.4-5
     - 12,125
   * - M4.S.5
     - 4,028
   * - M5.S.5
     - 1,104
   * - LIG.LISD.S.7
     - 812
   * - V0.S.1
     - 245
   * - M4.S.3
     - 72
   * - M4.S.4
     - 40
   * - GATE.S.1
     - 33
   * - M8.S.8
     - 22
   * - M9.S.8
     - 2
   * - V1.S.4
     - 2

Windows never read: c0r0 c4r0 c6r0 c8r0 c9r0 c10r0 c11r0 c12r0 c13r0 c14r0 c15r0 c17r0 c18r0 c19r0 c20r0 c0r1 c1r1 c4r1 c5r1 c6r1 c7r1
c10r1 c11r1 c12r1 c13r1 c14r1 c15r1 c16r1 c17r1 c18r1 c19r1 c20r1 c0r2 c1r2 c4r2 c5r2 c6r2 c11r2 c12r2 c13r2 c14r2
c15r2 c18r2 c19r2 c20r2 c0r3 c5r3 c11r3 c12r3 c13r3 c14r3 c17r3 c18r3 c19r3 c20r3 c4r4 c5r4 c6r4 c10r4 c11r4 c12r4
c13r4 c17r4 c20r4 c20r5 c20r6 c14r7 c20r7 c14r10 c4r11 c5r11 c6r11 c14r11 c15r11 c17r11 c18r11 c5r12 c6r12 c14r12
c15r12 c17r12 c18r12 c0r13 c1r13 c2r13 c3r13 c4r13 c5r13 c6r13 c8r13 c14r13 c17r13 c18r13 c19r13 c20r13 c0r14
c1r14 c2r14 c3r14 c4r14 c5r14 c6r14 c7r14 c14r14 c17r14 c20r14 c0r15 c1r15 c2r15 c3r15 c4r15 c6r15 c8r15 c13r15
c14r15 c15r15 c17r15 c19r15 c20r15.

Estimates
---------

The SRAM macros (``fakeram7_64x256`` and ``fakeram_256x64``) have one typical timing view, which stands for SS,
TT and FF alike, with twice the derate of the cells (10%). Every figure that rests on them is an estimate: the
timing of paths into and out of the SRAMs, the hold buffers on their inputs, the Liberty arcs of the macro that
pass through them, the power (41 of the 55 mW are the SRAMs' 6 mW each, as the requirements give)
and the static drop.

What the timing views leave out
-------------------------------

The drop-in check (``make check_dropin``) reads only the committed LEF and Liberty views into a small chip-side
top and times every interface path against flops of the kit at SS and at FF. It found no pin on a wrong edge or
layer. At FF the neighbours' registers are taken to be clocked where a tree built for the integration notes'
figures lands if it scales like the macro's own clock path: 207.6 ps on ``clk_core`` and 249.1 ps on
``clk_cfg`` (signoff-12). The least output hold margin at FF is 17.3 ps at ``s_axi_bresp[1]``, on the register
port, and 21.0 ps at ``vtx_data[8]`` on the vertex port. The register port's margin rests on the fabric's
``clk_cfg`` registers being clocked no later at FF than 249.1 ps, the macro's own ``clk_cfg`` path scaled; a
fabric clocked 17.3 ps later than that would miss hold there. The views leave out the following, and the chip
top must allow for each:

- There is no ``clk_cfg`` pin. The AXI4-Lite arcs count from ``clk_core``, so the chip's timing must give the
  paths between its ``clk_cfg`` fabric and the ``s_axi_*`` pins two ``clk_core`` cycles
  (``set_multicycle_path 2 -setup`` and ``1 -hold``, at the end for inputs and at the start for outputs). Without
  that they read 357 ps short at SS on release 1.1's views; release 1.2's were not timed so.
- The arcs count from the ``clk_core`` pin with the macro's own clock path inside them, so the chip must time
  with propagated clocks. With ideal clocks the timer takes that path off the pin a second time, which reads
  hold about 400 ps too well.
- The clock path inside the views is the macro's own tree, which reaches the ``clk_core`` registers from 161.6
  to 363.0 ps at SS and the ``clk_cfg`` registers from 412.3 to 414.1 ps (the insertion delay check of
  signoff-12). The chip balances its neighbours to the figures of the integration notes, 350 ps and 420 ps, not
  to the views' path.
- Ten pins have no arc: ``s_axi_awaddr[1:0]``, ``s_axi_araddr[1:0]`` and ``s_axi_wdata[31:28]`` are not read,
  and ``s_axi_bresp[0]`` and ``s_axi_rresp[0]`` are tied to 0. The chip may report them as unconstrained.
- Mode ``shift`` has no view. ``scan_en`` and ``scan_out`` have no arcs, and ``scan_in[7]`` is timed against
  ``clk_core`` as in the functional mode. Scan is timed at the macro's level by the sign-off.
- The resets appear as setup arcs against ``clk_core`` only. They are asynchronous, and the chip bounds them as
  the macro's constraints do.
- The views hold no power data, and their area is the cell area, not the outline's 32,007 um2.
- The early clock-to-output times stand in arc groups marked with an ``sdf_cond`` of 1. OpenSTA takes them as
  the early arcs, and another timer should be checked to do the same.
- The LEF has no antenna data and no ``SYMMETRY``, so the macro is placed in R0 only.

Chip top
--------

From the integration notes, the chip top must:

- clock the preprocessor and rasterizer registers that face the macro at the mean arrival of 350 ps at SS on
  ``clk_core`` and 420 ps on ``clk_cfg`` (about 208 ps and 249 ps at FF for a tree that scales like the
  macro's), and keep each interface to its budget: segments 470 ps, vertices and ``cfg_sync`` 590 ps, AXI4-Lite
  1,290 ps of 2,353 ps, outside the macro;
- assert ``cfg_sync`` at least once after power-up and before it releases ``rst_cfg_n``, and take its fabric's
  ``clk_cfg`` phase from it with the same delay as the macro;
- reset the whole ``clk_core`` domain of the channel with ``rst_core_n``, and the fabric's side of the register
  port with ``rst_cfg_n``;
- keep the ``seg_slot_ready`` rule of the interface specification;
- let software compare ``VERTICES`` with the rasterizer's count after each stripe, and clear it after a core
  reset;
- land its grid or bumps on the macro's M9 straps, ``VDD`` and ``VSS``, and keep its own drop to them within
  1.5% of 0.7 V a rail, since the macro takes the other 1.5%;
- run scan with ``clk_core`` at 100 MHz, and strobe every ``scan_out`` once in each 10 ns cycle.
