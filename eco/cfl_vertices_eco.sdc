# CLOCKS
# The ECO logic is synthesized alone, and its paths are timed again in the routed block.
create_clock -name clk_core -period 1176 [get_ports clk_core]
create_clock -name clk_cfg -period 2352 [get_ports clk_cfg]
set_input_delay 400 -clock clk_core [get_ports {vtx_* cfg_reset_n cfg_phase_n read_snapshot_d*}]
set_input_delay 400 -clock clk_cfg [get_ports {write_accept_n read_accept_n awaddr_q_n* araddr_q_n* rresp_d bresp_d}]
set_output_delay 300 -clock clk_core [get_ports read_snapshot_eco*]
set_output_delay 300 -clock clk_cfg [get_ports {rresp_eco bresp_eco}]
