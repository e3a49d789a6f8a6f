Beetleweed-CFL integration notes
================================

The chip carries 12 instances of the ``cfl`` macro, one per stripe channel. Each instance sits between its
channel's curve preprocessor (west) and rasterizer (east), with the AXI4-Lite fabric and the clock and reset
pins on the south edge. These notes list what the chip top must provide and what it can rely on.

Release 1.7 is laid out again from the RTL in both parts (section Release 1.7 below). The six-context part is
one layout for two speed grades, ``clk_core`` at 1 GHz, which it is built for, and at 850 MHz. Its outline,
pins, pin order and supply straps are those of every release since 1.2, and its LEF equals release 1.6's byte
for byte, so the chip's floorplan takes it unchanged. Each grade has its own SDC: ``cfl_1g.sdc`` for 1 GHz and
``cfl.sdc`` for 850 MHz. The eight-context part has a section of its own at the end. The figures below are
release 1.7's (sign-off run signoff-24).

Clocks
------

- ``clk_core`` is the clock of the stripe channel: 1.000 ns in the 1 GHz grade, 1.176 ns in the 850 MHz grade.
  The macro's tree is built for an insertion delay of 350 ps at SS from the ``clk_core`` pin to the mean of its
  registers in both grades, and the preprocessor and rasterizer are balanced to that figure, so data cross
  between them unretimed.
- At FF the neighbours' registers must be clocked where a tree built for these figures at SS lands. The
  drop-in check takes the figures to scale with the macro's own clock path between its SS and FF views, which
  gives about 207 ps and 248 ps. The hold margins of the outputs at FF rest on this (see the hand-off notes).
- ``clk_cfg`` (500 MHz in the 1 GHz grade, 425 MHz in the other) is made inside the macro. Its registers see it
  about 420 ps after the ``clk_core`` pin. The fabric must be balanced to that figure and must take its phase
  from the chip's ``cfg_sync``, as every instance does.
- ``cfg_sync`` is a ``clk_core`` input. The chip asserts it at least once after power-up and before it releases
  ``rst_cfg_n``. An assertion while the phase is already right changes nothing. The macro registers
  ``cfg_sync`` before its divider, so when ``cfg_sync`` is high in cycle t, ``clk_cfg`` is high from the edge
  that ends cycle t + 1. The fabric's divider must take its phase with the same delay.

The 1 GHz grade
---------------

For the 1 GHz grade the chip top sets, and changes nothing else:

- ``clk_core`` at 1.000 ns with 35 ps of setup and 8 ps of hold uncertainty, as the macro's ``cfl_1g.sdc`` has
  it, and ``clk_cfg`` at 2.000 ns from the same divider and ``cfg_sync``;
- the macro's Liberty views, which serve both grades, and ``cfl_1g.sdc`` in place of ``cfl.sdc`` where the
  top reads the macro's constraints;
- the neighbours' port delays in absolute time as at 850 MHz (470, 590 and 1,290 ps), so the macro's own share
  of each port path is smaller, and the preprocessor, rasterizer and fabric must meet those figures at the
  faster clock;
- the same insertion delay targets of 350 and 420 ps at SS for the neighbours' trees.

The scan clocks of the test mode stay at 100 and 50 MHz in both grades.

Resets
------

- ``rst_core_n`` must reset the whole ``clk_core`` domain of the channel, the preprocessor and rasterizer
  included, because the macro drops every contour in flight and does not terminate contours that were cut.
- ``rst_cfg_n`` is the register port's ARESETn and must be asserted together with the fabric's side of it.
- Both are asynchronous to the macro and synchronized inside it, and each takes effect at the third rising edge
  of its own clock after the pin falls. Their paths are bounded by ``set_max_delay`` in the macro's
  constraints.
- Each pin must stay low across at least three rising edges of its own running clock, at power-up too: three
  ``clk_core`` edges for ``rst_core_n``, three ``clk_cfg`` edges (six ``clk_core`` cycles) for ``rst_cfg_n``. A
  shorter pulse may go unseen, or may leave a neighbour out of reset while a port still shows a valid or ready
  from before it.

Port timing
-----------

.. list-table::
   :header-rows: 1

   * - Interface
     - Input and output delay outside the macro
     - Counted from
   * - ``seg_*``
     - 470 ps of 1,000 or 1,176
     - mean ``clk_core`` arrival at the macro's registers
   * - ``vtx_*``, ``cfg_sync``
     - 590 ps of 1,000 or 1,176
     - mean ``clk_core`` arrival
   * - ``s_axi_*``
     - 1,290 ps of 2,000 or 2,353
     - mean ``clk_cfg`` arrival
   * - ``scan_en``, ``scan_in[6:0]``, ``scan_out[7:0]``
     - 40% of the 10 ns shift cycle
     - mean ``clk_core`` arrival, mode ``shift`` only
   * - ``scan_in[7]``
     - 40% of the 20 ns ``clk_cfg`` shift period
     - mean ``clk_cfg`` arrival, mode ``shift`` only

The preprocessor must keep the ``seg_slot_ready`` rule of the interface specification, or a record for a busy
slot blocks the port for every slot. Every timed port is registered inside the macro.

Layout
------

The macro's outline is 202.986 x 157.680 um (32,007 um2), fixed at RTL freeze. Its pins are on M4 and M6 on
the west and east edges and on M5 and M7 on the south edge. Signals use M1
to M7 inside the macro, and M8 and M9 carry only its power grid. The supply pins are the macro's M9 straps
(``VDD`` and ``VSS``, 0.25 um wide, alternating every 2.5 um), which the chip's bumps or grid must land on. An
M8 and M9 ring in the die margin ties the straps' ends together. The static drop budget of 3% per rail is shared
between the chip's grid and the macro's, because their drops add: the macro takes 1.5% (10.5 mV) and the chip's
grid must keep its own drop to the macro's straps within the other 1.5%. The macro draws about 65 mW on the
sustained workload at 1 GHz and about 55 mW at 850 MHz at the typical corner, SRAMs included (estimates, since
the SRAMs have a typical view only).

Test
----

Scan has eight chains: chains 0 to 6 on ``clk_core`` and chain 7 on ``clk_cfg``. The tester runs ``clk_core``
at 100 MHz, so ``clk_cfg`` runs at 50 MHz, and strobes every ``scan_out`` once in each 10 ns cycle, chain 7's
too. ``scan_en`` is timed like the other scan ports, so it may change in any cycle, and a capture is one
``clk_core`` edge with ``scan_en`` low between two shifts. ``scan_en`` also enables every clock gate, and each
``scan_out`` is 0 while ``scan_en`` is low. Chain lengths and order are in the build's chain report.

Vertex count
------------

``VERTICES`` counts the vertices that each instance hands to its rasterizer. Software reads it after a stripe,
while the vertex port is idle, and compares it with the rasterizer's own count modulo 2^32. A lost or doubled
vertex then shows at the stripe that caused it. While vertices stream, software compares differences of reads
and does not clear, because a read and a clear leave out the vertices taken between them. After a core reset,
which also resets the rasterizer, software clears ``VERTICES`` before traffic starts again. The interface
specification gives the edges at which the count, a clear and a read take effect.

Views
-----

The hand-off views are GDS, LEF, Liberty at SS and at FF, the netlist, SPEF and an SDC for each grade. ``make
views`` writes them into ``build/cfl/views``, each Liberty view in a session of its own with only its corner
loaded, from an SDC without a driving cell on the ports. The Liberty views serve both grades; ``cfl_1g.sdc`` and
``cfl.sdc`` differ only in the periods. Release 1.7's LEF equals release 1.2's byte for byte, which equals release
1.1's but for its first line, so a floorplan made for any of them takes it unchanged. Earlier releases are built
from their own commits (release notes, section Rebuilding earlier releases). The Liberty figures rest on the
SRAMs' typical-only timing, so they are estimates.

The eight-context part
----------------------

The eight-context part is a derivative of the ``cfl`` macro with eight contexts and eight SRAMs, for a chip that
wants eight contours in flight on each channel. It is closed at 850 MHz only. It is not a drop-in for the
six-context part: its outline is larger, so every pin position differs, and a chip top must be floorplanned for
it. Both parts carry the cell name ``cfl``, with the same ports, so a chip uses one of them and never both.

Everything above holds for it, the clocks, ``cfg_sync``, resets, port budgets, test and vertex count included,
with these differences:

- Outline 223.020 x 173.340 um (38,658.3 um2), fixed at the part's RTL freeze (specification, section The
  eight-context part).
- Every pin keeps the six-context part's edge, layer, shape and order along its edge. The west and east pins lie
  7.872 um further north and the east pins with the east edge, 20.034 um further east. The south pins keep their
  distance from the south-west corner. The table Pins of the eight-context part gives each pin's position, from
  the part's LEF.
- Supply: the same M9 straps (``VDD`` and ``VSS``, 0.25 um wide, alternating every 2.5 um) over the larger die.
  The drop budget counts 6 mW in each of the eight SRAMs, 48 mW against 36. The part draws about 68 mW on the
  sustained workload at 850 MHz at the typical corner, SRAMs included, so the chip's grid must carry about
  13 mW more to each instance than to the six-context part (an estimate).
- Clocks: the same insertion delay targets of 350 and 420 ps at SS. At FF the drop-in check clocks the
  neighbours at about 210 ps and 252 ps, where the part's own clock path scales the SS figures.
- Views in ``handoff/cfl8/``: ``cfl.lef``, ``cfl_ss.lib``, ``cfl_ff.lib`` and ``cfl.sdc``. GDS, netlist and SPEF
  are written by ``make PART=cfl8 views`` into ``build/cfl8/views``.
- Test: the same eight chains, with 2,098 or 2,099 flops on each of chains 0 to 6 and 142 on chain 7, spare
  flops included, so a load takes 2,099 shift cycles where the six-context part takes 1,787.

Spare cells and metal-only changes
----------------------------------

From release 1.5 the eight-context part carries spare cells, so that a fault found after the masks are made
can be mended in the metal layers alone, on the same base. The six-context part has none: a fix there needs a
new layout.

- 79 clusters of 13 cells on a grid of about 20 um, 1,027 cells and 133.6 um2 in all: two INVx1, a BUFx2, a
  NAND2x1, a NOR2x1, an OAI21x1, an XOR2x2, two SDFHx1 scan flops, an AO22x1 for each flop, and a tie-low and a
  tie-high cell. Their instance names start with ``spare_``.
- No standard-cell site lies more than 25 um in x plus y from a cluster. Around a typical spot, three clusters lie
  within that reach, so a change there can take about 6 flops and 20 gates. The register slave's corner has
  clusters at half the pitch, 7 or 8 of them within reach of the slave, each with a flop on ``clk_cfg`` and one
  on ``clk_core``, so a change of a few register bits fits there.
- Spare flops are clocked by the free tree and sit in the scan chains with their data tied low, so a used spare
  keeps full scan. The tester's patterns expect a 1 on each spare's output after capture, and a change ships a
  list of the spares that it used with their registers.
- A change as large as release 1.1's ``VERTICES`` register (35 flops, 174 gates) does not fit and needs a new
  base.
- A metal-only change keeps the LEF, the outline, the pins and every base layer, so the chip's floorplan and
  base masks stay. Only the metal and via masks of the changed nets change, and the timing views and the netlist
  are issued again with it.

Release 1.7: reset entry and the register handshake
---------------------------------------------------

Release 1.7 repairs how the ports enter a reset and how the register slave takes an access. Ports, pins,
outline, clocks, modes, port budgets, the register map and ``ID`` (``0x0CF10102``, with ``STATUS[11]``) are
release 1.6's. What the chip sees:

- Each reset now takes effect at the third rising edge of its own clock after the pin falls, one edge later
  than before, and every handshake output (``seg_ready``, ``seg_slot_ready``, ``vtx_valid`` and the register
  port's readies and response valids) is low in every cycle of it. After the pin rises, the ports first show
  ready in the second cycle after the synchronized reset ends, one edge later against the pin than before.
- Each reset pin must stay low across at least three rising edges of its own running clock (section Resets).
- A write or read whose valids fall without a handshake, as the fabric's do when it enters reset, leaves no
  access and no response behind.
- Both parts are laid out again from the repaired RTL, so every mask layer changes. The LEFs are release 1.6's
  byte for byte, so the chip's floorplan takes them unchanged. The Liberty views, the SDC files, the netlists
  and the scan chain reports are issued again. The eight-context part's 869 spare gates and flops are all free
  again, and no pattern list of used spares applies to it.
- Software cannot tell release 1.7 from 1.6 by ``ID``, because the register map did not change.
