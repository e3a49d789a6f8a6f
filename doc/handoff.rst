Beetleweed-CFL hand-off notes
=============================

The ``cfl`` macro is handed to chip integration as release 1.6, in two parts. Both read ``ID`` 0x0CF10102 and
have ``STATUS[11]``, and each is a change of its release 1.5 layout: the eight-context part a metal-only change
on its spare cells, the six-context part an ECO with new cells (section Release 1.6). The sections after it
describe the release 1.5 layouts that the changes start from, which stand for release 1.6 wherever that section
gives no figure of its own. The chip carries 12 instances of the macro, one per stripe channel.

Release 1.6
-----------

Release 1.6 is the first metal revision of the eight-context part and a new base of the six-context part. Both
read ``ID`` 0x0CF10102 and have ``STATUS[11]`` (interface specification). The changes notes give where each
change put its cells and what it cost, and the integration notes what a chip that has taken release 1.5 does.

- Views: ``handoff/`` (six-context) and ``handoff/cfl8/`` (eight-context) are rebuilt from the changed layouts by
  ``make PART=P views`` into ``build/P_loop_flag/views`` and ``make PART=P handoff_views``, and each
  configuration's ``[[rebuilt]]`` entries compare them. Both LEFs are release 1.5's byte for byte, and so are the
  SDC files. The Liberty views moved by at most about 1 ps, where rerouted wires run beside clock nets and, in the
  six-context part, where two clock leaves carry a new flop each. The release notes give every view's size and
  SHA-256, and the GDS, netlist and SPEF are build results as before.
- Masks: ``handoff/cfl8/masks.rpt`` and ``handoff/masks.rpt`` are the layer-by-layer comparisons of each change's
  GDS with its base's (``make PART=P gds_compare``). The eight-context part changes M1 to M6 and V1 to V5 alone,
  with no cell placement or cell layout changed. The six-context part changes the placements of its 15 new cells
  and of the fill round them, so every layer of those cells changes.
- Sign-off: signoff-23 judged the three configurations on the changed layouts, each ``[frozen]`` on its base's
  DEF with goals set before its first run, and every project check of both parts (section Sign-off of the
  changes notes). The timing, drop and Vt reports in ``handoff/`` and ``handoff/cfl8/`` come from its clean
  builds.
- DRC of the changed windows: the release draw and the seeds 7, 14 and 22 read 8 of the eight-context part's 12
  changed windows, and the platform's deck finds no marker in the other four (c4r1 to c7r1) that the base lacks.
  The release draw and the seed 3 read 9 of the six-context part's 21, and the deck finds two markers of M5.S.5
  in c1r1, an M5 spacing rule that stock blocks break too, which the base lacks (open, ``signoff/pending``).
  Every draw passed with no marker outside the stock rules.
- Scan: the eight-context part's chains are release 1.5's, and its pattern list names ``spare_1_flop_1`` as
  ``u_regs.flag_clear[3]`` and ``spare_2_flop_0`` as ``u_regs.flag[3]`` (``eco/loop_flag/cfl8_spares.txt``). The
  six-context part's chain 7 gains ``u_regs.flag_clear[3]`` and chain 1 ``u_regs.flag[3]``, in the chain report of
  ``build/cfl_loop_flag/reports``.

Views
-----

The LEF, both Liberty views and the SDC of each grade are committed in ``handoff/``. ``make views`` writes them
from the routed database into ``build/cfl/views``, each Liberty view in a session with only its own corner
loaded and from the functional constraints without their driving cells, and ``make handoff_views`` copies them
into ``handoff/`` and prints the sums of all eight. The Liberty views serve both grades, because their arcs do
not depend on the period; the SDC of each grade (``cfl_1g.sdc`` at 1 GHz, ``cfl.sdc`` at 850 MHz) differs only in
the periods. The sign-off's ``rebuilt`` check compares the committed views with the ones that each run builds.
The GDS, the netlist and the SPEF stay build results. The GDS is written again without the date fields of its
library and structure records, so one database gives the same GDS in every build.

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
     - 1,226,698
     - ``d54f29ae07cd5db7ad3e20373de205012b65edcf192b6e2a169ea4eeb94b16e0``
   * - ``handoff/cfl_ff.lib``
     - 1,217,987
     - ``17d80341b3c31b25d57f0f3b1ecc57e320f0ad904bacbeb5699b2b94e054a370``
   * - ``handoff/cfl_1g.sdc``
     - 155,214
     - ``4668b79aa11f5076c9f8b093279aab34ef22f84d2bd1be4267e02097d7a9c3b6``
   * - ``handoff/cfl.sdc``
     - 155,214
     - ``ab731be7285734466ea247ae8d917048ed9c578241387204d57480d931720d3a``
   * - ``build/cfl/views/cfl.gds``
     - 116,939,572
     - ``5a760bb56012e997a00d7252a8551413ec888459ca8bb65035860ec1509e37d3``
   * - ``build/cfl/views/cfl.v``
     - 8,315,064
     - ``1ed9a5e2105fdee62823257af410241e87d889ab828c51549c68bf05a2a572d9``
   * - ``build/cfl/views/cfl.spef``
     - 49,501,957
     - ``124c63cae4399549919aa0e6575666f8e9bfa00befef48e0ba5a3263b329b240``

The LEF equals release 1.2's byte for byte, first line included, and ``make check_lef`` holds it to release
1.2's in every ``make signoff``. The Liberty views have the same pins and arc groups as release 1.2's, with new
delays from the new layout. Release 1.2's views are kept in ``handoff/release-1.2/``, release 1.1's in
``handoff/release-1.1/`` and release 1.0's in ``handoff/release-1.0/``.

The timing and drop reports of each grade (``timing_ss_1g.rpt``, ``timing_ff_1g.rpt``, ``ir_drop_1g.rpt`` and
the same with ``_850``) and the Vt report (``vt_mix.rpt``) in ``handoff/`` come from the clean build of ``f6035db``
(signoff-16), which each names, and ``make handoff_reports`` refuses to write them from a checkout with
uncommitted changes.

Sign-off
--------

``signoff run signoff/cfl_1g.toml`` and ``signoff run signoff/cfl.toml`` judge the same routed design in modes
``func`` and ``shift`` at SS, TT and FF, with parasitics extracted from the layout and 5% OCV, at 1 GHz and at
850 MHz. Their bench runs the RTL and the locked testbench, and their netlist is paired with the synthesized RTL.
Figures are from run signoff-16, the same in both grades unless two are given (1 GHz first); SS is the slow
corner (0.63 V, 100 C) at which the targets are set.

.. list-table::
   :header-rows: 1
   :widths: 14 86

   * - Check
     - Result
   * - lock, goals
     - the testbench, model and both limits files equal the locked files; die area 32,006.8 um2 within the
       outline goal of 32,006 to 32,008 um2; step rate 100% (at least 99%); logic power 14.186 mW at 850 MHz (at
       most 17.5 mW) and 16.649 mW at 1 GHz, where it has no bound and is recorded
   * - design, bench, coverage
     - the 12 runs of the testbench pass on the RTL; 100% of lines (847) and branches (287); the power workload
       of the 1 GHz grade runs the testbench at 1 ns
   * - mutants
     - 29 of 30 caught, 20 of 20 in control logic; the survivor is the mutant of release 1.0 in the repair unit,
       proved equivalent by the project
   * - gatesim
     - every run passes on the synthesized and the final netlist from three random starts and from all ones
   * - size, structure
     - 53,572 cells, buffers and ties aside (at most 150,000); no unlisted latch, loop, constant output or unread
       input
   * - equiv, rtl
     - the final netlist equals the synthesized one; against the RTL all outputs, clocks, resets and macro inputs
       are proved, with 518 of 39,037 compare points over 64 random runs of 20,000 cycles and no difference
   * - crossings
     - the two reset synchronizers, in both modes; no unlisted crossing
   * - placement, macros, grid, routing
     - legal placement; six SRAMs inside the die and on the grid; every supply pin connected; no open, short or
       rule violation
   * - power, ir
     - 65.30 mW at 1 GHz (48.66 mW in the SRAMs) and 55.45 mW at 850 MHz (41.27 mW) on the workload at TT;
       static drop at 1 GHz 0.53% (3.70 mV) on VDD and 0.62% (4.35 mV) on VSS, at 850 MHz 0.45% (3.15 mV) and
       0.53% (3.70 mV), fed over the 41 M9 pin shapes of each rail (estimates)
   * - drc, lvs
     - no marker beyond a stock block's (below); LVS clean
   * - corners, parasitics
     - SS with maximum RC, TT, FF with minimum RC; every loaded net annotated
   * - slack
     - mode ``func`` at 1 GHz: setup +37.1 ps at SS, +142.4 at TT, +191.9 at FF; at 850 MHz: +213.1, +318.4,
       +367.9; hold +27.5 ps at SS, +19.5 at TT, +12.6 at FF in both; mode ``shift`` +550.8 ps setup at SS and
       the same hold figures
   * - clocks
     - port registers within 8.5 ps of the mean arrival in mode ``func`` (limit 50 ps at 1 GHz, 58.8 ps at
       850 MHz) and 20.1 ps in mode ``shift``; clock slew 29.4 ps (limit 60 ps); mean arrival 341.6 ps on
       ``clk_core`` and 411.9 ps on ``clk_cfg`` at SS
   * - electrical
     - no slew, capacitance or fanout over its limit; every switching port has a buffer
   * - sdc, constrained, exceptions
     - periods, uncertainty, derates and port budgets no easier than each grade's limits; nothing
       unconstrained; 5 exceptions, each with its reason
   * - rebuilt
     - the LEF, both Liberty views and the grade's SDC equal the ones just built
   * - faults
     - all eleven planted faults are caught in each grade: the eight of the high-severity review findings by
       the runs that the review table names, and the three of the count by the register run
   * - frozen
     - not applicable: the configurations freeze nothing, since release 1.3 is a new layout; the project's LEF
       check holds the pins, pin order and outline to release 1.2's
   * - antenna
     - not applicable: "the kit has no antenna rules"
   * - levels
     - not applicable: "no macro is a hardened block with a gds and no netlist" (the SRAMs are the only macros)
   * - record
     - 17 of 17 figures of each grade within 2% of ``runs/signoff.csv``, which signoff-15 wrote on the same layout


DRC markers that a stock block also has
---------------------------------------

The kit's DRC deck reports markers on every block that the flow builds from the kit's cells and grid. The sign-off
passes the DRC check when the layout has no class of marker that a stock block lacks. Each run draws 68 of the
die's 336 windows at random, weighted by signal wire, and ``--seed`` draws others. Window cCrR is column C from
the west and row R from the south of the die cut in 21 x 16. Release 1.3's GDS was read in 13 runs: signoff-16's
default draw, the same in both grades, and the seeds 41, 2, 23, 14, 46, 26, 22, 6, 3, 7, 11 and 19, each with
its own ``--out`` (``signoff run signoff/cfl_1g.toml --only drc --seed S``). Every run passed with no marker
outside the stock rules. Together they read 237 of the 336 windows. Of the 99 windows never read, 57 lie more
than half over the SRAMs and 29 along the die's edges, where the draw rarely falls, 12 share a side with those,
and one (c15r2) lies among the cells. They are not checked, and release 1.2's reads do not count for release
1.3, whose layout is new. The markers of the 13 runs, each counted once by ``scripts/drc_union.py``:

.. list-table::
   :header-rows: 1

   * - Rule
     - Markers
   * - V5.M6.AUX.2
     - 37,319
   * - V7.M8.AUX.2
     - 29,444
   * - M8.W.2
     - 29,415
   * - V2.M3.AUX.2
     - 27,798
   * - M1.S.2
     - 12,603
   * - LIG.S.4-5
     - 12,484
   * - M4.S.5
     - 4,504
   * - M5.S.5
     - 1,259
   * - LIG.LISD.S.7
     - 860
   * - V0.S.1
     - 257
   * - M4.S.3
     - 101
   * - GATE.S.1
     - 66
   * - M4.S.4
     - 37
   * - M8.S.8
     - 19
   * - M9.S.8
     - 2
   * - V1.S.4
     - 2

Windows never read: c0r0 c6r0 c9r0 c10r0 c11r0 c12r0 c13r0 c14r0 c15r0 c17r0 c18r0 c19r0 c20r0 c0r1 c4r1 c5r1
c6r1 c10r1 c11r1 c13r1 c15r1 c17r1 c18r1 c19r1 c20r1 c0r2 c1r2 c4r2 c5r2 c6r2 c11r2 c12r2 c13r2 c14r2 c15r2
c18r2 c20r2 c0r3 c5r3 c12r3 c13r3 c14r3 c17r3 c18r3 c20r3 c4r4 c5r4 c6r4 c11r4 c12r4 c13r4 c17r4 c20r4 c20r6
c5r11 c6r11 c14r11 c17r11 c18r11 c5r12 c6r12 c14r12 c15r12 c17r12 c18r12 c0r13 c4r13 c5r13 c8r13 c13r13 c14r13
c17r13 c18r13 c0r14 c1r14 c3r14 c4r14 c5r14 c6r14 c7r14 c8r14 c14r14 c17r14 c20r14 c0r15 c1r15 c2r15 c3r15
c4r15 c6r15 c8r15 c9r15 c12r15 c13r15 c14r15 c15r15 c17r15 c19r15 c20r15.

Estimates
---------

The SRAM macros (``fakeram7_64x256`` and ``fakeram_256x64``) have one typical timing view, which stands for SS,
TT and FF alike, with twice the derate of the cells (10%). Every figure that rests on them is an estimate: the
timing of paths into and out of the SRAMs, the hold buffers on their inputs, the Liberty arcs of the macro that
pass through them, the power (48.7 of the 65.3 mW at 1 GHz and 41.3 of the 55.5 mW at 850 MHz are the SRAMs',
from their typical views and the limits' 7.1 and 6 mW for each) and the static drop.

What the timing views leave out
-------------------------------

The drop-in check (``make check_dropin``) reads only the committed LEF and Liberty views into a small chip-side
top and times every interface path against flops of the kit at SS and at FF. It found no pin on a wrong edge or
layer. At FF the neighbours' registers are taken to be clocked where a tree built for the integration notes'
figures lands if it scales like the macro's own clock path: 211.3 ps on ``clk_core`` and 253.6 ps on
``clk_cfg``. The least output hold margin at FF is 10.8 ps at ``s_axi_rdata[24]``, on the register port, 44.8 ps
at ``vtx_data[44]`` on the vertex port and 40.8 ps at ``seg_slot_ready[6]``, the same at both periods. The
register port's margin rests on the fabric's ``clk_cfg`` registers being clocked no later at FF than 253.6 ps,
the macro's own ``clk_cfg`` path scaled, which is 20 ps after the macro's own mean; a fabric clocked 10.8 ps later
than that would miss hold there. The ECO stage pads hold at the outputs for this (run record route-7). The views leave out the following, and the chip
top must allow for each:

- There is no ``clk_cfg`` pin. The AXI4-Lite arcs count from ``clk_core``, so the chip's timing must give the
  paths between its ``clk_cfg`` fabric and the ``s_axi_*`` pins two ``clk_core`` cycles
  (``set_multicycle_path 2 -setup`` and ``1 -hold``, at the end for inputs and at the start for outputs). Without
  that they read 357 ps short at SS on release 1.1's views; later releases' were not timed so.
- The arcs count from the ``clk_core`` pin with the macro's own clock path inside them, so the chip must time
  with propagated clocks. With ideal clocks the timer takes that path off the pin a second time, which reads
  hold about 400 ps too well.
- The clock path inside the views is the macro's own tree, which reaches the ``clk_core`` registers from 192.8
  to 361.6 ps at SS and the ``clk_cfg`` registers from 410.8 to 412.6 ps (the insertion delay check of
  signoff-16). The chip balances its neighbours to the figures of the integration notes, 350 ps and 420 ps, not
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

The eight-context part
----------------------

The eight-context part (level ``cfl8``, ``signoff/cfl8.toml``) is the same RTL with eight contexts, four stack
and four ring SRAMs, in a die of 223.020 x 173.340 um, closed at 850 MHz (specification, section The
eight-context part). It is no drop-in for the six-context part: the integration notes give its outline and, in
the table Pins of the eight-context part, every pin's position. Its layout from release 1.5 is layout-9-6, with
79 clusters of spare cells, and the picture ``doc/layout-cfl8.png`` shows it with the clusters in yellow. The
integration notes, section Spare cells and metal-only changes, say what a metal-only change can hold.

Its LEF, Liberty views at SS and FF and SDC are committed in ``handoff/cfl8/``, each written as the six-context
part's are, and ``make PART=cfl8 views`` writes them with the GDS, netlist and SPEF into ``build/cfl8/views``.
The LEF is release 1.4's byte for byte: the spares lie inside the outline and change no pin or obstruction.
The Liberty views and the SDC are new, from the new layout. The timing, drop and Vt reports in ``handoff/cfl8/``
come from the release build of ``ba3f4fb`` (signoff-22).

.. list-table::
   :header-rows: 1
   :widths: 30 14 56

   * - View
     - Size (bytes)
     - SHA-256
   * - ``handoff/cfl8/cfl.lef``
     - 73,539
     - ``88e7801a96a05263229f1e789f558f64aa29ebd179393a2c1d42c7b8b5135d43``
   * - ``handoff/cfl8/cfl_ss.lib``
     - 1,226,055
     - ``0016b99eb7de65c8a0e51b7c8b5a456fface06f61d84769f9db0ef7ff2fba8c5``
   * - ``handoff/cfl8/cfl_ff.lib``
     - 1,187,376
     - ``1092d191d9025099c023578ffa0c62f5753984ca7b71cc47ae0dacb11d7e1953``
   * - ``handoff/cfl8/cfl.sdc``
     - 163,224
     - ``0ae33c277c7b1016602357ade978045ba7c00ee5a62566457583bf9c4aaccc52``
   * - ``build/cfl8/views/cfl.gds``
     - 136,282,440
     - ``c4cfd82c5d83d8c93f00bec76bed906dcab6c6c1830d4f7d7ef42f8c78dd445e``
   * - ``build/cfl8/views/cfl.v``
     - 9,249,055
     - ``c78cec349b3ddcb89aa75ece50613a9af772a25482c882a9c2d89da769721c9f``
   * - ``build/cfl8/views/cfl.spef``
     - 56,302,589
     - ``3f427cd70644d71e7ff85424c88e3769d5011c6dfca9c32417e3152aec5d9ae8``

``signoff run signoff/cfl8.toml`` in signoff-22 passed 31 checks, with ``frozen``, ``antenna`` and ``levels`` not
applicable as for the six-context part. No check flagged a spare cell, so the configuration lists none. Its figures, where they differ from the six-context part's:

.. list-table::
   :header-rows: 1
   :widths: 14 86

   * - Check
     - Result
   * - lock, goals
     - the locked ``cfl8.limits.toml`` equals its copy; die area 38,658.3 um2 within 38,657.3 to 38,659.3 um2;
       step rate 100% with eight contours in flight; logic power 14.812 mW (at most 17.5); drop 0.434% (at most
       1.5); 57,529 synthesized cells (at most 100,000)
   * - bench, coverage, mutants
     - 12 of 12 runs; 100% of lines (831) and 282 of 283 branches, the one left out built only at N = 6; 29 of
       30 and 20 of 20 mutants, the survivor the six-context part's
   * - size, equiv, rtl
     - 57,326 cells, buffers and ties aside; against the RTL 354 of 45,617 compare points over random runs; the
       spare flops with their tied data and the spare gates with open outputs were taken without an entry
   * - macros, grid, routing
     - eight SRAMs in R0, MX, MY and R180; every supply pin connected; no open, short or rule violation
   * - power, ir
     - 68.34 mW on the workload at TT, 53.53 mW of it in the SRAMs; static drop 0.397% (2.78 mV) on VDD and
       0.434% (3.04 mV) on VSS over the 45 M9 pin shapes of each rail (estimates)
   * - slack
     - mode ``func``: setup +30.9 ps at SS, +331.0 at TT, +378.8 at FF; hold +31.1 ps at SS, +19.8 at TT, +11.4
       at FF; mode ``shift`` +554.2 ps setup at SS, hold +11.4 ps at FF, +47.3 ps at ``scan_out[4]`` behind a
       spare flop
   * - clocks
     - port registers within 7.0 ps of the mean in mode ``func`` (limit 58.8 ps) and 11.7 ps in ``shift``; worst
       clock slew 30.3 ps at a register pin at TT (limit 60 ps), the divider behind its own buffer; mean arrival
       343.3 ps on ``clk_core`` and 413.8 ps on ``clk_cfg`` at SS
   * - drc, lvs
     - no marker beyond a stock block's: 66,485 markers in 15 stock rules in the run's 83 of 414
       windows; LVS clean
   * - faults
     - 11 of 11: the six-context part's faults but R2, which needs a missing slot, and
       ``stack_half_stops_at_six``, caught by the workload run
   * - record
     - every figure within 2% of the part's rows in ``runs/signoff.csv``, which signoff-21 wrote on the same
       layout

The drc check draws 83 of the eight-context die's 414 windows a run (23 columns by 18 rows, named as for the
six-context part). On release 1.5's GDS, the default draw and the seeds 2, 3, 5 and 7 each ran with its own
``--out`` (``signoff run signoff/cfl8.toml --only drc --seed S``). Every run passed with no marker outside the
stock rules, and together the five read 220 of the 414 windows. The other 194, most of them along the die's
edges and over the SRAMs, are not checked. The markers of the five runs, each counted once by
``scripts/drc_union.py``:

.. list-table::
   :header-rows: 1

   * - Rule
     - Markers
   * - V5.M6.AUX.2
     - 41,745
   * - M8.W.2
     - 27,982
   * - V7.M8.AUX.2
     - 27,832
   * - V2.M3.AUX.2
     - 26,888
   * - M1.S.2
     - 13,051
   * - LIG.S.4-5
     - 12,972
   * - M4.S.5
     - 5,575
   * - M5.S.5
     - 1,596
   * - LIG.LISD.S.7
     - 974
   * - V0.S.1
     - 285
   * - M4.S.3
     - 85
   * - M4.S.4
     - 31
   * - GATE.S.1
     - 22
   * - M8.S.8
     - 9
   * - M9.S.8
     - 2

Windows never read: c0r0 c3r0 c5r0 c6r0 c7r0 c8r0 c9r0 c10r0 c11r0 c12r0 c13r0 c14r0 c15r0 c17r0 c18r0 c20r0 c21r0
c22r0 c0r1 c4r1 c5r1 c6r1 c7r1 c9r1 c10r1 c11r1 c13r1 c15r1 c16r1 c17r1 c18r1 c19r1 c20r1 c21r1 c22r1 c0r2 c1r2
c3r2 c4r2 c5r2 c6r2 c11r2 c12r2 c13r2 c15r2 c16r2 c20r2 c21r2 c22r2 c0r3 c1r3 c5r3 c6r3 c7r3 c10r3 c11r3 c12r3
c13r3 c14r3 c16r3 c19r3 c20r3 c21r3 c22r3 c0r4 c4r4 c5r4 c6r4 c10r4 c11r4 c12r4 c13r4 c14r4 c16r4 c19r4 c20r4 c21r4
c22r4 c1r5 c6r5 c11r5 c16r5 c22r5 c5r6 c14r6 c22r6 c5r7 c22r7 c13r8 c14r8 c12r9 c22r9 c12r10 c22r10 c1r11 c2r11
c12r11 c22r11 c3r12 c4r12 c5r12 c11r12 c15r12 c4r13 c5r13 c6r13 c7r13 c11r13 c12r13 c13r13 c14r13 c15r13 c16r13
c19r13 c20r13 c0r14 c4r14 c5r14 c6r14 c9r14 c10r14 c11r14 c12r14 c13r14 c14r14 c15r14 c16r14 c17r14 c19r14 c20r14
c21r14 c22r14 c0r15 c1r15 c4r15 c5r15 c6r15 c7r15 c9r15 c10r15 c11r15 c12r15 c13r15 c14r15 c15r15 c16r15 c17r15
c19r15 c20r15 c21r15 c22r15 c0r16 c1r16 c2r16 c3r16 c4r16 c5r16 c6r16 c7r16 c8r16 c9r16 c10r16 c11r16 c12r16 c13r16
c14r16 c15r16 c16r16 c17r16 c18r16 c19r16 c20r16 c21r16 c22r16 c0r17 c1r17 c2r17 c3r17 c4r17 c6r17 c7r17 c8r17
c9r17 c10r17 c11r17 c12r17 c13r17 c14r17 c15r17 c16r17 c18r17 c19r17 c20r17 c22r17.

The project's 18 checks of the part in signoff-22 passed: floorplan, utilization (53.99% at the floorplan, the
spares 0.37% beside), register file distance 37.0 um, SLVT 8.8%, the spare check (1,027 cells in 79 clusters,
1.22% of the cell area, every site within 21.52 um of a cluster, the corner's flops on both clocks), insertion
delay, scan shift of all eight chains with their 158 spare flops and capture of nine patterns with each spare
compared with its tie, reset state, the drop-in check of the views at SS and FF and its cases, pin order against
the six-context part's LEF and its case, the clock spread (every group of gated registers within -4.3 to +2.7 ps
of the free registers, the SRAMs 3.2 ps early) and the hold cause (62 buffers for skew between free and gated
registers, against 100), each case failing as it must. The least output hold at FF in the drop-in check is
23.9 ps on ``s_axi_rdata[26]``, with the neighbours clocked at 203.2 and 243.9 ps, where the part's own clock
path scales the SS figures.


Chip top
--------

From the integration notes, the chip top must:

- clock the preprocessor and rasterizer registers that face the macro at the mean arrival of 350 ps at SS on
  ``clk_core`` and 420 ps on ``clk_cfg`` (about 211 ps and 254 ps at FF for a tree that scales like the
  macro's), and keep each interface to its budget outside the macro in both grades: segments 470 ps, vertices
  and ``cfg_sync`` 590 ps, AXI4-Lite 1,290 ps;
- time the macro with ``cfl_1g.sdc`` and ``clk_core`` at 1.000 ns in the 1 GHz grade, and with ``cfl.sdc`` at
  1.176 ns in the 850 MHz grade;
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
