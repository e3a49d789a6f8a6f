route-6: release 1.2's layout from the gated RTL, with clean global routing
===========================================================================

Release 1.2 is a new layout of the same macro, built from the RTL with release 1.1's change folded in and with
the clock gates of the power record power-1. This run record covers the trial layouts that decided the flow's
settings, each taken from synthesis to the routed database at 8 threads (5 to 11 minutes) in a results folder
of its own, and judged by the sign-off's ``slack``, ``electrical`` and ``power`` checks
(``signoff run signoff/cfl.toml --only ... -D results=FOLDER``). The figures below are those runs'; the
released layout's are signoff-12's.

.. list-table::
   :header-rows: 1

   * - Trial
     - RTL and settings
     - Edges over the adjusted capacity, first route / after repair
     - Setup at SS, hold at SS / FF (sign-off)
     - Logic power (estimate)
   * - r0
     - release 1.1's function (the fold), flow as in release 1.1
     - 19 / 17
     - +59.8, +29.8 / +8.4 ps (mode ``shift``: +4.3 at FF)
     - 21.29 mW
   * - r1
     - r0, and each SRAM's clock gate moved up the tree to a net at least 60 ps earlier
     - 28 / 28
     - not run
     - not run
   * - r2a
     - the gated RTL, flow as in release 1.1
     - 18 / 13
     - stopped after global routing
     - 
   * - r2b
     - the gated RTL, the placer's layer adjustment 0.30 against the router's 0.25, ECO stage hold margin 12 ps
     - 10 / 5
     - +42.8, +22.1 / +10.7 ps
     - 14.11 mW
   * - r3
     - r2b, and a partial placement blockage of 40% at each stack SRAM's pin edge where it meets the register
       file region, up to the region's edge
     - 1 / 1
     - not run
     - 
   * - r4
     - r3, with the blockage reaching 6 um into the region
     - 0 / 0
     - +45.6, +18.6 / +10.8 ps
     - 14.25 mW
   * - r5
     - r4 with release 1.1's pins
     - 0 / 2
     - not run
     - 
   * - r5a
     - r5, the placer's layer adjustment 0.35
     - 0 / 0
     - not run (its pins failed the LEF check)
     - 
   * - r6
     - r5a, with each pin's shape copied from release 1.1's LEF
     - 6 / 4
     - not run
     - 
   * - r6a
     - r6, with the global routing stage's checkpoint annealed by ``improve_placement`` before the route (and
       again before the repair's route)
     - 3 / 2
     - not run
     - 
   * - r6b
     - r6, with the first route of the stage taking no account of timing
     - 3 / 2
     - not run
     - 
   * - r6c
     - r6, and after the stage's route the nets across each edge over the adjusted capacity are moved by a site
       and routed again, until a round clears none
     - 6 / 1
     - not run (the RTL changed)
     - 
   * - r7
     - r6c from the RTL with the registers behind per-stage and per-context clocks packed (below)
     - 0 / 0
     - signoff-12 (the released layout)
     - signoff-12

Where the overflow was
----------------------

Release 1.1's layout, and r0 built from the same function, started detailed routing from a global route with
gcell edges a track over the adjusted capacity (review row C3). The global router stops once every such edge
still has free tracks (GRT-9010), so more rounds (``-congestion_iterations 100`` on r0's checkpoint) left the same
19 edges. On r0 they lay in two places: the middle of the south stack channel (x 76 to 95 um, y 24 to 28 um) and
the corner where the south-west stack SRAM's pin edge ends under the register file region (x 72 to 85 um,
y 43 to 54 um).

r1 tried the fix that route-5 had left open, fewer hold buffers on the SRAM inputs, by clocking the SRAMs early:
after the tree, each SRAM's clock gate was moved up to the first tree net 60 ps ahead. The gates landed on the
root net and the first leaf under it, 64 to 155 ps ahead. It failed on both counts. The SRAM inputs kept 666
hold buffers against 670, because the hold repair after the tree saw the new long branch from the root with
placement estimates at 139 ps from the gate's clock pin to its output, where the routed branch took 67 ps, and
so padded the inputs as before. The long branches from the root into the channels raised the edges over the
adjusted capacity from 19 to 28. The change was not kept.

With the gates (r2a) the channel's middle cleared and the corners stayed. r2b gave the placer's routability mode
a layer adjustment 5 points above the router's, so that the spots it packs to its limit end below the router's
adjusted capacity: the edges fell from 13 to 5, all in the corner at (72 to 78, 49 to 53) um, where the wires of
the SRAM's top pins turn into the region's bottom rows. A partial placement blockage over that corner, 8 um wide
from the pin edge and from 8 um below the SRAM's end, at each of the three stack SRAMs whose pin edge meets the
region, left one edge of M3 at (75.2, 58.1) um, 4 um inside the region (r3). Reaching 6 um into the region, the
blockage left none (r4). The blockages serve global placement alone: kept through legalization, they failed the
placement check on the taps and end caps under them (DPL-0033 in r3's first try), so they are removed once the
cells are spread.

.. code-block:: text

   r2b  [INFO GRT-9010] 5 gcell edges exceed the adjusted capacity by 5 tracks; all have free tracks.
        [INFO GRT-9011] Tightest area (74.1, 49.0) (76.4, 51.3) um: 100% of what detailed routing can fill
   r4   [INFO GRT-9011] Tightest area (77.5, 60.4) (79.8, 62.7) um: 95% of what detailed routing can fill

Hold at FF
----------

Release 1.1's ECO clocked its new flops on existing leaves and took the FF hold margin from +10.2 to +6.3 ps.
A new layout builds its tree with every flop, and r0 ended at +8.4 ps with the hold margin of 5 ps. The ECO
stage on the routed database now repairs hold to 12 ps on extracted wires, and r2b and r4 ended at +10.7 and
+10.8 ps in sign-off.

The gates cost hold buffers: r4 has 6,687 against r0's 4,043. The hold report puts 4,093 of them on data inputs
(1,993 on r0) and 1,412 on scan inputs (793), so they sit on the paths into and out of gated registers, whose
branches the tree builder balances against the free ones less closely. They draw about 0.2 mW in all (power-1).

Pins
----

r4's LEF failed the project's check against release 1.1's (``make check_lef``, 647 lines): the pin placer had
put the pins by the new netlist's connections. The floorplan now places every signal pin on the layer and at
the place that release 1.1's LEF gives it (``PIN_REFERENCE``), and the scan pins stay there when the chains are
stitched. With those pins (r5) the first route of the global routing stage was clean, and the route after timing
repair ended with 2 edges of a horizontal layer a track over at (99.2, 27.9) and (99.2, 29.1) um, just west of
the south-east stack SRAM's pin edge, where the repair's buffers on the SRAM's inputs are legalized. A full route
of the repaired placement left 2 edges as well. With the placer keeping 35% of each layer (r5a), both routes of
the stage were clean.

r5a still failed the LEF check, on 189 lines: ``place_pin`` had rounded the 0.069 um depth of the M7 pins up to
0.070 um. The floorplan now copies each pin's shape as it stands (r6), and the LEF check passes. The few
nanometres moved the placement enough that the stage's routes ended with 6 and 4 edges over, which shows how
close to the limit the tightest corner sits.

Where the last edges were
-------------------------

A copy of r6's checkpoint told more. ``check_routability`` rated it routable, with its tightest area at 98% of
what detailed routing fills. Annealing the placement after the repair (r6a) cut the wire by 3% and left 3 and
2 edges, and a route that took no account of timing (r6b) left the same counts, so neither the repair's cells nor
the timing weights were the cause.

The router stops once every edge over the adjusted capacity still has free tracks, and an incremental route
reroutes only the nets whose pins moved. r6c makes it reroute the nets across each such edge: after the stage's
route, each cell on those nets is moved by a site, placed legally again, and its nets are routed against all
the others. The first round took the edges from 4 to 1, and the second cleared none, so the loop stopped.

.. code-block:: text

   [INFO GRT-9010] 4 gcell edges exceed the adjusted capacity by 4 tracks; all have free tracks.
   GRT round 1: 66 nets across edges over the adjusted capacity
   [INFO GRT-9010] 1 gcell edges exceed the adjusted capacity by 1 tracks; all have free tracks.
   GRT round 2: 7 nets across edges over the adjusted capacity
   [INFO GRT-9010] 1 gcell edges exceed the adjusted capacity by 1 tracks; all have free tracks.

The edge left was a horizontal one over the north-east corner of the south-west stack SRAM, at (72.4, 49.6) to
(73.0, 50.2) um, with a capacity of 6 tracks and 7 nets. Six of them were read data outputs of the two south
stack SRAMs, on their way to the read multiplexer that the placer had put just north of the south-west SRAM, so
the south-east SRAM's data crossed the channel and the corner. Rerouting could not move them off the SRAM's pins.

The released layout
-------------------

The sign-off's RTL check then failed to read the gated RTL: arrays whose elements load on clocks of their own
(the divider's stage registers, each context's repair window and subdivide settings) were read as memories that
it could not map (``$mem_v2``). Declared as packed arrays they stay flops. The function is the same (bench 12 of
12, ``make check_lockstep`` equal over 98,545 cycles), but synthesis numbers the netlist anew, so the layout
differs from r6c throughout (r7). Its first route and the route after the repair ended with no edge over the
adjusted capacity, and the tightest area at (74.1, 47.9) um asks for 90% of what detailed routing fills, where
r6 asked for 99%. The reroute loop had nothing to do.

.. code-block:: text

   r6  [INFO GRT-9011] Tightest area (74.1, 49.0) (76.4, 51.3) um: 98% of what detailed routing can fill
   r7  [INFO GRT-9011] Tightest area (74.1, 47.9) (76.4, 50.2) um: 90% of what detailed routing can fill

The first build of r7 found its congestion report from r6c: the router writes none when no edge is over, and the
loop read the old one and moved the cells of 7 nets for nothing. The stage now deletes the report before each
route. r7 is the build after that fix.

The ECO stage after detailed routing reads the routed wires as global routes, and those use the tracks that the
adjustment keeps back, so its incremental route reports 362 edges over the adjusted capacity, all with free
tracks. It reroutes only the nets of its hold buffers, and detailed routing ends with no violation.

r7's result is a draw as much as a fix: r5a, r6 and r7 differ from each other only by a few nanometres of pin
shape or by the netlist's numbering, and ended with 0, 4 and 0 edges over. The corner blockages, the placer's
layer adjustment and the reroute loop lower the odds of an edge over the adjusted capacity. They do not rule one
out, and the flow reports each one that is left.

What was not run
----------------

r1, r3 and r5 went no further than detailed routing and were not judged by the sign-off. r2a was stopped after
global routing. r6a and r6b were run on a copy of r6's checkpoint through the global routing stage only, and r6c went no
further than the routed database.
