place-9: the eight-context part's floorplan and placement with spare cells
===========================================================================

The netlist of synth-8, unchanged since the part's RTL freeze, through floorplan, taps, power grid, scan swap,
the new spare stage, global placement, scan stitching and detailed placement with ``make PART=cfl8
build/cfl8/placed.def`` (8 threads). The outline, macros, region and pins are release 1.4's, and the floorplan
stage reports the same 53.99%. Timing is the flow's own at SS at 1.176 ns. The SRAMs have a typical view only, so
every path through them is an estimate.

Spare stage
-----------

The stage (``flow/spares.tcl``) runs after the scan swap and before global placement, and places each cluster of
13 cells in the nearest free span of one row to its grid point, clear of the taps and end caps. Nine clusters go
on a grid of half the pitch over the register slave's corner, 62 on the 20 um grid (points over an SRAM or its
halo dropped), and then a cluster goes at the site farthest from every cluster, sampled every micron along each
row, until none lies over 22 um.

.. code-block:: text

   SPARES 44.7 um from the nearest cluster at 138.3 3.9 um, a cluster goes there
   SPARES 44.7 um from the nearest cluster at 138.3 169.4 um, a cluster goes there
   SPARES 31.1 um from the nearest cluster at 139.3 140.5 um, a cluster goes there
   ...
   SPARES 24.0 um from the nearest cluster at 75.1 169.4 um, a cluster goes there
   SPARES 79 clusters: 9 in the register slave's corner, 62 on the grid, 8 for reach
   SPARES 1027 cells, 133.6 um2, 1.33% of the design's 10055.4 um2 with scan
   SPARES utilization 53.88% of the core for the design with taps and macros, 54.26% with the spares

The eight added clusters stand in the 14.5 um column between the stack and ring SRAMs and along the stack SRAMs'
east edges, where the grid's points fell on macros.

Placement
---------

The project's checks on ``build/cfl8/placed.def``:

.. code-block:: text

   PASS floorplan
   keep-outs: register file region 60.0 x 54.0 um, 7203 cells and 78 fixed spare cells, 45.9% used
   utilization: core 215.460 x 165.780 um (1.300 to 1), 54.80% used
   utilization: spare cells 0.37% of the core beside, 55.18% with them
   rf_distance: 2016 flops (224 by port B), 224 port A registers, largest distance 37.0 um, limit 40 um
   spare_cells: 1027 cells in 79 clusters, 79 complete
   spare_area: 133.6 um2, 1.29% of the 10384.2 um2 of placed cells, limits 1% to 2%
   spare_reach: 21.52 um from the site at (148.743, 154.845) um to cluster 73, over 1994 rows of 1697016 sites, limit 25 um
   spare_corner: 9 clusters in 3.780 3.780 37.780 33.780 um, 10.50 um from the site at (3.807, 13.635) um to cluster 0, limit 12.5 um
   spare_clocks: 149 on clk_core, 9 on clk_cfg
   spare_ties: 1738 inputs on their tie nets, 711 outputs open
   PASS spare_check

- The chains took the 158 spare flops with the rest: 2,098 or 2,099 flops on each of chains 0 to 6 and 140 on
  chain 7 (release 1.4: 2,076 to 2,078 and 131).
- The floorplan check first failed on the six spare clusters in the register file region, as cells there
  outside its group. Spares are fixed and stand in the region by plan, so the check now counts fixed spare cells
  apart and fails on any other cell there.
- Global placement ended at +18.8 ps and detailed placement at +17.7 ps on the flow's estimate, against +21.7 ps
  at global route in place-8. The spare cells took 0.37% of the core.
