route-1: clock tree, routing and the ECO stage
==============================================

The N = 8 netlist taken through every stage to GDS and the hand-off views (``make build/cfl/final.gds
views``, commit ``d984834``, 8 threads, 7 minutes). Timing is at SS and FF together in the flow, with the
functional constraints read again after the tree for the port budgets.

Clock tree
----------

The tree is built from the ``clk_core`` pin, with BUFx4 to BUFx12 buffers, clusters of at most 24 sinks and
clock wires estimated on M5. The neighbours are balanced to 350 ps on ``clk_core`` and 420 ps on ``clk_cfg``,
and the review's rule (R8) asks for each mean within 15 ps below its figure. Delay buffers at each clock's root
set the mean, first on the tree's estimate and again on extracted wires in the ECO stage, because routed clock
wires came out 35 ps faster than the estimate.

.. code-block:: text

   ARRIVAL clk_core mean register arrival 341.2 ps at SS, band 335.0 to 350.0 ps   (tree, estimated wires)
   ARRIVAL clk_cfg mean register arrival 411.6 ps at SS, band 405.0 to 420.0 ps
   ARRIVAL clk_core mean register arrival 341.9 ps at SS, band 335.0 to 350.0 ps   (ECO, extracted wires)
   ARRIVAL clk_cfg mean register arrival 412.3 ps at SS, band 405.0 to 420.0 ps

A first try aimed only at the edge of each band, and with buffers of 15 to 25 ps a step ``clk_cfg`` ended at
405.0 ps, on the edge, where sign-off read 403.5 ps. The tuning now tries new and resized buffers and keeps
the change nearest the middle of the band.

Results
-------

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup WNS
     - Hold WNS
     - Overflow
     - DRC
     - Design area (um2)
   * - detailed placement (ideal clocks)
     - +16.9 ps
     - +3.8 ps
     - 
     - 
     - 19,733
   * - clock tree and repair
     - +34.8 ps
     - +5.3 ps
     - 
     - 
     - 20,679
   * - global route and repair
     - +32.3 ps
     - +7.4 ps
     - 0
     - 
     - 
   * - ECO and detailed route, extracted
     - +41.6 ps
     - +6.5 ps
     - 
     - 0 (router and its check)
     - 20,934

Slacks are the worst over SS and FF as the flow reads them. Hold repair added about 12,000 buffers: 9,231
at the tree, 1,447 at global route and 1,450 in the ECO stage. Most sit on scan inputs, where a flop's output
goes straight to its chain neighbour. The core is 58% used after routing, from 53.9% at the floorplan.

Not done here: antenna repair as a step of its own (the router cures antenna violations at its end, and the
kit's LEF gives no antenna rules), and metal fill (the kit's deck asks for none).
