set ::clock_tree_built 1
source $::env(SCRIPTS_DIR)/load.tcl
load_checkpoint_corners 9_3_cts_repair
set_dont_use $::env(DONT_USE_CELLS)
estimate_clock_wires

# GLOBAL ROUTE
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
  -clock $::env(MIN_CLK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
foreach {layers adjustment} $::env(ROUTING_LAYER_ADJUSTMENT) {
  set_global_routing_layer_adjustment $layers $adjustment
}
# The router writes its congestion report only where edges are over, so an old one goes first.
set congestion_report $::env(REPORTS_DIR)/10_congestion.rpt
file delete -force $congestion_report
global_route -verbose -congestion_report_file $congestion_report

# TIMING REPAIR
# Setup and hold at SS and FF on the global routes. The repairs' cells are placed and their nets routed again.
estimate_parasitics -global_routing
global_route -start_incremental
repair_design
repair_timing -setup
# The kit's hold buffers stay on the don't-use list for every other repair and are freed for hold repair alone.
# One gives about twice the delay of a fast buffer of the same area.
unset_dont_use $::env(HOLD_CELLS)
repair_timing -hold -hold_margin $::env(HOLD_MARGIN)
set_dont_use $::env(HOLD_CELLS)
detailed_placement
file delete -force $congestion_report
global_route -end_incremental -verbose

# CROWDED EDGES
# The router stops once every edge over the adjusted capacity still has free tracks, and an incremental route
# reroutes only nets whose pins moved. So each net across such an edge has a cell moved by one site and is routed
# again against all the others, until no edge is left or a round clears none.
proc crowded_nets {report} {
  set names {}
  if {![file exists $report]} {
    return $names
  }
  set file [open $report]
  while {[gets $file line] >= 0} {
    if {[regexp {^\s+srcs: (.*)$} $line -> sources]} {
      foreach source $sources {
        lappend names [regsub {^net:} $source {}]
      }
    }
  }
  close $file
  return [lsort -unique $names]
}

set block [ord::get_db_block]
set site_width [[lindex [[lindex [$block getRows] 0] getSite] 0] getWidth]
set previous {}
for {set round 1} {$round <= 5} {incr round} {
  set names [crowded_nets $congestion_report]
  if {$names eq {} || $names eq $previous} {
    break
  }
  puts "GRT round $round: [llength $names] nets across edges over the adjusted capacity"
  global_route -start_incremental
  foreach name $names {
    set net [$block findNet $name]
    if {$net eq "NULL" || [$net getSigType] eq "CLOCK"} {
      continue
    }
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {![[$inst getMaster] isBlock] && [$inst getPlacementStatus] eq "PLACED"} {
        lassign [$inst getLocation] x y
        $inst setLocation [expr {$x + $site_width}] $y
      }
    }
  }
  detailed_placement
  file delete -force $congestion_report
  global_route -end_incremental -verbose
  set previous $names
}
check_placement -verbose
global_connect

# REPORTS
estimate_parasitics -global_routing
foreach clock {clk_core clk_cfg} {
  puts [format "GRT %s mean register arrival %.1f ps at SS" $clock [mean_clock_arrival $clock slow]]
}
report_worst_slack -max
report_worst_slack -min
report_tns
report_checks -path_delay max -group_path_count 1 -format end
report_checks -path_delay min -group_path_count 1 -format end
report_check_types -max_slew -max_capacitance -max_fanout -violators
report_design_area

save_checkpoint 10_global_route
