# LIBRARIES AND NETLIST
suppress_message STA 1212
foreach lef [concat $::env(TECH_LEF) $::env(SC_LEF) $::env(ADDITIONAL_LEFS)] {
  read_lef $lef
}
foreach lib $::env(HANDOFF_LIB_FILES) {
  read_liberty $lib
}
read_verilog $::env(HANDOFF_NETLIST)
link_design $::env(DESIGN_NAME)

# PARASITICS AND CONSTRAINTS
# The parasitics go in first, because the SDC measures the clock arrivals for its port delays.
read_spef $::env(HANDOFF_SPEF)
set ::clock_tree_built 1
read_sdc $::env(HANDOFF_SDC)
set_operating_conditions -analysis_type on_chip_variation

# GROUPS
# Each group is a name, the from and to options of its paths, and whether paths that end on a port are left out.
set groups {}
set registers {}
foreach clock [all_clocks] {
  set name [get_name $clock]
  dict set registers $name [all_registers -clock $name -clock_pins]
}
foreach launch [dict keys $registers] {
  foreach capture [dict keys $registers] {
    lappend groups [list "$launch to $capture" [list -from [dict get $registers $launch] -to [get_clocks $capture]] 1]
  }
}
lappend groups [list "from inputs" [list -from [all_inputs -no_clocks]] 0]
lappend groups [list "to outputs" [list -to [all_outputs]] 0]

foreach {label patterns} {
  seg_* seg_*
  vtx_* vtx_*
  cfg_sync cfg_sync
  s_axi_* s_axi_*
  scan_in scan_in*
  scan_out scan_out*
  scan_en scan_en
  resets {rst_core_n rst_cfg_n}
} {
  set ports [get_ports $patterns]
  if {![llength $ports]} {
    error "no port matches $patterns"
  }
  set inputs [get_ports $patterns -filter "direction == input"]
  set outputs [get_ports $patterns -filter "direction == output"]
  if {[llength $inputs] && [llength $outputs]} {
    lappend groups [list "$label in" [list -from $inputs] 0] [list "$label out" [list -to $outputs] 0]
  } elseif {[llength $inputs]} {
    lappend groups [list $label [list -from $inputs] 0]
  } else {
    lappend groups [list $label [list -to $outputs] 0]
  }
}

# WORST PATHS
# A group between clocks keeps register to register paths only. Its search is widened by the number of outputs, so
# that paths ending on output ports, which the group of outputs reports, can be skipped.
proc worst_path {options side inner} {
  set count [expr {$inner ? [llength [all_outputs]] + 1 : 1}]
  set worst ""
  foreach path_end [find_timing_paths {*}$options -path_delay $side -group_path_count $count -endpoint_path_count 1] {
    if {$inner && [[$path_end pin] is_top_level_port]} {
      continue
    }
    if {$worst eq "" || [$path_end slack] < [$worst slack]} {
      set worst $path_end
    }
  }
  return $worst
}

proc picoseconds {seconds} {
  format %.3f [expr {$seconds * 1e12}]
}

# Paths in the format of report_checks -format full
set format_options {-format full -digits 1}
sta::parse_report_path_options report_checks format_options full 0
set rows {}
foreach group $groups {
  lassign $group name options inner
  set row [dict create name $name setup "" hold "" path ""]
  set setup [worst_path $options max $inner]
  if {$setup ne ""} {
    dict set row setup [picoseconds [$setup slack]]
    sta::with_output_to_variable text [list sta::report_path_ends [list $setup]]
    dict set row path $text
  }
  set hold [worst_path $options min $inner]
  if {$hold ne ""} {
    dict set row hold [picoseconds [$hold slack]]
  }
  lappend rows $row
  puts [format "%-22s setup %10s  hold %10s" $name [dict get $row setup] [dict get $row hold]]
}

# SECTION
set file [open $::env(HANDOFF_SECTION) w]
puts $file [list corner $::env(HANDOFF_CORNER) mode $::env(HANDOFF_MODE) sdc $::env(HANDOFF_SDC) \
  netlist $::env(HANDOFF_NETLIST) spef $::env(HANDOFF_SPEF) libraries $::env(HANDOFF_LIB_FILES) \
  setup [picoseconds [sta::worst_slack_cmd max]] hold [picoseconds [sta::worst_slack_cmd min]] groups $rows]
close $file
