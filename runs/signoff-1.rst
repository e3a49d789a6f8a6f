signoff-1: the first whole sign-off of the routed trial
=======================================================

The N = 8 netlist routed by the flow through its ECO stage and streamed to GDS, then judged by the whole
``signoff run signoff/cfl.toml`` at 6 jobs (37 minutes). The layout came from the stage scripts of commit
``be6895b`` before its last two changes, the port buffers and the names of the scan enable tree, which were
made in answer to this run. The SRAMs have a typical view only, so every path through them is an estimate.

Verdict: SIGNOFF FAIL. Most checks passed; the misses were these.

.. code-block:: text

   OPEN  equiv, rtl, structure, crossings, power, ir, gatesim (final netlist)
         yosys exited with 1: final.v:302916: ERROR: Cannot add cell `\scan_enable_0_1000' because a
         signal with the same name was already created
   OPEN  parasitics  767 of 78854 loaded nets have no or partial parasitics: scan_enable_0_1000, ...
   OPEN  clocks      port_skew/func/SS/clk_core: 0.19454 ns (at most 0.0588),
                     u_clock_reset.divider$_SDFF_PP1_/CLK at 0.1494, mean 0.3439; 1 of 347 port registers over
   OPEN  electrical  port_buffers: 224 ports meet logic with no buffer or pad between
   OPEN  record      runs/signoff.csv has no row for cfl
   FAIL  every check that passed under a pending row written before the layout existed

Causes and fixes
----------------

- The scan stitching gave each buffer of the scan enable tree and the net it drives one name. The database
  holds both, but a netlist can't, so every check that reads the final netlist stopped, and the extraction
  left those nets without parasitics. The buffers and nets now have names of their own.
- ``cfg_sync``'s port register was the ``clk_cfg`` divider flop. The tree puts that flop early, 190 ps before
  the mean, because ``clk_cfg``'s own registers are to see their clock at 420 ps, so it can't also be a port
  register. ``cfg_sync`` now has a port register of its own and the divider takes it a cycle later (RTL,
  interface specification, review finding L1).
- Ports met logic directly. Each switching port now gets a buffer at its pin at detailed placement.
- The pending list named checks that passed; it now holds only what fails.

Figures of this run
-------------------

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - setup slack, func, SS / TT / FF
     - +51.1 / +269.0 / +328.0 ps
   * - hold slack, func, SS / TT / FF
     - +11.9 / +8.4 / +2.7 ps
   * - mean register arrival at SS, ``clk_core`` / ``clk_cfg``
     - 343.9 / 403.5 ps
   * - clock slew at TT, worst
     - 33.1 ps (limit 60)
   * - cells (buffers and ties aside), placed cells
     - 58,832 / 74,484
   * - utilization of the core, routed
     - 58.0%
   * - router violations, DRC rules beyond a stock block's
     - 0 / 0 (63,134 stock markers, mostly the grid's stacked vias)
   * - coverage of lines and branches
     - 100% / 99.6%
   * - mutants caught, all / control
     - 29 of 30 / 20 of 20
   * - step rate of the sustained workload
     - 100%

The setup path that binds is repair's window loop, ``u_repair.read_vc`` to ``u_repair.product``. Hold is
tightest at FF on scan inputs next to the register file.

Not judged in this run, because the final netlist could not be read: equivalence, the structure and crossing
checks, gate-level simulation of the final netlist, power and static drop.
