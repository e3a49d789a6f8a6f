place-1: the trial netlist placed at 1.176 ns
=============================================

The N = 8 netlist of synth-1 taken through floorplan, taps, power grid, scan flop swap, global placement,
scan stitching and detailed placement (``make build/cfl/8_detail_place.odb``, commit ``37b02de``, 8 threads).
Timing is at SS with the functional constraints: scan flops and clock gates in, 5% derates on cells and nets,
10% on the SRAMs, 35 ps setup uncertainty, ideal clocks and placement parasitics. The SRAMs have a typical view
only, so every path through them is an estimate.

Floorplan
---------

The outline comes from the netlist with its flops counted as scan flops: 10,166 um2 of cells, 9,033 um2 of
SRAMs and an estimated 197 um2 of taps, at 54% in a 1.3:1 core.

.. code-block:: text

   FLOORPLAN core 216.108 x 166.320 um, die 223.668 x 173.880 um, utilization 53.96%
   FLOORPLAN register file region 60.048 61.830 size 56.0 x 50.0 um, 6953 cells, 1440.4 um2 with scan, 51.4% full
   SCAN chain 0 on clk_core: 2072 flops, 4053 um from flop to flop
   SCAN chain 7 on clk_cfg: 130 flops, 291 um from flop to flop
   SCAN enable tree: 1092 buffers in 3 levels

Results
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - Global placement
     - Detailed placement
   * - worst setup slack, ``clk_core``
     - +14.8 ps
     - +21.5 ps
   * - worst setup slack, ``clk_cfg``
     - 
     - +881 ps
   * - total negative slack
     - 0
     - 0
   * - worst hold slack (ideal clocks, before repair)
     - -7.2 ps
     - -9.8 ps
   * - trial global route overflow
     - 0 tracks
     - 
   * - utilization (floorplan script's own figure)
     - 
     - 54.79%
   * - register file distance, largest
     - 
     - 33.7 um of 40
   * - SLVT share
     - 
     - 15.0% (9,324 of 62,058 cells)

.. code-block:: text

   Startpoint: u_context_rf.read_b_values[140]$_DFF_P_
   Endpoint: u_subdivide.l4_sum_w[0][27]$_DFF_P_
           1090.56   data arrival time
    -35.00 1141.00   clock uncertainty
    -28.94 1112.06   library setup time
             21.50   slack (MET)

The worst ``clk_core`` paths are the L3 sums of a cubic (port B of the register file into ``l4_sum_w``), the
quotient bits of the divider and the stack push entry, all within 30 ps of each other. The target of this stage,
worst setup slack no worse than -59 ps (5% of the period) on both clocks, is met with 80 ps to spare on
``clk_core``. ``clk_cfg`` carries only the register slave and its ports.

The hold misses are on scan inputs (``SI``) of flops that abut their chain neighbours. They are left for the
hold repair after the clock tree, where the clock arrivals that decide them are known.

The trial global route of the global placement ended with no overflow and 15.4% of the tracks used. Its
tightest gcell, at (101.5, 90.1) um between the register file and the south stack pair, was 89% full.

Not run at this stage: clock tree, routing, parasitic extraction, the whole sign-off. The early sign-off
on ``build/cfl/placed.def`` passed lock, placement (taps), sdc, constrained and exceptions in both modes.
