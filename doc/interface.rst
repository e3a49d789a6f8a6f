Beetleweed-CFL interface specification
======================================

Beetleweed-CFL takes segment records of curved contours from the curve preprocessor and returns the contours'
vertices, snapped to the 0.1 nm write grid, to the rasterizer. This note gives everything that is seen at the
ports and registers. The arithmetic behind each vertex is in the design specification (sections Arithmetic and
Repair), which the reference model follows bit for bit.

Ports
-----

All timed ports are registered at the block edge. An input goes straight into a flop, at most through that
flop's enable, and an output comes straight from a flop.

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Width
     - Clock
     - Function
   * - ``clk_core``
     - in
     - 1
     -
     - core clock, 1 GHz (1.000 ns) or 850 MHz (1.176 ns) by speed grade
   * - ``cfg_sync``
     - in
     - 1
     - ``clk_core``
     - phase of ``clk_cfg`` (section Clocks)
   * - ``rst_core_n``
     - in
     - 1
     - asynchronous
     - core reset, active low
   * - ``rst_cfg_n``
     - in
     - 1
     - asynchronous
     - register port reset (ARESETn), active low
   * - ``seg_valid``
     - in
     - 1
     - ``clk_core``
     - a segment record is offered
   * - ``seg_ready``
     - out
     - 1
     - ``clk_core``
     - the record is taken in a cycle where both are high
   * - ``seg_slot_ready``
     - out
     - 8
     - ``clk_core``
     - bit s is high while slot s can take a record
   * - ``seg_data``
     - in
     - 256
     - ``clk_core``
     - segment record
   * - ``vtx_valid``
     - out
     - 1
     - ``clk_core``
     - a vertex is offered
   * - ``vtx_ready``
     - in
     - 1
     - ``clk_core``
     - the vertex is taken in a cycle where both are high
   * - ``vtx_data``
     - out
     - 64
     - ``clk_core``
     - vertex
   * - ``s_axi_aw*``, ``s_axi_w*``, ``s_axi_b*``, ``s_axi_ar*``, ``s_axi_r*``
     - both
     - see below
     - ``clk_cfg``
     - AXI4-Lite slave, 8-bit address, 32-bit data
   * - ``scan_en``
     - in
     - 1
     - mode ``shift``
     - scan shift enable, also the clock gates' test enable
   * - ``scan_in``, ``scan_out``
     - in, out
     - 8 each
     - mode ``shift``
     - scan chains 0 to 7 (chain 7 on ``clk_cfg``); ``scan_out`` is 0 while ``scan_en`` is 0

The register port has ``s_axi_awvalid``, ``s_axi_awready``, ``s_axi_awaddr[7:0]``, ``s_axi_wvalid``,
``s_axi_wready``, ``s_axi_wdata[31:0]``, ``s_axi_wstrb[3:0]``, ``s_axi_bvalid``, ``s_axi_bready``,
``s_axi_bresp[1:0]``, ``s_axi_arvalid``, ``s_axi_arready``, ``s_axi_araddr[7:0]``, ``s_axi_rvalid``,
``s_axi_rready``, ``s_axi_rdata[31:0]`` and ``s_axi_rresp[1:0]``. There is no ``AxPROT``: the block has one
privilege level. A write takes place only at a ``clk_cfg`` edge at which ``s_axi_awvalid``, ``s_axi_wvalid`` and
the two readies are all high, and a read only at one at which ``s_axi_arvalid`` and ``s_axi_arready`` are. A
valid that falls without its handshake, as a master's must when it enters reset, leaves no access behind.

Clocks
------

``clk_cfg`` is ``clk_core`` divided by 2 inside the block. ``cfg_sync`` is registered at the port. The divider
flop toggles on every ``clk_core`` edge, except that in the cycle after ``cfg_sync`` was high it is set, so when
``cfg_sync`` is high in cycle t, ``clk_cfg`` is high after the edge that ends cycle t + 1. If it was in phase
already, nothing changes. Otherwise ``clk_cfg`` stays high for one more ``clk_core``
cycle, which is never a short pulse. The AXI fabric and all other instances take their ``clk_cfg`` phase (500 or 425 MHz) from the
same ``cfg_sync``, which the chip asserts at least once after power-up and before it releases ``rst_cfg_n``. The
divider has no reset and runs through both resets.

Resets
------

Both resets are asynchronous and active low. Each is synchronized into its own clock by two flops and
registered once more, so its synchronized reset changes at the third rising edge of that clock after the pin
changes: if the pin falls between edges e0 and e1, the synchronized reset is high from e3, and the registers
take their reset values at e4. Each pin must stay low across at least three rising edges of its own running
clock, at power-up too (for ``rst_cfg_n`` three ``clk_cfg`` edges, which are six ``clk_core`` cycles), because the
ports fall at the third. A shorter pulse may go unseen or end before the ports fall. The table gives what each reset does alone.

.. list-table::
   :header-rows: 1

   * - Reset
     - Clears
     - Keeps
     - Ports while in reset
   * - ``rst_core_n``
     - contexts, pending records, stacks, pipelines, rings, output buffer
     - registers and counters
     - ``seg_ready`` and ``seg_slot_ready`` low, ``vtx_valid`` low
   * - ``rst_cfg_n``
     - ``TOLERANCE``, ``DEPTH_LIMIT``, counters and ``STATUS`` flags to their defaults
     - all core state, traffic goes on
     - ``s_axi_awready``, ``s_axi_wready``, ``s_axi_arready`` low, ``s_axi_bvalid``, ``s_axi_rvalid`` low

``rst_core_n`` is the reset of the chip's whole ``clk_core`` domain, the preprocessor and rasterizer included, so
traffic restarts at a contour boundary. Contours cut by a core reset are not terminated at the output: vertices
of them that left before the reset stay sent, and nothing more of them follows. ``rst_cfg_n`` is asserted
together with the fabric's side of the register port, so no response is owed across it.

The handshake outputs in the table's last column are low in every cycle in which the synchronized reset is high,
so no port takes a transfer while the logic behind it is in reset. A transfer at e3 itself, the edge at which the
synchronized reset rises, is taken, and the reset then clears it with the rest of the pipeline. The first cycle
after a reset ends is the first cycle in which its synchronized reset is low. The ports behind it first show
ready in the second cycle after the reset ends (for ``rst_cfg_n`` the second ``clk_cfg`` cycle), and from then on
a transfer is accepted and handled as any other. On the register port that holds for a valid that is already
high; an access first offered in the first cycle sees its ready in the third, after the usual cycle of the input
registers.

Segment port
------------

A record is taken in every cycle where ``seg_valid`` and ``seg_ready`` are high. It is 256 bits.

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
   * - ``[28i+27:28i]``, i = 0 to 8
     - value ``v<i>``, signed 28 bits
   * - ``[254:252]``
     - slot (context number)
   * - ``[255]``
     - last segment of the contour

Coordinates have 6 fraction bits of the write grid (one grid unit is 64). Weights are positive, unsigned, with 26
fraction bits, so 1.0 is ``0x4000000``.

.. list-table::
   :header-rows: 1

   * - Kind
     - ``v0`` to ``v8``
   * - cubic (``v8[27]`` = 0)
     - ``X0 Y0 X1 Y1 X2 Y2 X3 Y3 W``, four control points with one common weight ``W`` = ``v8[26:0]``
   * - arc (``v8[27]`` = 1)
     - ``X0 Y0 W0 X1 Y1 W1 X2 Y2 W2``, a rational quadratic in standard form

An arc must have ``W0`` and ``W2`` equal to 1.0. The block does not read ``v2`` and ``v8[26:0]`` of an arc and
takes both as 1.0. ``W1`` is the cosine of half the arc's angle, so an arc spans at most a half circle. The
control points of a cubic must lie within 2^27 - 1 of each other in each coordinate. The end points of an arc may
be any two values of the 28-bit range, because the block translates the arc by their rounded midpoint, so half
the chord always fits in 28 bits (design specification, section Load). A segment continues where the one before it in the same
slot ended: only the first segment of a contour gives the contour's start point. The ``X0 Y0`` of a later
segment must carry the end point of the one before in this segment's weight (the same values where the weights
are equal). The block uses them as the start of the segment's first piece, but sends no vertex for them.

Slots and ``seg_slot_ready``
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Each slot has one context and one pending record. ``seg_slot_ready[s]`` is high while the pending record of slot
s is free and no record for s is on its way to it. In the six-context part, slots 6 and 7 have neither, so
``seg_slot_ready[7:6]`` stay low, and a record sent for them anyway is taken, dropped and counted in
``ERR_SLOT``. In the eight-context part every slot has a context, and ``ERR_SLOT`` stays 0. The preprocessor
sends a record for slot s only while the bit is high, and must ignore the bit for the two cycles after a
transfer for s, because it is registered on both sides. The port's bit includes the accepted record from the
second cycle after the transfer, so a registered copy of it does from the third. It can be high again at that
point, if the context was idle and took the record at once.

``seg_ready`` falls only when a record waits for a pending record that is taken, which a preprocessor that keeps
the rule above never causes, during a core reset, and in the first cycle after a core reset ends (section
Resets). A record that waits blocks the port for all slots until its pending record frees. Records of one slot
are handled in the order they arrive.

Vertex port
-----------

A vertex is taken in every cycle where ``vtx_valid`` and ``vtx_ready`` are high. ``vtx_data`` holds:

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
   * - ``[23:0]``
     - x, signed grid units
   * - ``[47:24]``
     - y, signed grid units
   * - ``[50:48]``
     - slot
   * - ``[51]``
     - first vertex of the contour
   * - ``[52]``
     - last vertex of the contour
   * - ``[54:53]``
     - source: 0 start point, 1 cubic chord end, 2 arc chord end
   * - ``[55]``
     - closure error: the contour's end did not meet its start, or the contour collapsed to its start point (on
       its last vertex only)
   * - ``[63:56]``
     - zero

The vertices of one slot leave in order, and each contour's first vertex is its start point. A closed contour
leaves without its closing vertex, which equals the start point, so the rasterizer closes every contour from its
last vertex to its first. Contours of different slots interleave in any order. ``vtx_valid`` stays high and
``vtx_data`` stays unchanged until the vertex is taken.

Registers
---------

Addresses are byte offsets. Bits [1:0] of an address are ignored. A write applies the bytes whose ``s_axi_wstrb``
bit is set, except where the table says that any write acts. A read of an address that holds no register returns
0 with ``SLVERR``, a write to it changes nothing and answers ``SLVERR``. Every other access answers ``OKAY``.

.. list-table::
   :header-rows: 1

   * - Offset
     - Name
     - Access
     - Reset
     - Content
   * - 0x00
     - ``ID``
     - RO
     - ``0x0CF10102``
     - block code ``0x0CF1`` in [31:16], major version 1 in [15:8] and minor version 2 in [7:0]; writes are
       ignored
   * - 0x04
     - ``STATUS``
     - RO, W1C
     - 0
     - [7:0] context busy (live), [8] stack overflow, [9] closure error, [10] record for a missing slot,
       [11] loop removed, each flag sticky and cleared by writing 1 to it with byte 1 strobed
   * - 0x08
     - ``TOLERANCE``
     - RW
     - 64
     - [27:0] chord tolerance, unsigned, same units as the values (64 is one grid unit)
   * - 0x0C
     - ``DEPTH_LIMIT``
     - RW
     - 12
     - [5:0] largest subdivision level, 0 to 32; a write of more than 32 in bits [5:0] stores 32, and bits [31:6]
       are ignored
   * - 0x10
     - ``ERR_STACK``
     - RO, any write clears
     - 0
     - [15:0] stack overflows, saturating at 0xFFFF
   * - 0x14
     - ``ERR_CLOSURE``
     - RO, any write clears
     - 0
     - [15:0] contours whose end did not meet their start or that collapsed to their start point, saturating
   * - 0x18
     - ``ERR_SLOT``
     - RO, any write clears
     - 0
     - [15:0] records dropped for a slot without a context, saturating
   * - 0x1C
     - ``LOOPS``
     - RO, any write clears
     - 0
     - [15:0] loops removed by repair, saturating
   * - 0x20
     - ``VERTICES``
     - RO, any write clears
     - 0
     - [31:0] vertices taken on the vertex port, wrapping from 0xFFFFFFFF to 0

A context busy bit is high while the context holds a segment. Unused bits read 0.

``VERTICES`` counts the vertices taken on the vertex port, where a vertex is taken at each ``clk_core`` edge at
which ``vtx_valid`` and ``vtx_ready`` are both high. The block registers the two signals first, as it does every
input, so a vertex taken at edge t is counted at edge t + 1. It is reset with the other counters by ``rst_cfg_n``
and kept through ``rst_core_n``. A write clears it at edge C, the first ``clk_core`` edge after the one at which
``s_axi_bvalid`` rises, so the vertices taken at edge C - 1 and later are counted after the clear and those taken
up to edge C - 2 are cleared. A read returns the count of the vertices taken up to and including edge E - 3, where
E is the edge at which ``s_axi_rvalid`` rises.

Software reads ``VERTICES`` after a stripe, while the vertex port is idle, and compares it with the rasterizer's
count modulo 2^32, so a lost or doubled vertex shows at once. With vertices streaming, a read and a later clear
leave out the vertices taken between E - 3 and C - 2, so it then compares differences of reads and does not clear.
After a core reset, which also resets the rasterizer, it clears ``VERTICES`` before traffic starts again. Release
1.0 has no ``VERTICES``: its ``ID`` reads ``0x0CF10100``, and offset 0x20 answers ``SLVERR`` there.

``STATUS[11]`` is set by every loop that repair removes, the same events that ``LOOPS`` counts, so software that
only needs to know whether a stripe had a loop polls one bit and does not clear the counter. Like the other
flags it is cleared by ``rst_cfg_n`` and kept through ``rst_core_n``. A write of 1 to a flag clears it at edge C,
the first ``clk_core`` edge after the one at which ``s_axi_bvalid`` rises, as a write clears ``VERTICES``. An
event at edge C sets the flag again, so it stays set, and an event up to edge C - 1 is cleared.

Requests that meet
------------------

The table gives the outcome wherever two requests can meet on one address or resource.

.. list-table::
   :header-rows: 1

   * - Case
     - Outcome
   * - a read and a write of one register accepted in the same ``clk_cfg`` cycle
     - the read returns the value from before the write
   * - a write that clears a counter in the ``clk_core`` cycle of an event that counts
     - the clear acts first, so the counter reads 1
   * - a write to ``VERTICES`` whose clear edge C meets the count of a vertex taken at edge C - 1
     - the clear acts first, so ``VERTICES`` reads 1
   * - a transfer on the vertex port while ``VERTICES`` holds 0xFFFFFFFF
     - ``VERTICES`` wraps to 0, where the error counters stay at 0xFFFF
   * - a read of ``VERTICES`` while vertices stream, ``vtx_ready`` high or low
     - the read returns the count of the vertices taken up to edge E - 3; those taken later show in the next read
   * - a read and a write of ``VERTICES`` accepted in the same ``clk_cfg`` cycle
     - the read returns the count from before the clear
   * - a ``STATUS`` write of 1 to a flag (bits 8 to 11) whose clear reaches the ``clk_core`` domain at the edge
       at which a new event of that flag sets it
     - the set wins and the flag stays set, so the event is never lost; this holds for all four flags
   * - a ``clk_cfg`` strobe (a register write or clear) seen by the ``clk_core`` domain
     - it is high for two ``clk_core`` cycles and acts exactly once
   * - a ``TOLERANCE`` or ``DEPTH_LIMIT`` write while segments are in flight
     - a segment uses the values sampled when its record enters its pending record; a record transferred 8 or
       more ``clk_core`` cycles after ``s_axi_bvalid`` of the write sees the new value, one transferred earlier
       may see either
   * - a write address and write data arriving in different cycles
     - the write takes place when both have arrived; ``s_axi_awready`` and ``s_axi_wready`` rise together
   * - a new read or write while a response waits for ``s_axi_rready`` or ``s_axi_bready``
     - it is not accepted until the response is taken (one access of each kind at a time), at the earliest at
       the second ``clk_cfg`` edge after the edge that takes the response
   * - two contexts on one stack SRAM or one ring SRAM
     - each context has its own cycles on the macro, so they never meet
   * - a record for slot s while the pending record of s is taken
     - the record waits at the port and ``seg_ready`` falls until it can move on
   * - a context whose ring has no free entry reaches an emit
     - the step is cancelled and repeats at that context's next turn, other contexts go on
   * - a record for a slot without a context (only in the six-context part)
     - the record is dropped, ``ERR_SLOT`` counts and ``STATUS[10]`` is set
   * - ``cfg_sync`` high while ``clk_cfg`` is already in phase
     - nothing changes
   * - ``cfg_sync`` high while ``clk_cfg`` is out of phase
     - ``clk_cfg`` stays high for one more ``clk_core`` cycle, and register accesses in flight on the fabric side
       must not span it (the chip aligns the phase before it releases ``rst_cfg_n``)
   * - ``rst_core_n`` alone
     - as in section Resets; ``STATUS[7:0]`` reads 0 while it is asserted; ``VERTICES`` keeps its count, and no
       vertex is taken while ``vtx_valid`` is low
   * - ``rst_cfg_n`` alone
     - as in section Resets; segments in flight keep the tolerance and depth limit they loaded; a record
       transferred from the fall of ``rst_cfg_n`` until 10 ``clk_core`` cycles after the synchronized reset rises
       may load the values from before the reset or the defaults (the registers take the defaults one ``clk_cfg``
       cycle after it rises, and the margin is the same as for a write), and a later one loads the defaults;
       ``VERTICES`` holds
       0 at every edge at which the synchronized reset is high, though vertices go on leaving, and counts at the
       first edge after it ends the vertex taken at the edge before

Revision history
----------------

``ID[7:0]`` is the interface revision. It moves whenever the register map changes.

.. list-table::
   :header-rows: 1

   * - ``ID``
     - Releases
     - Change
   * - ``0x0CF10100``
     - 1.0
     - first register map
   * - ``0x0CF10101``
     - 1.1 to 1.5
     - ``VERTICES`` at offset 0x20
   * - ``0x0CF10102``
     - 1.6
     - ``STATUS[11]``, a sticky flag of removed loops
