route-2: the routed trial after the first sign-off's fixes
==========================================================

The N = 8 netlist after the fixes that signoff-1 and the project's own simulations called for, taken from
synthesis to GDS and the hand-off views (commit ``5f32982``, 8 threads, about 10 minutes with other runs on
the machine). It is the layout that signoff-3 judges.

What changed since route-1
--------------------------

- ``cfg_sync`` has a port register of its own; it and the divider stay out of the scan chains, because the
  scan shift simulation found chain 7 unknown while scan data steered the divider.
- Each switching port has a buffer at its pin, and each chain's end passes an AND with ``scan_en`` and a buffer
  to ``scan_out``. The reset-state simulation had found three scan outputs unknown after reset, where chains
  ended on data flops that reset does not clear.
- Register file flops further than 36 um from their input register after global placement are moved onto the
  line to it: CI's register file distance check had found two at 40.7 um after the port buffers moved the
  placement. Two flops were moved in this run.
- The clock arrival tuning aims at the middle of each band, with resized as well as new delay buffers.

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
   * - detailed placement (SS, ideal clocks)
     - -45.4 ps (TNS -88 ps)
     - +3.7 ps
     - 
     - 
     - 19,701
   * - clock tree and repair
     - +34.2 ps
     - +5.3 ps
     - 
     - 
     - 20,770
   * - global route and repair
     - +24.2 ps
     - +7.5 ps
     - 1 track after the repairs' incremental route
     - 
     - 20,901
   * - ECO and detailed route, extracted
     - +30.0 ps
     - +2.5 ps
     - 
     - 0
     - 21,026

The setup miss at placement is the L1 second difference of a cubic, ``u_context_rf.read_a_values`` into
``u_subdivide.l2_difference``: two ripple chains of full adders, 1,149 ps of arrival against 1,103 ps
required. It is within the 59 ps that the placement target allows, and the repair after the tree closes it.
The one track of overflow that the last incremental global route left was cleared by the detailed router,
which ended with no violations.

.. code-block:: text

   ARRIVAL clk_core mean register arrival 340.5 ps at SS, band 335.0 to 350.0 ps   (ECO, extracted wires)
   ARRIVAL clk_cfg mean register arrival 411.8 ps at SS, band 405.0 to 420.0 ps

Own checks on this layout, all passing: insertion delay (``clk_core`` mean 343.0 ps, port registers within
5.4 ps of it; ``clk_cfg`` 412.8 ps, within 1.2 ps), register file distance 35.7 um, SLVT 6.2% of 76,728
cells, placed utilization 54.85% in a 1.298:1 core, the floorplan and scan target check, the scan shift of all
eight chains (2,072 or 2,073 flops on ``clk_core``, 130 on ``clk_cfg``, 256 bits checked each) and the
reset-state simulation (23 of 23 control outputs known after reset). Hold repair added about 12,000 buffers
over the stages, most on scan inputs.
