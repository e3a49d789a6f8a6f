speed-1: where release 1.2 fails at 1 GHz
==========================================

Before any change for the 1 GHz grade we timed release 1.2 at a ``clk_core`` period of 1,000 ps, in two ways:

- **b12**: release 1.2's routed layout as it was signed off (signoff-12, built for 1,176 ps), timed again at
  1,000 ps at SS with signoff-12's extracted parasitics.
- **b12_1g**: release 1.2's RTL and flow, unchanged, run from synthesis to the routed database with the period
  taken from the flow's ``CORE_PERIOD`` of 1,000 ps, then ``signoff run signoff/cfl_1g.toml --only
  slack,clocks``. The constraints read the period from that variable, in the flow and in each grade's sign-off
  mode, so no second copy of the SDC was made.

``scripts/setup_breakdown.tcl`` (``make setup_breakdown``) groups the setup ends by the unit of the end and by
start and end register group, with the worst slack, the count and the summed slack of each, and splits the worst
path of each pair of groups into launch clock, clock-to-output or SRAM access, cells, wire, setup time,
uncertainty less the common path credit, and capture clock.

Release 1.2's layout at 1 GHz
-----------------------------

751 ends fail, with a worst slack of -123.5 ps and a total of -46,298 ps. No failing path starts or ends at an
SRAM or a port but one of the register port (-1.4 ps).

.. code-block:: text

   group                                                             worst ps   ends      sum ps
   u_repair                                                            -123.5    155     -9659.8
   u_divide_snap                                                       -122.5    394    -28351.6
   u_subdivide                                                         -120.1     95     -3952.1
   u_ingest                                                            -113.0    106     -4333.0
   u_regs                                                                -1.4      1        -1.4

   pair                                                       slack launch access  cells  wire setup u-crpr capture  skew
   u_repair.read_vc -> u_repair.product                      -123.5  368.6   66.1  974.7   5.1  24.5    2.2   317.8  50.8
   u_divide_snap.stage_weight -> u_divide_snap.stage_remainder -122.5 374.8   69.4  947.7  10.7  18.6   14.9   313.5  61.2
   u_subdivide.l4_sum_w -> u_subdivide.write_values          -120.1  371.7   88.5  934.6  15.1  17.8   14.9   322.4  49.3
   u_ingest.a_offset_y -> u_ingest.b_partial_y_low           -113.0  383.9   75.5  929.4  10.7  23.7    7.5   317.9  66.0
   u_ingest.a_multiplier -> u_ingest.b_partial_y_high        -107.8  385.8   65.2  928.7   7.5  30.8    7.5   317.6  68.2
   u_divide_snap.stage_remainder -> u_divide_snap.stage_remainder -104.7 364.9 76.6 939.8  13.9  17.6    2.9   311.0  53.9

Cell delay is the cause. Every worst path is 900 to 975 ps of adders and multiplexers in 24 to 35 stages, against
5 to 16 ps of wire: the multiplier of repair's orientation test, the divider stages, L4's sums in subdivide and
the partial products of ingest. These are the stages that the specification's timing budget names as binding.
No path involves an SRAM.

The skew column is the launch clock's late arrival less the capture clock's early one. It is about 50 ps on every
path, of which 33 ps are the 5% derates, late and early, on the 350 ps tree. The timer gives back the pessimism
of the common part of the tree, between 20 and 33 ps on these paths (35 ps of uncertainty less the u-crpr
column), so the tree costs each path 18 to 40 ps net.

Release 1.2's RTL and flow at 1 GHz
-----------------------------------

Synthesis at 1,000 ps gave 53,827 cells against 51,309 at 1,176 ps, and the flow's repairs closed the rest. No
end fails after placement, where the worst slack is +21.1 ps on estimated wires with ideal clocks, and none on
the routed database:

.. code-block:: text

   signoff run signoff/cfl_1g.toml --only slack,clocks -D results=build/b12_1g
   PASS  slack        36 of 36 items passed, 526 s
   PASS  clocks       16 of 16 items passed, 1178 s
   figures: period_ns=1 setup_slack_ns=0.036904 hold_slack_ns=0.011624

The same pairs of groups are now the nearest ends, 223 of them under 60 ps:

.. code-block:: text

   pair                                                       slack launch access  cells  wire setup u-crpr capture  skew
   u_repair.product -> u_repair.update_crossing                36.9  365.5   88.6  804.6   2.2  22.6   -3.5   317.0  48.5
   u_repair.read_vc -> u_repair.product                        37.3  364.4   70.1  797.3  17.6  19.1    9.4   315.1  49.3
   u_ingest.a_multiplier -> u_ingest.b_partial_x_high          38.3  366.8   71.6  814.3   6.4  16.5    3.1   317.0  49.8
   u_divide_snap.stage_weight -> u_divide_snap.stage_remainder 40.4  362.4   68.3  799.4   6.0  17.2   15.2   308.9  53.5
   u_divide_snap.stage_remainder -> u_divide_snap.stage_remainder 44.7 362.5 72.0  796.3   8.1  23.3    4.4   311.2  51.2

On the path that release 1.2 failed by most, cell delay fell from 974.7 to 797.3 ps, with the LVT share of its
stages from 15 of 28 to 10 of 26. The skew stayed at about 50 ps. So the one fix that the breakdown asks for is
synthesis and repair at the grade's period, which the flow now takes from ``CORE_PERIOD``. No RTL change is
needed, and none was made: the function, the ports' cycles and the testbench stay release 1.2's.

Global routing of b12_1g left one M6 edge a track over the adjusted capacity, at the pin face of the south-east
stack SRAM, so review row C3 was not met. route-7 takes that up.

Clock spread and hold buffers
-----------------------------

``scripts/clock_spread.tcl`` gives the late clock arrival at SS of each group of registers, and
``scripts/hold_cause.tcl`` the hold buffers whose end would meet hold at FF if its clock skew were zero, by the
kind of launching and capturing register. On b12_1g:

.. code-block:: text

   group                                                  pins gates     min    mean     max  spread from free
   spread: clk_core SRAMs                                    6     0   349.0   353.4   357.6     8.6    -11.4
   spread: clk_core behind u_context_rf.g_context.u_gate   1512     6   358.5   372.9   382.7    24.2     +8.1
   spread: clk_core behind u_divide_snap.g_stage_gate.u_gate   1392     9   355.9   362.4   370.6    14.7     -2.5
   spread: clk_core behind u_repair.g_window.u_gate       1506     6   359.1   366.9   374.4    15.3     +2.0
   spread: clk_core behind u_subdivide.g_load.u_gate       486     6   358.9   376.6   388.9    30.0    +11.7
   spread: clk_core free                                  3738     0   357.1   364.9   372.2    15.1     +0.0

   launch -> capture               buffers for skew     ends
   hold_cause: free -> gated           399       29      402
   hold_cause: gated -> free           356       17      281
   hold_cause: gated -> gated         2731      194     2328
   hold_cause: port -> free            579      571      326
   hold_cause: 1079 of 5127 buffers sit on ends that would meet hold without their skew, 46 of them between free and gated registers

Every group's mean lies within 12 ps of the free registers'. Of 5,127 hold buffers, 46 stand for skew between
free and gated registers (85 of 6,215 on release 1.2's layout). Most buffers, 2,731, sit between gated registers
on paths that miss hold with no skew at all: the stage registers that the clock gates of release 1.2 took the
load multiplexer away from now copy their neighbours flop to flop. Their buffers are far from any setup limit.
The 571 buffers on inputs stand for the derates on the capturing register's clock against the neighbours' mean.
So the gap between gated and free leaves is not what the hold repair pays for, and the tree is kept as it is.
