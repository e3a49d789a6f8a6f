route-5: hold repair and routing fixed at their causes
======================================================

Route-4 closed with 8,630 hold buffers (13% of the 64,778 placed cells) and a worst hold slack of +3.3 ps at
FF, and its global route left one gcell edge a track over the adjusted capacity in the south stack channel.
This run finds where the buffers sit, fixes the two causes that the flow's settings show, and removes the
routing hot spots one cause at a time. Every trial was judged at global route and run from the stage that
changed, at 8 threads (about 7 minutes from the floorplan to global route). The layout of the last trial was
taken to GDS and judged by signoff-8.

Where the hold buffers sat
--------------------------

A new report (``make hold_report``) follows each hold buffer to the pins behind it and measures the clock skew
at FF from each scan flop to the next one of its chain, on extracted wires. On route-4:

.. code-block:: text

   hold_report: 8630 hold buffers, 716.0 um2
   hold_report: master BUFx2_ASAP7_75t_L          5651
   hold_report: master BUFx4_ASAP7_75t_L          2979
   hold_report: ending on scan_input                 5417 buffers
   hold_report: ending on data_input                 1681 buffers
   hold_report: ending on other                      1090 buffers
   hold_report: ending on sram_input                  351 buffers
   hold_report: 12587 chain neighbours, skew at FF <= 0: 10100, 0-10 ps: 2324, 10-20 ps: 163, over 20 ps: 0

Two thirds of the buffers served shift paths. A shift path is a QN pin wired to the next flop's SI with almost
no delay, so at FF the flop's clock-to-output barely covers the 8 ps hold uncertainty and the 5 ps margin, and
any capture flop clocked later than its launch flop needs buffers. 2,487 neighbours were, because the chains
were stitched by location before the tree existed. Each fix was built from BUFx2 and BUFx4, because the
don't-use pattern ``*xp*`` also bars the kit's hold buffers HB1xp67 to HB4xp67, which give about twice the
delay of a fast buffer of the same area (28.6 ps for HB4xp67 against 15.5 ps for BUFx4 at FF, both 0.102 um2).

Fixes
-----

- The hold buffers are freed for hold repair alone, in the tree, global route and ECO stages, and barred
  again right after it (``HOLD_CELLS``).
- The tree stage is split. After the tree is built and its arrivals set, a new stage (``scan_order``) keeps
  each chain's flops, ends and order of leaf clusters, and puts the flops of each cluster in order of falling
  clock arrival, so a shift path inside a cluster never runs to a later clock. A synchronizer's first stage
  stays right before its second stage. Timing repair follows in a stage of its own. At SS with placement
  estimates the chains then held 681 later captures instead of 6,351, for 43.6 mm of chain wire instead of
  25.0 mm.

After both, the tree stage added 1,817 hold buffers instead of 6,450:

.. code-block:: text

   hold_report: 3979 hold buffers, 262.5 um2
   hold_report: master HB1xp67_ASAP7_75t_L        2871
   hold_report: master HB2xp67_ASAP7_75t_L         415
   hold_report: master HB3xp67_ASAP7_75t_L         207
   hold_report: master HB4xp67_ASAP7_75t_L         376
   hold_report: ending on scan_input                  792 buffers
   hold_report: ending on data_input                 2050 buffers
   hold_report: ending on sram_input                  620 buffers
   hold_report: ending on other                       497 buffers
   hold_report: 12587 chain neighbours, skew at FF <= 0: 12118, 0-10 ps: 399, 10-20 ps: 70, over 20 ps: 0

Routing
-------

Route-4's last global route left one edge of M6 at (88.9, 27.9) um, capacity 13 and usage 14, in the middle of
the south stack channel, where placement packed the fan of both SRAMs' pin edges and about 350 hold buffers on
SRAM inputs to 70 to 90% of the area. Three trials followed, each at global route:

.. list-table::
   :header-rows: 1
   :widths: 30 25 45

   * - Trial
     - Edges over the adjusted capacity after repair
     - Where, and what it showed
   * - A: density screens of 50% on a 12 um band along each stack SRAM's pin edge, in global placement
     - 22
     - Along the pin edges of the north-west and south-west stack SRAMs and inside the bands. The cells of the
       pins' nets moved out of the bands, so every pin's wire crossed them. Not kept. (Left in place through
       legalization, the screens also failed the placement check on the taps and end caps under them.)
   * - B: hold buffers and chain order alone
     - 1
     - (71.8, 113.4) um, capacity 5, usage 6: the gcell column just inside the north-west stack SRAM's pin
       edge. The south channel was clear.
   * - C: B, and no strap via stacks within 1.5 um of an SRAM's pin edge
     - 2
     - (94.1, 46.2) on M6 and (77.5, 92.3) on M3, both one track over, with free tracks. The pin edge columns
       were clear.
   * - D: C, and the placer's routability mode given the router's layer adjustment
     - 0
     - The first route of the stage ends with 2 edges a track over, with free tracks; the route after timing
       repair, which detailed routing starts from, has none.
   * - E: D, and register file flops pulled again after legalization (the layout signed off)
     - 1
     - (82.1, 26.2) on M2, capacity 14, usage 15, with free tracks, in the south stack channel 9 um from the
       south-west stack SRAM's pin edge. The first route of the stage ended with 3 such edges.

The column in trial B lies under the VSS strap at x = 72.03 to 72.28 um, 0.75 um inside the macro. Every M9
strap over an SRAM drops a via stack onto each of its M4 supply pins, 0.768 um apart, and those stacks take the
horizontal tracks of M5 to M8 just where the wires of more than 500 pins turn into the macro. The power grid
stage now removes the stacks within 1.5 um of each SRAM's pin edge (488 shapes on each stack SRAM's edge strap,
440 on the north-west ring SRAM's), and the SRAMs keep the stacks of every other strap (366 vias a net on a
stack SRAM, 165 on a ring SRAM). In trial C the placer still judged congestion against the full capacity of
every layer, while global routing keeps 25% of each layer for the detailed router. Global placement now sets the
same adjustment before its routability mode runs, and trial D reached detailed routing with no edge over the
adjusted capacity.

Trial D's layout failed the register file distance check, with one flop 41.6 um from its register (limit 40):
detailed placement pulls the flops that global placement leaves beyond 36 um, but legalization and the
improvement after it moved the registers too. The flops are now pulled once more after legalization (10 of
them), and the largest distance is 36.2 um placed and 36.8 um routed. That placement change left one edge of
M2 a track over the adjusted capacity in the south stack channel (trial E). The south channel carries the pin
fans of two facing stack SRAMs, the clock root and the SRAMs' input hold buffers, and sits at about 95% of the
adjusted capacity, so the global router's stop rule (it ends once every edge over the adjusted capacity has
free tracks) leaves zero to three such edges from one placement to the next. This stays open: detailed
routing clears it in its first iterations (5,067 violations in the first pass, 0 from the fifth) and finishes
with 0 violations, but it did not start from a global route without overflow. A later trial on E (not kept)
gave each SRAM's signal pin side a halo 2 um wider, so that the pins' wires find room before the first cells:
it ended with 2 edges of M6 a track over, at (94.1, 26.2) and (94.1, 27.4), in the middle of the south channel,
so the pin edges are not where the excess lies. What remains to try is fewer hold buffers on the SRAM inputs
(495 end there), which crowd that channel.

.. list-table::
   :header-rows: 1

   * - Stage (trial E)
     - Setup WNS
     - Hold WNS
     - Overflow
     - DRC
     - Design area (um2)
   * - detailed placement (SS, ideal clocks)
     - +10.3 ps
     - +3.6 ps
     - 
     - 
     - 16,151
   * - clock tree, chain order and repair
     - +3.8 ps
     - +7.6 ps
     - 
     - 
     - 16,456
   * - global route and repair
     - +46.3 ps
     - +8.3 ps
     - 1 edge a track over the adjusted capacity
     - 
     - 16,570
   * - ECO and detailed route, extracted
     - +55.4 ps
     - +8.9 ps
     - 
     - 0
     - 16,587

Before and after
----------------

Route-4's figures are signoff-7's, this layout's are signoff-8's (sign-off at SS, TT and FF, power on the
workload at TT, an estimate because of the SRAMs' typical views), and the buffer counts are the hold report's.

.. list-table::
   :header-rows: 1

   * - 
     - route-4 (signoff-7)
     - route-5 (signoff-8)
   * - hold buffers
     - 8,630, 716.0 um2
     - 3,652, 235.3 um2
   * - of them ending on scan inputs
     - 5,501
     - 781
   * - chain neighbours clocked later at FF
     - 2,487 of 12,587
     - 471 of 12,587
   * - placed cells
     - 64,778
     - 60,033
   * - standard cell area
     - 10,153.5 um2
     - 9,682.7 um2
   * - power on the workload
     - 62.38 mW
     - 62.22 mW
   * - worst hold slack at FF / SS
     - +3.3 / +12.0 ps
     - +10.2 / +25.9 ps
   * - worst setup slack at SS
     - +30.9 ps
     - +62.0 ps
   * - edges over the adjusted capacity where detailed routing starts
     - 1
     - 1 (0 in trial D)
   * - detailed routing violations
     - 0
     - 0

Trials A to C went no further than global routing. Trial D's layout went through a whole sign-off run: its
``slack`` check passed all 36 items with ``scan_en`` free in mode ``shift``, ``crossings`` failed because the
reset entry named mode ``func`` alone (now both modes), and ``record`` failed on the figures that the run
moved, as it must before they are recorded again.
