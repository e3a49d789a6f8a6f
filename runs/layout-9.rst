layout-9: the eight-context part with spare cells, and its clock tree fixed at the tree
=======================================================================================

Layouts of the eight-context part from the placement of place-9 (spare cells fixed before global placement),
each from the clock tree through detailed routing, the ECO stage and fill. layout-9-1 and layout-9-6 were built
in the checkout with ``make PART=cfl8 signoff_part`` (8 threads) and judged by a whole sign-off run and the
project's checks. The others were built in scratch copies from the same placement at 4 to 7 threads, and judged
by ``signoff run signoff/cfl8.toml --only parasitics`` and the project's ``check_clock_spread`` and
``check_hold_cause`` on those parasitics. The layouts repeat exactly: layout-9-6 built in the checkout gave the
same database as its trial, byte for byte. The SRAMs have a typical view only, so timing through them, power
and drop are estimates.

layout-9-1: estimates from the extraction rules
-----------------------------------------------

On release 1.4's layout the tree's estimate, with the platform's values and clock wires on M5, put the free
registers 47 ps later and the register file's gated branches about 30 ps earlier than they came out routed. The
estimate from the kit's extraction rules followed every gate's routed branch mean within 2.7 ps rms (11.1 ps at
most), against 17.5 ps rms. The eight-context part's stages now estimate every wire from the rules, and the tree
stage resizes a gate whose branch lies over 5 ps late on that estimate (15 gates, 1 buffer). On routed wires the
latest branch was 10.6 ps late before the ECO stage's backstop (release 1.4: 27.2 ps).

The sign-off run of this layout failed two checks. ``rebuilt`` failed because the views differ from release
1.4's, as they must with a new layout. ``clocks`` failed on one pin:

.. code-block:: text

   fail slew/func/TT: 63.633 ps (at most 60), u_clock_reset.divider$_DFF_P_/CLK; 1 of 14830 pins over

The divider flop hangs on the tree's root net, which spans the die. It now takes its clock through a BUFx4 of
its own beside it (``DIVIDER_CLOCK_BUFFER``). The project's checks:

.. code-block:: text

   spread: clk_core behind u_context_rf.g_context.u_gate   2016     8   353.8   371.6   386.3    32.6     -0.0
   spread: clk_core free                                  4089     0   359.8   371.7   380.1    20.3     +0.0
   hold_cause: 1703 of 5726 buffers sit on ends that would meet hold without their skew, 195 of them between free and gated registers
   FAULT 195 buffers stand for skew between free and gated registers, over 100

Every group's mean now lay within 7.2 ps of the free registers'., but the buffers for skew rose from 100 to 195.
Of the 104 ends behind them, 61 were scan steps (QN to SI) and 43 data paths, the most from
``u_subdivide.point_offset_*`` into ``u_divide_snap.stage_offset`` and from the context flops into the register
file's read registers. The cause is the spread inside the groups, not their means: the register file's branches
were 32.6 ps wide and the free registers 20.3 ps. 12 of the ends were at a spare flop.

Trials on the spread and on the chain order
-------------------------------------------

.. list-table::
   :header-rows: 1

   * - Layout
     - Change from the one before
     - RF branches wide (ps)
     - Free wide (ps)
     - Hold buffers
     - For free/gated skew
     - Flow's setup at SS (ps)
   * - layout-9-1
     - extraction rules, gates resized at the tree
     - 32.6
     - 20.3
     - 5,726
     - 195
     - 
   * - layout-9-2
     - divider clock buffer
     - 30.4
     - 20.6
     - 5,705
     - 240
     - +16.4
   * - layout-9-3
     - tree skew limit 15 ps, from 30
     - 20.8
     - 12.4
     - 5,362
     - 124
     - +13.6
   * - layout-9-4
     - each chain takes, of the next four leaf clusters, the one clocked least after its last flop
     - 19.7
     - 10.8
     - 5,320
     - 162
     - +13.3
   * - layout-9-5
     - of the next four, one on the same branch first
     - 21.2
     - 14.2
     - 5,164
     - 97
     - +10.1
   * - layout-9-6
     - else one on a branch of the same kind, gated or free
     - 22.4
     - 13.4
     - 5,188
     - 62
     - +21.8

- layout-9-2 shows how far two nearly equal layouts lie apart: the buffer at the divider alone moved the count
  from 195 to 240.
- The skew limit of 15 ps (layout-9-3) halved the free registers' spread. A limit of 10 ps gave the same tree.
- Ordering by clock alone (layout-9-4) did not help: a step between clusters runs from the earliest flop of one
  to the latest of the next, so it is late in most orders, and what counts is whether it crosses between a
  gated branch and the free tree. Keeping to the same branch, then to the same kind of branch (layout-9-5,
  layout-9-6), took the scan steps among the ends for skew from 55 to 39 and then lower, and the count to 62.
- The chains' wire grew from about 4 mm a chain as stitched by location to 9.4 to 11.9 mm, as in release 1.4,
  whose clock-ordered chains were 8.5 to 10.7 mm.
- Side trials, not taken: the tree built on M5's values and balanced on the rules (175 buffers for skew); the
  tool's own tree repair after the tree, whose only round it undid itself; a window of eight clusters (56
  buffers for skew, but the flow's setup slack fell to +12.1 ps and the chains grew); a cluster size of 16 was
  stopped before its parasitics were read.

layout-9-6: the released layout
-------------------------------

Commit ``ba3f4fb`` builds it. Global routing ended with no gcell edge over the adjusted capacity, so detailed
routing started clean (C3), and ended with no violation. The tree stage resized one gate and one buffer, the ECO
stage's backstop six gates and one buffer. Its first whole sign-off failed ``rebuilt`` (the committed views were
release 1.4's) and ``record`` (wire length 521,685 um against release 1.4's row of 511,406, 2% being 10,228),
and passed every other check. With the views committed, signoff-21 (``--record``) gave SIGNOFF PASS.

.. code-block:: text

   setup/func/SS 0.030942 ns, u_divide_snap.stage_weight[28]$_DFF_P_/QN to u_divide_snap.stage_remainder[152]$_DFF_P_/D
   hold/func/FF 0.011404 ns, u_context_rf.g_context[3].stored[5]$_DFF_P_/QN to u_context_rf.g_context[3].stored[57]$_DFF_P_/SI
   slew/func/TT 30.308 ps (at most 60), spare_32_flop_0/CLK; 0 of 14830 pins over
   spread: clk_core behind u_context_rf.g_context.u_gate   2016     8   355.6   367.1   378.0    22.4     -1.3
   spread: clk_core behind u_subdivide.g_load.u_gate       648     8   361.6   369.2   376.8    15.2     +0.9
   spread: clk_core free                                  4089     0   362.5   368.4   375.9    13.4     +0.0
   hold_cause: 1315 of 5188 buffers sit on ends that would meet hold without their skew, 62 of them between free and gated registers
   PASS hold_cause

.. list-table::
   :header-rows: 1

   * - Figure
     - layout-8-3 (release 1.4)
     - layout-9-6
   * - setup at SS; hold at FF (sign-off)
     - +38.1; +11.9 ps
     - +30.9; +11.4 ps
   * - gated groups against the free registers
     - -2.6 to +4.9 ps
     - -4.3 to +2.7 ps (SRAMs -3.2)
   * - register file branches wide; free registers wide
     - 22.8; not read
     - 22.4; 13.4 ps
   * - hold buffers; for free/gated skew (at most 100)
     - 6,365; 100
     - 5,188; 62
   * - gates and branch buffers resized at the ECO stage
     - 37 and 27
     - 6 and 1
   * - clock slew at TT, worst register pin
     - 47.2 ps
     - 30.3 ps
   * - wire length
     - 511,406 um
     - 521,685 um

Setup at SS lost 7.2 ps, on a divider path that was not the worst in release 1.4, and the chains' wire grew
with their new order. Nothing was left unchecked that release 1.4 checked. The drc check reads a random 83 of
the 414 windows a run.
