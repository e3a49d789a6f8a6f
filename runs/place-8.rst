place-8: floorplan, placement and global route of the eight-context part
=========================================================================

The netlist of synth-8 taken through floorplan, taps, power grid, scan swap, global placement, scan stitching,
detailed placement, clock tree, repair and global route with ``make PART=cfl8 build/cfl8/10_global_route.odb``
(8 threads), with the six-context part's flow and settings and the part's own outline and macro places
(``flow/part_cfl8.mk``, commit ``956dd3e``). Timing is the flow's own at SS with the functional constraints at
1.176 ns. The SRAMs have a typical view only, so every path through them is an estimate.

Floorplan
---------

.. code-block:: text

   FLOORPLAN core 215.460 x 165.780 um, die 223.020 x 173.340 um, utilization 53.99%
   FLOORPLAN macro u_stack.g_bank\[0\].u_sram.u_macro north-west MY at 39.780 122.736 to 73.030 169.536
   FLOORPLAN macro u_stack.g_bank\[3\].u_sram.u_macro south-east MX at 103.030 3.816 to 136.280 50.616
   FLOORPLAN macro u_ring.g_bank\[1\].u_sram.u_macro north-east R0 at 185.520 127.536 to 202.240 169.536
   FLOORPLAN register file region 58.050 59.670 size 60.0 x 54.0 um, 6963 cells, 1442.0 um2 with scan, 44.5% full
   FLOORPLAN pins of handoff/cfl.lef moved 20.034 um east on the east edge and 7.872 um north on the west and east edges
   FLOORPLAN 451 pins placed as in handoff/cfl.lef

The register file region grew from the six-context part's 56 x 50 um to 60 x 54 um for a third more context
flops, which keeps it at 44.5% at the floorplan, against 40.2% at N = 6 and 51.4% for the trial of place-1 in a
56 x 50 um region.

Placement
---------

The project's floorplan and placement scripts on ``build/cfl8/placed.def``:

.. code-block:: text

   PASS floorplan
   rf_distance: 2016 flops (224 by port B), 224 port A registers, largest distance 36.8 um (u_context_rf.g_context\[6\].stored\[182\]$_DFF_P_), limit 40 um
   utilization: core 215.460 x 165.780 um (1.300 to 1), 54.85% used
   utilization: register file region 60.0 x 54.0 um, 45.7% used
   vt_mix: 61169 cells, LVT 56449, SLVT 4720 (7.7%), RVT 0
   chains: chain 0 on clk_core, 2076 flops ... chain 7 on clk_cfg, 131 flops

The largest register file distance, 36.8 um, is the six-context part's 36.6 um within a fifth of a micron,
although each input register now has eight context flops around it. Detailed placement's pull of any flop beyond
36 um onto the line to its register holds it, not the slices: on the routed layout 62 of the 252 bits have all
eight flops above their register and 62 all eight below (review row Q3).

Clock tree and global route
---------------------------

.. code-block:: text

   [INFO CTS-0901]  Latency 278.1 - 298.9 ps, skew 20.9 ps, largest slew at a register 33.5 ps, wire 43362 um
   ARRIVAL clk_core mean register arrival 342.6 ps at SS, band 335.0 to 350.0 ps
   ARRIVAL clk_cfg mean register arrival 412.6 ps at SS, band 405.0 to 420.0 ps
   [INFO GRT-9011] Tightest area (100.3, 65.0) (102.6, 67.3) um: 91% of what detailed routing can fill; 0.0% of the die is above 100%.
   Total             5033458        885138           17.59%             0 /  0 /  0

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup WNS (ps)
     - Hold WNS (ps)
     - Edges over
   * - detailed placement (ideal clocks)
     - +7.1
     - +2.8
     -
   * - clock tree and repair
     - +13.2
     - +5.1
     -
   * - global route
     - +21.7
     - +7.0
     - 0

Global routing ended with no gcell edge over the adjusted capacity, so it ran no round of rerouting, and
detailed routing starts with none (review row C3). With timing met and no overflow, the layout went on to
detailed routing unchanged (layout-8-1).
