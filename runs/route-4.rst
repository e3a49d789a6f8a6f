route-4: six contexts, the six-SRAM floorplan
=============================================

The package set to N = 6 and the new floorplan, taken from synthesis to GDS and the views
(``make build/cfl/final.gds views``, 8 threads, under 5 minutes on this machine). It is the layout that
signoff-6 judges and the one in the README's picture.

The first floorplan kept the four-column arrangement of N = 8 and stopped at once:

.. code-block:: text

   FLOORPLAN core 195.426 x 150.120 um, die 202.986 x 157.680 um, utilization 54.08%
   ring macros overlap the stack macros: core too narrow

At 54% the smaller netlist gives a core 195 um wide, and one edge with two stack columns, two ring columns, the
36 um ingest band, the 30 um and 18 um channels and the 17 um output band needs 205 um. With three SRAMs of
each kind, one place of each kind is free, so the north edge now holds one stack SRAM and two ring SRAMs and the
south edge two stack SRAMs and one ring SRAM. The ring columns then overlap the south-east stack SRAM in x,
on the other edge. The flow's settings give each bank its corner, and the floorplan stage stops on any two
macros whose halos meet. With the stack columns moved 28 um east (``STACK_PAIR_X=64``) it stopped as it must:

.. code-block:: text

   u_ring.g_bank\[2\].u_sram.u_macro and u_stack.g_bank\[2\].u_sram.u_macro overlap with their halos: core too narrow

The floorplan check's rule that every macro faces its pins to its channel now takes the middle of the macros of
its kind as the channel, which holds for three macros as for four. Its new bad case, two stack SRAMs in MY of
which the eastern one faces away, fails with ``2 macros, expected 6`` and ``does not face its pins to its
channel``.

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup WNS
     - Hold WNS
     - Overflow
     - DRC
     - Design area (um2)
   * - synthesis (estimate)
     - +22 ps
     - 
     - 
     - 
     - 14,630 (52,008 cells, 12,597 registers)
   * - detailed placement (SS, ideal clocks)
     - +6.2 ps
     - +3.6 ps
     - 
     - 
     - 16,151
   * - clock tree and repair
     - +29.0 ps
     - +6.1 ps
     - 
     - 
     - 16,878
   * - global route and repair
     - +15.1 ps
     - +6.4 ps
     - 2 tracks over the adjusted capacity, none over the real one
     - 
     - 16,957
   * - ECO and detailed route, extracted
     - +16.7 ps
     - +5.1 ps
     - 
     - 0
     - 17,058

The core is 195.426 x 150.120 um (1.302 to 1) in a die of 202.986 x 157.680 um, 54.08% at the floorplan and
55.05% after placement. The register file region holds 5,610 cells at 40.9%, and its farthest flop lies 38.1 um
from its input register. Hold repair added 8,630 buffers: 6,450 after the tree, 992 at global route and 1,188 in
the ECO stage on the routed database. Global routing ends with one gcell edge a track over the capacity that
the layer adjustment leaves, with free tracks on it (capacity 13, usage 14, in the south stack channel between
the stack SRAMs' pin edges), and the detailed router finishes with no violation. A trial at an adjustment of
0.20 instead of 0.25 (global route only, not kept) left one such edge too, at the north-west stack SRAM's pin
edge: the router stops its extra passes once every edge over the adjusted capacity has free tracks.

Own checks on this layout (signoff-6), all passing:

.. code-block:: text

   chains: chain 0 to 6 on clk_core, 1780 to 1782 flops; chain 7 on clk_cfg, 130 flops
   utilization: core 195.426 x 150.120 um (1.302 to 1), 55.05% used
   rf_distance: 1512 flops (168 by port B), 224 port A registers, largest distance 38.1 um, limit 40 um
   vt_mix: 64778 cells, LVT 59720, SLVT 5058 (7.8%), RVT 0
   insertion_delay: clk_core mean 343.2 ps over 12473 registers (band 335.0 to 350.0), latest 371.4
   insertion_delay: clk_core 6 SRAM clock pins, earliest 340.1, latest 343.9
   insertion_delay: clk_core 333 port registers, the farthest -3.3 ps from the mean (limit 30.0)
   insertion_delay: clk_cfg mean 413.3 ps over 130 registers (band 405.0 to 420.0), latest 414.4
