source [file join [file dirname [info script]] layout_common.tcl]

# CLOCK BUILD-UP
# Where the insertion delay is built, at SS on the sign-off's parasitics: the mean arrival at the root delay
# buffers' outputs, at the leaf buffers' inputs and at the clock pins of registers and clock gates. A record,
# not a check.
proc mean_arrival {pins} {
  set total 0.0
  set count 0
  foreach pin $pins {
    set arrival [get_property $pin arrival_max_rise]
    if {$arrival eq "" || $arrival eq "INF" || $arrival eq "-INF"} {
      continue
    }
    set total [expr {$total + $arrival}]
    incr count
  }
  if {$count == 0} {
    fail "no arrival at [llength $pins] pins"
  }
  list $count [expr {$total / $count}]
}

read_layout
foreach lib $::env(LIB_FILES) {
  read_liberty $lib
}
set ::clock_tree_built 1
read_sdc $::env(BUILDUP_SDC)
read_spef $::env(BUILDUP_SPEF)
report_worst_slack -max

set groups [dict create]
dict set groups "root delay buffer outputs" [get_pins -quiet {clk_core_*delay*/Y clk_cfg_*delay*/Y}]
dict set groups "trunk buffer inputs" [get_pins -quiet clkbuf_*/A]
dict set groups "leaf buffer inputs" [get_pins -quiet clkbuf_leaf_*/A]
dict set groups "clock gate clock pins" [get_pins -quiet -hierarchical *u_cell/CLK]
dict set groups "register and gate clock pins" [get_pins -hierarchical */CLK]
dict for {name pins} $groups {
  lassign [mean_arrival $pins] count mean
  puts [format "buildup: %-30s %6d pins, mean arrival %6.1f ps" $name $count $mean]
}
puts "PASS clock_buildup"
