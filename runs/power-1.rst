power-1: where release 1.1's power goes
=======================================

We broke release 1.1's power down before any change for release 1.2, on its own signed-off layout (the routed
database of signoff-11, commit ``cb2ceb0``), with the power that its sign-off run computed: the sustained
workload's activity from the routed netlist's simulation, TT, the locked ``[power]`` settings. The SRAMs are
counted by the specification's estimate (``macro_power_mw``), so every figure here that includes them is an
estimate, and the job covers only the rest, the logic power.

.. code-block:: text

   power_mw 62.254   macro_power_mw 41.264   logic power 20.989 mW
   clock_power_mw 4.457   sequential_power_mw 11.196   combinational_power_mw 5.336   leakage_power_mw 0.914

``scripts/power_breakdown.py`` groups the instances of the power check's table (``power/instances.tsv``) by
their cells, names and connections in the routed netlist. A flop counts as gated when its clock pin traces back
through buffers to a clock gate. A gate or buffer of the data path goes to the unit of the first registers that
its output reaches. ``make clock_buildup`` reads the mean SS arrival along the tree.

.. code-block:: text

   python3 scripts/power_breakdown.py build/signoff/cfl_eco/power/instances.tsv build/cfl_eco/final.v \
     build/signoff/cfl_eco/activity/activity.tcl

By group
--------

.. list-table::
   :header-rows: 1

   * - Group
     - Cells
     - Power (mW)
     - Share of logic power
   * - clock tree leaf buffers
     - 878
     - 3.803
     - 18.1%
   * - clock tree trunk buffers
     - 107
     - 0.626
     - 3.0%
   * - root delay buffers and the divider's buffers
     - 6
     - 0.013
     - 0.1%
   * - clock gates
     - 18
     - 0.014
     - 0.1%
   * - flops, repair, ungated
     - 2,313
     - 2.513
     - 12.0%
   * - flops, subdivide, ungated
     - 1,704
     - 2.315
     - 11.0%
   * - flops, ingest, ungated
     - 2,140
     - 2.251
     - 10.7%
   * - flops, divide and snap, ungated
     - 1,456
     - 1.842
     - 8.8%
   * - flops, register file, ungated (read ports)
     - 476
     - 0.821
     - 3.9%
   * - flops, ring, ungated
     - 702
     - 0.760
     - 3.6%
   * - flops, register file contexts, gated
     - 1,512
     - 0.385
     - 1.8%
   * - flops, registers unit, ungated
     - 262
     - 0.213
     - 1.0%
   * - flops, stack and clock and reset, ungated
     - 57
     - 0.072
     - 0.3%
   * - flops, ingest pending records, gated
     - 2,010
     - 0.023
     - 0.1%
   * - logic, subdivide
     - 6,290
     - 1.313
     - 6.3%
   * - logic, register file read multiplexers
     - 3,683
     - 1.133
     - 5.4%
   * - logic, divide and snap
     - 9,580
     - 1.049
     - 5.0%
   * - logic, repair
     - 11,346
     - 0.809
     - 3.9%
   * - logic reaching no register (ports, clock gate enables)
     - 757
     - 0.525
     - 2.5%
   * - logic, ring, stack, registers, ingest
     - 10,122
     - 0.288
     - 1.4%
   * - hold buffers
     - 3,747
     - 0.209
     - 1.0%
   * - port buffers
     - 339
     - 0.008
     - 0.0%
   * - scan enable and scan output buffers
     - 742
     - 0.002
     - 0.0%
   * - SLVT cells, of all the above
     - 6,765
     - 0.868 (leakage 0.064)
     - 4.1%

What the groups show
--------------------

- Flops take 11.2 mW, and 10.6 mW of it is in the 10,600 flops that are clocked in every cycle, at about
  1.0 uW each, almost all internal power of the clock pin. Most of them change in few cycles: in every unit
  but the register file's read ports, the median flop toggles in under 1% of cycles. The 2,010 flops of the
  ingest's pending records, which sit behind clock gates, draw 0.023 mW together.
- The leaf buffers take 3.8 mW, 0.3 uW for each flop that they clock. A gate that is closed stops its leaves
  too.
- The insertion delay is built ahead of the leaves, where it costs little. At SS the root delay buffers' outputs
  are at 204 ps on average, the leaf buffers' inputs at 322 ps and the clock pins at 369 ps (late arrivals of
  ``make clock_buildup``). The six root and divider buffers draw 0.013 mW and the 107 trunk buffers 0.63 mW.
  Building the delay elsewhere would save nothing that matters.
- The 6,765 SLVT cells (11.2% of the placed cells) draw 0.87 mW, of which 0.064 mW is leakage. Their dynamic power would stay with LVT cells, so swapping them by
  slack would save well under 0.1 mW at TT.
- Hold buffers draw 0.21 mW. Route-5 measured 4,978 fewer of them as 0.16 mW less.
- The chain order by clock arrival (43.6 mm of chain wire against 25.0 mm by location) loads each flop's output
  with more wire. Those outputs toggle in few cycles of the workload, so in mode ``func`` the extra wire is a
  small part of the 0.5 to 1.3 mW of each unit's logic. It costs in mode ``shift``, which the power goal does
  not measure.

What can be recovered
---------------------

Each ungated group that holds its value in most cycles can go behind a clock gate through the RTL's clock gate
wrapper, enabled by the condition that loads it today, with the gates' test enable on ``scan_en`` so that the
flops stay in the scan chains. The estimate takes 1.0 uW a flop and 0.3 uW of leaf buffer, times the share of
cycles in which the gate is closed on the workload (the valid bits' activity in the same run).

.. list-table::
   :header-rows: 1

   * - Part
     - Flops
     - Gate open
     - Estimated saving (mW)
   * - repair: each context's window, start place, turn and size, one gate a context
     - 1,510
     - about 6% a context
     - 1.85
   * - ingest: pipeline stages a, b and c, a gate a stage
     - 1,250
     - 3%
     - 1.6
   * - divide and snap: the data of each divider stage, a gate a stage
     - 1,400
     - 50%
     - 0.9
   * - subdivide: each context's tolerance, depth limit and offsets, a gate a context
     - 480
     - under 1%
     - 0.6
   * - ingest: load registers
     - 330
     - 3%
     - 0.42
   * - ingest: skid record
     - 256
     - 3%
     - 0.33
   * - SLVT cells swapped to LVT where slack allows
     - 
     - 
     - under 0.1
   * - hold buffers, SRAM inputs
     - 
     - 
     - under 0.05
   * - sum
     - 5,226
     - 
     - about 5.7

The gating would bring the logic power from 20.99 mW to about 15.3 mW. The goal ``logic_power_mw`` in the
sign-off configuration is set at 17.5 mW (83% of release 1.1's figure), which keeps 2 mW of the estimate for
the gates' own trees and enable logic and for what the estimate leaves out. The SRAMs' share is the
specification's estimate and is not part of the job.

What was not done
-----------------

The groups come from names and connections, not from the power tool's own groups, and the logic of a unit is
the logic whose output first reaches that unit's registers. Power in mode ``shift`` was not computed.

What the gates gave
-------------------

Release 1.2's layout with the gates draws 14.21 mW of logic power on the same workload (signoff-12), 6.78 mW
less, where the estimate above gave 5.7 mW. The leaf buffers behind closed gates saved more than the 0.3 uW a
flop of the estimate: they fell from 3.80 to 2.53 mW. The run record signoff-12 and the README give the groups
side by side.
