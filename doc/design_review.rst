Design review
=============

The plan was reviewed twice before design work, and a third time when the context count was set to six, each
time by readers who had only the requirements and the plan and worked concrete cases through it. The change of
release 1.1 and its ECO plan, and the clock gating of release 1.2, each had one review of the same kind, with
the requirements, the specifications and the plan of the change. The plan of the eight-context part had one
review before its work, and its floorplan, clock tree and power grid one more on its first routed layout. The
spare cells of release 1.5 and their metal-only changes had one review of their plan, together with a finding on
release 1.4's clock tree. The repair of release 1.7 lists the faults that simulation at the ports found. The
tables keep each finding with its failing case, the fix, and the test or run that
covers it. Test names are the testbench runs (``test=NAME``) and the project's scripts.

First review
------------

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 30 27

   * - #
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - Holding every removable vertex kept v0 at the head of its 128-entry ring, so a contour of 8 cubics of 16
       chords filled the ring before it closed and every context stopped.
     - high
     - The ring never waits for closure. Repair keeps only a window of three open vertices and the start point's
       coordinates, so nothing is held for closure at all (specification, section Repair).
     - ``test=long`` with and without back-pressure; planted fault ``ring_waits_for_closure`` (the ring holds a
       contour's vertices until its last one is written) stops it at the watchdog
   * - R2
     - At N = 10, contexts 8 and 9 can never be addressed. At N = 6, slots 6 and 7 stalled the port and the
       macro count no longer matched the floorplan.
     - high
     - N is 6 or 8. At N = 6 a record for slot 6 or 7 is dropped and counted in ``ERR_SLOT``. The first
       synthesis chose N = 6 (58,987 cells at 8, 52,032 at 6).
     - run record synth-1; ``test=slot`` at N = 6 sends records for slots 6 and 7 and checks ``ERR_SLOT``; the
       six-SRAM floorplan is in the third review below; planted fault ``missing_slot_stalls_port`` brings back
       the N = 6 half (the slot field cannot address a tenth context) and fails ``test=slot``
   * - R3
     - One skid buffer: an arc of 64 chords on slot 0 blocked slots 1 to 7 and the step rate fell to 34%.
     - high
     - One pending record per context and the registered ``seg_slot_ready[7:0]``.
     - ``test=mixed``, which fails below a step rate of 99%; planted fault ``one_pending_record`` gives 45.7%
       there. ``test=workload`` does not catch it (99.99%), because equal segments on every slot keep the loop
       full
   * - R4
     - A core reset during a contour's third segment made the fourth open a new contour and counted a false
       closure error.
     - high
     - ``rst_core_n`` resets the whole ``clk_core`` domain of the chip, and cut contours are not terminated.
     - ``test=core_reset``; planted fault ``ingest_runs_through_core_reset`` keeps the ingest running through a
       core reset, as a preprocessor left out of the reset would
   * - R5
     - A cfg reset with RVALID high and RREADY low left the fabric waiting.
     - medium
     - ``rst_cfg_n`` is ARESETn and is asserted on both sides of the port.
     - ``test=cfg_reset``
   * - R6
     - A new contour's start point found no free cycle into divide and snap.
     - medium
     - The start point rides in the unused divide and snap slot of the contour's first split, or takes a turn
       of its own context when the first piece is flat, so it never competes with other contexts.
     - ``test=polygon`` (depth limit 0, every first piece flat) and ``test=workload``
   * - R7
     - Arc flatness grew with the arc's distance from the origin.
     - medium
     - Arcs come in standard form and are translated at load (by the end points' midpoint, see S3).
     - ``test=arcs``
   * - R8
     - Port registers near 350 ps with the all-register mean at 282 ps failed the port skew check.
     - medium
     - Mean arrival of all registers within 15 ps below the figure, port registers within 30 ps of the mean, no
       sink more than 30 ps above the figure.
     - the insertion-delay script on the routed database; not built yet, because the flow ends at detailed
       placement
   * - R9
     - The register file region was 68% full before growth and its corners 47.5 um from the centre.
     - medium
     - A bit-sliced file in about 56 x 50 um, under 60% full, with a straight-line distance rule of 40 um.
     - the register-file distance script, on every placed database (33.7 um in place-1)
   * - R10
     - R0 and MY put the south stack pair's read pins at the die edge.
     - medium
     - R0, MX, MY and R180 only; the south pairs use MX and R180.
     - the floorplan target check in CI and the layout picture
   * - R11
     - About 6,000 SRAM hold buffers were missing from the budgets.
     - medium
     - The budgets and channels carry them.
     - the clock-tree and routed run records; not run yet, because the flow ends at detailed placement

Lesser points of the first review: a ``clk_cfg`` strobe acts once in the ``clk_core`` domain, ``STATUS`` flags
are cleared by writing one, the divider flop is ``cfg_sync``'s port register, ``DEPTH_LIMIT`` takes 0 to 32, the
kind bit is masked before arithmetic, and scan adds about 2,700 hold buffers. All are in the specifications.

Second review
-------------

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 30 27

   * - #
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - S1
     - The start point never reached repair, so an edge crossing the first edge shipped its loop, and an open
       contour lost its start corner without a closure error.
     - high
     - The start point goes through divide and snap in the first split's unused slot, or in a turn of its own,
       and is the contour's first vertex. Repair keeps its coordinates for the closure check.
     - ``test=repair`` (crossing of the first edge, open contour); planted fault ``start_point_withheld``
   * - S2
     - Loop removal could reach back without bound, so either nothing could stream out or a fixed window sent
       vertices that a later removal needed.
     - high
     - The specification bounds the window: a removal drops the two loop vertices, and vertices older than the
       window are final. A zigzag whose loops overlap further back leaves with its remaining crossings.
     - ``test=repair`` (the zigzag case); planted fault ``loop_removal_reaches_back``, in which a removal also
       drops the window's oldest vertex
   * - S3
     - Translating an arc to its start point wrapped 28 bits for end points far apart.
     - high
     - The translation is the rounded midpoint of the end points in whole grid units, so the translated values
       stay within half the chord.
     - ``test=arcs`` (end points at -100,000,000 and +100,000,000); planted fault
       ``arc_offset_at_start_point``
   * - S4
     - ``seg_slot_ready`` was stale for a cycle after a transfer, so a preprocessor could either block the port
       or wait for a fall that never came.
     - medium
     - The interface specification gives the rule: the preprocessor ignores the bit for two cycles after a
       transfer, after which the bit includes the accepted record.
     - ``test=slot`` (the bit's return after an idle slot's record, a record sent against the rule), and the
       testbench's preprocessor model, which follows the rule in every run
   * - S5
     - A cubic's flatness test ignored its weight, so a curve sent with W = 1/4 was emitted with four times the
       chord error; the weight's binary point was not stated.
     - medium
     - A cubic's tolerance is scaled by its weight at load; weights have 26 fraction bits.
     - ``test=repair`` (the weight-1/4 cubic)

Third review: six contexts
--------------------------

The review read the specification with N = 6, its six-SRAM floorplan, the loop of six stages and the closure
write that waits a turn. It worked the area and places of the six macros, the pin counts against the edges, the
stack and ring SRAM cycles of each pair of contexts, the register file's read after write, the pop path, the
port budgets, the rail and via budgets and the SRAM via stacks, and found them to hold. Its findings:

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 30 27

   * - #
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - T1
     - As written, the verdict at L2 tested the context's live state. A record loaded at L1 of a turn whose L0
       read the old, flat piece would then be emitted from stale values and the new segment lost.
     - high
     - None in the RTL, which samples a step's valid bit with the L0 read and carries it down the loop. The
       specification now says so.
     - ``test=slot``, whose last part sweeps the delay of a contour's second segment over 42 cycles, so its load
       meets every stage of the turn; planted fault ``verdict_reads_live_state`` tests the live state at L1
       and fails it
   * - T2
     - As written, a split that sends the start point took no ring credit, so 128 emits after it could overfill a
       128-entry ring held by ``vtx_ready``.
     - medium
     - None in the RTL, which takes a credit for every point sent, that split included. The specification and the
       unit interface table now say so.
     - ``test=long``, in which every ring fills behind a stall and every vertex is checked against the model
   * - T3
     - The block took the whole 3% static drop, although the chip's grid adds its own drop to the block's.
     - medium
     - The block's share is 1.5% per rail (10.5 mV), the chip's grid keeps the other 1.5%. The integration
       notes state the split.
     - sign-off ``ir`` (limit 3%), with the measured figure held to 1.5% in the README's targets
   * - T4
     - The unit interface table gave the arc offset 22 bits, but a rounded offset reaches 2^21, which wraps to
       -2^21 (end points at X0 = X2 = 2^27 - 1).
     - low
     - The table now gives 23 bits, as the RTL has had since the arcs test found it.
     - ``test=arcs`` (end points at -100,000,000 and +100,000,000)
   * - T5
     - The load window, the power estimate and the drop figures still quoted N = 8.
     - low
     - Restated for N = 6.
     - the specification's sections Subdivide loop and Power grid
   * - T6
     - The plan named no clock gate in front of the SRAM clock pins.
     - low
     - Each SRAM wrapper has had its own gate since the first RTL. The specification's section Clock tree now
       names it and counts the six SRAM clock pins in the insertion cap.
     - sign-off ``structure`` and ``clocks`` on the routed design

Each planted fault is a patch in ``tests/faults`` that the sign-off's ``faults`` check applies to a copy of the
project, and the named run must then fail.

Found while writing the specification
-------------------------------------

- With ``DEPTH_LIMIT`` at most 32, a piece at level L has at most L entries on its stack and splits only below
  the limit, so the 32-entry stack can never overflow and ``ERR_STACK`` cannot count. No fix: the counter stays
  as the register map's guard. Covered by ``test=depth`` (depth 32, the counter stays 0).
- Duplicate and spike collapse need the vertex before last, which only repair's window holds, so they moved
  from divide and snap into repair. Divide and snap keeps no per-contour state.

Found after layout
------------------

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 30 27

   * - #
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - L1
     - The divider flop was ``cfg_sync``'s port register. It must sit early in the ``clk_core`` tree for
       ``clk_cfg`` to reach its registers at 420 ps, so it was 195 ps before the mean of the port registers at
       SS, against the sign-off limit of 59 ps.
     - medium
     - ``cfg_sync`` has a port register of its own, and the divider acts on it a cycle later. The interface
       specification gives the new timing.
     - sign-off ``clocks`` (port skew) on the routed design; ``test=cfg_sync``
   * - L2
     - At N = 6 ``seg_slot_ready[7:6]`` were held high, so a preprocessor that keeps the rule would send records
       for slots that have no pending record, which are then dropped.
     - medium
     - The bits of slots without a context stay low. A record sent for them anyway is still dropped and counted.
     - ``test=slot`` at N = 6
   * - L3
     - Chains 3, 5 and 6 ended on data flops that reset does not clear, so those scan outputs stayed unknown
       after reset.
     - low
     - Each chain's end reaches ``scan_out`` through an AND with ``scan_en``, so the outputs are 0 outside
       shift, as the RTL ties them.
     - the reset-state simulation of the routed netlist

Closure
-------

Findings from the sign-off reports of the six-context layout and from the flow's own reports.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 30 27

   * - #
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - C1
     - Both sign-off modes held ``scan_en`` by case analysis, so neither timed the ``scan_en`` tree (12,600
       scan flop enables and every clock gate's test enable) nor any capture cycle.
     - medium
     - Mode ``shift`` leaves ``scan_en`` free with 40% of the shift period, and times shift and capture paths.
       Timed so, chain 7's output gate left one 10 ns period for two budgets of the 20 ns ``clk_cfg``, so every
       ``scan_out`` is strobed in the 10 ns tester cycle. The reset crossings are listed for both modes.
     - sign-off ``slack`` and ``crossings`` in mode ``shift`` (signoff-8); the scan capture simulation of the
       routed netlist, which fails on a copy with one flop's D tied off
   * - C2
     - Hold repair added 8,630 buffers, 13% of the placed cells and two thirds of them on shift paths, and the
       worst hold slack at FF was +3.3 ps.
     - medium
     - The kit's hold buffers are free for hold repair alone, and the chains are put in order of falling clock
       arrival within each leaf cluster once the tree is built.
     - ``make hold_report`` and run record route-5 (3,979 buffers); sign-off ``slack`` at FF (signoff-8)
   * - C3
     - Global routing left a gcell edge a track over the adjusted capacity, and detailed routing started from
       it.
     - low
     - No strap via stacks within 1.5 um of an SRAM's pin edge, and the placer judges congestion with the
       router's layer adjustment (release 1.0, which kept one M2 edge a track over). Release 1.2's layout adds a
       partial placement blockage over each stack SRAM's corner at the register file region, a placer
       adjustment 10 points above the router's, and a reroute of the nets across any edge left over, and starts
       detailed routing with no edge over. The flow prints each edge that is left, because nearly equal
       placements ended with 0 to 4 such edges. At 1 GHz release 1.2's flow left one M6 edge a track over at a
       stack SRAM's pin face; release 1.3 keeps 15% of M4 to M7 in global routing in place of 25%, and starts
       detailed routing with no edge over.
     - run records route-5, route-6 and route-7 (release 1.3: 0 edges over at the start of detailed routing, 0
       routing violations at its end)
   * - C4
     - The surviving mutant (bit 0 of ``size_after`` held at 1 in the repair unit) was said to change no output
       without a proof.
     - low
     - None in the design. The equivalence checker proves the mutated module equal to the original.
     - ``make mutant_proof``, and ``make mutant_proof_case``, which must fail

Release 1.1 change
------------------

Findings on the ``VERTICES`` register and the plan to put it into release 1.0's routed database (the release
1.1 ECO notes), found from the requirements, the specifications and the plan alone.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 30 27

   * - #
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - E1
     - If synthesis had dropped ``read_snapshot[31:28]`` as constant in release 1.0, the ECO would have no D pin
       to change, and a count of 2^28 or more would read a wrong top nibble.
     - high
     - None needed: synthesis keeps every register, and the routed database has all 32 ``read_snapshot`` and
       ``s_axi_rdata`` flops. The ECO's first stage finds each of the 34 changed flops by name and stops if one
       is missing.
     - ECO stage ``e1_logic``; sign-off ``equiv`` and ``rtl`` and the project's proof of the routed ECO netlist
   * - E2
     - A read of 0x20 held by ``s_axi_rready`` low while vertices stream could return a changing or late count if
       the snapshot followed the count without the read's acceptance.
     - high
     - The plan states the select: ``read_snapshot`` is a ``clk_core`` register loaded at the edge in the middle
       of every ``clk_cfg`` cycle, as for every register, and ``s_axi_rdata`` takes it only when the read is
       accepted, so it holds still until the read is taken.
     - the VERTICES cases of ``test=registers`` read under back-pressure, on the RTL and, in sign-off ``gatesim``, on the netlists
   * - E3
     - If the decode compared fewer address bits, 0x60, 0xA0 and 0xE0 would alias ``VERTICES``.
     - medium
     - None needed: ``araddr_q`` and ``awaddr_q`` hold address bits [7:2], and all six are compared.
     - the VERTICES cases of ``test=registers`` read and write 0x24, 0x60, 0xA0 and 0xE0, which answer ``SLVERR``
   * - E4
     - The count took ``vtx_ready`` through a gate and 280 um of wire into 32 flops, against the rule that an
       input goes straight into a flop, and with no budget for the path.
     - medium
     - ``vtx_valid`` and ``vtx_ready`` are registered at the port first, and a vertex counts one edge after it is
       taken. The interface specification gives the edges of the count, the clear and the read.
     - sign-off ``slack``, ``sdc`` and ``constrained``; the drop-in check of the release 1.1 views
   * - E5
     - New loads on held nets and a mux in front of 34 held flops could take slack from paths that repair may
       not touch.
     - medium
     - Hold repair may buffer a held net ahead of its new load. The ECO run record compares the slack of the
       changed endpoints before and after.
     - run record eco-1; sign-off ``slack`` in both modes at SS and FF
   * - E6
     - All count flops on the nearest leaf would put 46 sinks on a leaf built for 24.
     - medium
     - Each new flop takes the nearest leaf with fewer sinks than the tree's cluster size.
     - ECO stage report (sinks per leaf); the insertion delay check and sign-off ``clocks``
   * - E7
     - 33 new scan enables on one ``scan_en`` buffer net, shift hold of the new chain links, and no scan
       simulation of the ECO netlist.
     - medium
     - Each new flop takes the scan enable net of its nearest scan flop with fewer loads than the scan fanout
       limit of 24. Hold repair covers the new links, and the ECO writes its own chain report.
     - sign-off ``slack`` in mode ``shift``; the scan shift, scan capture and reset-state simulations of the ECO
       netlist
   * - E8
     - A read and a clear while vertices stream leave out the vertices taken between them, so software that sums
       reads and clears sees a loss that did not happen.
     - medium
     - The interface specification says to read while the port is idle, and to compare differences of reads
       and not to clear while vertices stream.
     - the VERTICES cases of ``test=registers`` check a read and a clear mid-stream against the count at each edge
   * - E9
     - ``VERTICES`` survives a core reset that also resets the rasterizer, so the next comparison fails.
     - medium
     - The interface specification says to clear ``VERTICES`` after a core reset, before traffic starts again.
     - the VERTICES cases of ``test=registers`` clear ``VERTICES`` after a core reset and count again; every run compares ``VERTICES`` at its end
   * - E10
     - The views of release 1.1 could overwrite those of 1.0, and the macro's drop-in was not shown again.
     - medium
     - The ECO writes its own views. ``handoff/`` holds release 1.1's, and ``handoff/release-1.0/`` keeps 1.0's.
       The LEF is unchanged but for its first line. The hand-off notes give the Liberty differences.
     - sign-off ``rebuilt`` for both releases; the drop-in check on the 1.1 views
   * - E11
     - No test was named for the new register, the wrap needs 2^32 vertices, and no planted fault covered it.
     - medium
     - Directed VERTICES cases in ``test=registers``, the count checked at the end of every run, and planted faults on the count.
       The wrap is not simulated; it rests on the 32-bit sum of the RTL and the equivalence proofs.
     - the bench; ``[[fault]]`` entries of the ECO configuration
   * - E12
     - The plan named only the 0x20 select, so ``ID`` would still read ``0x0CF10100``.
     - low
     - The ECO logic sets bit 0 of the snapshot when ``araddr_q`` is 0.
     - ``test=registers`` and ``test=cfg_sync`` read ``ID``, on the RTL and the netlists; planted fault ``old_id``,
       which release 1.6 rewrote as ``id_left_at_0101`` (M5)
   * - E13
     - The edges of the read and the clear were not said to be inclusive, so a checker could be one vertex off.
     - low
     - The interface specification gives both edges, inclusive.
     - the VERTICES cases of ``test=registers``; planted fault ``clear_drops_transfer``
   * - E14
     - The new flops' names were fixed before resynthesis, and the proof covered the placed netlist only.
     - low
     - The names follow the resynthesized netlist, and the project's proof runs on the routed ECO netlist with its
       hold buffers.
     - sign-off ``equiv``; ``make eco_equivalence``
   * - E15
     - The plan called ``VERTICES`` read-only without the clear, the ``ID`` fields were not split, and the
       integration notes said nothing of release 1.1.
     - low
     - Text changed in the interface specification, the ECO notes and the integration notes.
     - reading

Release 1.2 change
------------------

Findings on the plan to gate the clocks of registers that hold their value in most cycles (groups G1 to G6 of
the power record power-1), found from the requirements, the specifications and the plan alone.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 30 27

   * - #
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - P1
     - Repair's window size and turn behind the context gate: if a closure's drain or a core reset changed them
       in cycles without an arrival, the closed gate would freeze them and a vertex would be written twice or
       sent after the reset.
     - high
     - None needed. In release 1.1's RTL all four registers of the group are written only inside
       ``update_here[c]``, the drain only reads them, and none of them has a reset (a contour begins with its
       start point), so only their clock changes.
     - ``check_lockstep`` over every run (``test=core_reset`` and ``test=registers`` reset the core alone in
       mid-traffic); ``test=repair``, ``test=polygon``
   * - P2
     - The skid gate's enable is a new term: if the skid were drained and refilled at one edge, the gate would
       stay shut and the old record would enter twice.
     - medium
     - None needed. Release 1.1 writes the skid only while ``skid_valid`` is low, so a refill with the skid full
       does not write it in either release. The gate opens at a subset of 1.1's edges, and at the others the
       port register is not valid, so ``skid_valid`` stays low and the value is never read. Stage a opens on
       ``head_enters``, which also sets ``a_valid``, and a record for a missing slot is counted from the head,
       not from stage a.
     - ``check_lockstep``; ``test=slot`` (records for slots 6 and 7). The locked testbench holds ``seg_valid``
       through a full skid only with the port register empty (``test=slot``, 739 cycles), so ``make
       check_skid_full`` drives segments against ``seg_slot_ready`` with vertex back-pressure: the skid is
       full with a record behind it at 40,844 edges and hands over 68 times, every vertex is checked against the
       model, and every port equals release 1.1's RTL in every cycle. ``make check_skid_full_case`` opens the
       gate whenever the port register is valid and must fail.
   * - P3
     - No check could fail on "exactly as release 1.1": the sign-off's equivalence pairs the netlist with the
       new RTL, and the testbench's model leaves the order of slots free.
     - medium
     - A comparison of every port in every cycle between release 1.1's RTL and the new RTL over every run of
       the testbench, seen to fail on a wrong clock gate enable.
     - ``check_lockstep`` (12 runs, 98,545 cycles equal) and ``check_lockstep_case``
   * - P4
     - The plan counted eight gates in G1 and G6 and left out the new gates' own cost.
     - low
     - Six gates each, from ``CONTEXTS``. The saving stays an estimate until the sign-off's power run measures it.
     - sign-off ``power`` and the goal ``logic_power_mw``

The eight-context part
----------------------

Findings on the plan of the eight-context part and its locked limits, found from the requirements and the plan
alone.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 30 27

   * - #
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - D1
     - At N = 8 the cells with scan and the SRAMs would fill the six-context part's core to 66%, and four macro
       pairs on one edge need about 205 um of core width against 195 um. Pin positions move with any new
       outline.
     - high
     - The part has an outline of its own and is no drop-in. Its integration notes give the outline and every
       pin's position, and the pins keep the six-context part's edges, layers and order.
     - the part's sign-off (signoff-20: SIGNOFF PASS); ``make PART=cfl8 check_dropin`` on its views at SS and
       FF against its own budgets, and ``check_dropin_cases``; ``check_pin_order`` and
       ``check_pin_order_case``; the table Pins of the eight-context part
   * - D2
     - The plan's core of 202 x 155 um was an estimate of about 7,900 um2 of cells. At N = 8 it would start at
       62%.
     - high
     - The outline is sized from the part's own first synthesis with scan on today's RTL (synth-8): core
       215.460 x 165.780 um, die 223.020 x 173.340 um.
     - the floorplan stage reads 53.99% (place-8); ``check_utilization``; the goal ``die_area_um2`` of 38,657.3
       to 38,659.3 um2 in the part's configuration
   * - D3
     - The shared settings planted a fault in which a missing slot stalls the port. At N = 8 every slot has a
       context, so the patched design equals the original and the faults check fails. The same file compared
       the six-context part's views.
     - high
     - The shared file keeps only part-neutral settings. Each part's views, planted faults and goals sit in its
       own file. The eight-context part keeps every other fault and adds one that only contexts 6 and 7
       expose (``stack_half_stops_at_six``).
     - sign-off ``faults`` of both parts: 11 of 11 at N = 8 (function-8, signoff-20), 11 of 11 at N = 6 in each
       grade (signoff-20)
   * - D4
     - A part built to the plan's Clocks section would make the divider flop the port register of
       ``cfg_sync``, which the first layout put 195 ps ahead of the port registers' mean.
     - medium
     - The released interface specification holds for both parts: ``cfg_sync`` has its own register, kept out
       of the chains.
     - sign-off ``clocks`` (port registers within 4.8 ps of the mean, signoff-20); ``check_scan_shift``;
       ``test=cfg_sync`` at N = 8, which runs three rounds in phase and three out of phase (function-8)
   * - D5
     - A ceiling of 118,000 cells, which the size check passes up to 1.5 times, would have let 177,000 pass.
     - medium
     - 100,000, twice the estimate. The part's configuration also holds ``synth_cells`` to 100,000 as a goal.
     - sign-off ``size`` and ``goals``

Findings on the eight-context part's floorplan, clock tree and power grid, from its first routed layout
(layout-8-1), looking for failures in operation, at mode changes and against the budgets.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 30 27

   * - #
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - Q1
     - The branches behind the register file's context gates and the subdivision unit's load gates clocked
       their registers 16.1 and 16.0 ps after the free registers, over the 15 ps bound. The latest register
       sat 4.8 ps under the 380 ps cap on any sink. The tree's estimate had put the same branches up to 16 ps
       early, so the tree and its first hold repair could not see it.
     - medium
     - The ECO stage reads each gate's branch on extracted wires and resizes the gates, and then the first
       levels of their branches, that lie more than 5 ps late (layout-8-2, layout-8-3).
     - ``make PART=cfl8 check_clock_spread`` and its case: -1.5 and +1.2 ps (layout-8-3, signoff-20)
   * - Q2
     - With the same cause, 119 hold buffers stood for skew between free and gated registers, over the bound of
       100. With the gates resized alone it was 123.
     - medium
     - The same fix, with the branches' first levels resized.
     - ``make PART=cfl8 check_hold_cause`` and its case: 100 buffers (layout-8-3, signoff-20), at the bound
   * - Q3
     - The plan and the first records said that each input register has four context flops above and four
       below it. On the layout, 62 of 252 bits have all eight above and 62 all eight below. The distance is held
       by the detailed placement's pull to 36 um.
     - low
     - The specification names the pull as what holds the distance.
     - ``check_rf_distance``: 36.9 um against 40 um
   * - Q4
     - Logic power, the block's 1.5% of the drop budget and the cell ceiling were recorded for the part but not
       bounded: a layout at 17.6 mW, 2.9% of drop or 120,000 cells would have passed.
     - low
     - Goals in the part's configuration: ``logic_power_mw`` at most 17.5, ``ir_drop_pct`` at most 1.5 and
       ``synth_cells`` at most 100,000. The six-context part's configurations get the last two.
     - sign-off ``goals`` of all three configurations
   * - Q5
     - The integration notes had no section for the part: its outline, its pins, and its neighbours' clock
       arrival at FF (206 and 247 ps against the six-context part's 211 and 254).
     - low
     - The section The eight-context part of the integration notes, and the generated pin table.
     - ``make pin_table``; the drop-in check with the neighbours clocked 6.3 ps later than the part's own scale
       holds, least hold 22.7 ps

Worked cases that hold, from the same layout: static drop 0.505% on VDD and 0.544% on VSS at 68.1 mW, against the
block's 1.5%; up to 79 uA through one via stack over a ring SRAM; the register file region 48% full after
routing; the SRAM clock pins 329.7 to 340.2 ps against the 380 ps cap; 655 hold buffers on SRAM inputs, with the
stack channels 31% and 37% full; no gcell edge over the adjusted capacity; the divider's clock slew 47.5 ps
against 60 ps; every chain flushed in the shift simulation, none ending on a synchronizer's first stage.

Spare cells and metal-only changes
----------------------------------

Findings on the plan of release 1.5's spare cells and metal-only changes, looking for failures in operation, at
limits and mode changes and against the budgets, and one finding on release 1.4's clock tree. Figures are from
layout-9 and signoff-21 unless named.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 30 27

   * - #
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - F1
     - Release 1.4 met the bound of 100 hold buffers for skew between free and gated registers at exactly 100,
       by resizing late gates in the ECO stage. The cause stayed in the tree stage: its estimate put the free
       registers 47 ps late and the gated branches of the register file and the load registers about 30 ps
       early against their routed arrivals, so those branches landed 11 to 18 ps late once routed.
     - medium
     - The eight-context part's stages estimate every wire from the kit's extraction rules (2.7 ps rms from the
       routed arrivals on release 1.4's layout, against 17.5 ps), the tree is built to a 15 ps skew limit, the
       tree stage resizes gates whose branch lies over 5 ps late, and the chains step from one leaf cluster to
       a cluster of the same branch, or of the same kind, where one of the next four is. The ECO stage's
       resizing stays as a backstop: 6 gates and 1 buffer on layout-9-6, against 37 gates and 27 buffers on
       layout-8-3.
     - ``check_clock_spread``: every group within 4.3 ps of the free registers; ``check_hold_cause``: 62 of 100
       (layout-9-6); run record layout-9
   * - K1
     - 120 to 200 spare flops on the free tree stitched among gated registers, whose branches came out late,
       would need hold buffers on their scan hops, which the plan forbade at a spare, and leave hold misses in
       ``shift`` at FF.
     - medium
     - Hold repair may buffer the scan nets into and out of a spare; only the spare gates, tie cells and tie
       nets are don't-touch, and the spare flops are fixed but free. Chain order puts a spare with the flops of
       its own branch where one of the next four clusters allows.
     - sign-off ``slack`` in ``shift`` at FF (signoff-21); the shift simulation through every chain, 158 spares
       among them
   * - K2
     - The scan capture simulation matches each chain flop by name to a register of the synthesized netlist,
       so a spare in a chain fails it, as does a used spare that keeps its ``spare_`` name.
     - medium
     - The capture simulation loads the spares and compares each with the value that its tie net gives, and a
       change's name list matches each used spare to its register.
     - ``check_scan_capture`` (158 spares compared) and ``check_sim_cases``, which must fail with a cluster's
       tie cells swapped and with a spare's D tied high; the dry run's capture with its name list
       (dry-run-1)
   * - K3
     - The locked testbench reads ``ID`` as ``0x0CF10101`` and expects ``SLVERR`` at every free offset, so a
       dry run that raises ``ID`` or adds a register fails its register run, and a raised minor version would
       read as a new interface.
     - low
     - The dry run leaves ``ID`` alone and carries its RTL, testbench and model patches. Its sign-off runs on a
       scratch copy, where ``lock`` fails on the changed testbench.
     - dry-run-1
   * - K4
     - With every corner spare on ``clk_cfg``, a counter or ``STATUS`` fix finds no ``clk_core`` spare within
       25 um; release 1.1's ``VERTICES`` change put 34 of its 35 flops on ``clk_core``. One AO22 a cluster
       makes only one of its two flops a register bit with a load enable.
     - medium
     - The corner's clusters sit at half the pitch with one flop on each clock, every cluster has an AO22 for
       each flop, and the specification says that a change as large as ``VERTICES`` needs a new base.
     - ``check_spares`` (9 corner clusters, 10.50 um of reach in the corner) and its case, which must fail
       with the corner moved; dry-run-1, which takes a spare flop on each clock

Release 1.6 change
------------------

Findings on the plan to ship ``STATUS[11]`` and ``ID`` 0x0CF10102 as a metal-only change of the eight-context
part and an ECO of the six-context part, looking for failures in operation, at limits and mode changes and
against the budgets.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 30 27

   * - #
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - M1
     - With the change in ``rtl/``, a make call that lays out a part from ``rtl/`` synthesizes a new netlist,
       so the nets that the gate-level patch names are gone, and a base taken as ``rtl/`` with the patches
       taken back moves with every later edit. Views and ``[[rebuilt]]`` entries that read the part's usual
       results would describe a layout that no part ships.
     - high
     - Make rebuilds both bases from release 1.5's own commit in ``build/base``, holds their GDS, netlist and
       SPEF to release 1.5's sums, and starts both change stages from those databases. The released
       configurations, views, reports and pictures read the change's folders (``FINAL_DIR``). ``rtl/`` holds
       the released function, and its patches against release 1.5 stand in ``eco/loop_flag``.
     - ``check_base`` in the change stages, the release run from a clean clone (signoff-23) and its
       ``[[rebuilt]]`` check of the changed views
   * - M2
     - The drc check reads a random draw of windows weighted by wire, so a pass could rest on none of the
       windows where the change's new wires lie.
     - medium
     - ``make gds_compare`` lists the windows that hold a changed shape from a layer-by-layer comparison of the
       two GDS files, and ``check_changed_windows`` fails unless the release run's draw and the seeds in
       ``DRC_SEEDS`` read every one of them.
     - ``check_changed_windows`` and its case, which must fail with every window listed; the windows and seeds
       in signoff-23
   * - M3
     - The locked testbench expects the new ``ID`` and ``STATUS[11]``, so on release 1.5's RTL it fails five
       runs and stops after 12 errors, and a lockstep that runs the testbench on both sides cannot pass.
     - medium
     - Release 1.5's RTL runs without a testbench, driven from the port traces of the testbench's runs on
       ``rtl/``, and every output is compared at every edge, masking only ``STATUS[11]`` and ``ID[1:0]`` while
       a read of that offset is on the data port.
     - ``check_lockstep`` on both parts, and its cases with ``ID`` differing in bit 2 and with the wrong clock
       gate enable
   * - M4
     - A flag written as ``(flag | set) & ~clear`` lets the clear win. The testbench never lands a clear on a
       set, the equivalence check ties the layout to that RTL, and the lockstep masks ``STATUS[11]``.
     - medium
     - A directed simulation lands a write of 1 to each of the four flags on the edge at which the flag is
       set, and one edge before and after, so the clear's edge is known to be hit.
     - ``check_flag_edge`` in CI and its case, a clear that wins
   * - M5
     - The planted fault for ``ID`` rewrote the line that the change replaces, so its patch no longer applies
       and ``faults`` fails in every configuration.
     - low
     - The fault is rewritten against the new line as ``ID`` left at 0x0CF10101, one entry in each
       configuration, beside a loop flag that ignores its clear.
     - ``faults`` in each configuration's sign-off (signoff-23)

Release 1.7 repair
------------------

Findings from simulation at the ports of release 1.6, each with the input that shows it, and one in the
constraints. The repair changes port flops of every unit with a port, so both parts are laid out again and the
change stages of release 1.6 leave the build.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 30 27

   * - #
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - N1
     - The handshake outputs kept their value in the first cycle of a synchronized reset: a record offered or a
       vertex waiting at that edge was taken and then cleared by the reset, and a response still owed was
       offered, although the logic behind the port was in reset.
     - high
     - Each synchronizer gains a third flop, which now holds the synchronized reset, and the port handshake flops
       are cleared by the second flop's output ORed with it, so they fall at the edge at which the reset rises.
       The second flop is the last stage of the synchronizer, which may feed logic. Clearing the ports one edge
       earlier against the pin would need the first stage's output in logic, which the synchronizer rule of
       the crossing check forbids, since a first stage that is still settling must feed its second alone.
       The reset now takes effect three edges after the pin, and the ports show ready again in the second cycle
       after it ends, as before.
     - ``test=core_reset`` and ``test=cfg_reset``, ports checked low in every cycle of each synchronized reset
       with a record offered, vertices waiting and a response owed; planted fault
       ``ports_on_synchronized_reset``
   * - N2
     - The register slave took the edge after a ready cycle as the handshake without the valids sampled at it.
       A write or read that the master dropped at a cfg reset was still performed and answered: ``TOLERANCE``
       held the abandoned value for a ``clk_cfg`` cycle, and records taken then were cut with it.
     - high
     - An access takes place only if the input registers still show its valids in the cycle after the ready
       cycle, that is, if the valids were high at the edge that ended it, on every channel.
     - ``test=cfg_reset``, a write to ``TOLERANCE`` and a read dropped in the ready cycle at a cfg reset, with
       records around it; planted fault ``access_without_handshake``
   * - N3
     - The divide and snap assertion that a point leaves D edges after it entered excluded a reset only at the
       entry edge, so a core reset of one to four edges while a point was in the pipeline failed it.
     - medium
     - Each step of the way is asserted at its own edge, where the reset is low, which together give the same
       end-to-end rule for a point that meets no reset. The repair unit's checks that look back several edges
       need no guard, because the first vertex after a reset arrives more than D >= N + 2 edges later.
     - ``test=core_reset``, core resets of one to four edges at every delay from 9 to 22 cycles after a splitting
       cubic's transfer, with the assertions on
   * - N4
     - The functional constraints held a branch for a variable that no flow stage set, so they said that the scan
       paths got their hold repair in the flow, which they did not.
     - low
     - The branch is removed. Scan paths are timed in mode ``shift`` alone.
     - sign-off ``slack`` in mode ``shift``
