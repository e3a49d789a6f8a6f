route-3: the routed trial with the packed divider registers
===========================================================

The N = 8 netlist of commit ``c21bf56``, whose only change from route-2 is the packed x and y halves of the
divider's stage registers (signoff-3), taken from synthesis to GDS and the views with the scripts of route-2
(``make build/cfl/final.gds views``, 8 threads, 11 minutes). It is the layout that signoff-4 judges, and the one
in the README's picture.

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup WNS
     - Hold WNS
     - Overflow
     - DRC
     - Design area (um2)
   * - synthesis (estimate)
     - +11 ps
     - 
     - 
     - 
     - 17,907 (58,575 cells)
   * - detailed placement (SS, ideal clocks)
     - -17.6 ps (TNS -59 ps)
     - +3.6 ps
     - 
     - 
     - 19,724
   * - clock tree and repair
     - +27.4 ps
     - +5.6 ps
     - 
     - 
     - 20,608
   * - global route and repair
     - +28.2 ps
     - +6.0 ps
     - 1 track after the repairs' incremental route
     - 
     - 20,729
   * - ECO and detailed route, extracted
     - +35.2 ps
     - +6.2 ps
     - 
     - 0
     - 20,851

The placement's worst path, ``u_subdivide.l4_sum_x`` into ``u_subdivide.write_values``, is the L4 rounding of a
split into the register file's write port; it is within the placement target of -59 ps, and the repair after
the tree closes it. The core is 216.000 x 166.320 um in a die of 223.560 x 173.880 um (53.95% at the
floorplan). Eight register file flops were pulled within 36 um of their input registers. Hold repair added
about 10,800 buffers.

Own checks on this layout, all passing:

.. code-block:: text

   insertion_delay: clk_core mean 344.1 ps over 14515 registers (band 335.0 to 350.0), earliest 137.7, latest 368.0
   insertion_delay: clk_core 333 port registers, the farthest -5.8 ps from the mean (limit 30.0)
   insertion_delay: clk_cfg mean 412.4 ps over 130 registers (band 405.0 to 420.0), earliest 409.1, latest 413.3
   insertion_delay: clk_cfg 85 port registers, the farthest -3.3 ps from the mean (limit 30.0)
   rf_distance: 2016 flops (224 by port B), 224 port A registers, largest distance 35.9 um, limit 40 um
   vt_mix: 74325 cells, LVT 69551, SLVT 4774 (6.4%), RVT 0
   utilization: core 216.000 x 166.320 um (1.299 to 1), 54.90% used     (placed design)
   SCAN 8 chains, 2333 clk_core cycles of 10.0 ns, 0 failed
   RESET 23 of 23 control outputs known from the release to cycle 256
   PASS floorplan

The earliest ``clk_core`` register is the ``clk_cfg`` divider, which the tree puts early on purpose; it is no
port register since ``cfg_sync`` has its own.
