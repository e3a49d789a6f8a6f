source /opt/signoff/sdc.tcl

# CLOCKS
create_clock -name clk_core -period 10000 [get_ports clk_core]

# The divider flop drives clk_cfg through a kit buffer. The divided clock is defined on that buffer's output,
# because the tree builder fails on a generated clock at a flop's own output.
create_generated_clock -name clk_cfg -source [get_ports clk_core] -divide_by 2 \
  [get_pins -hierarchical *u_cfg_clock_buffer/Y]

set_clock_uncertainty -setup 35 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

if {[info exists clock_tree_built] && $clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# DERATES
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The SRAMs have a typical view only, so they carry twice the derate of the cells.
set srams [get_lib_cells {*/fakeram7_64x256 */fakeram_256x64}]
set_timing_derate -early 0.90 -cell_delay $srams
set_timing_derate -late 1.10 -cell_delay $srams

# DRIVERS AND LOADS
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 4 [all_outputs]

# CLK_CORE PORTS
# Every port is timed at 40% of its clock's shift period.
set core_outside [at_mean_arrival clk_core]

# scan enable
# The enable is left free, so this mode times the shift paths through the chain inputs and the capture paths
# through the data inputs, both at the shift clock, as well as the enable's own tree to every scan flop and
# clock gate. The tester changes it with the same budget as the other ports.
set_input_delay {*}$core_outside -max 4000 [get_ports scan_en]
set_input_delay {*}$core_outside -min 0 [get_ports scan_en]

# scan chains 0 to 6
set core_scan_in [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}]
set core_scan_out [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]
set_input_delay {*}$core_outside -max 4000 $core_scan_in
set_input_delay {*}$core_outside -min 0 $core_scan_in
set_output_delay {*}$core_outside -max 4000 $core_scan_out
set_output_delay {*}$core_outside -min 0 $core_scan_out

# segments, vertices and clock phase
set core_inputs [get_ports {seg_valid seg_data[*] vtx_ready cfg_sync}]
set core_outputs [get_ports {seg_ready seg_slot_ready[*] vtx_valid vtx_data[*]}]
set_input_delay {*}$core_outside -max 4000 $core_inputs
set_input_delay {*}$core_outside -min 0 $core_inputs
set_output_delay {*}$core_outside -max 4000 $core_outputs
set_output_delay {*}$core_outside -min 0 $core_outputs

# CLK_CFG PORTS
set cfg_outside [at_mean_arrival clk_cfg]

# scan chain 7
# The tester strobes every scan output once in each shift cycle of clk_core, chain 7's too. Timed against clk_cfg,
# the path from scan_en through chain 7's output gate would get only one clk_core period for two budgets of
# clk_cfg.
set_input_delay {*}$cfg_outside -max 8000 [get_ports {scan_in[7]}]
set_input_delay {*}$cfg_outside -min 0 [get_ports {scan_in[7]}]
set_output_delay {*}$core_outside -max 4000 [get_ports {scan_out[7]}]
set_output_delay {*}$core_outside -min 0 [get_ports {scan_out[7]}]

# register port
set axi_inputs [get_ports {s_axi_awvalid s_axi_awaddr[*] s_axi_wvalid s_axi_wdata[*] s_axi_wstrb[*]
  s_axi_bready s_axi_arvalid s_axi_araddr[*] s_axi_rready}]
set axi_outputs [get_ports {s_axi_awready s_axi_wready s_axi_bvalid s_axi_bresp[*] s_axi_arready
  s_axi_rvalid s_axi_rdata[*] s_axi_rresp[*]}]
set_input_delay {*}$cfg_outside -max 8000 $axi_inputs
set_input_delay {*}$cfg_outside -min 0 $axi_inputs
set_output_delay {*}$cfg_outside -max 8000 $axi_outputs
set_output_delay {*}$cfg_outside -min 0 $axi_outputs

# RESETS
set resets [get_ports {rst_core_n rst_cfg_n}]

# Both resets are asynchronous and read only by the first stages of their synchronizers. A bound keeps the
# wire from the pin short, and there is no hold relation to time.
set_max_delay 600 -ignore_clock_latency -from $resets
set_false_path -hold -from $resets
