eco-1: the vertex count register as an ECO on release 1.0's routed database
============================================================================

The ECO of release 1.1 ran in three stages on release 1.0's routed database (``13_final`` of run route-5),
rebuilt by the flow from the frozen RTL: ``e1_logic`` puts in the ECO logic, places it and joins the clock tree
and the scan chains, ``e2_repair`` repairs the new logic's timing, and ``e3_route`` routes the new and changed
nets and fills. The ECO notes give the plan. The three stages took under two minutes together at 8 threads.

What it touched
---------------

.. list-table::
   :header-rows: 1

   * - Item
     - Count
   * - cells added
     - 214: 209 of the ECO logic (35 scan flops, 174 gates and inverters), 4 buffers on the two new nets
       over their slew and capacitance limits, 1 hold buffer
   * - cells moved, removed, resized
     - 0, 0, 0 (sign-off ``frozen``); 15 of the new cells were resized by repair
   * - existing nets that gained or lost a pin
     - 72: the 34 old D nets, 16 register outputs (``awaddr_q``, ``araddr_q``, ``write_accept``, ``read_accept``,
       ``cfg_phase``, ``cfg_reset``), the two vertex port nets, 11 clock leaves, 6 scan enable nets and the 3 chain
       links where the new flops joined
   * - nets rerouted
     - 298 (sign-off ``frozen``): the 214 new nets, the 72 changed ones and 12 neighbours that the
       router moved
   * - clock leaves
     - eight error counter leaves (101, 103 to 107, 109, 110) took four count flops each, from 11 to 14 sinks to
       15 to 18; the vertex port leaves 542 and 545 went from 14 to 15 sinks; the ``clk_cfg`` leaf 4 from 23 to 24
   * - scan chains
     - chain 1 from 1,781 to 1,813 flops (the 32 count flops), chain 6 from 1,781 to 1,783 (the two port
       registers), chain 7 from 130 to 131 (``vertices_clear``)

The placement legalized the new cells into free sites with every start cell locked. 24 of them went over to
other rows, the farthest 6.5 um, since the register unit's rows were full nearby. Global routing rerouted 264
nets, and detailed routing went from 91 violations in its first pass to 0 in its fourth. The router's own DRC
check of the whole layout found 0 violations, and the sign-off's routing check found no open or short.

.. image:: ../doc/eco-region.png
   :width: 600

The picture shows the register unit's corner (0 to 64 um by 0 to 44 um) with the ECO's cells in red and the
start cells in grey; the SRAM is on the right. 207 of the 214 new cells lie in it, most in a free patch east of
the register unit. The other seven are the two port registers, their gate and the buffers of the long net from
the vertex port.

Timing through the new logic
----------------------------

The worst paths through the new logic at SS, on the router's extraction at the end of ``e3_route``:

.. code-block:: text

   Startpoint: u_regs.vertices[1]$_DFF_P_          Endpoint: u_regs.vertices[31]$_DFF_P_   119.57   slack (MET)
   Startpoint: u_regs.vertices[1]$_DFF_P_          Endpoint: u_regs.vertices[30]$_DFF_P_   125.37   slack (MET)
   Startpoint: u_regs.vertices[30]$_DFF_P_         Endpoint: u_regs.vertices[11]$_DFF_P_     6.98   hold (MET)
   Startpoint: u_regs.vertices[29]$_DFF_P_         Endpoint: u_regs.vertices[20]$_DFF_P_     8.01   hold (MET)
   Startpoint: u_regs.read_snapshot[3]$_DFFE_PP_   Endpoint: u_regs.vertices[18]$_DFF_P_    10.22   hold (MET)

The hold paths are scan shift paths between count flops on different leaves. ``make eco_slack`` compares the
slack of the 168 D inputs that the ECO changed, or whose clock leaf gained a sink, on release 1.0's database and
on the ECO's:

.. code-block:: text

   eco_slack: 168 endpoints; least setup 109.8 ps, least hold 11.9 ps after the ECO
   eco_slack: largest setup loss 417.3 ps (u_regs.read_snapshot[31]$_DFFE_PP_), largest hold loss 4.5 ps (u_subdivide.l2_at_limit$_DFF_P_)

``read_snapshot[31]`` held only its own value before, since no register had bit 31, and now takes the count's top
bit through the adder. ``l2_at_limit`` hangs on leaf 105, whose four new sinks clock it later. The mean
``clk_cfg`` arrival rose by about 2 ps: the new wires beside the divider's output add coupling, and its
clock-to-output grew by 0.8 ps.

What failed on the way
----------------------

- The first placement put the count's low bit 114 um from the register unit, pulled by the transfer gate at the
  vertex port through the mean of its neighbours. Cells that reach only new cells now take the median of their
  neighbours.
- The first ECO logic took ``vtx_valid`` at its register's inverted output through a new inverter, which left the
  port register with no fixed neighbour, and it went to the register unit. ``vtx_valid`` is now taken at the input
  of its output buffer.
- The review found that the count took ``vtx_ready`` through a gate into 32 flops (finding E4). The port's valid
  and ready are now registered first, and the count is one edge later.
- Hold at ``vertex_ready_q`` missed by 14.7 ps at FF, because the flop takes the ``vtx_ready`` buffer's net
  directly and that net was held. Hold repair may now buffer a changed existing net ahead of its new load, and one
  hold buffer mended it.
- The ``vtx_ready`` port buffer is a hold buffer (``HB2xp67``), which the stage first refused as a port buffer.
- The first routed ECO hung each count flop on the nearest leaf with room under the cluster size of 24. Leaves 107
  and 110 took 11 and 13 new sinks and reached 24, their old sinks came later, and the sign-off's hold slack at FF
  fell from +10.2 to +5.6 ps (``scan_in[1]`` to ``u_regs.counter[1][12]``, on leaf 110) while the clock slew rose
  from 29.9 to 37.2 ps. A leaf now takes at most four new flops (``ECO_LEAF_SINKS``).
- The floorplan check traces the chains through buffers, and on a routed design (release 1.0's too) the chains
  run through repaired logic, so it stops. It stays a check of the placed design, and the ECO's chains are
  flushed by the scan shift simulation.
