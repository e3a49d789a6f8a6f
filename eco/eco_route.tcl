set ::clock_tree_built 1
source $::env(SCRIPTS_DIR)/load.tcl
source $::env(ECO_SCRIPTS_DIR)/eco_common.tcl
load_eco_corners e2_repair
set_thread_count $::env(NUM_CORES)
set start [start_cell_names]

# ROUTING OF THE NEW AND CHANGED NETS
# The new nets and the existing nets that gained or lost a pin have no wires. Global routing gives them guides,
# and detailed routing routes them among the wires that stay.
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
  -clock $::env(MIN_CLK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set_global_routing_layer_adjustment $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) $::env(ROUTING_LAYER_ADJUSTMENT)
set unrouted {}
foreach net [[ord::get_db_block] getNets] {
  if {[$net getWire] eq "NULL" && ![$net isSpecial] && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
    lappend unrouted [$net getName]
  }
}
puts "nets without wires: [llength $unrouted]"
global_route -start_incremental
global_route -end_incremental -verbose
detailed_route -output_drc $::env(ECO_REPORTS_DIR)/e3_route_drc.rpt -bottom_routing_layer $::env(MIN_ROUTING_LAYER) \
  -top_routing_layer $::env(MAX_ROUTING_LAYER) -verbose 1

# FILL
filler_placement $::env(FILL_CELLS)
check_placement -verbose
global_connect

# CHECKS
drt::check_drc -output_file $::env(ECO_REPORTS_DIR)/e3_drc.rpt

# TIMING ON EXTRACTED WIRES
extract_parasitics -for_timing -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
foreach clock {clk_core clk_cfg} {
  puts [format "ECO %s mean register arrival %.1f ps at SS" $clock [mean_clock_arrival $clock slow]]
}
report_worst_slack -max
report_worst_slack -min
report_tns
report_checks -path_delay max -group_path_count 1 -format end
report_checks -path_delay min -group_path_count 1 -format end
set is_new [new_cell_names $start]
set through [get_cells [lmap name [dict keys $is_new] { string map {\\ {}} $name }]]
report_checks -path_delay max -through [get_pins -of_objects $through] -group_path_count 5 -format full_clock_expanded \
  > $::env(ECO_REPORTS_DIR)/e3_new_logic_setup.txt
report_checks -path_delay min -through [get_pins -of_objects $through] -group_path_count 5 -format full_clock_expanded \
  > $::env(ECO_REPORTS_DIR)/e3_new_logic_hold.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators
report_design_area

save_eco_checkpoint e3_route
write_def $::env(ECO_RESULTS_DIR)/final.def
write_verilog $::env(ECO_RESULTS_DIR)/final.v
