Beetleweed-CFL changes of routed layouts
========================================

Two releases changed a routed layout instead of laying the block out again: release 1.1 added ``VERTICES`` as an
ECO of release 1.0, and release 1.6 added ``STATUS[11]`` and raised ``ID`` on both parts, as a metal-only change
of the eight-context part on its spare cells and as an ECO of the six-context part. Release 1.6 comes first below.

Release 1.7 lays both parts out again from ``rtl/``, so neither change is part of its build. Their scripts and
patches stay in the tree: ``eco/change.mk``, which make no longer includes, ``eco/loop_flag``,
``flow/metal_change.tcl`` and ``flow/eco_change.tcl`` run as described here at commit ``715455c``, the last
commit of release 1.6, where the make targets named below exist.

Release 1.6: the loop flag
--------------------------

``STATUS[11]`` is a sticky flag of removed loops: every loop that repair removes sets it, as ``LOOPS`` counts
it, a write of 1 to bit 11 with byte 1 strobed clears it, and a set and a clear at one edge leave it set, as for
the three flags below it. A cfg reset clears it and a core reset keeps it. ``ID`` reads ``0x0CF10102``, minor
version 2, because the register map changed. Software that only needs to know whether a stripe had a loop polls
one bit and leaves ``LOOPS`` alone.

One set of sources serves both parts, so ``rtl/`` holds the changed register slave, and the testbench and model
carry the change. The same changes stand against release 1.5 as patches in ``eco/loop_flag``. Each part's
released layout is a change of its release 1.5 routed database, which make rebuilds from release 1.5's commit
``ba3f4fb`` in ``build/base`` and holds to release 1.5's GDS, netlist and SPEF sums (``make check_base``). The
checkout's own flow still lays both parts out from ``rtl/`` through placement in CI, which checks the changed RTL
in a fresh placement, but no released view comes from that layout.

The change in the RTL
~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Register or logic
     - Release 1.5
     - Release 1.6
   * - ``u_regs.flag_clear[3]``, ``clk_cfg``
     - none
     - the STATUS write strobe and ``wdata_q[11]``, low in the cfg reset
   * - ``u_regs.flag[3]``, ``clk_core``
     - none
     - set by ``loop_removed``, cleared by ``flag_clear[3]`` in the ``cfg_phase`` cycle, low in the cfg reset
   * - ``read_snapshot[11]``
     - 0 at a STATUS read
     - ``flag[3]`` at a STATUS read
   * - ``read_snapshot[1:0]``
     - ``01`` at an ID read
     - ``10`` at an ID read

Two flops are added and the D inputs of three snapshot flops change. Nothing else changes.

The gate-level patch
~~~~~~~~~~~~~~~~~~~~

Each part has a patch of its base in ``eco/loop_flag`` (``cfl8.tcl``, ``cfl.tcl``), written by hand from the base's
netlist: gates by function on the base's nets, flops named after the changed RTL's registers, and the D inputs
that move. Each base net was found by tracing its cone to the address, strobe and phase flops, and is named in
the patch's comments. The two bases were synthesized apart, so their net names differ, and the six-context base
has ``loop_removed`` only inverted, so its patch has one more inverter: 12 gates and 2 flops on the
eight-context part, 13 gates and 2 flops on the six-context part. The ``ID`` bits use a NOR2 of the ID address
decode and the phase (``id_read``), an AO22 that sets bit 1 and an OAI21 with an inverter that clears bit 0.

Eight-context part: spare cells alone
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``flow/metal_change.tcl`` places each gate at the mean of the pins it connects to, takes the nearest free spare
of its function, cuts the spare's ties and joins its pins, moves the three D inputs, and routes every net whose
pins changed again in ECO mode. It fails on any cell that differs from the base in master, place or orientation,
fill included (``make change_case`` moves one filler and must fail).

- Spares taken: 14 in clusters 1, 2 and 5 of the register slave's corner, each 0.3 to 13.9 um from its place:
  ``spare_1_flop_1`` (``clk_cfg``) for ``flag_clear[3]`` and ``spare_2_flop_0`` (``clk_core``) for ``flag[3]``,
  the name list in ``eco/loop_flag/cfl8_spares.txt``, and 12 gates.
- Cost: 30 nets routed again, among them the ``loop_removed`` wire from the repair unit about 60 um east, which
  runs over the south-west stack SRAM; no other net's wires moved; 0 cells added, removed, resized or moved.
- Timing of the stage on its own extraction: worst slack unchanged at every corner (setup at SS +21.84 ps, hold
  at FF +12.14 ps), and the new paths' worst hold at FF is +15.3 ps.
- Spares left: 155 AO22, 79 BUF, 156 flops, 155 INV, 78 NAND2, 76 NOR2, 77 OAI21 and 79 XOR2. Without the three
  used clusters, a site lies up to 30.43 um from a complete cluster, over the 25 um reach, so a next change near
  the register slave may have to take spares from clusters that this one used in part.
- Masks that change: M1 to M6 and V1 to V5; the base layers and M7 to M9 stay (``gds_compare``).

Six-context part: new cells
~~~~~~~~~~~~~~~~~~~~~~~~~~~

``flow/eco_change.tcl`` reads the same patch language. It creates each gate as a new cell of the spare cells'
masters, places it at the mean of its pins, takes the fill out of the spans that the new cells need, legalizes
the new cells alone with every base cell locked, hangs each new flop on a clock leaf of its register's
neighbours, joins it into a scan chain of its clock and writes the new chain report, routes the changed nets in
ECO mode and fills the gaps again. It fails on any base cell other than fill that differs in master, place or
orientation (``make change_case`` moves a register by one site and must fail).

- New cells: 15, each 0.1 to 1.4 um from its place, in the register slave's corner; no hold or slew repair was
  needed.
- Clocks: ``flag_clear[3]`` on the ``clk_cfg`` leaf ``clknet_leaf_4__013593_`` (21 sinks before) and ``flag[3]``
  on the ``clk_core`` leaf ``clknet_leaf_48_clk_core`` (22 before), both under the tree's cluster size of 24.
- Scan: ``flag_clear[3]`` joins chain 7 and ``flag[3]`` chain 1, each between two neighbours, with no wire added.
- Cost: 31 nets routed again, the two clock leaves and one scan enable net among them; 71 fillers taken out and
  11 put back; no base cell moved or resized.
- Timing of the stage: worst slack unchanged but for setup at FF (+184.53 to +184.54 ps), and the new paths'
  worst hold at FF is +13.67 ps.
- Masks: every layer changes where the new cells sit, so the six-context part of release 1.6 is a new base, and
  its LEF stays release 1.3's.

Sign-off of the changes
~~~~~~~~~~~~~~~~~~~~~~~

``signoff/cfl8.toml``, ``signoff/cfl.toml`` and ``signoff/cfl_1g.toml`` judge the changed layouts with the
locked limits. The netlist of the changed RTL is the checkout's synthesis, which the equivalence and RTL checks
compare with the changed layout. Each has a ``[frozen]`` table on its base's DEF: the eight-context part keeps the
base layers, placement, clock tree, ports, pins, pin order and outline and the layers V7 to M9, with goals of no
cell added, removed, resized or moved and at most 100 nets rerouted. The six-context part keeps the same items
but the base layers, since fill gives way to the new cells, lists its two new flops as exceptions to the clock
tree, and has goals of at most 80 cells added, none moved and at most 150 nets rerouted. The goals were set from
the size of the change before the first sign-off run. Run records metal-change-1 and eco-2 give the stages, and
signoff-23 the release run.

Release 1.1: the vertex count
-----------------------------

Release 1.1 adds the read-only register ``VERTICES`` at offset 0x20, which counts the vertices taken on the vertex
port, and raises ``ID`` to ``0x0CF10101``. Software reads the count after a stripe and compares it with the
rasterizer's, so a lost or doubled vertex shows at once instead of as a wrong mask. The interface specification
gives the register, its timing and its rows in the table of requests that meet. Nothing else changes: ports,
pins, outline, clocks, modes and every other register stay as in release 1.0.

Release 1.0's layout is closed, so the change goes in as a functional ECO on its routed database. The frozen RTL
and the flow's scripts stay as they are, and ``make`` still rebuilds release 1.0's routed database exactly from
them. The RTL change and the testbench change are patches in ``eco/``, which the build applies to a copy.

The ECO's scripts (``eco/``) and its sign-off configuration (``signoff/cfl_eco.toml``) are in release 1.1's
commit ``cb2ceb0``, and these notes describe the ECO as it stands there. Both left the checkout with release
1.2, which folds the patches into the RTL and builds the layout from the RTL again, so release 1.1 is rebuilt
from its own commit (release notes, section Rebuilding earlier releases).

The change in the RTL
~~~~~~~~~~~~~~~~~~~~~

The patch touches the register unit and the line that instantiates it.

.. list-table::
   :header-rows: 1

   * - Register or logic
     - Release 1.0
     - Release 1.1
   * - ``u_regs.vertex_valid_q``, ``u_regs.vertex_ready_q``, ``clk_core``
     - none
     - ``vtx_valid`` and ``vtx_ready``, registered at the port
   * - ``u_regs.vertices[31:0]``, ``clk_core``
     - none
     - reset by ``cfg_reset``; cleared when ``vertices_clear`` and ``cfg_phase`` are high, then plus one when
       both port registers are high, wrapping
   * - ``u_regs.vertices_clear``, ``clk_cfg``
     - none
     - the write strobe of offset 0x20, as ``counter_clear`` for the error counters
   * - read value at offset 0x20
     - 0
     - ``vertices``
   * - read value at offset 0x00, bit 0
     - 0
     - 1
   * - ``s_axi_rresp[1]`` and ``s_axi_bresp[1]`` at offset 0x20
     - ``SLVERR``
     - ``OKAY``

So 35 flops are added, and the D inputs of 34 existing flops change: ``read_snapshot[31:0]``, ``s_axi_rresp[1]``
and ``s_axi_bresp[1]``. No other register's next state changes. ``read_snapshot`` is a ``clk_core`` register
loaded at the edge in the middle of each ``clk_cfg`` cycle (``cfg_phase`` high), for every address, and
``s_axi_rdata`` takes it only when a read is accepted, so the read data holds still while ``s_axi_rready`` is
low. The port registers keep to the interface rule that an input goes straight into a flop, and make the count
one edge later than the transfer, as the interface specification says. Resynthesized, the patched RTL has
52,103 cells against release 1.0's 52,002.

ECO plan
~~~~~~~~

The start is release 1.0's routed database (stage ``13_final``), rebuilt by the flow from the frozen RTL. The
ECO runs in a few stages on it, each with its checkpoint in ``build/cfl_eco``.

Logic
.....

- The difference is written as one small module (``eco/cfl_vertices_eco.sv``) whose inputs are existing signals
  of the routed design and whose outputs are the new D inputs of the 34 changed flops. It is synthesized with the
  same library, barred cells and settings as the block, and its cells are copied into the database under names
  starting ``eco_``.
- Its inputs are taken from existing nets: the outputs of ``awaddr_q``, ``araddr_q``, ``write_accept``,
  ``read_accept``, ``cfg_phase`` and the synchronized ``cfg_reset``, the input of the ``vtx_valid`` output
  buffer and the output of the ``vtx_ready`` input buffer. Each of these nets gains one or two loads.
- Each changed flop's D pin moves from its old net to the module's output, and the old net becomes the module's
  input, so the release 1.0 logic in front of it stays untouched. ``read_snapshot[k]`` takes ``vertices[k]`` when
  ``cfg_phase`` is high and ``araddr_q`` is 8, and otherwise its old D. Bit 0 is also set when ``cfg_phase`` is
  high and ``araddr_q`` is 0, which raises ``ID`` to ``0x0CF10101``. The two response flops are forced to
  ``OKAY`` at offset 0x20.
- The new flops carry the names that synthesis gives the patched RTL (``u_regs.vertices[k]$_DFF_P_``,
  ``u_regs.vertices_clear$_DFF_P_``, ``u_regs.vertex_valid_q$_DFF_P_``, ``u_regs.vertex_ready_q$_DFF_P_``), so
  that sign-off pairs them with the resynthesized netlist. Synthesized alone, the module has 209 cells, 35 of
  them flops and 62 inverters, many of which turn the scan flops' inverted outputs round.
- No start cell is removed or resized. Fillers give way where new cells are placed.

Scan and clocks
...............

- The new flops are the kit's scan flops (``SDFHx1``), as every flop of the block. Each takes the scan enable
  net of its nearest scan flop that has fewer than 24 loads, the flow's scan fanout limit.
- The new flops of a clock fall into groups of neighbours less than 40 um apart, and each group joins the chain of
  its clock at the link that it lengthens least, in a path through its flops. The 32 count flops join chain 1 in
  the register unit's region, the two port registers join chain 6 at the vertex port, and ``vertices_clear`` joins
  the ``clk_cfg`` chain 7. The chain count stays at 8, and the ECO writes its own chain report.
- Each count flop hangs on the nearest of the ten ``clk_core`` leaves that clock the error counters, the same
  kind of register in the same unit, and the two port registers on the nearest leaf of the vertex port's
  registers. A leaf takes a new sink only while it has fewer than 24, the tree's cluster size. These leaves'
  arrivals lie near the clock's mean, so the new flops start with the skew of their neighbours.
  ``vertices_clear`` hangs on the ``clk_cfg`` leaf of ``counter_clear``.

Placement, timing and routing
.............................

- New cells start at the centre of the existing pins they connect to, and cells that reach only new cells at
  the median of their neighbours. Detailed placement then legalizes them into free sites with every start cell
  locked, after the fillers are taken out. The count flops and their adder sit in the register unit's region, so
  the one long new net is the registered transfer from the vertex port (about 280 um).
- Timing is repaired at SS and FF on estimates from placement, with every start cell and net held as it is
  (don't touch), so repair works on the new logic alone. Hold repair, with the kit's hold buffers, may also
  buffer an existing net that gained a new load, ahead of that load.
- The existing nets that gained or lost a pin lose their wires. Incremental global routing gives them and the new
  nets guides, detailed routing routes them among the wires that stay, and fill, supply connection, the GDS and
  the views follow.

Sign-off of the ECO
~~~~~~~~~~~~~~~~~~~

The ECO has a sign-off configuration of its own, which includes the same locked limits. Its bench runs the
patched RTL and testbench. The equivalence check proves the ECO's netlist equal to the resynthesized patched RTL,
and the project's own proof covers the ECO's placed netlist against the patched RTL. Its ``[frozen]`` table starts
from release 1.0's routed layout and keeps placement, pins, pin order and outline. Goals set from the change's
size before the first ECO run:

.. list-table::
   :header-rows: 1

   * - Figure
     - Goal
     - Reason
   * - cells added
     - at most 400
     - 33 flops, about 130 gates of logic, and up to 100 buffers and hold buffers on the new paths
   * - cells moved
     - 0
     - every start cell stays where it was
   * - nets rerouted
     - at most 1,500
     - about 250 new nets and 60 changed ones, plus the neighbours that the router moves aside

The planted faults of the review findings run against the ECO's configuration too, with the patches applied to
the copied sources. ``make signoff`` rebuilds release 1.0's database from a clean checkout, applies the ECO and
signs it off, and release 1.0's own configuration stays runnable.
