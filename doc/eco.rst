Beetleweed-CFL release 1.1 ECO
==============================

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
---------------------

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
--------

The start is release 1.0's routed database (stage ``13_final``), rebuilt by the flow from the frozen RTL. The
ECO runs in a few stages on it, each with its checkpoint in ``build/cfl_eco``.

Logic
~~~~~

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
~~~~~~~~~~~~~~~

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
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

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
-------------------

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
