metal-change-1: release 1.6 on the eight-context part's spare cells
===================================================================

The eight-context part takes ``STATUS[11]`` and ``ID`` 0x0CF10102 as a metal-only change of release 1.5. The
base is release 1.5's routed database as make rebuilds it from commit ``ba3f4fb`` in ``build/base``
(``13_final.odb``, md5 ``3e8e0c11``, the same as dry-run-1's), whose GDS, netlist and SPEF sums equal release
1.5's (``check_base``). The stage ran as ``make PART=cfl8 change`` at commit ``6145925`` on the gate-level patch
``eco/loop_flag/cfl8.tcl``: the dry run's eight gates and two flops, and four gates for the ``ID`` bits.

What the stage did
------------------

The 14 gates and flops took spares of clusters 1, 2 and 5 of the register slave's corner, each 0.3 to 13.9 um
from the place that its pins give it. The flops are the dry run's: ``spare_1_flop_1`` (``clk_cfg``) for
``u_regs.flag_clear[3]`` and ``spare_2_flop_0`` (``clk_core``) for ``u_regs.flag[3]``.

::

  spare_2_nor2 NOR2x1_ASAP7_75t_L for id_read (nor2), 1.4 um from its place
  spare_2_ao22_1 AO22x1_ASAP7_75t_L for snapshot_1_next (ao22), 5.5 um from its place
  spare_2_oai21 OAI21x1_ASAP7_75t_L for snapshot_0_next_n (oai21), 5.8 um from its place
  spare_2_inv_1 INVx1_ASAP7_75t_L for snapshot_0_next (inv), 3.1 um from its place
  spare_5_nor2 NOR2x1_ASAP7_75t_L for loop_read (nor2), 13.9 um from its place
  D inputs moved: 3 (read_snapshot[11], [1] and [0])
  nets routed again: 30
  other nets whose wires moved: 0
  lines in the router's DRC report of the whole layout: 0

.. list-table::
   :header-rows: 1

   * - Worst slack of the stage (ps)
     - Base
     - Change
   * - setup at SS
     - +21.84
     - +21.84
   * - hold at SS
     - +30.70
     - +30.70
   * - setup at FF
     - +373.71
     - +373.71
   * - hold at FF
     - +12.14
     - +12.14

The paths through the taken spares have at least +463.4 ps of setup at SS and +15.3 ps of hold at FF. The
longest new wire is ``loop_removed`` from the repair unit, about 60 um east, which the router took over the
south-west stack SRAM. Two runs of the stage gave the same DEF and netlist byte for byte.

Checks on the change
--------------------

- Spare check with the used spares (``final_checks``): 14 used, and left by function 155 AO22, 79 BUF, 156 flops,
  155 INV, 78 NAND2, 76 NOR2, 77 OAI21 and 79 XOR2. Without the three used clusters, a site lies up to 30.43 um
  from a complete cluster.
- Scan shift: 8 chains, 0 wrong. Scan capture with the name list: 9 patterns, 14,828 flops, 156 spares compared
  with their ties and 2 with their registers, 0 faults. Reset state: 23 of 23 control outputs known.
- ``change_case``: a filler moved by one site fails the stage, as it must.
- Layer-by-layer comparison with the base's GDS (``gds_compare``): no cell placement and no cell layout differs;
  shapes and vias differ on M1 to M6 and V1 to V5, in 12 drc windows (c1r0, c2r0, c3r0, c1r1 to c8r1, c3r2).
- Views: the LEF and the SDC equal release 1.5's byte for byte. Every port arc of both Liberty views moves by
  about 0.25 ps, because new wires run beside clock nets of the corner and their coupling moves the clock arrival
  at the port registers.

A trial sign-off of ``signoff/cfl8.toml`` on this layout (before the release run) passed every check it reached,
``frozen`` (11 of 11) and ``slack`` among them, and was stopped by the machine running out of memory while drc
seeds were probed beside it; the release run signoff-23 is the whole one.
