Beetleweed-CFL design specification
===================================

Beetleweed-CFL flattens curved contours for one stripe channel of the mask-writer data path. Segment records
arrive from the curve preprocessor, each segment is cut into chords by recursive midpoint subdivision, the chord
end points are divided out of homogeneous space and snapped to the 0.1 nm write grid, small self-intersections
are repaired, and the vertices leave for the rasterizer. The block is one hard macro, placed 12 times on the
chip, and comes in two parts from one set of sources. The six-context part is closed flat on ASAP7 at 1 GHz and
signed off at 850 MHz too, so that one layout serves both speed grades of the chip. The eight-context part has
eight contexts and eight SRAMs in an outline of its own, and is closed at 850 MHz (section The eight-context
part). What is seen at the ports and registers is in the interface specification. This note gives the plan behind it, the arithmetic that the reference model follows bit for bit,
and the sizes and margins of the layout.

Units
-----

.. list-table::
   :header-rows: 1

   * - Unit
     - Module
     - Work
   * - Ingest
     - ``cfl_ingest``
     - port registers, skid buffer, arc translation and tolerance scaling, one pending record per context,
       ``seg_slot_ready``, context load, clock gates on stages a to c, the skid record and the load registers
   * - Context register file
     - ``cfl_context_rf``
     - N contexts of 252 bits, read ports A and B, write ports 0 and 1, flops and muxes, a clock gate per context
   * - Subdivide and test
     - ``cfl_subdivide``
     - turn counter, per-context state, flatness test, de Casteljau split, depth check, start step, credit check,
       a clock gate per context on its tolerance, depth limit and offsets
   * - Subdivision stack
     - ``cfl_stack``
     - stack pointers, push and pop, overflow, N/2 stack SRAMs
   * - Divide and snap
     - ``cfl_divide_snap``
     - pipelined projective divide and half-even snap, offset add, clamp, a clock gate per divider stage
   * - Repair
     - ``cfl_repair``
     - per-contour window, duplicate and spike collapse, orientation tests, loop removal, closure check, a clock
       gate per context on its window state
   * - Rings and output
     - ``cfl_ring``
     - N/2 ring SRAMs, per-context pointers and credits, output arbiter, vertex skid buffer and port registers
   * - Registers
     - ``cfl_regs``
     - AXI4-Lite slave on ``clk_cfg``, tolerance, depth limit, counters and flags on ``clk_core``
   * - Clocks and resets
     - ``cfl_clock_reset``
     - ``clk_cfg`` divider and its clock buffer, reset synchronizers

The SRAMs, clock gates and synchronizers sit behind the wrappers ``cfl_sram_stack``, ``cfl_sram_ring``,
``cfl_clock_gate`` and ``cfl_reset_sync``. N, the context count, is the package parameter ``CONTEXTS``, 6 or 8,
with two contexts on each stack SRAM and each ring SRAM. The first synthesis gave 58,987 cells at N = 8 and
52,032 at N = 6, so N = 6 was chosen for the released part, with three stack and three ring SRAMs (run record
synth-1). Each part chooses N at build time: the eight-context part's design file defines ``CFL_CONTEXTS`` as 8,
and without the define the package holds 6. Every layout figure up to the section The eight-context part is
for N = 6.

Data flow
---------

A record for slot s is registered at the port, passes the arc translation and tolerance scaling, and waits in
the pending record of context s. When context s is idle, the ingest writes the record into the context register
file and hands the context's state to the subdivision unit. The context then takes one step at each of its turns
until its segment is done. A step emits the current piece or splits it. An emit sends the piece's end point to
divide and snap and pops the next piece from the context's stack. A split keeps the left half in the register
file and pushes the right half. Divide and snap turns each point into a grid vertex. Repair keeps the last three
vertices of each contour open, removes duplicates, spikes and loops among them, and writes each vertex that no
later vertex can change into the context's ring. The output arbiter drains the rings to the vertex port.

Each contour's start point goes through divide and snap and repair like any vertex, so repair can test the first
edge and check closure against it. The start point is sent by the first step of a contour's first segment: if
that step splits, the divide and snap slot that a split leaves unused carries the start point, and if it would
emit, the step sends the start point instead and the emit follows at the next turn.

The subdivide loop
------------------

A turn counter steps through the contexts in a fixed order, one a cycle, so each context takes one step every N
cycles and the loop gives one step a cycle while N contours are in flight. A context's step runs through stages
L0 to L5, and the next turn of the same context starts at L0 only after L5 has written the register file.

.. list-table::
   :header-rows: 1

   * - Stage
     - Work
   * - L0
     - read port A reads the context into the input registers of the subdivision unit
   * - L1
     - second differences of the control polygon
   * - L2
     - each second difference compared with plus and minus the tolerance (the same as its largest absolute
       value against the tolerance), depth and credit checks, verdict registered;
       read port B reads the same context into the split registers
   * - L3
     - de Casteljau sums; an emit issues the stack pop and sends the end point to divide and snap, a start step
       sends the start point
   * - L4
     - last sums and half-even rounding; pop data returns from the SRAM (218 ps plus wire)
   * - L5
     - write port 0 writes the left half or the popped piece, a split pushes its right half
   * - L6, L7
     - only at N = 8, and empty; at N = 6 the next turn's L0 follows L5 directly and reads what L5 wrote

Write port 1 belongs to the ingest, which loads a record into an idle context in any cycle. A context is idle from
the L3 of the emit that finds its stack empty until its next record is loaded. Because a load can take place in
the cycles from L4 to the end of that last turn (L5 at N = 6, L7 at N = 8), a context with a pending record loses
no turn between segments. Whether a step is valid is sampled at L0 together with port A's read and travels down
the loop with it, so a record loaded at L0 or L1 of a turn waits for the next turn and never meets the old
piece's values.

Besides its 252 bits in the register file, each context keeps in flops of the subdivision unit its level (0 to
32), kind, last-segment flag, contour-open flag, start-pending flag, scaled tolerance (29 bits), depth limit (6
bits) and arc offset (two 23-bit grid values). The stack unit keeps each context's stack pointer (0 to 32).

Stack SRAM k holds contexts k and k + N/2, 32 entries each, at addresses ``{half, pointer}``. A pop reads at L3
and a push writes at L5, so context c uses its macro in the cycles c + 3 and c + 5 modulo N, and context c + N/2
in c + N/2 + 3 and c + N/2 + 5. These never meet for N = 6 or 8. The testbench asserts it.

Arithmetic
----------

All values are signed 28-bit two's complement. ``rhe(n / 2^k)`` is the division of an exact integer by a power
of two, rounded to the nearest integer with ties to the even one. It is symmetric, so ``rhe(-a) = -rhe(a)``.

Load
~~~~

For a cubic the context loads ``v0`` to ``v7`` as they are and ``W = v8[26:0]``. Its tolerance is
``floor(TOLERANCE * W / 2^26)``. The flatness test works on homogeneous values, which are the real values times
W, so the tolerance is scaled by the same weight.

For an arc the ingest translates by the rounded midpoint of the two end points, in whole grid units:

- ``Ox = rhe((X0 + X2) / 128)`` and ``Oy = rhe((Y0 + Y2) / 128)`` (23 bits each, since the rounded sum reaches 2^21)
- ``X0' = X0 - 64 Ox`` and ``X2' = X2 - 64 Ox``
- ``X1' = X1 - rhe(Ox * W1 / 2^20)``, which is ``64 Ox`` times ``W1`` in homogeneous form
- likewise for y; ``W0`` and ``W2`` are loaded as 1.0 (``0x4000000``), ``W1`` as given

Half the chord, and the weighted middle control point of an arc up to a half circle, then fit in 28 bits, where a
translation to the start point would wrap for end points far apart. An arc's tolerance is ``TOLERANCE`` itself.
The offset stays with the context and divide and snap adds it back. Results are kept modulo 2^28, which matters
only for records that break the interface rules.

Flatness test
~~~~~~~~~~~~~

For a cubic with control points P0 to P3 the second differences are ``P0 - 2 P1 + P2`` and ``P1 - 2 P2 + P3``
in x and in y, four values of 30 bits. For an arc with control points P0 to P2 they are ``P0 - 2 P1 + P2`` in x
and y (weights are not tested). The piece is flat when the largest absolute value is at most the context's
tolerance.

Verdict
~~~~~~~

At L2 a step takes the first of these that applies:

#. The context had no segment at L0: nothing.
#. The start-pending flag is set and the piece would be emitted (flat or at the depth limit): a start step, if
   the ring has a free entry, else the step is cancelled.
#. The piece's level equals the depth limit, or the piece is flat: an emit, if the ring has a free entry, else
   the step is cancelled.
#. Otherwise a split. If the start-pending flag is set and the ring has a free entry, the split also sends the
   start point.

A start step and a split that sends the start point clear the start-pending flag. A cancelled step changes
nothing and repeats at the context's next turn. A step that is not cancelled counts towards the step rate,
except a start step.

The step rate is the share of a context's turns that give a counted step while its slot is kept busy. It is
measured on the testbench's sustained workload (``test=workload``): four closed contours of four cubic segments
on each of the N slots, each segment cut into 16 chords (31 steps), with each slot's next record sent as soon as
``seg_slot_ready`` allows. For a slot with n records the count takes the steps of segments 1 to n - 3 and the
turns of its context (one in N cycles) between the transfers of records 2 and n - 1, which is the time those
segments occupy, since a record is sent when the segment two records back has finished. Steps and turns are
summed over the slots.

Split
~~~~~

A cubic P0 P1 P2 P3 splits at t = 1/2 into two halves that share the middle point M:

- ``L1 = rhe((P0 + P1) / 2)``, ``L2 = rhe((P0 + 2 P1 + P2) / 4)``
- ``M = rhe((P0 + 3 P1 + 3 P2 + P3) / 8)``
- ``R1 = rhe((P1 + 2 P2 + P3) / 4)``, ``R2 = rhe((P2 + P3) / 2)``
- left half ``P0 L1 L2 M``, right half ``M R1 R2 P3``

An arc P0 P1 P2 splits the same way in all three homogeneous values (x, y, weight): ``L1 = rhe((P0 + P1) / 2)``,
``M = rhe((P0 + 2 P1 + P2) / 4)``, ``R1 = rhe((P1 + P2) / 2)``. Each value is rounded once, from its exact
sum. Both halves get the level of the piece plus one. The left half is written back and the right half pushed.

A stack entry holds the right half without its start point M, which equals the end point of the last piece
emitted before the entry is popped: six 28-bit values and the level, 174 bits in a 256-bit word (the rest zero).

Emit and pop
~~~~~~~~~~~~

An emit sends the piece's end point (``X3 Y3`` and W for a cubic, ``X2 Y2 W2`` for an arc) with the context's
offset. If the stack is not empty, the pop returns the next piece, whose start point is the end point just sent,
and L5 writes it with its level. If the stack is empty, the segment is done. Its last emit carries the contour's
last-vertex mark when the segment is the last of its contour.

A push when the stack already holds 32 entries is an overflow: it is counted in ``ERR_STACK``, and the piece is
emitted as if flat. A piece at level L has at most L entries on its stack and splits only below the depth limit,
which is at most 32, so an overflow cannot happen with the register's range. The counter and its flag are kept as
the guard that the register map promises.

Divide and snap
~~~~~~~~~~~~~~~

A point ``(X, Y, W)`` with offset ``(Ox, Oy)`` becomes the grid vertex

- ``x = clamp(rhe(X * 2^20 / W) + Ox)`` and ``y = clamp(rhe(Y * 2^20 / W) + Oy)``

where the quotient is rounded from its exact value, half to even, and ``clamp`` limits the result to the signed
24-bit range -2^23 to 2^23 - 1. W is at least 1, so the quotient can be large for a tiny weight. The divider then
only needs to know that its result is out of range. Divide and snap is a fixed-latency pipeline without stalls,
so each context's points leave it in the same cycle modulo N.

Repair
------

Repair keeps for each contour a window of up to three open vertices (oldest A, then B, newest C) and the
contour's start point S. A vertex that leaves the window at its old end is final and is written into the ring.
Each arriving vertex V is handled by the first rule that applies:

#. Start point: the window becomes ``(V)`` and S is set to V.
#. Duplicate: V equals the newest window vertex. V is dropped.
#. Spike: the window holds two or more vertices and V equals the one before the newest. The newest is removed
   and V is dropped, so a path that goes to a point and straight back collapses.
#. Loop: the window holds three vertices A, B, C, and the new edge C V crosses the edge A B properly. B and C are
   removed, the window becomes ``(A, V)`` and ``LOOPS`` counts.
#. Otherwise V is appended. If the window held three vertices, A leaves and is final.

Edges cross properly when ``orient(A, B, C)`` and ``orient(A, B, V)`` are both non-zero with opposite signs, and
``orient(C, V, A)`` and ``orient(C, V, B)`` are too, where
``orient(P, Q, R) = (Qx - Px)(Ry - Py) - (Qy - Py)(Rx - Px)`` in exact integers (at most 51 bits).

A removal never reaches back beyond the window. The vertices before A are final, so the contour streams out with
at most three vertices held. After a removal the window holds two vertices and the next edge is appended without
a crossing test, which keeps the test window at three and the bound exact. A zigzag whose loops overlap further
back leaves repair with its remaining crossings, which the rasterizer's fill rule resolves.

When the vertex marked last has been handled, the contour closes. If the window's newest vertex equals S and the
window holds more than one vertex, the newest is dropped, because the rasterizer closes every contour to its
first vertex. Otherwise the end did not meet the start, or the contour collapsed to its start point (the window
holds S alone, as after S, V, S): ``ERR_CLOSURE`` counts, and the newest vertex stays and carries the closure
error flag. The remaining window vertices are then final in order, and the last of them
carries the last-vertex flag. The start point is the contour's first vertex and carries the first-vertex flag,
also when it is the only one.

Every arriving vertex came with one ring credit (section Rings). Each vertex that is dropped or removed returns
its credit when repair drops it.

Rings and output
----------------

Ring SRAM k holds the rings of contexts k and k + N/2, 128 entries each, in order. A ring entry is the 64-bit
vertex word of the interface specification. Each context has a credit counter, 128 after reset. The subdivision
unit takes a credit at L2 for each point that it sends (an emit, a start step, or a split that sends the start
point), repair returns the credits of the vertices it drops, and
the ring returns one as each vertex leaves the ring for the output. A step without a credit is cancelled. The
ring therefore never overflows, and it never waits for a contour to close.

Repair writes a final vertex into the ring in one of the write cycles of its context. Context c owns the write
cycles ``c + j`` modulo N of its macro, j = 0 to N/2 - 1, relative to its arrival phase at repair. A closure
writes up to four vertices (the one leaving on the last arrival and the three in the window). At N = 8 they fit
in the four write cycles of one turn. At N = 6 a closure of three window vertices without a drop writes its
newest one in the first write cycle of the context's next turn, whose step is a start step and writes nothing.
Reads for the output use the cycles without a write. The output arbiter
takes the rings in turn and keeps the vertex skid buffer from overflowing under ``vtx_ready`` back-pressure.

Registers and the crossing between clocks
-----------------------------------------

The register slave runs on ``clk_cfg``. ``TOLERANCE`` and ``DEPTH_LIMIT`` are read by the ingest in the
``clk_core`` domain. The counters and flags count events of the ``clk_core`` domain in ``clk_core`` flops, and
the slave reads them across. Both clocks come from one source and the paths between them are timed as
ordinary synchronous paths. A ``clk_cfg`` strobe lasts two ``clk_core`` cycles. The ``clk_core`` side acts on
it only in the first of them, which it knows from the divider's phase, so it acts exactly once. The ``clk_core``
flops of the register map are cleared by ``rst_cfg_n``, taken from its ``clk_cfg`` synchronizer.

Each ``STATUS`` flag (bits 8 to 11) is a ``clk_core`` flop set by its event and cleared by a ``clk_cfg`` strobe
flop that a write of 1 with byte 1 strobed loads. The clear acts in the first ``clk_core`` cycle of the strobe,
and the flop's next state is the old value without the clear, ORed with the event, so an event at the clear's
edge keeps the flag set. From release 1.6 bit 11 is set by every loop that repair removes, the same strobe that
``LOOPS`` counts, and ``ID`` reads ``0x0CF10102``. Reads go through ``read_snapshot``, a ``clk_core`` register
loaded in the ``cfg_phase`` cycle with the value of the read address, so ``STATUS[11]`` and the two changed
``ID`` bits are formed at its D inputs.

The slave raises a ready for one ``clk_cfg`` cycle when its input registers show the valids, and takes the
access in the next cycle only if the input registers still show them, that is, if the valids were high at the
edge that ended the ready cycle. A master that drops a valid without a handshake, as it must on entering reset,
leaves no access and no response behind.

Clocks, resets and modes
------------------------

- ``clk_core`` is the input for everything except the register slave: 1 GHz (1.000 ns) in the fast grade and
  850 MHz (1.176 ns) in the other. The layout is built for the fast grade.
- ``clk_cfg`` is ``clk_core`` divided by 2 (2.000 or 2.352 ns). The generated clock is defined on the clock buffer after
  the divider flop, never on the flop itself. ``cfg_sync`` has a port register of its own, and the divider acts
  on it a cycle later, because the divider flop sits early in the ``clk_core`` tree to give ``clk_cfg`` its
  insertion delay, 190 ps before the port registers' mean.
- ``rst_core_n`` and ``rst_cfg_n`` are synchronized into their own clocks by two flops, and a third flop holds
  the synchronized reset. Flops have synchronous resets, because the kit's scan flops have no reset pin. The
  port handshake flops (``seg_ready``, ``seg_slot_ready``, ``vtx_valid`` and the register port's readies and
  response valids) are cleared by ``port_reset``, the second flop's output ORed with the synchronized reset, so
  they fall at the edge at which the reset rises and are low in every cycle of it. The second flop is the last
  stage of the synchronizer, so its output may feed logic, where the first stage's may not.
- Mode ``func`` times both clocks at speed, with ``scan_en`` held at 0. Mode ``shift`` runs ``clk_core`` at
  10 ns and ``clk_cfg`` at 20 ns and leaves ``scan_en`` free, with the budget of the other scan ports (40% of
  the shift period). It therefore times the shift paths into the chain inputs, the capture paths into the data
  inputs, the ``scan_en`` tree to every scan flop and clock gate, and the output gates from ``scan_en`` to
  ``scan_out``. Capture is covered by mode ``shift``: one capture edge at the shift clocks, between ``scan_en``
  falling and rising again. The tester strobes every ``scan_out`` once in each 10 ns cycle, chain 7's too.
- Every flop is a scan flop except the divider flop and ``cfg_sync``'s port register, which steer ``clk_cfg``
  and stay out of the chains so that ``clk_cfg`` keeps dividing in shift. There are eight chains, 0 to 6 on
  ``clk_core`` and 7 on ``clk_cfg``, and no chain mixes clocks or ends on a synchronizer's first stage. The
  clock gates take ``scan_en`` as their test enable, and each chain's end passes an AND with ``scan_en``, so
  ``scan_out`` is 0 outside shift.

Clock tree
----------

The tree is built from the ``clk_core`` pin in the south stack channel, under the register file, which holds the
largest group of sinks. Its sinks are the flops, the clock gate of each register file context, the gates of the
pending records, the gates by enable below, and one gate in each SRAM wrapper, which opens for that macro's
accesses and takes ``scan_en`` as its test enable. The SRAM clock pins are driven by these gates, so the tree
builder hangs them on the register tree and balances them with the flops, and no SRAM is clocked by a macro tree
of its own. At N = 6 the insertion
cap covers six SRAM clock pins and the register file's 6 x 252 context flops behind their gates.

The neighbours are balanced to a mean register arrival at SS of 350 ps on ``clk_core`` and 420 ps on
``clk_cfg``. We hold each mean within 15 ps below its figure, every port register within 30 ps of its clock's
mean, and no sink, SRAM clock pins included, more than 30 ps above the figure. After the tree is built, delay
buffers at each root move the mean into the middle of that band, ``clk_core`` first, because ``clk_cfg``'s
arrival includes the way to the divider flop. The constraints are then read again, so that the port budgets
count from the built tree's mean, and setup and hold are repaired at SS and FF together. Clock wires are routed
on M4 to M7. The six-context part's tree estimates them on M5. The eight-context part's estimates every wire from
the kit's extraction rules from release 1.5 on, because on M5 the tree came out with its gated branches 11 to
18 ps after the free registers once routed (layout-8-1). The estimate on M5 put the long free trunks 47 ps late
and the gated branches of the register file and the load registers about 30 ps early, while the rules' estimate
follows the routed arrivals within 2.7 ps rms on the same layout. Its tree is built to a skew limit of 15 ps in
place of 30, which narrowed the free registers' arrivals from 20 to 13 ps. The tree stage then resizes each clock
gate whose branch lies more than 5 ps after the free registers, and the ECO stage repeats that on extracted wires
as a backstop. The divider flop takes its clock through a buffer of its own, because on the root net its clock
pin's slew was 63.6 ps at TT, over the 60 ps limit.

A scan step between two leaf clusters runs from the earliest flop of one to the latest of the next, and needs
hold buffers where it crosses between a gated branch and the free tree. In the eight-context part each chain
therefore takes its next cluster from the next four along its way: one on the same branch where there is one,
else one on a branch of the same kind, gated or free, and of those the one clocked least late. That took the hold
buffers that stand for skew between free and gated registers from 97 to 62 (layout-9).

Clock gates by enable
~~~~~~~~~~~~~~~~~~~~~

From release 1.2 the registers that hold their value in most cycles sit behind clock gates, each opened by the
condition that loads them. The gate takes the place of the load condition, or of the default value, in the
register's own logic, so the register is written only at an edge where its gate is open. There are 26 gates in
six groups.

.. list-table::
   :header-rows: 1

   * - Group
     - Unit
     - Registers
     - Enable
     - Gates
   * - G1
     - repair
     - each context's window, start place, turn and window size
     - ``update_here[c]`` (``update_valid`` and a decode of ``update_context``)
     - 6, one a context
   * - G2
     - divide and snap
     - the data of each divider stage (context, source, last mark, weight, offset, signs, overflow flags,
       remainder, quotient, and the low numerator bits of stage 0)
     - ``point_valid`` for stage 0, ``stage_valid[s-1]`` for stage s
     - 9, one a stage
   * - G3
     - ingest
     - the data of stages a, b and c (slot, last mark, values, tolerance, depth limit, offsets, the multiplier
       operands in a, the arc flag and partial products in b, the arc flag, products and sticky bits in c)
     - ``head_enters``, ``a_valid``, ``b_valid``
     - 3, one a stage
   * - G4
     - ingest
     - the skid record
     - ``!skid_valid && port_valid``
     - 1
   * - G5
     - ingest
     - the load registers (context, kind, last mark, tolerance, depth limit, offsets, values)
     - ``|candidate``, the term that sets ``load_valid``
     - 1
   * - G6
     - subdivide
     - each context's tolerance, depth limit and offsets
     - ``load_valid && load_context == c``
     - 6, one a context

Every gate is a ``cfl_clock_gate`` with ``scan_en`` as its test enable, so shift clocks every flop and each gated
flop stays in its chain. In a capture cycle each gate follows its enable. Valid bits, reset flops, counters,
port registers and the clock divider stay on the free clock, and so do the ring, stack and register units, the
register file's read ports and the pipeline registers of subdivide and repair.

In G1 and G6 the registers loaded under the same condition before, so only their clock changes. In G2, G3 and
G5 the data used to load in every cycle (the load registers fell back to zero), and the skid record in every
cycle with the skid empty. Behind a closed gate the data now holds its last valid contents, and no logic acts
on it while the stage is not valid. Each divider and ingest stage loads only with the record that enters it, the
skid record is read only while ``skid_valid`` is high, and the register file and subdivide take the load
registers only with ``load_valid``. Only the vertex registers after the last divider stage read such data in
every cycle, and their contents then go on to repair with ``vertex_valid`` low, where they change no window,
ring write or credit.

A gate is clocked ahead of the flops below it by the depth of its own tree, so its enable has that much less
time than a flop's D input. Every enable comes from registers through a few gates. The longest is
``head_enters``, through the head multiplexer, the slot decode and the slot's occupied bit.

Unit interfaces
---------------

All signals below are on ``clk_core`` and registered at the sending unit, unless a line says otherwise.

.. list-table::
   :header-rows: 1

   * - From, to
     - Signals
   * - ingest to register file
     - ``load_valid``, ``load_context``, ``load_values[251:0]`` (write port 1)
   * - ingest to subdivide
     - ``load_valid``, ``load_context``, ``load_kind``, ``load_last``, ``load_tolerance[28:0]``,
       ``load_depth_limit[5:0]``, ``load_offset_x[22:0]``, ``load_offset_y[22:0]``
   * - subdivide to ingest
     - ``context_idle[N-1:0]``: high while the context can be loaded
   * - register file to subdivide
     - ``read_a_values[251:0]`` for ``read_a_context`` (L0), ``read_b_values[251:0]`` for ``read_b_context``
       (L2), both registered in the register file's output registers
   * - subdivide to register file
     - ``read_a_context``, ``read_b_context``, ``write_valid``, ``write_context``, ``write_values[251:0]``
       (write port 0, L5)
   * - subdivide and stack
     - ``pop_valid``, ``pop_context`` (L3), ``pop_entry[173:0]`` back (L4); ``push_valid``, ``push_context``,
       ``push_entry[173:0]`` (L5); ``stack_empty[N-1:0]``, ``stack_full[N-1:0]``; the subdivide unit gives the ``stack_overflow`` event,
       because only its verdict knows that a split met a full stack
   * - subdivide to divide and snap
     - ``point_valid``, ``point_context``, ``point_source[1:0]``, ``point_last``, ``point_x[27:0]``,
       ``point_y[27:0]``, ``point_weight[26:0]``, ``point_offset_x[22:0]``, ``point_offset_y[22:0]`` (L3)
   * - divide and snap to repair
     - ``vertex_valid``, ``vertex_context``, ``vertex_source``, ``vertex_last``, ``vertex_x[23:0]``,
       ``vertex_y[23:0]``
   * - repair to ring
     - per bank: ``ring_write_valid``, ``ring_write_half``, ``ring_write_data[63:0]``; per context:
       ``credit_return[N-1:0]`` and ``credit_return_two[N-1:0]`` (a spike returns two)
   * - subdivide to ring
     - ``credit_take[N-1:0]`` (L2); ring to subdivide ``credit_available[N-1:0]``
   * - to registers
     - events ``stack_overflow``, ``closure_error``, ``slot_error``, ``loop_removed``; ``context_busy[N-1:0]``
   * - registers to ingest
     - ``tolerance[27:0]``, ``depth_limit[5:0]`` (``clk_cfg`` flops)

Timing budget
-------------

The slow corner is SS at 0.63 V and 100 C, with 5% OCV on cells and nets, 10% on the SRAMs (typical view only),
and 35 ps of setup uncertainty. Clock-to-output of an LVT flop is about 50 ps and its setup about 20 ps, which
leaves about 950 ps of logic and wire in each 1.176 ns stage once the derates on data and clock paths are taken,
and about 800 ps at 1 GHz. The ports use 470 ps (segments), 590 ps (vertices and ``cfg_sync``) and 1,290 ps
(registers) in both grades, because these are the neighbours' and the wires' delays, counted from the mean clock
arrival of all registers of their clock. Each port's path inside the block is a flop and at most a few gates, so
it fits in the 410 ps that the vertex port leaves at 1 GHz.

The stages that bind are L2 (largest of four 30-bit absolute values against a 29-bit tolerance), L3 and L4 (a
cubic's sums of four 28-bit values and the rounding), the pop path (the SRAM's 218 ps plus wire to L4's
registers), the register file's 6:1 read multiplexers, and repair's window loop, which has N cycles for two
51-bit orientations and the window update.

Floorplan
---------

The outline was sized from the frozen netlist, with every flop counted as its scan flop, the SRAMs and an
estimate of the taps, at 54% utilization in a core 1.3 times as wide as it is tall, and is fixed since the RTL
freeze. The floorplan stage still reports the size that the netlist alone would give. The die adds a margin of
3.78 um on each side for the power ring.

.. list-table::
   :header-rows: 1

   * - Item
     - Size
   * - standard cells with scan flops
     - 8,932 um2
   * - SRAMs (three 64x256, three 256x64)
     - 6,775 um2
   * - core
     - 195.426 x 150.120 um (1.302 to 1)
   * - die
     - 202.986 x 157.680 um, 32,007 um2
   * - register file region
     - 56 x 50 um, 40.2% full at the floorplan

The data flow runs from west to east. Each kind of SRAM stands in two columns, one on either side of its channel,
with the stack columns west of the ring columns. Six macros do not fit as four pairs. Four columns of macros on
one edge, with the 36 um ingest band, the two channels and the 17 um output band, need 205 um against the core's
195 um. The north edge therefore holds one stack SRAM (north-west) and both north ring SRAMs, and the south edge
holds two stack SRAMs and one ring SRAM (south-east). The north-east stack place and the south-west ring place
are left to logic.

.. list-table::
   :header-rows: 1

   * - Macro
     - Place
     - Orientation
     - Lower left (um)
   * - stack bank 0 (contexts 0 and 3)
     - north-west
     - MY
     - 39.780, 107.088
   * - stack bank 1 (contexts 1 and 4)
     - south-west
     - R180
     - 39.780, 3.816
   * - stack bank 2 (contexts 2 and 5)
     - south-east
     - MX
     - 103.030, 3.816
   * - ring bank 0
     - north-west
     - MY
     - 130.766, 111.888
   * - ring bank 1
     - north-east
     - R0
     - 165.486, 111.888
   * - ring bank 2
     - south-east
     - MX
     - 165.486, 3.816

Segments enter on the west edge, and the ingest fills the 36 um band west of the stack columns. The stack columns
are 30 um apart. The register file region sits in the middle of that channel, between the north and south stack
SRAMs, so both read ports and both write ports of the file are within one channel of the subdivision unit and of
the stack's read data. The ring columns are 18 um apart, with 17 um of core east of them for the output arbiter
and the vertex port registers. Divide and snap and repair fill the middle band between the stack and ring
columns, and the free north-east stack place above it. The ring bank 0 column overlaps the south-east stack SRAM
in x, on the other edge.

- North macros are placed R0 and MY, south macros MX and R180, so every macro's pin edge faces its channel, the
  read data faces the middle band, and no read pin faces the die edge.
- Each macro has a 2 um halo. Taps stand every 25 um along each row and at both ends of each row segment.
- Pins: ``seg_*`` on the west edge (M4 and M6), ``vtx_*`` on the east edge between the north and south ring
  SRAMs, ``s_axi_*`` on the south edge west of the stack columns under the register slave, and ``clk_core``,
  ``cfg_sync``, the resets and the scan ports on the south edge. ``clk_core`` enters in the middle of the south
  stack channel, between stack banks 1 and 2 and under the register file, which holds the largest group of sinks.
- Signals use M2 to M7, and the clock tree M4 to M7. M8 and M9 carry only the power grid.
- No register file flop may be more than 40 um from the subdivision unit's input register of its bit. Detailed
  placement moves any that global placement leaves beyond 36 um onto the line to its register.
- Scan: eight chains stitched by location after global placement, 1,780 to 1,782 flops on each of chains 0 to 6
  and 130 on chain 7, and a buffer tree on ``scan_en`` with at most 24 loads a net. Once the clock tree is
  built, each chain keeps its order of leaf clusters, and the flops within a cluster are put in order of falling
  clock arrival, so that a shift path inside a cluster never runs to a later clock. Only the steps between
  clusters can then need hold buffers.

Power grid
----------

The static drop limit is 3% of 0.7 V on each rail, with 6 mW in each SRAM. The chip's grid adds its own drop to
the block's, so the block takes half, 1.5% (10.5 mV) a rail, and leaves the other half to the chip. At N = 6 the
block draws about 62 mW on the sustained workload at the typical corner (signoff-6): 41 mW in the six SRAMs, 4 mW
in the clock tree and 17 mW in the other logic, about 90 mA in all. The chip's grid lands on the block's M9
straps, so the drop inside the block is the path from an M9 strap down its via stack to the M1 and M2 rails,
and along the rails.

- Rails: the M1 and M2 follow-pin rails (18 nm, about 70 and 46 ohm/um, 28 ohm/um together) feed half a row on
  each side, 0.27 um. At the mean logic current density of 2.6 uA/um2 a rail carries 0.7 uA per um. Fed from
  straps P um apart, the middle of a rail drops i r P^2 / 8, which is 0.06 mV at P = 5 um. A cluster of flops
  and clock gates at ten times the mean stays under 1 mV, so the rails leave the budget to the vias.
- Vias: each M2 rail takes a stacked via up to M9 under every strap of its net. At a 5 um pitch per net a stack
  feeds 5 um of rail, 3.5 uA at the mean current, and each SRAM's 8.6 mA enters its M4 supply pins through the
  165 to 427 stacks of the straps that cross it. A wider pitch raises the current of each stack in proportion.
- Straps: M9 straps 0.25 um wide, VDD and VSS alternating every 2.5 um, so each net has a strap every 5 um. M8
  runs along the rails, so M8 straps over the rows would cover the M2 rails below them without a via site:
  M8 is used only in the ring in the die margin, which ties the ends of all M9 straps together.
- Cuts are placed at a pitch of 0.114 um in every stacked via, which keeps the V6 and V8 cuts as far apart as
  the kit's rules ask.

The sign-off run signoff-6 feeds the grid over the block's 41 M9 pin shapes of each net, with the sustained
workload's activity and the tree in place, and reads 3.23 mV (0.46%) on VDD and 3.06 mV (0.44%) on VSS, well
within the block's 1.5%. The SRAMs' 6 mW is the specification's figure and their views are typical only, so
these figures are estimates.

The eight-context part
----------------------

The eight-context part is the same RTL at N = 8, with four stack and four ring SRAMs, two contexts each, so that
contexts c and c + 4 share a macro and the subdivide loop has eight cycles. It keeps the six-context part's
ports, clocks, modes, port budgets and targets, and is closed at 850 MHz. Its cells and SRAMs do not fit the
six-context outline: they would fill its core to 66%, and four macro pairs on one edge need about 205 um of core
width against 195 um. The chip gives it a place of its own, so its pins keep their edges, layers and order but
not their positions (integration notes, section The eight-context part).

The outline was sized in the same way as the six-context part's, from the first synthesis at N = 8 with scan
(synth-8), and is fixed since that part's RTL freeze.

.. list-table::
   :header-rows: 1

   * - Item
     - Size
   * - standard cells with scan flops
     - 10,055.5 um2 (14,671 scan flops)
   * - SRAMs (four 64x256, four 256x64)
     - 9,033.4 um2
   * - taps (estimate)
     - 196.6 um2
   * - core at 54%, 1.3 to 1
     - (10,055.5 + 9,033.4 + 196.6) / 0.54 = 35,714 um2, so 165.75 um tall, rounded to 307 row pairs
   * - core
     - 215.460 x 165.780 um (1.300 to 1)
   * - die
     - 223.020 x 173.340 um, 38,658.3 um2
   * - register file region
     - 60 x 54 um, 44.5% full at the floorplan

The arrangement is the six-context part's with both pairs of each kind complete. Each stack pair stands on the
north or south edge, 36 um from the west edge with a 30 um channel, and each ring pair on the north or south
edge 17 um from the east edge with an 18 um channel. The wider core leaves 14.5 um between the stack and ring
columns. The register file region sits in the stack channel between the north and south stack pairs, 60 x 54 um
for a third more context flops, and stays under 60% full (48% after routing). The placer puts a bit's eight
context flops around its input registers as it finds best, often all on one side, and detailed placement pulls
any flop beyond 36 um onto the line to its port A register, which holds the 40 um distance.

.. list-table::
   :header-rows: 1

   * - Macro
     - Place
     - Orientation
     - Lower left (um)
   * - stack bank 0 (contexts 0 and 4)
     - north-west
     - MY
     - 39.780, 122.736
   * - stack bank 1 (contexts 1 and 5)
     - north-east
     - R0
     - 103.030, 122.736
   * - stack bank 2 (contexts 2 and 6)
     - south-west
     - R180
     - 39.780, 3.816
   * - stack bank 3 (contexts 3 and 7)
     - south-east
     - MX
     - 103.030, 3.816
   * - ring bank 0
     - north-west
     - MY
     - 150.800, 127.536
   * - ring bank 1
     - north-east
     - R0
     - 185.520, 127.536
   * - ring bank 2
     - south-west
     - R180
     - 150.800, 3.816
   * - ring bank 3
     - south-east
     - MX
     - 185.520, 3.816

- Pins: each pin keeps the six-context part's edge, layer, shape and order. Those of the west and east edges
  move 7.872 um north, half the height that the outline gains rounded to whole pitches of the M4 and M6 tracks,
  and those of the east edge move 20.034 um east with that edge. Those of the south edge keep their distance
  from the south-west corner, so ``clk_core`` still enters the stack channel under the register file and the
  register port stays under its slave.
- Power grid: the six-context part's grid, M9 straps every 5 um a net, over the larger core. The eight SRAMs take
  6 mW each, 48 mW against 36.
- Scan: eight chains, 2,098 or 2,099 flops on each of chains 0 to 6 and 142 on chain 7, with the 158 spare
  flops of release 1.5 (2,076 to 2,078 and 131 in release 1.4).

Spare cells
-----------

The eight-context part carries spare cells from release 1.5, so that a fault found after the masks are made can
be mended by a change of the metal layers alone. The six-context part has none. The spares are plain library
cells, in clusters on a grid over the standard-cell area, placed and fixed at the floorplan before global
placement, so that every later stage works round them. Their instance names start with ``spare_``.

A cluster holds what a register or control fix needs most, in the sizes that the design itself uses most and in
its own threshold voltage, LVT (synth-8 netlist: 9,968 INVx1, 903 NAND2x1, 564 NOR2x1, 818 OAI21x1, 987 XOR2x2,
215 AO22x1 and 14,585 SDFHx1).

.. list-table::
   :header-rows: 1

   * - Cells of a cluster
     - Count
     - Width (um)
   * - INVx1
     - 2
     - 0.324
   * - BUFx2
     - 1
     - 0.270
   * - NAND2x1, NOR2x1
     - 1 each
     - 0.648
   * - OAI21x1
     - 1
     - 0.432
   * - XOR2x2
     - 1
     - 0.594
   * - SDFHx1, the chains' scan flop
     - 2
     - 2.700
   * - AO22x1, one for each flop, so that it can become a register bit with a load enable
     - 2
     - 0.972
   * - TIELOx1, TIEHIx1
     - 1 each
     - 0.324
   * - cluster, in one row
     - 13
     - 6.264 (1.69 um2)

Every spare input is tied in its own cluster. The tie-low cell drives 12 inputs (the flops' data, the
inverters, the buffer, NOR2, OAI21 and XOR2) and the tie-high cell 10 (NAND2 and both AO22), well inside the
fanout limit. Gate outputs stay open. The gates, the tie cells and the tie nets are don't-touch, so that no
repair sizes, buffers or removes them.

The clusters stand on a grid of about 20 um, offset by half a step from the core's edges. On a square grid of
pitch p the site farthest from every cluster lies p away in x plus y, so 20 um leaves room below the limit of
25 um for the clusters that the rows and taps push aside. Grid points over an SRAM or its halo are dropped, and
the sites that this leaves far from a cluster, mostly along the SRAMs' edges, get clusters of their own until
none lies more than 22 um from one. The register slave's corner, west of the south-west stack SRAM (3.78 to
37.78 um by 3.78 to 33.78 um of the die), has clusters at half the pitch.

- Count: 79 clusters, 9 in the corner, 62 on the grid and 8 for reach, so 1,027 cells and 133.6 um2. That is
  1.29% of the placed cell area (10,384.2 um2) and 1.22% of the routed one (10,966.1 um2), within the plan's 1%
  to 2%.
- Reach: no site lies more than 21.52 um in x plus y from a cluster that holds every spare function, inside the
  register file region and the port bands included, and none in the corner more than 10.50 um from a corner
  cluster (spare check on place-9).
- Utilization at the floorplan: 53.88% of the core for the design's cells with taps and macros, as before, and
  54.26% with the spares beside them.

Both spare flops of a cluster are clocked by ``clk_core`` on the free, ungated tree, except in the register
slave's corner, where each cluster has one flop on ``clk_cfg`` and one on ``clk_core``, because the slave runs on
``clk_cfg`` while its counters count on ``clk_core``. The tree balances the spare flops like any other sink. They
sit in the scan chains with their data tied low, so a change that uses one keeps full scan and needs no clock
change. The chains are stitched by location and ordered by leaf after the tree, so a spare lies next to flops of
its own clock branch where it can, and hold repair may buffer the scan nets into and out of a spare. The spare
flops are not don't-touch, because the chains are stitched through them. They are fixed, so no stage moves them,
and the spare check fails on any spare that a repair resized or removed.

A metal-only change takes free spares within reach of the logic that it changes. Around a typical site there are
3 clusters within 25 um (2 at the tenth percentile, 1 at the least), so 6 flops, 6 AO22s, 6 inverters and 3 of
each two-input gate. Around the register slave there are 7 or 8 clusters within 25 um, so 7 flops on each clock
with their AO22s and about 50 gates. A register change of a few bits fits there. Release 1.1's ``VERTICES``
change (35 flops and 174 gates, 34 of the flops on ``clk_core``) is larger than the corner holds, and needs a
new base.

Release 1.7 lays the part out again, with its logic in the RTL, so every spare is free: 158 flops and 711 gates
(spare check of release 1.7's routed layout, the same 1,027 cells, 1.22% of 10,948.2 um2, reach 21.52 um and
10.50 um in the corner).
