set ::clock_tree_built 1
source $::env(SCRIPTS_DIR)/load.tcl
source $::env(ECO_SCRIPTS_DIR)/eco_common.tcl
load_start_corners $::env(ECO_SLACK_DATABASE)
extract_parasitics -for_timing -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules

# ENDPOINTS
# The flops whose D input the ECO changed, and every flop on a clock leaf that gained a sink, by the list of
# changed nets of the ECO's first stage.
set file [open $::env(ECO_REPORTS_DIR)/eco_logic.txt]
set text [read $file]
close $file
if {![regexp {\nexisting nets changed:\n(.*?)\n\n} $text -> names]} {
  error "no list of changed nets in eco_logic.txt"
}
set flops {}
for {set bit 0} {$bit < 32} {incr bit} {
  lappend flops "u_regs.read_snapshot\\\[$bit\\\]\$_DFFE_PP_"
}
lappend flops {u_regs.s_axi_rresp\[1\]$_DFFE_PP_} {u_regs.s_axi_bresp\[1\]$_DFFE_PP_}
set block [ord::get_db_block]
foreach name [split $names \n] {
  if {[string match clknet_* $name]} {
    foreach iterm [[$block findNet $name] getITerms] {
      set inst [$iterm getInst]
      if {[is_flop $inst] && [dict exists [start_cell_names] [$inst getName]]} {
        lappend flops [$inst getName]
      }
    }
  }
}

# SLACK AT SS AND FF
set file [open $::env(ECO_SLACK_REPORT) w]
foreach name [lsort -unique $flops] {
  set pin [get_pins "[string map {\\ {}} $name]/D"]
  set setup [get_property $pin slack_max]
  set hold [get_property $pin slack_min]
  puts $file [format "%s %.1f %.1f" [string map {\\ {}} $name] $setup $hold]
}
close $file
