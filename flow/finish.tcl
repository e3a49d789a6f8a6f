set ::clock_tree_built 1
source $::env(SCRIPTS_DIR)/load.tcl
load_checkpoint_corners 12_eco

# CHECKS
check_wiring
drt::check_drc -output_file $::env(REPORTS_DIR)/13_drc.rpt

# TIMING ON EXTRACTED WIRES
extract_parasitics -for_timing -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
foreach clock {clk_core clk_cfg} {
  puts [format "FINAL %s mean register arrival %.1f ps at SS" $clock [mean_clock_arrival $clock slow]]
}
report_worst_slack -max
report_worst_slack -min
report_tns
report_checks -path_delay max -group_path_count 1 -format end
report_checks -path_delay min -group_path_count 1 -format end
report_checks -path_delay max -group_path_count 5 > $::env(REPORTS_DIR)/13_setup.txt
report_checks -path_delay min -group_path_count 5 > $::env(REPORTS_DIR)/13_hold.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators
report_design_area

# RESULTS
save_checkpoint 13_final
write_def $::env(RESULTS_DIR)/final.def
write_verilog $::env(RESULTS_DIR)/final.v
