set ::clock_tree_built 1
source $::env(SCRIPTS_DIR)/load.tcl
load_checkpoint_corners 9_2_scan_order
set_dont_use $::env(DONT_USE_CELLS)
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
  -clock $::env(MIN_CLK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
estimate_clock_wires

# TIMING REPAIR
# Setup and hold at SS and FF together. The hold margin covers the wires to come.
estimate_parasitics -placement
repair_timing -setup
# The kit's hold buffers stay on the don't-use list for every other repair and are freed for hold repair alone.
# One gives about twice the delay of a fast buffer of the same area.
unset_dont_use $::env(HOLD_CELLS)
repair_timing -hold -hold_margin $::env(HOLD_MARGIN)
set_dont_use $::env(HOLD_CELLS)
detailed_placement
check_placement -verbose
global_connect

# REPORTS
estimate_parasitics -placement
foreach clock {clk_core clk_cfg} {
  puts [format "CTS %s mean register arrival %.1f ps at SS" $clock [mean_clock_arrival $clock slow]]
}
report_worst_slack -max
report_worst_slack -min
report_tns
report_checks -path_delay max -group_path_count 1 -format end
report_checks -path_delay min -group_path_count 1 -format end
report_design_area

save_checkpoint 9_3_cts_repair
