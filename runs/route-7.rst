route-7: release 1.3's layout at 1 GHz, with clean global routing
==================================================================

Release 1.3 keeps release 1.2's RTL, byte for byte, and builds its layout for 1 GHz. speed-1 found that release
1.2's flow run at 1,000 ps meets setup and hold in the sign-off, but that global routing left one M6 gcell edge
a track over the adjusted capacity, at the pin face of the south-east stack SRAM, where review row C3 wants
none. This record covers the trials that decided the flow's settings, each from synthesis to the routed
database at 8 threads in a results folder of its own. The released layout is a3's.

.. list-table::
   :header-rows: 1

   * - Trial
     - Settings
     - Edges over the adjusted capacity, first route / at the start of detailed routing
     - Setup, hold (flow, final)
   * - b12_1g
     - release 1.2's flow at 1,000 ps: 25% kept on every layer, reroute of the nets across an edge left over
     - 2 / 1 (M6, one track)
     - +29.5, +11.2 ps
   * - a0
     - b12_1g, and around each edge that the reroute leaves over, the capacity of its direction's layers cut to
       45% within 3 um, then the whole design routed again, up to three rounds
     - 2 / 900 (stopped before detailed routing)
     - 
   * - a1
     - b12_1g with 25% kept on M2 and M3 and 15% on M4 to M7 (a0's step taken out)
     - 0 / 0
     - +30.2, +12.8 ps
   * - a2
     - a1, and the ECO stage repairs output hold against neighbours clocked 20 ps after the mean arrival
     - 0 / 0
     - 
   * - a3
     - a2 with 35 ps, and the clock tuner tries a new delay buffer together with a new size of one already there
     - 0 / 0
     - 

a0 made things worse in each round: 1 edge became 20, then 341, then 900. The over edges lie in one column of
gcells just west of the stack SRAM's pins, which every net to those pins has to cross, so cutting capacity
there only moved the overflow to its neighbours, and a full route after the repairs fits the die worse than the
incremental one. We took the step out.

The edge that b12_1g left is on M6, and M6 is 17% used over the die. The 25% that the router keeps on every
layer is a reserve for pin access and vias, which M2 and M3 need and the upper layers, where wires run straight
over the cells, need less of. With 15% on M4 to M7, the full route of b12_1g's own database ended with no edge
over, and a1 routed clean with no reroute round:

.. code-block:: text

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Congestion
   M2              590460         75436           12.78%             0 /  0 /  0
   M3              840986        210211           25.00%             0 /  0 /  0
   M4              720092        154038           21.39%             0 /  0 /  0
   M5              858978        126368           14.71%             0 /  0 /  0
   M6              606729        105027           17.31%             0 /  0 /  0
   M7              600940         92230           15.35%             0 /  0 /  0
   [INFO GRT-9011] Tightest area (73.0, 47.9) (75.2, 50.2) um: 94% of what detailed routing can fill; 0.0% of the die is above 100%.

Detailed routing ended with 0 violations, and the ECO stage's reroute too. a1 has 5,054 hold buffers against
b12_1g's 5,127 and release 1.2's 6,215. Its placement is b12_1g's, because the netlist, the floorplan and the
placement settings are the same, so the two differ from global routing on.

a1 passed the whole sign-off of the 1 GHz grade (signoff-14, stopped in its 850 MHz part):

.. code-block:: text

   figures: ... cell_area_um2=9916.1 wire_length_um=4.404e+05 power_mw=65.312 period_ns=1 setup_slack_ns=0.037107
            hold_slack_ns=0.012582 ... logic_power_mw=16.656
   SIGNOFF PASS cfl_1g: 30 passed; not applicable: frozen, antenna, levels, record

Two of the project's checks failed on it, both run on a1 before signoff-14 ended:

- The drop-in check failed at FF on the register port, hold -3.3 ps at ``s_axi_rvalid`` with 20 pins failing, in
  both grades. It clocks the neighbours at FF where their SS figures land if they scale like the macro's own
  clock path (253.6 ps on ``clk_cfg``, about 24 ps after the macro's mean of 230.0 ps) and adds their flops'
  hold time, where the sign-off counts the outputs from the mean with a -min of 0. The ECO stage now repairs hold
  at the outputs against neighbours clocked a pad after the mean. 20 ps (a2) left 1.2 ps on
  ``s_axi_rdata[27]``, because the kit flop's hold time comes on top; 35 ps (a3) leaves 10.8 ps on
  ``s_axi_rdata[24]``, 40.8 ps on the segment port and 44.8 ps on the vertex port. The sign-off's constraints
  keep their -min of 0.
- ``make check_insertion_delay`` failed on ``clk_cfg``: 403.2 ps, below the band of 405 to 420 ps. On routed
  wires the ECO stage's tuning found ``clk_cfg`` at 403.7 ps after ``clk_core`` was brought up, and each new
  delay buffer alone adds 15.8 to 22 ps, so every one passed 420 and none was taken. The tuner now tries a new
  buffer together with a new size of one already there when no single change fits below the band: a3's ECO
  stage took ``clk_cfg`` to 412.5 ps, and the check reads 411.9 ps.

a3 keeps a1's placement and routing up to the ECO stage, where 1,691 hold buffers were added against a1's 1,565.

Not tried: a change of the placer's adjustment or of the SRAM corner blockages, which the edge did not call for.
The placement is one draw, and route-6 saw nearly equal placements end with 0 to 4 edges over, so a later change
of the netlist or floorplan can bring an edge back. The flow prints each one that is left.
