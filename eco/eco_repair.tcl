set ::clock_tree_built 1
source $::env(SCRIPTS_DIR)/load.tcl
source $::env(ECO_SCRIPTS_DIR)/eco_common.tcl
load_eco_corners e1_logic
set_dont_use $::env(DONT_USE_CELLS)
set_wire_rc -clock -layer M5
set start [start_cell_names]

# TIMING REPAIR OF THE NEW LOGIC
# Every start cell and net is held, so repair buffers and sizes the new cells and nets alone. The new nets have
# no wires yet, so the whole design is timed on estimates from placement.
set new_insts [hold_start_cells $start]
puts "new cells before repair: [llength $new_insts]"
estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min
repair_design
repair_timing -setup
# The kit's hold buffers stay on the don't-use list for every other repair and are freed for hold repair alone.
# Hold repair may also buffer the existing nets that gained a new load, ahead of that load: a new flop that takes
# a port or a register directly can miss hold where the old loads did not.
set file [open $::env(ECO_REPORTS_DIR)/eco_logic.txt]
set text [read $file]
close $file
if {![regexp {\nexisting nets changed:\n(.*?)\n\n} $text -> names]} {
  error "no list of changed nets in eco_logic.txt"
}
foreach name [split $names \n] {
  [[ord::get_db_block] findNet $name] setDoNotTouch 0
}
unset_dont_use $::env(HOLD_CELLS)
repair_timing -hold -hold_margin $::env(HOLD_MARGIN)
set_dont_use $::env(HOLD_CELLS)
release_start_cells

# PLACEMENT OF THE REPAIRS
set is_new [new_cell_names $start]
set locked [lock_start_cells $is_new]
detailed_placement
unlock_start_cells $locked
check_placement -verbose
puts "new cells after repair: [dict size $is_new]"

# REPORTS
estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min
report_tns
set through [get_cells [lmap name [dict keys $is_new] { string map {\\ {}} $name }]]
report_checks -path_delay max -through [get_pins -of_objects $through] -format full_clock_expanded \
  > $::env(ECO_REPORTS_DIR)/e2_new_logic_setup.txt
report_checks -path_delay min -through [get_pins -of_objects $through] -format full_clock_expanded \
  > $::env(ECO_REPORTS_DIR)/e2_new_logic_hold.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators

save_eco_checkpoint e2_repair
