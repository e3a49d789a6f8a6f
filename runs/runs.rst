Runs
====

One row a run, newest last. Slacks are the worst of all clock groups at SS (setup, then hold), in ps, from the
flow's own timing unless the row says sign-off. Area is the placed standard-cell and macro area.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Stage reached
     - WNS
     - TNS
     - Hold
     - Overflow
     - DRC
     - Area (um2)
     - Record
   * - synth-1
     - ``376955a``
     - synthesis, N = 8
     - +27 (estimate)
     - 0
     - 
     - 
     - 
     - 17,920
     - synth-1
   * - synth-2
     - ``376955a``, N = 6 copy
     - synthesis, N = 6
     - +17 (estimate)
     - 0
     - 
     - 
     - 
     - 14,614
     - synth-1
   * - place-1
     - ``37b02de``
     - detailed placement, N = 8
     - +21.5
     - 0
     - -9.8 (before repair)
     - 0 (trial route)
     - 
     - 19,694
     - place-1
   * - route-1
     - ``d984834``
     - routed, ECO, GDS
     - +41.6
     - 0
     - +6.5
     - 0
     - 0
     - 20,934
     - route-1
   * - signoff-1
     - ``be6895b`` before its last two changes
     - whole sign-off
     - +51.1 (sign-off, SS)
     - 0
     - +2.7 (sign-off, FF)
     - 
     - 0 beyond stock
     - 20,838
     - signoff-1
   * - signoff-2
     - ``d984834``
     - whole sign-off, stopped
     - met
     - 0
     - met
     - 
     - not reached
     - 
     - signoff-2
   * - route-2
     - ``5f32982``
     - routed, ECO, GDS, views
     - +30.0
     - 0
     - +2.5
     - 1 track before detailed route
     - 0
     - 21,026
     - route-2
   * - signoff-3
     - ``5f32982``
     - whole sign-off, stopped
     - met
     - 0
     - met
     - 
     - not reached
     - 
     - signoff-3
   * - route-3
     - ``c21bf56``
     - routed, ECO, GDS, views
     - +35.2
     - 0
     - +6.2
     - 1 track before detailed route
     - 0
     - 20,851
     - route-3
   * - signoff-4
     - ``c21bf56``
     - whole sign-off
     - +46.2 (sign-off, SS)
     - 0
     - +7.0 (sign-off, FF)
     - 
     - 0 beyond stock
     - 20,693 (cells and SRAMs)
     - signoff-4
   * - signoff-5
     - ``ce91b2d``, clean checkout
     - make signoff: GDS, views, whole sign-off, own checks
     - +46.2 (sign-off, SS)
     - 0
     - +7.0 (sign-off, FF)
     - 
     - 0 beyond stock
     - 20,693 (cells and SRAMs)
     - signoff-5
   * - route-4
     - ``eab8d4a``
     - routed, ECO, GDS, views; N = 6
     - +16.7
     - 0
     - +5.1
     - 1 track over the adjusted capacity before detailed route
     - 0
     - 17,058
     - route-4
   * - signoff-6
     - ``eab8d4a``, own checks ``ff16541``
     - make signoff: views, whole sign-off, own checks; N = 6
     - +30.9 (sign-off, SS)
     - 0
     - +3.3 (sign-off, FF)
     - 
     - 0 beyond stock
     - 16,929 (cells and SRAMs)
     - signoff-6
   * - signoff-7
     - ``f752b73``, clean checkout
     - make signoff: GDS, views, whole sign-off, own checks; N = 6, fixed outline
     - +30.9 (sign-off, SS)
     - 0
     - +3.3 (sign-off, FF)
     - 
     - 0 beyond stock
     - 16,929 (cells and SRAMs)
     - signoff-7
   * - route-5
     - ``ce4da2f``
     - routed, ECO, GDS, views; hold buffers and chain order, grid clearance at SRAM pin edges
     - +55.4
     - 0
     - +8.9
     - 1 track over the adjusted capacity before detailed route (0 in trial D)
     - 0
     - 16,587
     - route-5
   * - signoff-8
     - ``ce4da2f``, hand-off ``7d90760``
     - whole sign-off with ``--record``, own checks; ``scan_en`` free in mode ``shift``, faults, rebuilt views
     - +62.0 (sign-off, SS)
     - 0
     - +10.2 (sign-off, FF)
     - 
     - 0 beyond stock
     - 16,458 (cells and SRAMs)
     - signoff-8
   * - signoff-9
     - ``e286df3``, clean checkout
     - make signoff: GDS, views, whole sign-off, own checks; release 1.0
     - +62.0 (sign-off, SS)
     - 0
     - +10.2 (sign-off, FF)
     - 
     - 0 beyond stock
     - 16,458 (cells and SRAMs)
     - signoff-9
   * - release-1
     - ``e286df3``, clean checkout
     - ``signoff run --release`` after signoff-9
     - +62.0 (sign-off, SS)
     - 0
     - +10.2 (sign-off, FF)
     - 
     - 0 beyond stock
     - 16,458 (cells and SRAMs)
     - release-1
   * - eco-1
     - ``85e534d``
     - release 1.1: ECO of ``VERTICES`` on route-5's database, 214 cells added, 298 nets rerouted
     - +55.4 (router's extraction, SS)
     - 0
     - +7.0
     - 0 (incremental)
     - 0
     - 16,486 (cells and SRAMs)
     - eco-1
   * - signoff-10
     - ``85e534d``
     - whole sign-off of ``signoff/cfl_eco.toml`` with ``--record``, own checks on the ECO
     - +62.0 (sign-off, SS)
     - 0
     - +6.3 (sign-off, FF)
     - 
     - 0 beyond stock
     - 16,486 (cells and SRAMs)
     - signoff-10
   * - signoff-11
     - ``cb2ceb0``, clean checkout
     - make signoff with ``--release``: release 1.0's flow, the ECO, views, whole sign-off, own checks; release 1.1
     - +62.0 (sign-off, SS)
     - 0
     - +6.3 (sign-off, FF)
     - 
     - 0 beyond stock
     - 16,486 (cells and SRAMs)
     - signoff-11
   * - power-1
     - ``cb2ceb0``
     - power breakdown of release 1.1's signed-off layout (signoff-11's power run)
     - 
     - 
     - 
     - 
     - 
     - 
     - power-1
   * - route-6 r0
     - ``f0b5efd``
     - routed, release 1.1's function with release 1.1's flow; sign-off slack, electrical, power
     - +59.8 (sign-off, SS)
     - 0
     - +8.4 (sign-off, FF)
     - 19 / 17 edges
     - 0
     - 
     - route-6
   * - route-6 r1
     - work tree of ``f0b5efd``
     - routed, SRAM clock gates moved up the tree
     - not run
     - 
     - 
     - 28 / 28 edges
     - 
     - 
     - route-6
   * - route-6 r2a
     - ``77a049c``
     - global route, gated RTL
     - 
     - 
     - 
     - 18 / 13 edges
     - 
     - 
     - route-6
   * - route-6 r2b
     - ``77a049c``
     - routed, placer adjustment 0.30, ECO hold margin 12 ps; sign-off slack, electrical, power
     - +42.8 (sign-off, SS)
     - 0
     - +10.7 (sign-off, FF)
     - 10 / 5 edges
     - 0
     - 
     - route-6
   * - route-6 r3
     - ``77a049c``
     - routed, SRAM corner blockages to the region's edge
     - 
     - 
     - 
     - 1 / 1 edge
     - 0
     - 
     - route-6
   * - route-6 r4
     - ``27dfba0``
     - routed, corner blockages 6 um into the region; sign-off slack, electrical, power
     - +45.6 (sign-off, SS)
     - 0
     - +10.8 (sign-off, FF)
     - 0 / 0
     - 0
     - 
     - route-6
   * - route-6 r5
     - ``05f4e2c``
     - routed, release 1.1's pins placed by ``place_pin``
     - 
     - 
     - 
     - 0 / 2 edges
     - 0
     - 
     - route-6
   * - route-6 r5a
     - ``05f4e2c``
     - routed, placer adjustment 0.35; LEF check failed (189 lines)
     - 
     - 
     - 
     - 0 / 0
     - 0
     - 
     - route-6
   * - route-6 r6
     - ``3523ec6``
     - routed, pin shapes copied from release 1.1's LEF
     - not read
     - 
     - 
     - 6 / 4 edges
     - 0
     - 
     - route-6
   * - route-6 r6a, r6b
     - ``3523ec6``
     - global route on r6's checkpoint: annealed placement; route without timing
     - 
     - 
     - 
     - 3 / 2 edges each
     - 
     - 
     - route-6
   * - route-6 r6c
     - ``3523ec6``
     - routed, reroute of the nets across edges over
     - +23.1 (flow)
     - 0
     - +12.0 (flow)
     - 6 / 1 edge
     - 0
     - 
     - route-6
   * - route-6 r7
     - ``f92f968``
     - routed, packed RTL; the released layout
     - +45.1 (flow)
     - 0
     - +11.2 (flow)
     - 0 / 0
     - 0
     - 
     - route-6
   * - signoff-12
     - ``b89c32d``
     - make signoff with ``--record``: flow, views, whole sign-off of ``signoff/cfl.toml``, own checks; release 1.2
     - +52.5 (sign-off, SS)
     - 0
     - +11.6 (sign-off, FF)
     - 0 edges
     - 0 beyond stock
     - 16,596 (cells and SRAMs)
     - signoff-12
   * - signoff-13
     - ``4bf84ef``, clean checkout
     - make signoff with ``--release``: flow, views, whole sign-off, own checks; release 1.2
     - +52.5 (sign-off, SS)
     - 0
     - +11.6 (sign-off, FF)
     - 0 edges
     - 0 beyond stock
     - 16,596 (cells and SRAMs)
     - signoff-13
   * - rebuild-1
     - ``cb2ceb0``, worktree
     - release 1.1 rebuilt with make signoff and ``--release``: release 1.0's flow, the ECO, views, whole sign-off
     - +62.0 (sign-off, SS)
     - 0
     - +6.3 (sign-off, FF)
     - 
     - 0 beyond stock
     - 16,486 (cells and SRAMs)
     - rebuild-1
   * - rebuild-2
     - ``e286df3``, worktree
     - release 1.0 rebuilt with make signoff: flow, views, whole sign-off, own checks
     - +62.0 (sign-off, SS)
     - 0
     - +10.2 (sign-off, FF)
     - 
     - 0 beyond stock
     - 
     - rebuild-2
   * - speed-1 b12
     - ``4bf84ef``'s layout
     - release 1.2's routed layout timed at 1 GHz on signoff-12's parasitics
     - -123.5 (SS, 1 GHz)
     - -46,298
     - 
     - 
     - 
     - 
     - speed-1
   * - speed-1 b12_1g
     - release 1.2's RTL and flow, period 1 ns
     - routed; sign-off ``slack`` and ``clocks`` at 1 GHz
     - +36.9 (sign-off, SS)
     - 0
     - +11.6 (sign-off, FF)
     - 2 / 1 edge
     - 0
     - 
     - speed-1
   * - route-7 a0
     - working tree
     - global route: capacity cut around the left edge, full reroute
     - 
     - 
     - 
     - 2 / 900 edges
     - 
     - 
     - route-7
   * - route-7 a1
     - ``6f205f7``
     - routed, 15% kept on M4 to M7
     - +30.2 (flow)
     - 0
     - +12.8 (flow)
     - 0 / 0
     - 0
     - 
     - route-7
   * - signoff-14
     - ``6f205f7``
     - make signoff with ``--record`` on a1: cfl_1g SIGNOFF PASS; stopped in the 850 MHz run; drop-in and
       insertion delay checks failed on a1
     - +37.1 (sign-off, SS, 1 GHz)
     - 0
     - +12.6 (sign-off, FF)
     - 0 edges
     - 0 beyond stock
     - 16,691 (cells and SRAMs)
     - route-7
   * - route-7 a2, a3
     - ``e68e5a2`` (a3)
     - routed; output hold pad of 20 and 35 ps in the ECO stage, clock tuner pairs
     - +30.2 (flow)
     - 0
     - +12.9 (flow)
     - 0 / 0
     - 0
     - 
     - route-7
   * - signoff-15
     - ``e68e5a2``
     - ``--only`` bench, size, placement, routing, power, slack, constrained, exceptions, goals with ``--record``,
       both grades, on a3
     - +37.1 (1 GHz), +213.1 (850 MHz)
     - 0
     - +12.6 (sign-off, FF)
     - 0 edges
     - 
     - 16,697 (cells and SRAMs)
     - route-7
   * - signoff-16
     - ``f6035db``, clean checkout
     - make signoff with ``--release``: flow, views, whole sign-off of both grades, own checks; release 1.3
     - +37.1 (1 GHz), +213.1 (850 MHz), sign-off, SS
     - 0
     - +12.6 (sign-off, FF)
     - 0 edges
     - 0 beyond stock
     - 16,697 (cells and SRAMs)
     - signoff-16
   * - rebuild-3
     - ``4bf84ef``, worktree
     - release 1.2's views rebuilt with make views; no sign-off
     - 
     - 
     - 
     - 
     - 
     - 
     - rebuild-3
   * - synth-8
     - ``dea4540``
     - synthesis of the eight-context part (N = 8)
     - +17 (estimate)
     - 
     - 
     - 
     - 
     - 17,807 (cells and SRAMs)
     - synth-8
   * - place-8
     - ``956dd3e``
     - eight-context part to global route
     - +21.7
     - 0
     - +7.0
     - 0 edges
     - 
     - 
     - place-8
   * - function-8
     - ``956dd3e``
     - ``--only`` lock, design, bench, coverage, mutants, faults of the eight-context part
     - 
     - 
     - 
     - 
     - 
     - 
     - function-8
   * - signoff-17
     - ``956dd3e``
     - layout-8-1: whole sign-off of the eight-context part; fails ``record`` only; clock spread and hold cause
       fail
     - +38.1 (sign-off, SS)
     - 0
     - +10.4 (sign-off, FF)
     - 0 edges
     - 0 beyond stock
     - 20,096 (cells and SRAMs)
     - layout-8
   * - signoff-18
     - ``f0773bd``
     - layout-8-2: whole sign-off with ``--record``, SIGNOFF PASS; hold cause fails (123)
     - +38.1 (sign-off, SS)
     - 0
     - +11.6 (sign-off, FF)
     - 0 edges
     - 0 beyond stock
     - 20,088 (cells and SRAMs)
     - layout-8
   * - signoff-19
     - ``a763d40``
     - layout-8-3: whole sign-off with ``--record``, SIGNOFF PASS; every project check of the part passes
     - +38.1 (sign-off, SS)
     - 0
     - +11.9 (sign-off, FF)
     - 0 edges
     - 0 beyond stock
     - 20,094 (cells and SRAMs)
     - layout-8
   * - signoff-20
     - ``a392183``, clean checkout
     - make signoff with ``--release``: both parts, flow, views, ``cfl_1g``, ``cfl`` and ``cfl8`` sign-off, own
       checks; release 1.4
     - +37.1 (1 GHz), +213.1 (850 MHz), +38.1 (eight-context), sign-off, SS
     - 0
     - +12.6, +11.9 (eight-context), sign-off, FF
     - 0 edges
     - 0 beyond stock
     - 16,697; 20,094 (cells and SRAMs)
     - signoff-20
   * - place-9
     - ``ba3f4fb``
     - eight-context part with 79 spare clusters to detailed placement
     - +17.7
     - 0
     - +3.0
     - 
     - 
     - 19,543 (design, SRAMs and spares, as placed by the flow)
     - place-9
   * - layout-9-1
     - ``ba3f4fb`` without the divider buffer, tree limit and chain order
     - spares and estimates from the extraction rules, to GDS; whole sign-off fails ``clocks`` (divider slew
       63.6 ps) and ``rebuilt``; hold cause fails (195)
     - +37.6 (sign-off, SS)
     - 0
     - +11.5 (sign-off, FF)
     - 0 edges
     - 0 beyond stock
     - 20,131 (cells and SRAMs)
     - layout-9
   * - layout-9-2 to layout-9-5
     - scratch copies
     - trials from place-9 to GDS, judged on the sign-off's parasitics: divider buffer, tree limit 15 ps, chain
       orders; hold cause 240, 124, 162, 97
     - +16.4 to +10.1 (flow)
     - 0
     - 
     - 0 edges
     - 
     - 
     - layout-9
   * - layout-9-6
     - ``ba3f4fb``
     - the released layout; whole sign-off fails ``rebuilt`` (views not yet committed) and ``record`` (wire
       length 2% over release 1.4's row); every project check passes, hold cause 62
     - +30.9 (sign-off, SS)
     - 0
     - +11.4 (sign-off, FF)
     - 0 edges
     - 0 beyond stock
     - 20,133 (cells and SRAMs)
     - layout-9
   * - signoff-21
     - ``ba3f4fb``
     - layout-9-6: whole sign-off with ``--record``, SIGNOFF PASS
     - +30.9 (sign-off, SS)
     - 0
     - +11.4 (sign-off, FF)
     - 0 edges
     - 0 beyond stock
     - 20,133 (cells and SRAMs)
     - layout-9
   * - signoff-22
     - ``ba3f4fb``, clean checkout
     - make signoff with ``--release``: both parts, flow, views, ``cfl_1g``, ``cfl`` and ``cfl8`` sign-off, own
       checks; release 1.5
     - +37.1 (1 GHz), +213.1 (850 MHz), +30.9 (eight-context), sign-off, SS
     - 0
     - +12.6, +11.4 (eight-context), sign-off, FF
     - 0 edges
     - 0 beyond stock
     - 16,697; 20,133 (cells and SRAMs)
     - signoff-22
   * - dry-run-1
     - ``ba3f4fb`` and the patches in ``eco/dry_run``, scratch copy
     - metal-only change on layout-9-6: 10 spares, 22 nets routed again; whole sign-off of its own
       configuration fails ``lock`` as planned
     - +30.9 (sign-off, SS)
     - 0
     - +11.4 (sign-off, FF)
     - 
     - 0 beyond stock
     - 20,133 (cells and SRAMs)
     - dry-run-1
   * - metal-change-1
     - ``6145925``
     - release 1.6 on the eight-context part: 14 spares, 30 nets routed again, no cell added, moved or resized
     - +21.8 (stage, unchanged)
     - 0
     - +12.1 (stage, FF, unchanged)
     - 
     - 0 (router)
     - 20,133 (cells and SRAMs)
     - metal-change-1
   * - eco-2
     - ``6145925``
     - release 1.6 on the six-context part: 15 new cells, 31 nets routed again, no base cell moved
     - +30.2 (stage, 1 GHz, unchanged)
     - 0
     - +12.9 (stage, FF, unchanged)
     - 
     - 0 (router)
     - 16,699 (cells and SRAMs)
     - eco-2
   * - signoff-23
     - ``517ea30`` (and ``0810129`` for one check)
     - release run of both parts; SIGNOFF PASS for cfl_1g, cfl and cfl8
     - +37.1 / +213.1 / +30.9 (sign-off, SS)
     - 0
     - +12.6 / +12.6 / +11.4 (sign-off, FF)
     - 
     - 0 beyond stock
     - 16,699; 20,133 (cells and SRAMs)
     - signoff-23
   * - layout-10
     - ``6ac9205`` RTL, ``9ac0ae6`` constraints
     - both parts laid out again for the reset-entry repair, to GDS
     - +25.1 / +25.3 (stage, six-context at 1 GHz / eight-context)
     - 0
     - +13.0 / +10.5 (stage, FF)
     - 0 edges at detailed routing
     - 0 (router)
     - 16,683; 20,115 (cells and SRAMs, sign-off)
     - layout-10
   * - signoff-24
     - ``30dd1f9`` (and ``6a9570c`` for the skid test and the hand-off reports)
     - release run of both parts; SIGNOFF PASS for cfl_1g, cfl and cfl8; the eight-context part's hold cause
       fails (113 over 100)
     - +33.5 / +209.5 / +34.1 (sign-off, SS)
     - 0
     - +11.8 / +11.8 / +10.0 (sign-off, FF)
     - 
     - 0 beyond stock
     - 16,683; 20,115 (cells and SRAMs)
     - signoff-24
