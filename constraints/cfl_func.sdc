source /opt/signoff/sdc.tcl

# CLOCKS
# The period in ps comes from the speed grade: 1000 for 1 GHz, 1176 for 850 MHz.
create_clock -name clk_core -period $::env(CORE_PERIOD) [get_ports clk_core]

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

# SCAN ENABLE
# Functional mode holds the scan enable low, which also closes the clock gates' test enable. Capture and shift
# paths are timed in mode shift.
set_case_analysis 0 [get_ports scan_en]

# DRIVERS AND LOADS
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 4 [all_outputs]

# CLK_CORE PORTS
set core_outside [at_mean_arrival clk_core]

# segments
set_input_delay {*}$core_outside -max 470 [get_ports {seg_valid seg_data[*]}]
set_input_delay {*}$core_outside -min 0 [get_ports {seg_valid seg_data[*]}]
set_output_delay {*}$core_outside -max 470 [get_ports {seg_ready seg_slot_ready[*]}]
set_output_delay {*}$core_outside -min 0 [get_ports {seg_ready seg_slot_ready[*]}]

# vertices
set_input_delay {*}$core_outside -max 590 [get_ports vtx_ready]
set_input_delay {*}$core_outside -min 0 [get_ports vtx_ready]
set_output_delay {*}$core_outside -max 590 [get_ports {vtx_valid vtx_data[*]}]
set_output_delay {*}$core_outside -min 0 [get_ports {vtx_valid vtx_data[*]}]

# clock phase
set_input_delay {*}$core_outside -max 590 [get_ports cfg_sync]
set_input_delay {*}$core_outside -min 0 [get_ports cfg_sync]

# scan chains 0 to 6, quiet in this mode
set core_scan_in [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}]
set core_scan_out [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]
set_input_delay {*}$core_outside -max 470 $core_scan_in
set_input_delay {*}$core_outside -min 0 $core_scan_in
set_output_delay {*}$core_outside -max 470 $core_scan_out
set_output_delay {*}$core_outside -min 0 $core_scan_out

# CLK_CFG PORTS
set cfg_outside [at_mean_arrival clk_cfg]

# register port
set axi_inputs [get_ports {s_axi_awvalid s_axi_awaddr[*] s_axi_wvalid s_axi_wdata[*] s_axi_wstrb[*]
  s_axi_bready s_axi_arvalid s_axi_araddr[*] s_axi_rready}]
set axi_outputs [get_ports {s_axi_awready s_axi_wready s_axi_bvalid s_axi_bresp[*] s_axi_arready
  s_axi_rvalid s_axi_rdata[*] s_axi_rresp[*]}]
set_input_delay {*}$cfg_outside -max 1290 $axi_inputs
set_input_delay {*}$cfg_outside -min 0 $axi_inputs
set_output_delay {*}$cfg_outside -max 1290 $axi_outputs
set_output_delay {*}$cfg_outside -min 0 $axi_outputs

# scan chain 7, quiet in this mode
set_input_delay {*}$cfg_outside -max 940 [get_ports {scan_in[7]}]
set_input_delay {*}$cfg_outside -min 0 [get_ports {scan_in[7]}]
set_output_delay {*}$cfg_outside -max 940 [get_ports {scan_out[7]}]
set_output_delay {*}$cfg_outside -min 0 [get_ports {scan_out[7]}]

# RESETS
set resets [get_ports {rst_core_n rst_cfg_n}]

# Both resets are asynchronous and read only by the first stages of their synchronizers. A bound keeps the
# wire from the pin short, and there is no hold relation to time.
set_max_delay 600 -ignore_clock_latency -from $resets
set_false_path -hold -from $resets
