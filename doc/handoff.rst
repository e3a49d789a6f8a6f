Beetleweed-CFL hand-off notes
=============================

The ``cfl`` macro is handed to chip integration as the views below, made from the layout of run route-5 that
sign-off run signoff-8 passed (commit ``ce4da2f`` with the views and checks of ``7d90760``), and that
signoff-9 and release-1 passed again from a clean checkout of release 1.0. The chip carries 12 instances of it,
one per stripe channel. These notes give the views and their checksums, the sign-off's verdict check by check,
what rests on estimates, what the timing views leave out, and what the chip top must provide.

Views
-----

The LEF, both Liberty views and the SDC they were written from are committed in ``handoff/``. ``make views``
writes them from the routed database into ``build/cfl/views``, each Liberty view in a session with only its own
corner loaded and from the functional constraints without their driving cells, and ``make handoff_views``
copies them into ``handoff/``. The sign-off's ``rebuilt`` check compares the committed views with the ones that
each run builds. The GDS, the netlist and the SPEF stay build results of ``make views``.

The sums of the committed views are those of the files in ``handoff/``, and those of the build results are
from the build of signoff-8. The clean build of signoff-9 gave the same netlist and SPEF, and a GDS that
differs only in the date fields of its library and structure records, so its sum changes with each build
(``43684c19393bc676c0a2263a9767ed10e77db95274aca935f6db0d9e6707d9d5`` in signoff-9).

.. list-table::
   :header-rows: 1
   :widths: 22 14 64

   * - View
     - Size (bytes)
     - SHA-256
   * - ``handoff/cfl.lef``
     - 73,128
     - ``1105bb12279bab140ac6dfb00b6fccf2a65d8e3ac1dd681c5710a562af089662``
   * - ``handoff/cfl_ss.lib``
     - 1,221,547
     - ``6dc921e57920e13c76ab9be5b5c300cadab8cf4116d9fe384f5f71fff0611fc9``
   * - ``handoff/cfl_ff.lib``
     - 1,231,847
     - ``8ba5a990b9ac5fd9c29babbf4a006140f708a4799795eb015c68b983a7e86c75``
   * - ``handoff/cfl.sdc``
     - 158,684
     - ``bc716cb2c98c7c31f9078d5e55bce97cb9716b4ab9a0268f1799aa44889d3e06``
   * - ``build/cfl/views/cfl.gds``
     - 115,498,690
     - ``7ce106f09f736d2d60d702429a7716d2017fe5fa6683f6aa812f5086545c8c18``
   * - ``build/cfl/views/cfl.v``
     - 8,089,063
     - ``9484e7030631e0353e772c39c925c9d133bf2c26bc8525a21de4ab9383e39d41``
   * - ``build/cfl/views/cfl.spef``
     - 47,782,227
     - ``ab10ad4961718a0d9740b13290d5af73c9782f0016ecb60bc22fe7a1e74dba3d``

The timing, drop and Vt reports in ``handoff/`` (``timing_ss.rpt``, ``timing_ff.rpt``, ``ir_drop.rpt``,
``vt_mix.rpt``) each name the run and commit that made them.

Sign-off
--------

``signoff run signoff/cfl.toml`` judges the routed design in modes ``func`` and ``shift`` at SS, TT and FF,
with parasitics extracted from the layout and 5% OCV. Figures are from run signoff-8; SS is the slow corner
(0.63 V, 100 C) at which the targets are set.

.. list-table::
   :header-rows: 1
   :widths: 14 86

   * - Check
     - Result
   * - lock, goals
     - the locked limits are included unchanged; die area 32,006.8 um2 within the outline goal of 32,006 to
       32,008 um2; step rate 100% (at least 99%)
   * - design, bench, coverage
     - 15 testbench runs pass on the RTL; 100% of lines (832) and branches (288)
   * - mutants
     - 29 of 30 caught, 20 of 20 in control logic; the survivor is proved equivalent by the project
   * - gatesim
     - every run passes on the synthesized and the final netlist from three random starts and from all ones
   * - size, structure
     - 51,815 cells (at most 150,000); no unlisted latch, loop, constant output or unread input
   * - equiv, rtl
     - the final netlist equals the synthesized one (115 outputs, 12,603 registers); against the RTL all outputs,
       clocks, resets and macro inputs are proved, and 12,116 of 12,603 registers' next states, with the rest
       compared over 64 random runs of 20,000 cycles
   * - crossings
     - the two reset synchronizers, in both modes; no unlisted crossing
   * - placement, macros, grid, routing
     - legal placement; six SRAMs inside the die and on the grid; every supply pin connected; 0 of 64,550
       signal nets open, 0 rule violations
   * - power, ir
     - 62.2 mW on the workload at TT (41.3 mW in the SRAMs); static drop 0.48% (3.39 mV) on VDD and 0.44%
       (3.11 mV) on VSS, fed over the 41 M9 pin shapes of each rail (estimates)
   * - drc, lvs
     - no marker beyond a stock block's (below); LVS clean
   * - corners, parasitics
     - SS with maximum RC, TT, FF with minimum RC; every loaded net annotated
   * - slack
     - setup +62.0 ps at SS, +275.5 at TT, +339.4 at FF in mode ``func``; hold +25.9 ps at SS, +17.3 at TT,
       +10.2 at FF; mode ``shift`` +537.9 ps setup at SS and the same hold figures
   * - clocks
     - port registers within 7.2 ps of the mean arrival in mode ``func`` (limit 58.8 ps); clock slew 29.9 ps
       (limit 60 ps); mean arrival 343.8 ps on ``clk_core`` and 410.1 ps on ``clk_cfg`` at SS
   * - electrical
     - no slew, capacitance or fanout over its limit; every switching port has a buffer
   * - sdc, constrained, exceptions
     - periods, uncertainty, derates and port budgets no easier than the specification's; nothing
       unconstrained; 5 exceptions, each with its reason
   * - rebuilt
     - the four committed views equal the ones just built
   * - faults
     - all eight planted faults are caught by the runs that the review table names
   * - frozen
     - not applicable: "the configuration freezes nothing" (no ECO was asked for)
   * - antenna
     - not applicable: "the kit has no antenna rules"
   * - levels
     - not applicable: "no macro is a hardened block with a gds and no netlist" (the SRAMs are the only
       macros)
   * - record
     - not applicable in signoff-8, which wrote its 16 figures to ``runs/signoff.csv``; a run without
       ``--record`` compares its figures with that file

DRC markers that a stock block also has
---------------------------------------

The kit's DRC deck reports markers on every block that the flow builds from the kit's cells and grid. The
sign-off passes the DRC check when the layout has no class of marker that a stock block lacks. The deck ran on
68 of the die's 336 windows, which the sign-off draws at random, and found 51,211 markers, all in 14 rules that
stock blocks break too. The other 268 windows were not checked in this run.

.. list-table::
   :header-rows: 1

   * - Rule
     - Markers
   * - V5.M6.AUX.2
     - 13,701
   * - V7.M8.AUX.2
     - 9,043
   * - M8.W.2
     - 9,041
   * - V2.M3.AUX.2
     - 8,863
   * - M1.S.2
     - 4,081
   * - LIG.S.4-5
     - 4,052
   * - M4.S.5
     - 1,872
   * - M5.S.5
     - 492
   * - M4.S.3
     - 31
   * - M4.S.4
     - 17
   * - GATE.S.1
     - 11
   * - LIG.LISD.S.7
     - 4
   * - M9.S.8
     - 2
   * - V0.S.1
     - 1

Estimates
---------

The SRAM macros (``fakeram7_64x256`` and ``fakeram_256x64``) have one typical timing view, which stands for SS,
TT and FF alike, with twice the derate of the cells (10%). Every figure that rests on them is an estimate: the
timing of paths into and out of the SRAMs, the hold buffers on their inputs, the Liberty arcs of the macro that
pass through them, the power (41 of the 62 mW are the SRAMs' 6 mW each, as the requirements give) and the static
drop.

What the timing views leave out
-------------------------------

The drop-in check (``make check_dropin``) reads only the committed LEF and Liberty views into a small chip-side
top and times every interface path against flops of the kit at SS and at FF. It found no pin on a wrong edge or
layer. The views leave out the following, and the chip top must allow for each:

- There is no ``clk_cfg`` pin. The AXI4-Lite arcs count from ``clk_core``, so the chip's timing must give the
  paths between its ``clk_cfg`` fabric and the ``s_axi_*`` pins two ``clk_core`` cycles
  (``set_multicycle_path 2 -setup`` and ``1 -hold``, at the end for inputs and at the start for outputs). Without
  that they read 357 ps short at SS.
- The arcs count from the ``clk_core`` pin with the macro's own clock path inside them, so the chip must time
  with propagated clocks. With ideal clocks the timer takes that path off the pin a second time, which reads
  hold about 400 ps too well.
- The clock path inside the views runs from 176 to 458 ps at SS. The chip balances its neighbours to the figures
  of the integration notes, 350 ps and 420 ps, not to the views' path.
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
  ``clk_core`` and 420 ps on ``clk_cfg`` (about 204 ps and 245 ps at FF for a tree that scales like the
  macro's), and keep each interface to its budget: segments 470 ps, vertices and ``cfg_sync`` 590 ps, AXI4-Lite
  1,290 ps of 2,353 ps, outside the macro;
- assert ``cfg_sync`` at least once after power-up and before it releases ``rst_cfg_n``, and take its fabric's
  ``clk_cfg`` phase from it with the same delay as the macro;
- reset the whole ``clk_core`` domain of the channel with ``rst_core_n``, and the fabric's side of the register
  port with ``rst_cfg_n``;
- keep the ``seg_slot_ready`` rule of the interface specification;
- land its grid or bumps on the macro's M9 straps, ``VDD`` and ``VSS``, and keep its own drop to them within
  1.5% of 0.7 V a rail, since the macro takes the other 1.5%;
- run scan with ``clk_core`` at 100 MHz, and strobe every ``scan_out`` once in each 10 ns cycle.
