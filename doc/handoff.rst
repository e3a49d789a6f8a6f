Beetleweed-CFL hand-off notes
=============================

The ``cfl`` macro is handed to chip integration as release 1.7, in two parts. The six-context part is one layout
with two speed grades, 1 GHz (``signoff/cfl_1g.toml``) and 850 MHz (``signoff/cfl.toml``). The eight-context part
is closed at 850 MHz (``signoff/cfl8.toml``). The chip carries 12 instances of the macro, one per stripe channel.
Both parts read ``ID`` 0x0CF10102 and have ``STATUS[11]``, and both are laid out from ``rtl/`` by the flow. Each
part is handed over as GDS, LEF, Liberty views at SS and FF, SDC, netlist and SPEF, with its timing, drop and Vt
reports. The figures in these notes are from the release run signoff-24 unless another run is named.

Release 1.7
-----------

Release 1.7 repairs how the ports enter a reset and how the register slave takes an access (design review,
section Release 1.7 repair):

- each reset synchronizer has a third flop, so a reset takes effect three edges of its clock after the pin;
- every port handshake output is low in every cycle of the synchronized reset;
- a register access takes place only on a real handshake;
- the divide and snap assertions hold across short core resets;
- the scan enable branch that no flow stage took has left the functional constraints.

The register map and ``ID`` are release 1.6's. The interface specification, section Resets, gives the new
reset timing, and the integration notes, section Release 1.7: reset entry and the register handshake, what
changes for the chip.

The repair changes port flops of every unit with a port, so both parts are laid out again from ``rtl/``. There is
no ECO and no metal-only change in this release. Release 1.6's change stages are no longer part of the build, and
their scripts stay in the tree and run at commit ``715455c`` (changes notes).

- Views: ``make PART=P views`` writes each part's views from its routed layout into ``build/P/views``, and
  ``make PART=P handoff_views`` copies the LEF, the Liberty views and the SDC into ``handoff/`` (six-context) or
  ``handoff/cfl8/`` (eight-context). Both LEFs are release 1.6's byte for byte, which were release 1.5's, and
  the six-context part's also release 1.3's. The Liberty views and the SDC files are new. The Liberty views
  keep release 1.6's pins and arc groups with the new layouts' delays, and the SDC files name other reference
  pins of the new netlists.
- Spare cells: the eight-context part's 869 spare gates and flops (711 gates, 158 flops) are all free again.
- Sign-off: signoff-24 ran ``make signoff SIGNOFF_FLAGS=--release`` in a clean clone of ``30dd1f9``. It built
  both parts from ``rtl/``, wrote their views, ran the whole sign-off of ``cfl_1g``, ``cfl`` and ``cfl8`` and
  then each part's project checks. The three configurations gave SIGNOFF PASS with the release bars, each
  with 31 checks passed and ``frozen``, ``antenna`` and ``levels`` not applicable. Two project checks failed.
  ``check_skid_full`` of the six-context part compared with release 1.1's RTL without the repair; ``226cb87``
  applies the repair to that reference, and the check then passed in the same clone (traces equal at every port
  for 45,816 cycles). ``check_hold_cause`` of the eight-context part fails: 113 hold buffers stand for skew
  between free and gated registers, over the project's bound of 100 (release 1.6 had 62). Sign-off hold is met
  (+10.0 ps at FF), so this is a miss of the project's own bound, and it stays open.
- Reports: the timing, drop and Vt reports in ``handoff/`` and ``handoff/cfl8/`` (``timing_*.rpt``,
  ``ir_drop_*.rpt``, ``vt_mix.rpt``) were written by ``make PART=P handoff_reports`` in the same clone from
  signoff-24's runs, at commit ``6a9570c``, whose layouts equal ``30dd1f9``'s.

Views
-----

The LEF, both Liberty views and the SDC of each grade are committed in ``handoff/``. ``make views`` writes them
from the routed database into ``build/cfl/views``, each Liberty view in a session with only its own corner
loaded and from the functional constraints without their driving cells, and ``make handoff_views`` copies them
into ``handoff/`` and prints the sums of all eight. The Liberty views serve both grades, because their arcs do
not depend on the period. The SDC of each grade (``cfl_1g.sdc`` at 1 GHz, ``cfl.sdc`` at 850 MHz) differs only in
the periods. The sign-off's ``rebuilt`` check compares the committed views with the ones that each run builds.
The GDS, the netlist and the SPEF stay build results, and the sums below are those of signoff-24's build. The GDS
is written again without the date fields of its library and structure records, so one database gives the same
GDS in every build.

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
     - 1,212,797
     - ``517374d43b7e24a56a784fe4dbb6d43e1aef394a370f33951e84ec0f1ab603a6``
   * - ``handoff/cfl_ff.lib``
     - 1,183,163
     - ``84ef8554276db390326c0af8d1cbbf81d9a0abb783773963d72071ff8b2ac5c1``
   * - ``handoff/cfl_1g.sdc``
     - 166,260
     - ``1003bf99bc5d4e870c88de0252ef41452420805ab20cb7bc17ee3867df3fe31c``
   * - ``handoff/cfl.sdc``
     - 166,260
     - ``7efe1f5b73080b3f74adf7c8a54dd2ace7fc62b7c476eeec6d6110ad37033231``
   * - ``build/cfl/views/cfl.gds``
     - 116,262,188
     - ``a6e6930a4accaae913e9526da9e1a0c9cc12b40271e254458f58bc93ceda4545``
   * - ``build/cfl/views/cfl.v``
     - 8,316,868
     - ``f41025f091601bc12ca4b17dcad405f43882343a7581b8030d7d483167653bac``
   * - ``build/cfl/views/cfl.spef``
     - 49,415,012
     - ``4861e03f6528bd5c99b92878e7da8300353eeeacc4b440ddc56b533e7f207ed1``

The LEF equals release 1.2's byte for byte, first line included, and ``make check_lef`` holds it to release
1.2's in every ``make signoff``. The Liberty views have the same pins and arc groups as release 1.2's, with new
delays from the new layout. Release 1.2's views are kept in ``handoff/release-1.2/``, release 1.1's in
``handoff/release-1.1/`` and release 1.0's in ``handoff/release-1.0/``.

Sign-off
--------

``signoff run signoff/cfl_1g.toml`` and ``signoff run signoff/cfl.toml`` judge the same routed design in modes
``func`` and ``shift`` at SS, TT and FF, with parasitics extracted from the layout and 5% OCV, at 1 GHz and at
850 MHz. Their bench runs the RTL and the locked testbench, and their netlist is paired with the synthesized RTL.
In signoff-24 both gave SIGNOFF PASS with 31 checks passed and ``frozen``, ``antenna`` and ``levels`` not
applicable. The figures are the same in both grades unless two are given (1 GHz first). SS is the slow corner
(0.63 V, 100 C) at which the targets are set.

.. list-table::
   :header-rows: 1
   :widths: 14 86

   * - Check
     - Result
   * - lock, goals
     - the testbench, model and both limits files equal the locked files, and no pending row stands; die area
       32,006.8 um2 within the outline goal of 32,006 to 32,008 um2; step rate 100% (at least 99%); logic
       power 14.195 mW at 850 MHz (at most 17.5 mW) and 16.660 mW at 1 GHz, where it has no bound and is
       recorded; drop 0.524% and 0.446% (at most 1.5%); 53,449 synthesized cells (at most 100,000)
   * - design, bench, coverage
     - the 12 runs of the testbench pass on the RTL; 100% of lines (853) and branches (290); the power workload
       of the 1 GHz grade runs the testbench at 1 ns
   * - mutants
     - 29 of 30 caught, 20 of 20 in control logic; the survivor is the repair unit's mutant on line 248 (bit 0
       of ``size_after`` held at 1), which the project proved equivalent (run record function-8)
   * - gatesim
     - every run passes on the synthesized and the final netlist from three random starts and from all ones
   * - size, structure
     - 53,212 cells, buffers and ties aside (at most 150,000); no unlisted latch, loop, constant output or unread
       input
   * - equiv, rtl
     - the final netlist equals the synthesized one; against the RTL all outputs, clocks, resets and macro inputs
       are proved, with 501 of 39,049 compare points over 64 random runs of 20,000 cycles and no difference
   * - crossings
     - two listed crossings of ``rst_core_n``, in both modes; no unlisted crossing
   * - placement, macros, grid, routing
     - legal placement; six SRAMs inside the die and on the grid; every supply pin connected; no open, short or
       rule violation; 442,510 um of signal wire
   * - power, ir
     - 65.32 mW at 1 GHz (48.66 mW in the SRAMs) and 55.46 mW at 850 MHz (41.27 mW) on the workload at TT;
       static drop at 1 GHz 0.519% (3.63 mV) on VDD and 0.524% (3.67 mV) on VSS, at 850 MHz 0.441% (3.09 mV)
       and 0.446% (3.12 mV), fed over the 41 M9 pin shapes of each rail (estimates)
   * - drc, lvs
     - no marker beyond a stock block's: 50,124 markers in 14 stock rules in the run's 68 of 336 windows
       (below); no open or short in the metal and vias traced to the cells' pins (the kit has no LVS deck, so
       no device is extracted)
   * - corners, parasitics
     - SS with maximum RC, TT, FF with minimum RC; every loaded net annotated
   * - slack
     - mode ``func`` at 1 GHz: setup +33.5 ps at SS, +155.8 at TT, +198.6 at FF; at 850 MHz: +209.5, +331.8,
       +374.6; hold +35.1 ps at SS, +22.2 at TT, +11.8 at FF in both; mode ``shift`` +538.5 ps setup at SS and
       the same hold figures
   * - clocks
     - port registers within 10.7 ps of the mean arrival in mode ``func`` (limit 50 ps at 1 GHz, 58.8 ps at
       850 MHz) and 19.0 ps in mode ``shift``; clock slew 32.5 ps at the divider flop (limit 60 ps); mean
       arrival 342.5 ps on ``clk_core`` and 414.3 ps on ``clk_cfg`` at SS
   * - electrical
     - no slew or capacitance over its limit, and fanout has no limit in the Liberty views or the SDC; every
       switching port has a buffer
   * - sdc, constrained, exceptions
     - periods, uncertainty, derates and port budgets no easier than each grade's limits; nothing
       unconstrained (65,062 timed endpoints); 5 exceptions on 8 endpoints, each with its reason
   * - rebuilt
     - the LEF, both Liberty views and the grade's SDC equal the ones just built
   * - faults
     - all 14 planted faults are caught in each grade: the eight of the high-severity review findings by the
       runs that the review table names, the two of the vertex count, ``ID`` left at 0x0CF10101 and a loop flag
       that ignores its clear by the register run, port flops on the synchronized reset alone by the core
       reset run, and an access without its handshake by the cfg reset run
   * - frozen
     - not applicable: the configurations freeze nothing, since release 1.7 is a new layout; the project's LEF
       check holds the pins, pin order and outline to release 1.2's
   * - antenna
     - not applicable: "the kit has no antenna rules"
   * - levels
     - not applicable: "no macro is a hardened block with a gds and no netlist" (the SRAMs are the only macros)
   * - record
     - 19 of 19 figures of each grade within 2% of ``runs/signoff.csv``, whose rows signoff-15 wrote on release
       1.3's layout; a release run writes no rows

The project's checks of the six-context part ran after both sign-off runs, and 20 of their 21 steps passed:

- floorplan and utilization, with the core at 195.426 x 150.120 um (1.302 to 1) and 55.54% used on the placed
  design;
- register file distance 37.4 um (limit 40 um), and SLVT on 10,595 of 63,266 cells (16.7%, limit 28%);
- insertion delay, with ``clk_core`` at a mean of 342.5 ps and ``clk_cfg`` at 414.3 ps at SS, and the port
  registers within 5.5 ps and 0.8 ps of their means (limit 30 ps);
- scan shift through all eight chains (12,634 flops) and scan capture of seven patterns;
- reset state, with 23 of 23 control outputs known from the release of the resets, and the simulation cases;
- the drop-in check at SS and FF (section What the timing views leave out), and the LEF check (3,744 lines, none
  different from release 1.2's);
- the ``VERTICES`` wrap, the flag edge and its case, and the skid case;
- the clock spread, every group of gated registers from -1.4 to +12.3 ps of the free registers and the SRAMs
  8.9 ps early, and the hold cause, 56 hold buffers for skew between free and gated registers (limit 100),
  each with its case failing as it must.

``check_skid_full`` failed. It runs its testbench on release 1.1's RTL and on the design's (named release 1.2
in its output) and compares every port at every ``clk_core`` edge. Both runs passed their own checks, and the
traces differ:

.. code-block:: text

   release-1.2: SKID 591 records, 5960 vertices, 45816 cycles
   release-1.2: SKID run passed
   DIFFERENCE first difference in cycle 10 at s_axi_bresp: release 1.1 00, release 1.2 x0

The repair moves each reset by an edge, so bit 1 of ``s_axi_bresp`` stays unknown one ``clk_cfg`` cycle longer
after power-up and ``seg_ready`` first rises in cycle 36 instead of 35. The testbench's traffic follows the
ports, so the traces do not meet again (45,842 and 45,816 cycles). Commit ``226cb87``, made after the release
commit, applies the repair to release 1.1's RTL before the comparison. It was not part of signoff-24.

DRC markers that a stock block also has
---------------------------------------

The kit's DRC deck reports markers on every block that the flow builds from the kit's cells and grid. The sign-off
passes the DRC check when the layout has no class of marker that a stock block lacks. Each run draws 68 of the
die's 336 windows at random, weighted by signal wire, and ``--seed`` draws others. Window cCrR is column C from
the west and row R from the south of the die cut in 21 x 16. In signoff-24 both grades read the same default
draw of release 1.7's GDS, and no seed draw was run. Both passed with no marker outside the stock rules. The 68
windows of the draw are listed below. The other 268 are not checked, because the layout is new and earlier reads
do not count for it. The markers, each counted once by ``scripts/drc_union.py``:

.. list-table::
   :header-rows: 1

   * - Rule
     - Markers
   * - V5.M6.AUX.2
     - 12,838
   * - V7.M8.AUX.2
     - 9,079
   * - M8.W.2
     - 9,077
   * - V2.M3.AUX.2
     - 8,899
   * - M1.S.2
     - 3,932
   * - LIG.S.4-5
     - 3,901
   * - M4.S.5
     - 1,830
   * - M5.S.5
     - 468
   * - GATE.S.1
     - 55
   * - V0.S.1
     - 17
   * - M4.S.3
     - 14
   * - M4.S.4
     - 8
   * - LIG.LISD.S.7
     - 4
   * - M9.S.8
     - 2

Windows read: c2r1 c8r1 c8r2 c7r3 c8r3 c16r3 c20r3 c1r4 c8r4 c18r4 c19r4 c1r5 c2r5 c6r5 c13r5 c17r5 c19r5 c0r6
c1r6 c7r6 c8r6 c9r6 c10r6 c12r6 c13r6 c16r6 c18r6 c19r6 c1r7 c3r7 c7r7 c12r7 c19r7 c1r8 c3r8 c4r8 c5r8 c7r8
c12r8 c16r8 c19r8 c1r9 c3r9 c5r9 c7r9 c11r9 c15r9 c2r10 c6r10 c7r10 c9r10 c11r10 c14r10 c15r10 c20r10 c8r11
c9r11 c15r11 c0r12 c1r12 c2r12 c12r12 c13r12 c16r12 c19r12 c2r13 c11r13 c10r14.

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
top and times every interface path against flops of the kit at SS and at FF. In signoff-24 it found no pin on a
wrong edge or layer. At FF the neighbours' registers are taken to be clocked where a tree built for the
integration notes' figures lands if it scales like the macro's own clock path: 207.0 ps on ``clk_core`` and
248.4 ps on ``clk_cfg``. The least output hold margin at FF is 24.6 ps at ``s_axi_rdata[10]``, on the register
port, 58.8 ps at ``vtx_data[5]`` on the vertex port and 35.7 ps at ``seg_slot_ready[5]``, the same at both
periods. The register port's margin rests on the fabric's ``clk_cfg`` registers being clocked no later at FF
than 248.4 ps, the macro's own ``clk_cfg`` path scaled, which is 15.1 ps after the macro's own mean of 233.3 ps.
A fabric clocked 24.6 ps later than that would miss hold there. The ECO stage pads hold at the outputs for this
(run record route-7). The views leave out the following, and the chip top must allow for each:

- There is no ``clk_cfg`` pin. The AXI4-Lite arcs count from ``clk_core``, so the chip's timing must give the
  paths between its ``clk_cfg`` fabric and the ``s_axi_*`` pins two ``clk_core`` cycles
  (``set_multicycle_path 2 -setup`` and ``1 -hold``, at the end for inputs and at the start for outputs). Without
  that they read 357 ps short at SS on release 1.1's views; later releases' were not timed so.
- The arcs count from the ``clk_core`` pin with the macro's own clock path inside them, so the chip must time
  with propagated clocks. With ideal clocks the timer takes that path off the pin a second time, which reads
  hold about 400 ps too well.
- The clock path inside the views is the macro's own tree, which reaches the ``clk_core`` registers from 169.7
  to 361.5 ps at SS and the ``clk_cfg`` registers from 413.4 to 415.1 ps (the insertion delay check of
  signoff-24). The chip balances its neighbours to the figures of the integration notes, 350 ps and 420 ps, not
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
the table Pins of the eight-context part, every pin's position. Its layout carries 79 clusters of spare cells,
all of them unused, and the picture ``doc/layout-cfl8.png`` shows it with the clusters in yellow. The
integration notes, section Spare cells and metal-only changes, say what a metal-only change can hold.

Its LEF, Liberty views at SS and FF and SDC are committed in ``handoff/cfl8/``, each written as the six-context
part's are, and ``make PART=cfl8 views`` writes them with the GDS, netlist and SPEF into ``build/cfl8/views``.
The LEF is release 1.6's byte for byte, which was release 1.4's: the spares lie inside the outline and change no
pin or obstruction. The Liberty views and the SDC are new, from the new layout. The sums of the GDS, netlist and
SPEF are those of signoff-24's build.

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
     - 1,197,138
     - ``6e108bc104835518c9806c7400ee9734c61c68b556de124a52a559aa32d8672c``
   * - ``handoff/cfl8/cfl_ff.lib``
     - 1,184,736
     - ``89b70a5dde896fab8a5b07d27a9c20c53c7b84976c20077150f9fbc5941d43c2``
   * - ``handoff/cfl8/cfl.sdc``
     - 152,814
     - ``74ed861f4054c1575ddeaec593bf7d5246a462dae46dd0d5bc008498d0da580a``
   * - ``build/cfl8/views/cfl.gds``
     - 136,272,022
     - ``ccbc23a99f2101b43c05224a4aa401945a3bfc402ada72d8de0d529aa51f0c03``
   * - ``build/cfl8/views/cfl.v``
     - 9,192,698
     - ``1510c4adbb4696bcbcb0718742a263b765173806d40473d10aa05552a5292d9b``
   * - ``build/cfl8/views/cfl.spef``
     - 56,270,395
     - ``2be9d15b4675007aa2540b2a0374879dfae1b3f38777898636da60b4de56ed8b``

``signoff run signoff/cfl8.toml`` in signoff-24 gave SIGNOFF PASS with 31 checks passed, and ``frozen``,
``antenna`` and ``levels`` not applicable as for the six-context part. No check flagged a spare cell, so the
configuration lists none. Its figures, where they differ from the six-context part's:

.. list-table::
   :header-rows: 1
   :widths: 14 86

   * - Check
     - Result
   * - lock, goals
     - the locked ``cfl8.limits.toml`` equals its copy; die area 38,658.3 um2 within 38,657.3 to 38,659.3 um2;
       step rate 100% with eight contours in flight; logic power 14.680 mW (at most 17.5); drop 0.522% (at most
       1.5); 57,563 synthesized cells (at most 100,000)
   * - bench, coverage, mutants
     - 12 of 12 runs; 100% of lines (837) and 285 of 286 branches, the one not covered on line 396 of the
       repair unit; 29 of 30 and 20 of 20 mutants, the survivor the six-context part's
   * - size, equiv, rtl
     - 57,340 cells, buffers and ties aside; against the RTL 339 of 45,627 compare points over random runs; the
       spare flops with their tied data and the spare gates with open outputs were taken without an entry
   * - macros, grid, routing
     - eight SRAMs in R0, MX, MY and R180; every supply pin connected; no open, short or rule violation;
       525,017 um of signal wire
   * - power, ir
     - 68.22 mW on the workload at TT, 53.54 mW of it in the SRAMs; static drop 0.522% (3.65 mV) on VDD and
       0.434% (3.04 mV) on VSS over the 45 M9 pin shapes of each rail (estimates)
   * - slack
     - mode ``func``: setup +34.1 ps at SS, +327.2 at TT, +372.1 at FF; hold +29.9 ps at SS, +19.3 at TT, +10.0
       at FF; mode ``shift`` +555.1 ps setup at SS and the same hold figures
   * - clocks
     - port registers within 7.5 ps of the mean in mode ``func`` (limit 58.8 ps) and 13.7 ps in ``shift``; worst
       clock slew 31.3 ps at a register pin at TT (limit 60 ps); mean arrival 345.9 ps on ``clk_core`` and
       414.2 ps on ``clk_cfg`` at SS
   * - drc, lvs
     - no marker beyond a stock block's: 63,548 markers in 14 stock rules in the run's 83 of 414 windows; no
       open or short in the traced metal and vias
   * - faults
     - 14 of 14: the six-context part's faults but R2, which needs a missing slot, and
       ``stack_half_stops_at_six``, caught by the workload run
   * - record
     - 19 of 19 figures within 2% of the part's rows in ``runs/signoff.csv``, which signoff-21 wrote on release
       1.5's layout

The drc check draws 83 of the eight-context die's 414 windows a run (23 columns by 18 rows, named as for the
six-context part). In signoff-24 it read the default draw of release 1.7's GDS, no seed draw was run, and the
run passed with no marker outside the stock rules. The other 331 windows are not checked. The markers of the
run, each counted once by ``scripts/drc_union.py``:

.. list-table::
   :header-rows: 1

   * - Rule
     - Markers
   * - V5.M6.AUX.2
     - 16,638
   * - M8.W.2
     - 11,068
   * - V7.M8.AUX.2
     - 10,996
   * - V2.M3.AUX.2
     - 10,833
   * - LIG.S.4-5
     - 5,280
   * - M1.S.2
     - 5,276
   * - M4.S.5
     - 2,490
   * - M5.S.5
     - 704
   * - LIG.LISD.S.7
     - 156
   * - V0.S.1
     - 54
   * - M4.S.3
     - 34
   * - M4.S.4
     - 14
   * - M8.S.8
     - 3
   * - M9.S.8
     - 2

Windows read: c2r1 c8r2 c7r3 c8r3 c8r4 c18r4 c2r5 c13r5 c17r5 c19r5 c0r6 c1r6 c7r6 c9r6 c10r6 c12r6 c13r6 c16r6
c18r6 c19r6 c20r6 c21r6 c3r7 c7r7 c10r7 c14r7 c19r7 c20r7 c21r7 c1r8 c3r8 c4r8 c5r8 c7r8 c16r8 c17r8 c19r8 c21r8
c1r9 c3r9 c5r9 c7r9 c11r9 c15r9 c17r9 c20r9 c21r9 c2r10 c6r10 c7r10 c9r10 c11r10 c14r10 c15r10 c20r10 c21r10
c7r11 c8r11 c9r11 c15r11 c16r11 c18r11 c21r11 c0r12 c1r12 c2r12 c12r12 c13r12 c14r12 c16r12 c18r12 c19r12 c21r12
c22r12 c2r13 c17r13 c18r13 c0r14 c1r14 c2r14 c3r15 c20r17 c21r17.

The project's checks of the part in signoff-24 ran after the sign-off, and 18 of their 19 steps passed:

- floorplan and utilization, with 54.82% of the core used on the placed design and the spares 0.37% beside;
- register file distance 36.4 um (limit 40 um), and SLVT on 5,572 of 68,371 cells (8.1%, limit 28%);
- the spare check on the routed design: 1,027 cells in 79 clusters, 133.6 um2 or 1.22% of the 10,948.2 um2 of
  placed cells (limits 1% to 2%), every site within 21.52 um of a cluster (limit 25 um), nine clusters in the
  register slave's corner with every site there within 10.50 um of one (limit 12.5 um), and 149 of the spare
  flops on ``clk_core`` and 9 on ``clk_cfg``; on the placed design the same cells are 1.29% of 10,390.6 um2, and
  the check's cases fail as they must;
- insertion delay, with ``clk_core`` at a mean of 345.9 ps and ``clk_cfg`` at 414.2 ps at SS, and the port
  registers within 6.2 ps and 1.1 ps of their means (limit 30 ps);
- scan shift through all eight chains, 14,832 flops with their 158 spare flops (chain 7 on ``clk_cfg`` holds
  142, 9 of them spare), and capture of nine patterns with each spare compared with its tie;
- reset state and the simulation cases;
- the drop-in check of the views at SS and FF and its cases, and pin order against the six-context part's LEF
  and its case;
- the clock spread, every group of gated registers within -3.6 to +3.3 ps of the free registers and the SRAMs
  4.9 ps early, with its case, and the case of the hold cause.

The least output hold at FF in the drop-in check is 26.1 ps on ``s_axi_rresp[1]``, with the neighbours clocked at
209.8 and 251.8 ps, where the part's own clock path scales the SS figures.

``check_hold_cause`` failed on the project's limit of 100 hold buffers for skew between free and gated
registers:

.. code-block:: text

   hold_cause: 1401 of 5178 buffers sit on ends that would meet hold without their skew, 113 of them between free and gated registers
   FAULT 113 buffers stand for skew between free and gated registers, over 100

Release 1.6's layout of the part had 62 such buffers (signoff-23). The sign-off's own hold check passes on the
new layout at +10.0 ps at FF, so the miss is in the number of buffers, not in the timing.

Chip top
--------

From the integration notes, the chip top must:

- clock the preprocessor and rasterizer registers that face the macro at the mean arrival of 350 ps at SS on
  ``clk_core`` and 420 ps on ``clk_cfg`` (about 207 ps and 248 ps at FF for a tree that scales like the
  six-context part's, 210 ps and 252 ps like the eight-context part's), and keep each interface to its budget
  outside the macro in both grades: segments 470 ps, vertices and ``cfg_sync`` 590 ps, AXI4-Lite 1,290 ps;
- time the macro with ``cfl_1g.sdc`` and ``clk_core`` at 1.000 ns in the 1 GHz grade, and with ``cfl.sdc`` at
  1.176 ns in the 850 MHz grade;
- assert ``cfg_sync`` at least once after power-up and before it releases ``rst_cfg_n``, and take its fabric's
  ``clk_cfg`` phase from it with the same delay as the macro;
- reset the whole ``clk_core`` domain of the channel with ``rst_core_n``, and the fabric's side of the register
  port with ``rst_cfg_n``, each pin low across at least three rising edges of its own running clock (six
  ``clk_core`` cycles for ``rst_cfg_n``), at power-up too;
- keep the ``seg_slot_ready`` rule of the interface specification;
- let software compare ``VERTICES`` with the rasterizer's count after each stripe, and clear it after a core
  reset;
- land its grid or bumps on the macro's M9 straps, ``VDD`` and ``VSS``, and keep its own drop to them within
  1.5% of 0.7 V a rail, since the macro takes the other 1.5%;
- run scan with ``clk_core`` at 100 MHz, and strobe every ``scan_out`` once in each 10 ns cycle.
