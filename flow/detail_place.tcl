source $::env(SCRIPTS_DIR)/load.tcl
load_checkpoint 7_scan_stitch
set_dont_use $::env(DONT_USE_CELLS)

# PORT BUFFERS
# Each switching port gets a buffer of its own at its pin, so the neighbour's driver and load see one known cell.
# The clock input is left to the tree, and scan_en already drives the buffers of its tree.
buffer_ports

# LEGALIZATION
detailed_placement
improve_placement
optimize_mirroring
check_placement -verbose

# SUPPLY PINS
global_connect

# REPORTS
estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min
report_tns
report_checks -path_delay max -group_path_count 1 -format end
report_checks -path_delay min -group_path_count 1 -format end
report_checks -path_delay max -group_path_count 5 > $::env(REPORTS_DIR)/8_detail_place_setup.txt
report_design_area

save_checkpoint 8_detail_place
write_def $::env(RESULTS_DIR)/placed.def
