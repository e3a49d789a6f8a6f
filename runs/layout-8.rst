layout-8: the eight-context part to GDS, and its late gated branches
===================================================================

Three layouts of the eight-context part from the placement of place-8, each through detailed routing, the ECO
stage, fill and the views (``make PART=cfl8 views``, 8 threads), and each judged by a whole sign-off run of
``signoff/cfl8.toml`` and the part's project checks. The SRAMs have a typical view only, so timing through them,
power and drop are estimates.

layout-8-1: the six-context part's flow unchanged
-------------------------------------------------

Commit ``956dd3e``. Detailed routing ended with no violation, and the ECO stage added 1,318 hold buffers. The
sign-off run (signoff-17) passed every check but ``record``, which had no row for the part yet: setup +38.1 ps at
SS, hold +10.4 ps at FF, drop 0.544%, logic power 14.61 mW. Two project checks failed:

.. code-block:: text

   FAULT clk_core behind u_context_rf.g_context.u_gate: mean 382.0 ps lies 16.1 ps from the free registers' 365.8 ps, over 15 ps
   FAULT clk_core behind u_subdivide.g_load.u_gate: mean 381.8 ps lies 16.0 ps from the free registers' 365.8 ps, over 15 ps
   hold_cause: 1353 of 6400 buffers sit on ends that would meet hold without their skew, 119 of them between free and gated registers
   FAULT 119 buffers stand for skew between free and gated registers, over 100

At the tree, on estimated wires, the same branches had been 1 to 17 ps early against the free registers. Routed,
the free registers' tree came out 46.7 ps faster than its estimate, the branch of context 1 only 16.7 ps
faster: the estimate overrates the long trunks that the free registers hang on against the short wires behind a
gate. The branches sit on ICGx1 gates, each driving 81 or 252 flops through three levels of buffers, and
context 5's branch was 27 ps late.

layout-8-2: gates resized on routed wires
-----------------------------------------

Commit ``f0773bd``. The ECO stage reads each gate's branch on extracted wires, before its root tuning and hold
repair, and gives a gate whose branch lies more than 5 ps after the free registers the ICG size (x1 to x4) that
brings it nearest them. 37 gates were resized. Its sign-off run (signoff-18, with ``--record``) passed.

.. code-block:: text

   spread: clk_core behind u_context_rf.g_context.u_gate   2016     8   356.3   371.9   394.1    37.9     +2.3
   spread: clk_core behind u_subdivide.g_load.u_gate       648     8   365.7   379.4   389.3    23.7     +9.8
   hold_cause: 1476 of 6257 buffers sit on ends that would meet hold without their skew, 123 of them between free and gated registers

The means passed, but the branches of contexts 0, 5 and 7 and of four load gates stayed 11 to 18 ps late with
the largest gate, and the skew inside the groups kept the hold buffers over the bound.

layout-8-3: the first levels of a late branch resized too
---------------------------------------------------------

Commit ``a763d40``. Where a gate's new size leaves its branch over the limit, the buffers of the branch's first
three levels are tried at every size of the tree's buffers, one at a time, until it is within. Its sign-off
run is signoff-19.

.. code-block:: text

   GATE u_context_rf.g_context[5].u_gate.u_cell: ICGx1_ASAP7_75t_L to ICGx3_ASAP7_75t_L and 2 buffers resized, branch mean +27.2 to +3.3 ps from the free registers' 323.7 ps
   spread: clk_core behind u_context_rf.g_context.u_gate   2016     8   358.5   370.1   381.3    22.8     -1.5
   spread: clk_core behind u_subdivide.g_load.u_gate       648     8   359.9   372.8   385.4    25.6     +1.2
   hold_cause: 1383 of 6365 buffers sit on ends that would meet hold without their skew, 100 of them between free and gated registers
   PASS hold_cause

.. list-table::
   :header-rows: 1

   * - Layout
     - RF gates' mean
     - Load gates' mean
     - Latest register (ps)
     - Buffers for free/gated skew
     - Hold buffers
     - Setup SS / hold FF (ps)
   * - layout-8-1
     - +16.1
     - +16.0
     - 401.6
     - 119
     - 6,400
     - +38.1 / +10.4
   * - layout-8-2
     - +2.3
     - +9.8
     - 394.1
     - 123
     - 6,257
     - +38.1 / +11.6
   * - layout-8-3
     - -1.5
     - +1.2
     - 385.4
     - 100
     - 6,365
     - see signoff-19

The group means and latest registers are late arrivals at SS with the sign-off's derates, from ``make PART=cfl8
check_clock_spread``; the other figures are from the sign-off runs and ``check_hold_cause``. Layout-8-3 meets the
hold-cause bound of 100 exactly, with no margin. The six-context part's ECO stage, where the limit is not set,
gives the same database as before, and its views stay release 1.3's byte for byte.
