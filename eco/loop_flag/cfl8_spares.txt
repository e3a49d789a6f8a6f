spare_1_flop_1 u_regs.flag_clear[3]$_DFF_P_
spare_2_flop_0 u_regs.flag[3]$_DFF_P_
