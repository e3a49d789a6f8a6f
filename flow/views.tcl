# One corner a session: with two corners loaded, the fast view would take the slow clock-to-output.
set ::clock_tree_built 1
source $::env(SCRIPTS_DIR)/load.tcl
foreach lib $::env(VIEW_LIB_FILES) {
  read_liberty $lib
}
read_db $::env(RESULTS_DIR)/13_final.odb
read_sdc $::env(VIEW_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
extract_parasitics -for_timing -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
set views $::env(VIEWS_DIR)
set corner [string tolower $::env(VIEW_CORNER)]

# TIMING VIEW
write_timing_model -library_name $::env(DESIGN_NAME)_$corner $views/$::env(DESIGN_NAME)_$corner.lib
report_worst_slack -max
report_worst_slack -min

# LAYOUT, NETLIST AND PARASITICS
# Written once, from the slow corner's session.
if {$corner eq "ss"} {
  write_abstract_lef $views/$::env(DESIGN_NAME).lef
  write_spef $views/$::env(DESIGN_NAME).spef
  write_sdc $views/$::env(DESIGN_NAME).sdc
  set physical {}
  foreach master [concat {*}[lmap lib [[ord::get_db] getLibs] { $lib getMasters }]] {
    if {[$master isFiller] || [$master getType] in {CORE_WELLTAP CORE_SPACER ENDCAP ENDCAP_PRE ENDCAP_POST CORE_ANTENNACELL}} {
      lappend physical [$master getName]
    }
  }
  write_verilog -remove_cells $physical $views/$::env(DESIGN_NAME).v
}
