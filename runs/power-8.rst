power-8: logic power of both parts at 850 MHz, and what the clock gates save
============================================================================

Both parts' power at 850 MHz on the sustained workload at TT, from the release run signoff-20 (``signoff/cfl.toml``
for the six-context part, ``signoff/cfl8.toml`` for the eight-context part), broken down by
``scripts/power_breakdown.py`` over each run's ``power/instances.tsv``, its routed netlist and its activity:

.. code-block:: text

   python3 scripts/power_breakdown.py build/signoff/cfl8/power/instances.tsv build/cfl8/final.v \
     build/signoff/cfl8/activity/activity.tcl 850e6

The SRAMs are counted by the specification's 6 mW each and their typical views, so every figure here is an
estimate.

.. list-table::
   :header-rows: 1

   * - Figure (mW)
     - Six-context part
     - Eight-context part
   * - total
     - 55.45
     - 68.13
   * - SRAMs
     - 41.27
     - 53.53
   * - logic (goal at most 17.5)
     - 14.19
     - 14.60
   * - clock tree leaf buffers
     - 2.35 (665 cells)
     - 2.64 (954 cells)
   * - flops behind clock gates
     - 1.54 (8,762 flops)
     - 1.57 (10,600 flops)
   * - free flops
     - 4.95 (3,870 flops)
     - 5.14 (4,072 flops)
   * - clock gates
     - 0.03 (44 gates)
     - 0.04 (54 gates)

The eight-context part draws 0.42 mW more logic power for 1,838 more gated flops, 202 more free flops and
289 more leaf buffers. Its added context flops sit behind their gates and change in few cycles, so most of the
growth is in the SRAMs' fixed estimate.

What the gates save
-------------------

No run builds the design without its gates, so the saving is estimated from the free flops that change least. The
262 free flops of the register unit change in almost no cycle (median 0 toggles a cycle) and draw 0.212 mW,
0.81 uW each, all of it clock power. A gated flop clocked in every cycle would draw at least that.

.. list-table::
   :header-rows: 1

   * - Figure
     - Six-context part
     - Eight-context part
   * - gated flops, clocked in every cycle at 0.81 uW each
     - 7.09 mW
     - 8.58 mW
   * - gated flops as built, and their gates
     - 1.57 mW
     - 1.62 mW
   * - saving by the gates
     - about 5.5 mW
     - about 7.0 mW

The estimate leaves out the leaf buffers behind each gate, which a closed gate also stops, so the saving is
larger than shown. The six-context part's figure agrees with the 5.7 mW that the power record power-1 foresaw
for release 1.2's gating.
