Beetleweed-CFL release notes
============================

Release 1.7
-----------

Release 1.7 repairs how the ports enter a reset and how the register slave takes an access, in both parts, and
lays both parts out again from ``rtl/`` (design review, section Release 1.7 repair):

- Each reset synchronizer has a third flop, so a reset takes effect at the third rising edge of its own clock
  after the pin changes, and every port handshake output is low in every cycle of it (interface specification,
  section Resets). After the reset ends, the ports show ready in its second cycle, as before.
- A register access takes place only if its valids were high at the edge at which its ready was high, so an
  access that the fabric drops on entering reset leaves no write and no response.
- The divide and snap assertions hold across core resets of any length.
- The functional constraints lose a scan enable branch that no stage took.

Ports, pins, outline, clocks, port budgets, the register map and ``ID`` (``0x0CF10102``) are release 1.6's, and
both LEFs are release 1.6's byte for byte. Every mask layer changes. The change stages of release 1.6 are not
part of the build: their scripts and patches stay in ``eco/`` and ``flow/`` and run at commit ``715455c``.

Release 1.7's design, flow and views are those of commit ``30dd1f9``; the later commits of the release change
the skid test, the hand-off report script and documents only. The release sign-off (signoff-24) ran ``make
signoff SIGNOFF_FLAGS=--release`` on a clean clone of ``30dd1f9`` beside the locked files and gave SIGNOFF PASS
for ``cfl_1g``, ``cfl`` and ``cfl8``. Of the project's checks, ``check_skid_full`` failed there on a reference
without the repair and passed at ``6a9570c``, which gives it the repair, and ``check_hold_cause`` of the
eight-context part fails: 113 hold buffers stand for skew between free and gated registers, over the bound of
100 (open).

Views
~~~~~

The views of both parts come from the flow's own layouts, ``make PART=P views`` into ``build/P/views``. The GDS,
the netlist and the SPEF are build results, written without time stamps, so their sums hold for every build of
this release's commit.

Eight-context part:

- ``handoff/cfl8/cfl.lef``: 73,539 bytes, ``88e7801a96a05263229f1e789f558f64aa29ebd179393a2c1d42c7b8b5135d43``, release 1.6's byte for byte
- ``handoff/cfl8/cfl_ss.lib``: 1,197,138 bytes, ``6e108bc104835518c9806c7400ee9734c61c68b556de124a52a559aa32d8672c``
- ``handoff/cfl8/cfl_ff.lib``: 1,184,736 bytes, ``89b70a5dde896fab8a5b07d27a9c20c53c7b84976c20077150f9fbc5941d43c2``
- ``handoff/cfl8/cfl.sdc``: 152,814 bytes, ``74ed861f4054c1575ddeaec593bf7d5246a462dae46dd0d5bc008498d0da580a``
- ``build/cfl8/views/cfl.gds``: 136,272,022 bytes, ``ccbc23a99f2101b43c05224a4aa401945a3bfc402ada72d8de0d529aa51f0c03``
- ``build/cfl8/views/cfl.v``: 9,192,698 bytes, ``1510c4adbb4696bcbcb0718742a263b765173806d40473d10aa05552a5292d9b``
- ``build/cfl8/views/cfl.spef``: 56,270,395 bytes, ``2be9d15b4675007aa2540b2a0374879dfae1b3f38777898636da60b4de56ed8b``

Six-context part:

- ``handoff/cfl.lef``: 73,128 bytes, ``1105bb12279bab140ac6dfb00b6fccf2a65d8e3ac1dd681c5710a562af089662``, release 1.6's (and 1.3's) byte for byte
- ``handoff/cfl_ss.lib``: 1,212,797 bytes, ``517374d43b7e24a56a784fe4dbb6d43e1aef394a370f33951e84ec0f1ab603a6``
- ``handoff/cfl_ff.lib``: 1,183,163 bytes, ``84ef8554276db390326c0af8d1cbbf81d9a0abb783773963d72071ff8b2ac5c1``
- ``handoff/cfl_1g.sdc``: 166,260 bytes, ``1003bf99bc5d4e870c88de0252ef41452420805ab20cb7bc17ee3867df3fe31c``
- ``handoff/cfl.sdc``: 166,260 bytes, ``7efe1f5b73080b3f74adf7c8a54dd2ace7fc62b7c476eeec6d6110ad37033231``
- ``build/cfl/views/cfl.gds``: 116,262,188 bytes, ``a6e6930a4accaae913e9526da9e1a0c9cc12b40271e254458f58bc93ceda4545``
- ``build/cfl/views/cfl.v``: 8,316,868 bytes, ``f41025f091601bc12ca4b17dcad405f43882343a7581b8030d7d483167653bac``
- ``build/cfl/views/cfl.spef``: 49,415,012 bytes, ``4861e03f6528bd5c99b92878e7da8300353eeeacc4b440ddc56b533e7f207ed1``

What changed
~~~~~~~~~~~~

- ``rtl/cfl_reset_sync.sv``: two synchronizer flops and the reset register, and ``port_reset``, the second flop's
  output ORed with the reset, which ``rtl/cfl_clock_reset.sv`` and ``rtl/cfl.sv`` carry to the port flops of
  ``rtl/cfl_ingest.sv`` (``seg_ready``, ``seg_slot_ready``), ``rtl/cfl_ring.sv`` (``vtx_valid``) and
  ``rtl/cfl_regs.sv`` (the readies, ``s_axi_bvalid``, ``s_axi_rvalid``).
- ``rtl/cfl_regs.sv``: ``write_taken`` and ``read_taken`` follow a ready cycle, and an access takes place when
  the input registers still hold its valids.
- ``rtl/cfl_divide_snap.sv``: the end-to-end assertion becomes one per pipeline step.
- The testbench models the three-edge synchronizers and checks the ports in every cycle of every reset, with
  new cases in ``test=core_reset`` and ``test=cfg_reset``. Two planted faults join both parts.
- The skid test applies this release's repair to release 1.1's RTL before it compares the traces.
- ``make handoff_reports`` no longer stops at a part's second grade on the reports that its first grade wrote.
- The build signs off the flow's own layouts again. The ``[frozen]`` tables and change goals, the base and
  change checks and the lockstep against release 1.5 left the configurations and ``make signoff``.

Known limits
~~~~~~~~~~~~

The known limits of release 1.6 hold, with these changes:

- The limits that came from the change stages (the drc windows of the changes, the M5.S.5 markers of the
  six-context part's change, the spares' reach after the change, the lockstep's masks) no longer apply.
- The bench takes the synchronized reset from the pin. Against the pin, release 1.6's ports fell at the same
  edge as release 1.7's, so the check of the ports in reset alone does not tell them apart; release 1.6 fails
  the bench on the first ready after a reset, on the dropped accesses and on the divide and snap assertion.
- No transfer at the edge at which the reset rises is exercised on the register port or the vertex port.
- The eight-context part's layout has 113 hold buffers for skew between free and gated registers, over the
  project's bound of 100 (release 1.6: 62), so ``check_hold_cause`` fails. The sign-off's hold is met.

Release 1.6
-----------

Release 1.6 adds ``STATUS[11]``, a sticky flag of removed loops, and raises ``ID`` to ``0x0CF10102`` in both
parts (interface specification, sections Registers and Revision history). One set of sources serves both parts,
so ``rtl/``, the testbench and the model carry the change, and each part's layout is a change of its release
1.5 routed database, which make rebuilds from release 1.5's commit with release 1.5's GDS, netlist and SPEF sums:

- The eight-context part by a metal-only change on 14 of its spare cells, with no cell added, removed, resized
  or moved and its base layers kept. Only M1 to M6 and V1 to V5 change (metal-change-1).
- The six-context part, which has no spares, by an ECO with 15 new cells in free sites and no base cell moved.
  Every layer changes where the new cells sit, so it is a new base (eco-2).

Every release 1.5 target of the eight-context part and every release 1.3 target of the six-context part holds,
and both LEFs are release 1.5's byte for byte. The changes notes give both changes, where their cells went and
what each cost.

Release 1.6 is commit ``517ea30`` with the fix ``0810129``. The release sign-off (signoff-23) ran on clean clones
of ``517ea30`` beside the locked files, one for each part side by side, with ``SIGNOFF_FLAGS=--release``: it
rebuilt both release 1.5 bases with release 1.5's sums, ran both change stages, and gave SIGNOFF PASS for
``cfl_1g`` and ``cfl`` (32 checks each) and, on its second whole run, for ``cfl8``; the first stopped in
``faults`` on a full disk. Every project check of both parts passed, ``check_sim_cases`` of the eight-context
part after the fix ``0810129``, which the first run showed to be needed, except ``check_changed_windows`` of the
six-context part: the platform's deck finds two markers of the stock M5 spacing rule M5.S.5 in window c1r1 that
the base lacks. The run record says what ran where and
in which order. ``signoff/pending`` holds one 'tool:' row: the drc check's draw does not reach some windows that
hold changed shapes, and the platform's deck checks those instead.

Views
~~~~~

The views of both parts are rebuilt from the changed layouts. The GDS, the netlist and the SPEF are build results
of ``make views`` in ``build/cfl8_loop_flag/views`` and ``build/cfl_loop_flag/views``, written without time
stamps, so their sums hold for every build of this release's commit.

Eight-context part:

- ``handoff/cfl8/cfl.lef``: 73,539 bytes, ``88e7801a96a05263229f1e789f558f64aa29ebd179393a2c1d42c7b8b5135d43``, release 1.5's byte for byte
- ``handoff/cfl8/cfl_ss.lib``: 1,226,034 bytes, ``ef879cfc54172c41056407c66a2dde686d91c0a6586e4bda9f7205ca341c9871``
- ``handoff/cfl8/cfl_ff.lib``: 1,187,372 bytes, ``76903f4d22380b897171db598eb1260aabed7d7b661019987cd488444425de58``
- ``handoff/cfl8/cfl.sdc``: 163,224 bytes, ``0ae33c277c7b1016602357ade978045ba7c00ee5a62566457583bf9c4aaccc52``, release 1.5's byte for byte
- ``build/cfl8_loop_flag/views/cfl.gds``: 136,290,718 bytes, ``5354a87e3dc78d1c08bb07388e9e75a7e1645de1c669dfb2a1c83987cfd84eef``
- ``build/cfl8_loop_flag/views/cfl.v``: 9,249,496 bytes, ``dd4b7b0613b86780bfd08a7685043e7b89ba6a31a3ac8b68156977c07a8f0900``
- ``build/cfl8_loop_flag/views/cfl.spef``: 56,308,371 bytes, ``ffdb8f7cf6291e124a4ebbcda458f00c754e196b284ef243162a1f09deb0ae5d``

Six-context part:

- ``handoff/cfl.lef``: 73,128 bytes, ``1105bb12279bab140ac6dfb00b6fccf2a65d8e3ac1dd681c5710a562af089662``, release 1.5's (and 1.3's) byte for byte
- ``handoff/cfl_ss.lib``: 1,226,526 bytes, ``b34dd08db98c0ce3e083c332000361a3ff14e28f03fefd8d4410f7391b738b33``
- ``handoff/cfl_ff.lib``: 1,218,112 bytes, ``58b01d2248b8e2a87309b2d4715eb694f30c59c68180b8a677be99db912d8cd1``
- ``handoff/cfl_1g.sdc``: 155,214 bytes, ``4668b79aa11f5076c9f8b093279aab34ef22f84d2bd1be4267e02097d7a9c3b6``, release 1.5's (and 1.3's) byte for byte
- ``handoff/cfl.sdc``: 155,214 bytes, ``ab731be7285734466ea247ae8d917048ed9c578241387204d57480d931720d3a``, release 1.5's (and 1.3's) byte for byte
- ``build/cfl_loop_flag/views/cfl.gds``: 116,957,026 bytes, ``6367e56ab10420ec291c96c9288132e99364da958d8a5521d6395eb28faf8dde``
- ``build/cfl_loop_flag/views/cfl.v``: 8,317,029 bytes, ``43126af1a9a7acdc8f561a026627b63142335b4135cd59b32a29b1f6eff31fad``
- ``build/cfl_loop_flag/views/cfl.spef``: 49,512,605 bytes, ``82e886cb8aadf0b29985a7d1f1d5966c2588b66f3e97350f4e35918ac3c57b74``

The Liberty views moved because rerouted wires run beside clock nets of the register slave's corner, and, in the
six-context part, two clock leaves carry a new flop each, which moves the clock arrival at the port registers: the eight-context part's arcs by at most 0.98 ps at SS
and 0.43 ps at FF, the six-context part's by at most 0.77 ps at SS; one output arc of its FF view has a table
with one slew breakpoint fewer.

What changed
~~~~~~~~~~~~

- ``rtl/cfl_regs.sv``: ``FLAGS`` is 4, ``flag_clear`` takes ``wdata_q[11:8]``, ``STATUS`` reads the four flags,
  and ``ID_VALUE`` is ``0x0CF10102``. The testbench and model are the ones that carry the change. The same
  changes stand against release 1.5 in ``eco/loop_flag``.
- ``eco/change.mk``: the release 1.5 bases in ``build/base`` (``make base``, ``check_base``), the change stages
  (``make change``), their bad case (``change_case``), the layer-by-layer comparison (``gds_compare``), the drc
  draws of the changed windows (``drc_seeds``, ``check_changed_windows`` and its case) and the picture of each
  changed region (``change_picture``). ``FINAL_DIR`` points the views, the sign-off and the project's checks at
  the changed layouts; ``FINAL_DIR=build/PART`` takes the flow's own layout of ``rtl/`` for a trial.
- ``flow/eco_change.tcl``: the ECO stage for a part without spares. ``flow/metal_change.tcl`` now runs in the
  checkout on the release 1.5 base, without the scratch copy; the dry run's folder left the checkout with it.
- The three configurations are ``[frozen]`` on the bases, with goals on the cells added, moved, resized and
  removed and the nets rerouted, set before their first run.
- The planted faults: a loop flag that ignores its clear, and ``ID`` left at ``0x0CF10101``, which replaces the
  old ``ID`` fault.
- ``check_lockstep`` drives release 1.5's RTL, with no testbench, from the port traces of every testbench run
  on ``rtl/`` and compares every output, masking only ``STATUS[11]`` and ``ID[1:0]`` on their reads; it runs on
  both parts. ``check_flag_edge`` lands a clear of each flag on the edge of its set, in CI.
- The spare check reports the spares left by function.

Known limits
~~~~~~~~~~~~

The known limits of release 1.5 hold, with these changes:

- The drc check draws its windows by signal wire and seldom draws some windows that hold changed shapes: of 52
  draws on the eight-context part none read c4r1 to c6r1 and one (seed 25) read c7r1, all over the south-west
  stack SRAM, and of 12 draws on the six-context part none read c1r2 and c11r4. The platform's deck checks those windows on the change and on the base, cut out alike,
  and finds no marker that the base lacks (``check_changed_windows``); ``signoff/pending`` lists it as a 'tool:'
  row.
- After this change, a site of the eight-context part lies up to 30.43 um from a cluster with no used spare,
  over the 25 um reach; a next change near the register slave takes spares from the partly used clusters.
- The scan capture simulation rarely loads an ID or STATUS read in the ``cfg_phase`` cycle, so it tests the new
  read logic weakly; the equivalence checks of the sign-off cover it.
- The lockstep masks ``STATUS[11]`` and ``ID[1:0]``, so it says nothing of them; the testbench, the flag edge
  test and the equivalence checks do.

Release 1.5
-----------

Release 1.5 lays the eight-context part out again with spare cells: 79 clusters of 13 cells on a grid of about
20 um, 1,027 cells and 133.6 um2, fixed before global placement, with no standard-cell site more than 21.52 um
from a cluster in x plus y (specification, section Spare cells). A fault found after the masks are made can then
be mended by a metal-only change on the same base, and one dry run proved that (dry-run-1). The part's RTL,
testbench, model, outline, pins and LEF are release 1.4's, and every target of release 1.4 holds. The
six-context part stays as release 1.3 released it, without spares, and its netlist, views, GDS and SPEF
rebuild byte for byte. ``ID`` reads ``0x0CF10101`` in both parts.

Release 1.4 met its bound on hold buffers for skew between free and gated registers at exactly 100, by
resizing late gates after routing. The cause was the tree stage's estimate, which put the gated branches about
30 ps early against their routed arrivals. The eight-context part's stages now estimate every wire from the
kit's extraction rules, its tree has a skew limit of 15 ps, and its chains keep to their clock branch, so the
first routed layout of release 1.5 had every gated group within 4.3 ps of the free registers and 62 such
buffers (layout-9).

Release 1.5 is commit ``ba3f4fb``. ``make signoff SIGNOFF_FLAGS=--release`` from a clean checkout of it, beside
the locked files, gave SIGNOFF PASS for ``cfl_1g``, ``cfl`` and ``cfl8`` with the release bars and nothing open,
31 checks each, and every project check of both parts passing (0 of 21 and 0 of 19 steps failed), in 86 minutes
(signoff-22). The commits after it add the hand-off reports of the eight-context part, the run records and the
documents.

The eight-context part has setup +30.9 ps at SS and hold +11.4 ps at FF, logic power 14.81 mW on the workload
against the bound of 17.5 mW, and a static drop of 0.434%. Power and drop are estimates.

Views
~~~~~

The six-context part's views in ``handoff/`` and its build results are release 1.3's, with the sums given there.
The eight-context part's views:

- ``handoff/cfl8/cfl.lef``: 73,539 bytes, ``88e7801a96a05263229f1e789f558f64aa29ebd179393a2c1d42c7b8b5135d43``,
  release 1.4's byte for byte
- ``handoff/cfl8/cfl_ss.lib``: 1,226,055 bytes, ``0016b99eb7de65c8a0e51b7c8b5a456fface06f61d84769f9db0ef7ff2fba8c5``
- ``handoff/cfl8/cfl_ff.lib``: 1,187,376 bytes, ``1092d191d9025099c023578ffa0c62f5753984ca7b71cc47ae0dacb11d7e1953``
- ``handoff/cfl8/cfl.sdc``: 163,224 bytes, ``0ae33c277c7b1016602357ade978045ba7c00ee5a62566457583bf9c4aaccc52``
- ``build/cfl8/views/cfl.gds``: 136,282,440 bytes, ``c4cfd82c5d83d8c93f00bec76bed906dcab6c6c1830d4f7d7ef42f8c78dd445e``
- ``build/cfl8/views/cfl.v``: 9,249,055 bytes, ``c78cec349b3ddcb89aa75ece50613a9af772a25482c882a9c2d89da769721c9f``
- ``build/cfl8/views/cfl.spef``: 56,302,589 bytes, ``3f427cd70644d71e7ff85424c88e3769d5011c6dfca9c32417e3152aec5d9ae8``

What changed
~~~~~~~~~~~~

- A spare stage after the scan swap places and fixes the clusters where the part's file sets ``SPARE_PITCH``,
  with the register slave's corner (``SPARE_CORNER``) at half the pitch and one flop on each clock there.
- ``make check_spares`` measures the spares on a placed or routed layout, in CI and in sign-off, and
  ``check_spares_case`` must fail. The floorplan check counts fixed spare cells in the register file region apart,
  and the utilization check reports the spares beside the design's cells.
- The scan shift simulation flushes the spare flops, and the capture simulation compares each with its tie, or,
  with a change's name list (``SPARE_CHANGE_MAP``), with its register. ``check_sim_cases`` adds two cases.
- The eight-context part's stages take their wire estimates from ``WIRE_ESTIMATE_HOOK``, its tree has a 15 ps
  skew limit (``CTS_MAX_SKEW``, now set in each part's file), the tree stage resizes late gates as the ECO stage
  already did, the divider flop takes its clock through a buffer of its own (``DIVIDER_CLOCK_BUFFER``), and each
  chain takes its next leaf cluster from the next four by clock branch (``SCAN_ORDER_WINDOW``). The six-context
  part's file leaves each of these empty or as it was.
- ``make PART=cfl8 metal_change CHANGE=NAME`` applies the patches in ``eco/NAME`` to a scratch copy, synthesizes
  the changed RTL there and runs the metal-only stage (``flow/metal_change.tcl``) on the part's routed database;
  ``metal_change_checks``, ``change_case`` and ``metal_change_signoff`` check and sign it off in the copy. The dry
  run is ``eco/dry_run``.
- The locked limits of the eight-context part hold its outline as a goal, so its configuration no longer does.
- The layout picture marks the spare clusters.

Known limits
~~~~~~~~~~~~

The known limits of release 1.4 hold, with these changes for the eight-context part:

- The hold-cause bound is met with margin, 62 of 100; nearly equal layouts gave 195 and 240 before the chain
  order by branch (layout-9), so a later layout can move it.
- A metal-only change is bounded by the spares within reach: about 6 flops and 20 gates around a typical spot,
  7 flops on each clock in the register slave's corner. Release 1.1's ``VERTICES`` change would need a new base.
- The dry run's sign-off fails ``lock`` in its copy, as it must, because its testbench carries the change.
- The drc check reads 83 of the die's 414 windows a run; five draws on release 1.5's GDS read 220 of them, and
  the other 194 are not checked (hand-off notes).

Release 1.4
-----------

Release 1.4 adds the eight-context part of the ``cfl`` macro: the same RTL with eight contexts, four stack and
four ring SRAMs, in an outline of its own (223.020 x 173.340 um), closed at ``clk_core`` 850 MHz, for a chip that
wants eight contours in flight on each channel. It is not a drop-in for the six-context part, and both carry the
cell name ``cfl``. The six-context part stays as release 1.3 released it, at 1 GHz and at 850 MHz: its RTL
elaborates to release 1.3's design, and its netlist, views, GDS and SPEF rebuild byte for byte. ``ID`` reads
``0x0CF10101`` in both parts.

N is chosen per part at build time, by the define ``CFL_CONTEXTS=8`` in the eight-context part's design file,
from one set of sources. Its first synthesis at N = 8 gave 57,537 cells (synth-8), and its outline follows at 54%
in 1.3:1. The flow and settings are the six-context part's with the part's outline and macro places. The first
routed layout met every sign-off check, but its gated clock branches landed 16 ps after the free registers on
routed wires, so the ECO stage now resizes late gates and their branches' first levels (layout-8).

Release 1.4 is commit ``a392183``. ``make signoff SIGNOFF_FLAGS=--release`` from a clean checkout of it, beside
the locked files, gave SIGNOFF PASS for ``cfl_1g``, ``cfl`` and ``cfl8`` with the release bars and nothing open,
31 checks each, and every project check of both parts passing (0 of 21 and 0 of 17 steps failed), in 88 minutes
(signoff-20). The commits after it add the hand-off reports of the eight-context part, the run records and the
documents.

The eight-context part has setup +38.1 ps at SS and hold +11.9 ps at FF, logic power 14.60 mW on the workload
against the six-context part's 14.19 mW and the bound of 17.5 mW, and a static drop of 0.544% with its eight
SRAMs at 6 mW each. Power and drop are estimates.

Views
~~~~~

The six-context part's views in ``handoff/`` and its build results are release 1.3's, with the sums given there.
The eight-context part's LEF, Liberty views and SDC are committed in ``handoff/cfl8/``, and ``make PART=cfl8
views`` writes its GDS, netlist and SPEF into ``build/cfl8/views``:

- ``handoff/cfl8/cfl.lef``: 73,539 bytes, ``88e7801a96a05263229f1e789f558f64aa29ebd179393a2c1d42c7b8b5135d43``
- ``handoff/cfl8/cfl_ss.lib``: 1,215,157 bytes, ``c39008f2419ae6a6d9cf7135fce5013c4a50661da81b97f3bb8b185648938aef``
- ``handoff/cfl8/cfl_ff.lib``: 1,183,933 bytes, ``b8a2176a55db6bf22b92d382d8d51ddbe6da916d30473a99dd43c099db2b783d``
- ``handoff/cfl8/cfl.sdc``: 156,602 bytes, ``09028137fd103a02450300a994122b9b8213bbd2a59d17ba43c9b2963ced0dca``
- ``build/cfl8/views/cfl.gds``: 134,027,320 bytes, ``971dedd0f000d75031f17fc7998737e02a26eeffcd247c481aa0d60e1b9d0ad0``
- ``build/cfl8/views/cfl.v``: 9,199,523 bytes, ``ccd6f2fd187313bba2a42a26f27a32439d91f6876c1f1334c7c7f1980feab223``
- ``build/cfl8/views/cfl.spef``: 55,766,781 bytes, ``731795f01f26672259dafde2c37d943f8ab476d58c7817612c67f868462de8f8``

What changed
~~~~~~~~~~~~

- The package takes ``CONTEXTS`` from the define ``CFL_CONTEXTS``; synthesis, the equivalence reference and the
  testbench runs take each part's defines from its design file (``designs/cfl8.json``).
- ``PART`` (``cfl`` or ``cfl8``) chooses the part that make builds and checks; each part's settings are in
  ``flow/part_cfl.mk`` and ``flow/part_cfl8.mk``. ``make signoff`` runs both parts and all three configurations,
  and CI runs the function checks, the flow to placement, equivalence, the early sign-off and the floorplan
  checks of both.
- ``signoff/cfl_common.toml`` holds only what names neither part. The six-context part's views and planted
  faults are in ``signoff/six_context.toml``, the eight-context part's in ``signoff/cfl8.toml`` with a new planted
  fault through contexts 6 and 7. Both parts hold the drop to 1.5% and the cells to 100,000 as goals.
- With ``PIN_REFERENCE`` set, a larger outline moves the reference LEF's west and east pins up by half the height
  it gains, in whole track pitches, and its east pins with the east edge. ``make check_pin_order`` holds a LEF
  to another's edges, layers and order.
- The ECO stage resizes clock gates, and the first levels of their branches, whose registers land more than
  ``CTS_GATE_GROUP_LIMIT`` ps after the free registers on routed wires; only the eight-context part sets it.
- The drop-in check takes each part's frozen outline; ``make pin_table`` writes the eight-context part's pin table.

Known limits
~~~~~~~~~~~~

The known limits of release 1.3 hold for both parts, with these for the eight-context part:

- 100 hold buffers stand for skew between free and gated registers, exactly at the project's bound of 100.
- The drc check read 219 of its 414 windows in 5 draws (hand-off notes, section The eight-context part).
- 353 of its 45,499 compare points of the RTL-to-netlist check rest on random runs.
- Its least output hold at FF in the drop-in check is 28.3 ps on ``s_axi_rvalid``, on scaled neighbour
  arrivals.

Release 1.3
-----------

Release 1.3 is a speed grade of the ``cfl`` macro: one new layout, built for ``clk_core`` at 1 GHz (1.000 ns,
``clk_cfg`` 2.000 ns) and signed off at 1 GHz and at 850 MHz, so that one macro serves both grades of the chip.
The RTL, the testbench and the reference model are release 1.2's byte for byte, so function, ports, the register
map and ``ID`` (``0x0CF10101``) are unchanged. The outline, the pins and their order, the power grid and the LEF
are release 1.2's, and the LEF is release 1.2's byte for byte, so the chip top swaps its 12 instances with no
change of its floorplan.

Before any change we timed release 1.2 at 1 GHz (run record speed-1). Its layout missed by 123.5 ps on 751
ends, all in long chains of adders and multiplexers in repair, divide and snap, subdivide and ingest, where cell
delay made 900 to 975 ps of each worst path and wire 5 to 16 ps. Release 1.2's RTL and flow run at 1 ns closed
it: synthesis and repair at the grade's period cut the worst path's cell delay from 974.7 to 797.3 ps. So no RTL
change was made. The layout then needed three changes (route-7): 15% of M4 to M7 kept back in global routing in
place of 25%, which let detailed routing start with no gcell edge over (review row C3); hold at the outputs
padded by 35 ps in the ECO stage, for the drop-in check at FF; and a clock tuner that pairs a new delay buffer
with a new size, for the ``clk_cfg`` insertion delay.

``--only`` runs with ``--record`` of both configurations on the layout of ``e68e5a2`` wrote
``runs/signoff.csv`` (signoff-15). Release 1.3 is commit ``f6035db``: ``make signoff SIGNOFF_FLAGS=--release``
from a clean checkout of it, beside the locked files, gave SIGNOFF PASS for both configurations with the release
bars and nothing open, 31 checks each with ``lock`` and ``record`` among them, and every project check passing,
in 63 minutes (signoff-16). The commits after it add the hand-off reports of that build, the run records and the
documents.

At 1 GHz, setup slack at SS is +37.1 ps and hold +12.6 ps at FF. At 850 MHz setup is +213.1 ps, against release
1.2's +52.5. The logic power on the workload is 14.19 mW at 850 MHz against the goal of 17.5 mW and release
1.2's 14.21, and 16.65 mW at 1 GHz, where it has no bound. All power figures are estimates.

Views
~~~~~

The LEF, the Liberty views and the SDC of each grade are committed in ``handoff/``. The Liberty views serve both
grades. The GDS, the netlist and the SPEF are build results of ``make views`` in ``build/cfl/views``, written
without time stamps, so their sums hold for every build of this release's commit.

- ``handoff/cfl.lef``: 73,128 bytes, ``1105bb12279bab140ac6dfb00b6fccf2a65d8e3ac1dd681c5710a562af089662``
- ``handoff/cfl_ss.lib``: 1,226,698 bytes, ``d54f29ae07cd5db7ad3e20373de205012b65edcf192b6e2a169ea4eeb94b16e0``
- ``handoff/cfl_ff.lib``: 1,217,987 bytes, ``17d80341b3c31b25d57f0f3b1ecc57e320f0ad904bacbeb5699b2b94e054a370``
- ``handoff/cfl_1g.sdc``: 155,214 bytes, ``4668b79aa11f5076c9f8b093279aab34ef22f84d2bd1be4267e02097d7a9c3b6``
- ``handoff/cfl.sdc``: 155,214 bytes, ``ab731be7285734466ea247ae8d917048ed9c578241387204d57480d931720d3a``
- ``build/cfl/views/cfl.gds``: 116,939,572 bytes, ``5a760bb56012e997a00d7252a8551413ec888459ca8bb65035860ec1509e37d3``
- ``build/cfl/views/cfl.v``: 8,315,064 bytes, ``1ed9a5e2105fdee62823257af410241e87d889ab828c51549c68bf05a2a572d9``
- ``build/cfl/views/cfl.spef``: 49,501,957 bytes, ``124c63cae4399549919aa0e6575666f8e9bfa00befef48e0ba5a3263b329b240``

Release 1.2's views and reports are in ``handoff/release-1.2/``.

What changed
~~~~~~~~~~~~

- The functional constraints read the period of ``clk_core`` in ps from ``CORE_PERIOD``, which the flow sets
  to 1000 and each grade's sign-off mode sets to its own, so there is one SDC for both grades.
- ``signoff/cfl_1g.toml`` signs off the 1 GHz grade with the locked limits of ``signoff/cfl_1g.limits.toml``,
  ``signoff/cfl.toml`` the 850 MHz grade. Both include ``signoff/cfl_common.toml``, which now also holds the
  views that both grades share and the planted faults. The power workload of the 1 GHz grade runs the testbench
  at 1 ns.
- ``make signoff`` runs both whole sign-offs in turn and then the project's checks. ``make views`` writes an SDC
  for each grade, the drop-in check times the views at both periods, and ``make handoff_reports`` writes the
  timing and drop reports of each grade.
- Global routing keeps 25% of M2 and M3 and 15% of M4 to M7 (route-7).
- The ECO stage repairs output hold against neighbours clocked 35 ps after the mean arrival at FF; the sign-off's
  constraints keep their -min of 0 (route-7).
- The clock tuner tries a new delay buffer together with a new size of one already there when no single change
  lands in the band (route-7).
- ``make setup_breakdown`` breaks the setup ends down by unit and register group and splits each worst path
  into clock, access, cells and wire; ``make check_clock_spread`` gives the clock arrival of each group of
  registers against the free ones, and ``make check_hold_cause`` the hold buffers that stand for skew. Both
  checks run in ``make signoff`` and have cases that must fail.
- The layout's pins and ``make check_lef`` follow release 1.2's LEF.

Known limits
~~~~~~~~~~~~

The known limits of release 1.2 hold, with these changes:

- The drc check reads 68 of the die's 336 windows a run. Thirteen runs on release 1.3's GDS read 237 windows with
  no marker outside the stock rules; 99 are not checked, 57 of them over the SRAMs and 29 along the edges
  (hand-off notes, section DRC markers that a stock block also has).
- The least output hold margin at FF in the drop-in check is 10.8 ps on ``s_axi_rdata[24]``, against release
  1.2's 17.3 ps, on the same scaled neighbour arrivals; the vertex port keeps 44.8 ps and the segment port
  40.8 ps.
- SLVT is 17.3% of the cells against 9.8%, still under the ceiling of 28%, and sits where cell delay binds.
- The 850 MHz grade runs the layout built for 1 GHz, so it carries the 1 GHz netlist's extra cells and SLVT at
  no cost in logic power (14.19 against 14.21 mW).

Release 1.2
-----------

Release 1.2 builds the layout of the ``cfl`` macro from the RTL again and puts the registers that hold their
value in most cycles behind clock gates, to cut the logic power. The breakdown of release 1.1's power (run
record power-1) found about half of the logic power in flops that are clocked in every cycle and change in few
of them. Function at every port, the register map and ``ID`` (``0x0CF10101``) stay as in release 1.1, and so do
the outline, the pins and their order, the power grid and the LEF, so the chip top swaps its 12 instances with
no change of its own.

``make signoff SIGNOFF_FLAGS=--record`` in a checkout of ``b89c32d`` gave SIGNOFF PASS for ``signoff/cfl.toml``
with every project check passing (signoff-12). Release 1.2 is commit ``4bf84ef``, which holds that run's
record: ``make signoff SIGNOFF_FLAGS=--release`` from a clean checkout of it gave SIGNOFF PASS with the
release bars and nothing open, 31 checks with the ``record`` check among them, every project check passing, and
signoff-12's layout byte for byte, in 41 minutes (signoff-13). The commits after it add the hand-off reports of
that build, the run records and the documents. The logic power on the workload is 14.21 mW against
release 1.1's 20.99 mW and the goal of 17.5 mW, for 9.5 ps of setup slack at SS (+52.5 against +62.0 ps) and
2,562 more hold buffers; the FF hold margin is +11.6 ps against +6.3. All power figures are estimates.

Views
~~~~~

The LEF, the Liberty views and their SDC are committed in ``handoff/release-1.2/`` (in ``handoff/`` at its own
commit). The GDS, the netlist and the SPEF are build results of ``make views`` in ``build/cfl/views``. The GDS is
written without time stamps, so its sum holds for every build of this release's commit.

- ``handoff/cfl.lef``: 73,128 bytes, ``1105bb12279bab140ac6dfb00b6fccf2a65d8e3ac1dd681c5710a562af089662``
- ``handoff/cfl_ss.lib``: 1,209,027 bytes, ``f94595b5ea6ce019b630b89b06e6b2d922d08bb236299f71a245921e29325bba``
- ``handoff/cfl_ff.lib``: 1,183,704 bytes, ``9d26d7cd65a33e79a6f4e1d3f50cf5ad97bc74157cb58d4b1ae421a7c99d1c13``
- ``handoff/cfl.sdc``: 168,342 bytes, ``667c5e7c461e91f3bd0a9cf76670d4e6e0202e45f23577ed5a3989a18deb3b65``
- ``build/cfl/views/cfl.gds``: 115,664,244 bytes, ``cec1af35ef828c33531edd7ffc060563a42206d044628535bb0824094e40ed1c``
- ``build/cfl/views/cfl.v``: 8,216,453 bytes, ``6a9eec0701a4f6bef7795da63837a1e07e3461365cc3b4667f3f4b7ae90c149e``
- ``build/cfl/views/cfl.spef``: 48,658,879 bytes, ``10e906a2e16e6274393488940582e0419fd251cb62a20ae06dd3f649f51b83b4``

The LEF equals release 1.1's (``handoff/release-1.1/cfl.lef``) but for its first line.

What changed
~~~~~~~~~~~~

- The RTL and testbench patches of release 1.1 are folded into the RTL, the testbench and the reference model
  (commit ``f0b5efd``), which now equal the patched copies that release 1.1 built. The ECO's scripts and its
  configuration leave the checkout, and ``make signoff`` signs off ``signoff/cfl.toml`` on the layout that the
  flow builds from the folded RTL.
- Clock gates by enable in six groups, 26 gates in all, on each context's repair window (G1), the data of each
  divider stage (G2), the ingest's stages a to c, its skid record and its load registers (G3 to G5), and each
  context's tolerance, depth limit and offsets in subdivide (G6), commit ``77a049c``. Each gate goes through the
  clock gate wrapper with ``scan_en`` as its test enable. The design specification gives the groups and their
  enables in section Clock tree. The review of the plan is in the design review, section Release 1.2 change.
- The registers that load on clocks of their own stage or context are declared as packed arrays (commit
  ``f92f968``), because the sign-off's RTL reader took the unpacked arrays for memories that it could not map.
  The function is unchanged.
- The layout is new (run record route-6). The floorplan places every pin on the layer and in the shape that
  release 1.1's LEF gives it, and the LEF equals release 1.1's but for its first line. A partial placement
  blockage at 40% over each stack SRAM's pin-edge corner next to the register file region, the placer's layer
  adjustment at 35% against the router's 25%, and a reroute of the nets across any gcell edge left over the
  adjusted capacity let detailed routing start with no such edge (review row C3). The ECO stage on the routed
  database repairs hold to 12 ps on extracted wires, where release 1.1's ECO had left the FF hold margin at
  +6.3 ps.
- ``make check_vertices_wrap`` simulates the wrap of ``VERTICES`` that release 1.1 left to the RTL's sum and
  the proofs. A short bench of the register unit and its clock and reset unit preloads the count below
  0xFFFFFFFF, takes vertices on the vertex port, reads across the wrap to 0 through the register port and
  clears the count. ``make check_vertices_wrap_case`` plants a count that saturates and must see the test fail.
- ``make check_lef`` compares the built LEF with release 1.1's line by line after the generator's first line,
  so a pin that moves or changes fails ``make signoff``. ``make check_lef_case`` moves ``vtx_valid`` to the west
  edge and must fail on that pin.
- ``make check_lockstep`` runs every testbench run once on release 1.1's RTL and once on the gated RTL, traces
  every port of the top at each ``clk_core`` edge and fails on the first difference, on a missing or cut trace
  and on a run that broke. ``make check_lockstep_case`` plants a wrong clock gate enable and must see a port
  differ. Both run in ``make signoff``.
- ``make check_skid_full`` holds ``seg_valid`` high through a full skid register with a record behind it
  (review row P2), which no run of the locked testbench reaches. A bench in ``tests/`` sends records against
  ``seg_slot_ready`` under stretches of vertex back-pressure, checks every vertex and the counters against the
  model, runs on release 1.1's RTL and on this one, and compares every port in every cycle. It fails unless the
  skid was full with a record behind it and handed over at least 20 times each. ``make check_skid_full_case``
  opens the skid gate whenever the port register is valid and must see the test fail.

Known limits
~~~~~~~~~~~~

The known limits of release 1.1 below hold for release 1.2 too, with these changes:

- The drc check reads 68 of the die's 336 windows a run, drawn at random. Nine runs on release 1.2's GDS
  read 217 windows with no marker outside the stock rules. The other 119, 63 of them over the SRAMs and 31 along
  the die's edges, where the draw rarely falls, are not checked (hand-off notes, section DRC markers that a
  stock block also has).
- Release 1.1's open gcell edge (review row C3) is closed: detailed routing starts with no edge over the
  adjusted capacity. Nearly equal placements ended with 0 to 4 such edges (route-6), so a later change can bring
  one back, and the flow prints each one that is left.
- The FF hold margin that release 1.1's ECO gave up is back at +11.6 ps.
- The least output hold margin at FF in the drop-in check is 17.3 ps on ``s_axi_bresp[1]`` and 21.0 ps on the
  vertex port (``vtx_data[8]``), on the same scaled neighbour arrivals as before.
- The ``VERTICES`` wrap is simulated (``make check_vertices_wrap``).
- The port comparisons with release 1.1's RTL run in ``make signoff``, not in CI. The skid test is one
  directed run with cubic contours only.

Release 1.1
-----------

Release 1.1 of the ``cfl`` macro is commit ``cb2ceb0``, which added this section: release 1.0's routed layout with
the vertex count register ``VERTICES`` (offset 0x20) put in by a functional ECO (run record eco-1), and ``ID``
version 1.1 (``0x0CF10101``). ``VERTICES`` counts the vertices taken on the vertex port, so that software can
check every stripe against the rasterizer's count. Ports, pins, outline, clocks and modes are those of release
1.0. The ECO notes give the change and how it went into the routed layout.

``make signoff`` in a checkout of ``85e534d`` rebuilt release 1.0's database, applied the ECO and gave SIGNOFF
PASS for ``signoff/cfl_eco.toml`` with every project check passing (signoff-10). ``make signoff
SIGNOFF_FLAGS=--release`` from a clean checkout of ``cb2ceb0`` gave SIGNOFF PASS with the release bars and
nothing open, 31 checks with ``frozen`` judged and the ``record`` check among them, every project check passing,
and the same figures and views byte for byte, in 71 minutes (signoff-11). ``signoff/pending`` was empty. The
commits after ``cb2ceb0`` add the hand-off reports of its clean build and the records of its runs, and take a
check of the router's own out of the ECO's routing stage, which gives the same layout byte for byte. The
hand-off notes give the sign-off check by check and what the chip top must provide.

Views
~~~~~

The LEF, the Liberty views and their SDC are committed in ``handoff/release-1.1/``. The GDS, the netlist and the
SPEF are build results of ``make eco_views`` in ``build/cfl_eco/views`` of a checkout of ``cb2ceb0``. The GDS is
written without time stamps, so its sum holds for every build of that commit.

- ``handoff/release-1.1/cfl.lef``: 73,132 bytes, ``f4846d18a2f94ef09143d954f1f874b2f6b6a521f2ec52020d33fdf7c35c0a3d``
- ``handoff/release-1.1/cfl_ss.lib``: 1,221,877 bytes, ``faf2652585fe4c44e76d8e8ee62ba52effbeb6033637a54a2dccc6f59fa1b577``
- ``handoff/release-1.1/cfl_ff.lib``: 1,229,887 bytes, ``88b0c2586e4b2f7b5a5adfdf42ebc24029dc5d3db63f7201f267584b36c41599``
- ``handoff/release-1.1/cfl.sdc``: 158,688 bytes, ``7d52ff8906155b4a6046fb9751c52561a57d706466a214710735f420317649b5``
- ``build/cfl_eco/views/cfl.gds``: 115,785,886 bytes, ``567a58a1e4aa0d015609457c9bb60a998167068eee0b66613f58f97ac82fe65d``
- ``build/cfl_eco/views/cfl.v``: 8,118,496 bytes, ``5af52573313351390868ee513c50dfe21f5de91fc5cdec9c5a21c5fe7cefad4e``
- ``build/cfl_eco/views/cfl.spef``: 47,975,384 bytes, ``de1c6119e87d2f9324307d2e0a7321cb257b3402e8b6ae73e4d64775a6849e23``

What changed
~~~~~~~~~~~~

- The register ``VERTICES`` and ``ID`` ``0x0CF10101``, as the interface specification gives them.
- 214 cells added to release 1.0's routed layout, none moved, removed or resized, and 298 nets
  rerouted. The LEF is unchanged but for its first line; the Liberty views differ at ``vtx_valid``,
  ``vtx_ready`` and, slightly, the register port.
- Hand-off reports come from the build of a clean commit.

Known limits
~~~~~~~~~~~~

The known limits of release 1.0 below hold for release 1.1 too, with these changes and additions:

- The drc check reads 68 of the die's 336 windows a run, drawn at random. Over 18 runs on the two GDS files, 242
  windows have been read for release 1.1 (release 1.0's reads counting where the ECO changed nothing), with no
  marker outside the stock rules. The other 94, over the SRAMs and along the die's edges, where the draw rarely
  falls, are not checked (hand-off notes, section DRC markers that a stock block also has).
- The ``VERTICES`` wrap from 0xFFFFFFFF to 0 is not simulated; it rests on the RTL's 32-bit sum and the
  equivalence proofs.
- The least output hold margin at FF in the drop-in check is 13.2 ps on ``s_axi_rdata[29]`` (12.2 ps
  in release 1.0, whose notes named 27.5 ps on ``vtx_data``, the least of the vertex port only). It rests on the
  fabric's ``clk_cfg`` registers being clocked no later than 245.2 ps at FF.
- The hold slack at FF is +6.3 ps, against +10.2 ps in release 1.0, because the clock leaves that took the new
  flops clock their old sinks a little later.

Release 1.0
-----------

Release 1.0 of the ``cfl`` macro is commit ``e286df3``, which added these notes. Its layout is that of run
route-5, which sign-off run signoff-8 passed with every project check. ``make signoff`` from a clean checkout of
``e286df3`` gave SIGNOFF PASS with 31 checks and every project check passing (signoff-9), and ``signoff run
signoff/cfl.toml --release`` in the same checkout gave SIGNOFF PASS with 31 checks and nothing open
(release-1). The hand-off notes give the sign-off check by check and what the chip top must provide.

Release 1.1 kept the frozen RTL of release 1.0, so the flow of commit ``cb2ceb0`` still rebuilds release 1.0's
routed database exactly (its routed DEF came out byte for byte equal in signoff-11), and ``make
signoff_release_1_0`` there signs it off with ``signoff/cfl.toml`` against its views in ``handoff/release-1.0/``.
Release 1.2 changes the RTL, so from then on release 1.0 is rebuilt from its own commit.

Views
~~~~~

The LEF, the Liberty views and their SDC are committed in ``handoff/release-1.0/``. The GDS, the netlist and the
SPEF are build results of ``make views`` in ``build/cfl/views`` of a checkout of ``e286df3``. The hand-off notes
list every view with its size and SHA-256 sum. The committed ones:

- ``handoff/release-1.0/cfl.lef``: ``1105bb12279bab140ac6dfb00b6fccf2a65d8e3ac1dd681c5710a562af089662``
- ``handoff/release-1.0/cfl_ss.lib``: ``6dc921e57920e13c76ab9be5b5c300cadab8cf4116d9fe384f5f71fff0611fc9``
- ``handoff/release-1.0/cfl_ff.lib``: ``8ba5a990b9ac5fd9c29babbf4a006140f708a4799795eb015c68b983a7e86c75``
- ``handoff/release-1.0/cfl.sdc``: ``bc716cb2c98c7c31f9078d5e55bce97cb9716b4ab9a0268f1799aa44889d3e06``

The build results of signoff-8. The clean build of release 1.0 (signoff-9) gave the same netlist and SPEF and
a GDS that differs only in its date fields, with the sum
``43684c19393bc676c0a2263a9767ed10e77db95274aca935f6db0d9e6707d9d5``.

- ``cfl.gds``: 115,498,690 bytes, ``7ce106f09f736d2d60d702429a7716d2017fe5fa6683f6aa812f5086545c8c18``
- ``cfl.v``: 8,089,063 bytes, ``9484e7030631e0353e772c39c925c9d133bf2c26bc8525a21de4ab9383e39d41``
- ``cfl.spef``: 47,782,227 bytes, ``ab10ad4961718a0d9740b13290d5af73c9782f0016ecb60bc22fe7a1e74dba3d``

Known limits
~~~~~~~~~~~~

- The SRAMs have a typical timing view only, which stands for every corner with a 10% derate, and the power
  and drop take 6 mW for each SRAM. Timing through the SRAMs, the power of 62 mW and the static drop are
  estimates.
- The Liberty views have no ``clk_cfg`` pin, no power data and no arcs in mode ``shift``. The chip gives the
  register port's paths two ``clk_core`` cycles and times with propagated clocks (hand-off notes, section What
  the timing views leave out).
- The neighbours' clock arrival at FF is taken to scale with the macro's own clock path (about 204 ps and
  245 ps). The outputs' hold margins at FF rest on that.
- The sign-off's RTL-to-netlist check rests part of its compare points on random cycles rather than a proof; the
  project's own equivalence check of the placed netlist is a full proof.
- The surviving mutant is proved equal to the original with any x of the original taken as any value, which the
  reads of the non-existent context entries 6 and 7 need.
- Global routing of the released layout ends with one gcell edge of M2 a track over the adjusted capacity in the
  south stack channel, with free tracks. Detailed routing finishes with no violation.
- The LEF has no antenna data and no symmetry, so the macro is placed in R0 only.

Rebuilding earlier releases
---------------------------

Each earlier release is rebuilt from its own commit, in a worktree of its own beside this checkout, with that
worktree's ``build/`` a link to an empty folder. The committed views of each stay in ``handoff/release-1.2/``,
``handoff/release-1.1/`` and ``handoff/release-1.0/`` of this checkout, and ``handoff/`` holds those of the newest
release. Release 1.6 is commit ``517ea30`` with the fix ``0810129``, and ``715455c`` holds both: its ``make
signoff SIGNOFF_FLAGS=--release`` rebuilds both release 1.5 bases from ``ba3f4fb`` in a clone with history,
applies both changes and signs them off, and its ``handoff/`` holds release 1.6's views. Release 1.3 is commit
``f6035db``. Its views are the six-context part's in ``handoff/``, which release
1.4 rebuilds byte for byte, so ``make views`` in this checkout gives release 1.3's six-context views.

Release 1.2 is commit ``4bf84ef``:

.. code-block:: text

   git worktree add ../cfl-1.2 4bf84ef
   cd ../cfl-1.2
   mkdir /var/cache/cfl-1.2
   ln -s /var/cache/cfl-1.2 build
   make signoff SIGNOFF_FLAGS=--release

That commit's ``make signoff`` builds release 1.2's layout, writes its views, signs off ``signoff/cfl.toml`` at
850 MHz with the release bars and runs its project checks; it took 41 minutes in signoff-13. rebuild-3 ran
``make views`` in a worktree of ``4bf84ef`` after its views had moved here, and all seven views equal section
Release 1.2's sums byte for byte; the sign-off was not run there.

Release 1.1 is commit ``cb2ceb0``, rebuilt the same way (``git worktree add ../cfl-1.1 cb2ceb0``). Its ``make
signoff`` rebuilds release 1.0's routed database, applies the ECO, writes the ECO's GDS and views, signs off
``signoff/cfl_eco.toml`` with the release bars and runs the project's checks on the ECO's layout. It took 71
minutes in signoff-11 and 36 minutes in rebuild-1, which gave SIGNOFF PASS and all seven views equal to the sums
of section Release 1.1. The GDS, netlist and SPEF are then in ``build/cfl_eco/views``.

Release 1.0 is commit ``e286df3``, rebuilt the same way (``git worktree add ../cfl-1.0 e286df3``). That commit
has no ECO and no ``signoff_release_1_0``. Its ``make signoff`` writes the views, signs off ``signoff/cfl.toml``
through ``make signoff_run`` and runs the project's checks. rebuild-2 did so in 41 minutes: SIGNOFF PASS with 30
checks, 0 of 10 project steps failed, and six views byte for byte equal to section Release 1.0's. The GDS differs
only in its date fields, which release 1.0 still wrote: with them set to the times of signoff-8 and signoff-9 it
gives those builds' sums. The release bars were not applied in that rebuild.

Both rebuilds lay in cache folders with no locked files beside them, so their ``lock`` check was not applicable.

RTL freeze and later changes
----------------------------

The RTL was frozen at commit ``eab8d4a``, the first with N = 6, whose layout passed the whole sign-off
(signoff-6). The outline was sized from that netlist at 54% utilization in a 1.3:1 rectangle, wider than tall,
and the flow's settings hold it fixed since:

- die 202.986 x 157.680 um, 32,007 um2
- core 195.426 x 150.120 um, inside a margin of 3.78 um for the power ring.

A later RTL change needs a reason from a report, a review finding or a failing test, and is listed below with
it. Up to release 1.1 the frozen files in ``rtl/`` stayed as they were, and a change was a patch in ``eco/``
that the build applied to a copy and put into the layout as an ECO. From release 1.2 the layout is built from
``rtl/`` again, and a change goes into ``rtl/`` itself. The planted faults of ``tests/faults`` change the RTL
only in the sign-off's copies.

.. list-table::
   :header-rows: 1

   * - Release
     - Change
     - Reason
   * - 1.1
     - the register ``VERTICES`` and ``ID`` version 1.1, as the patch ``eco/rtl.patch`` of commit ``cb2ceb0``
     - the register map gave software no way to check that every vertex of a stripe left the macro, and a lost
       or doubled vertex showed only as a wrong mask
   * - 1.2
     - release 1.1's patches folded into ``rtl/``, ``tb/`` and ``model/`` (commit ``f0b5efd``), with no change
       of function
     - the layout is built from the RTL again, so release 1.1's function must be in ``rtl/``
   * - 1.2
     - clock gates by enable in groups G1 to G6 (commit ``77a049c``)
     - the breakdown of release 1.1's power (run record power-1) put most of the flops' power in flops that are
       clocked in every cycle and change in few of them
   * - 1.2
     - the registers behind the new clock gates declared as packed arrays (commit ``f92f968``), with no change
       of function
     - the sign-off's RTL check read the unpacked arrays as memories that it could not map, and failed
