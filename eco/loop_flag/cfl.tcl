# STATUS[11], LOOP REMOVED
# Sticky like the other flags, and cleared by writing 1 to it. The clear strobe is a clk_cfg flop, the flag a
# clk_core flop, each named after its register in the changed RTL's netlist. Nets of the base:
#   _019295_           write to STATUS with byte 1 (write_status)
#   {_063596_ B}       loop_removed inverted (the flop's QN), as the loop counter takes it across the die
#   {_063811_ A2}      cfg_phase, as the snapshot's bit 11 mux takes it behind the timing repair's inverter
#   _019388_           low when the read address is STATUS
# The base has loop_removed only as the flop's QN, so the patch inverts it next to the flag.

# clear strobe: write_status and wdata_q[11], held low through the cfg reset
gate status_write_n nand2 {A _019295_ B {u_clock_reset.u_cfg_reset_sync.reset$_DFF_P_ QN} Y status_write_n}
gate loop_clear_next nor2 {A status_write_n B {u_regs.wdata_q[11]$_DFF_P_ QN} Y loop_clear_next}
flop {u_regs.flag_clear[3]$_DFF_P_} clk_cfg {D loop_clear_next QN loop_clear_n}

# flag: kept unless cleared in the first clk_core cycle of the strobe, set by a removed loop, low in the cfg reset
gate loop_drop oai21 {A1 loop_clear_n A2 {u_clock_reset.cfg_phase$_DFF_P_ QN}
  B {u_clock_reset.u_cfg_reset_sync.reset$_DFF_P_ QN} Y loop_drop}
gate loop_keep inv {A loop_drop Y loop_keep}
gate loop_flag inv {A loop_flag_n Y loop_flag}
gate loop_removed inv {A {_063596_ B} Y loop_removed}
gate loop_flag_next ao22 {A1 loop_flag A2 loop_keep B1 loop_removed
  B2 {u_clock_reset.u_cfg_reset_sync.reset$_DFF_P_ QN} Y loop_flag_next}
flop {u_regs.flag[3]$_DFF_P_} clk_core {D loop_flag_next QN loop_flag_n}

# read value: bit 11 of the snapshot also takes the flag at a STATUS read
gate loop_read nor2 {A _019388_ B loop_flag_n Y loop_read}
gate snapshot_11_next ao22 {A1 loop_read A2 {_063811_ A2} B1 {u_regs.read_snapshot[11]$_DFFE_PP_ D}
  B2 {u_regs.read_snapshot[11]$_DFFE_PP_ D} Y snapshot_11_next}
move_d {u_regs.read_snapshot[11]$_DFFE_PP_} snapshot_11_next

# ID 0x0CF10102
# At an ID read in the snapshot's cfg_phase cycle, bit 1 of the snapshot is set and bit 0 cleared. Nets of the
# base:
#   _019390_           low when the read address is ID
gate id_read nor2 {A _019390_ B {u_clock_reset.cfg_phase$_DFF_P_ QN} Y id_read}
gate snapshot_1_next ao22 {A1 id_read A2 id_read B1 {u_regs.read_snapshot[1]$_DFFE_PP_ D}
  B2 {u_regs.read_snapshot[1]$_DFFE_PP_ D} Y snapshot_1_next}
move_d {u_regs.read_snapshot[1]$_DFFE_PP_} snapshot_1_next
gate snapshot_0_next_n oai21 {A1 _019390_ A2 {u_clock_reset.cfg_phase$_DFF_P_ QN}
  B {u_regs.read_snapshot[0]$_DFFE_PP_ D} Y snapshot_0_next_n}
gate snapshot_0_next inv {A snapshot_0_next_n Y snapshot_0_next}
move_d {u_regs.read_snapshot[0]$_DFFE_PP_} snapshot_0_next
