source $::env(SCRIPTS_DIR)/load.tcl
load_checkpoint_corners 8_detail_place
set_dont_use $::env(DONT_USE_CELLS)
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
  -clock $::env(MIN_CLK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)

# CLOCK WIRES
# The platform prices clock wires at the lowest layer's resistance. The tree is routed on M4 to M7, so it is
# estimated on M5.
set_wire_rc -clock -layer M5

# CLOCK TREE
clock_tree_synthesis -root_buf $::env(CTS_ROOT_BUFFER) -buf_list $::env(CTS_BUFFERS) \
  -sink_clustering_size $::env(CTS_CLUSTER_SIZE) -max_skew $::env(CTS_MAX_SKEW)

# PORT BUDGETS
# The port delays count from the mean clock arrival once the tree is built, so the constraints are read again.
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
estimate_parasitics -placement

# INSERTION DELAY
# The neighbours are balanced to a mean register arrival at SS of 350 ps on clk_core and 420 ps on clk_cfg, and
# the mean must lie within 15 ps below each figure. A tree that comes out early gets buffers at its root: after
# the clk_core pin for clk_core, after the clk_cfg buffer for clk_cfg. One buffer adds 15 to 20 ps, about the
# width of the band, so buffers are added while the mean stays under the figure, and then resized one at a time,
# strongest first, until the mean lies in the band. clk_core goes first, because clk_cfg's arrival includes the
# way to the divider flop.
proc root_net {clock} {
  if {$clock eq "clk_core"} {
    return [get_nets -of_objects [get_ports clk_core]]
  }
  set buffer [get_cells -hierarchical $::env(CFG_CLOCK_BUFFER)]
  return [get_nets -of_objects [get_pins -of_objects $buffer -filter "direction == output"]]
}

proc in_band {mean figure} {
  return [expr {$mean >= $figure - $::env(CTS_LATENCY_BAND) + 1.0 && $mean <= $figure - 1.0}]
}

foreach {clock figure} $::env(CTS_LATENCY) {
  set mean [mean_clock_arrival $clock slow]
  set added {}
  while {![in_band $mean $figure] && $mean < $figure && [llength $added] < 12} {
    set name ${clock}_delay_[llength $added]
    begin_trial
    insert_buffer -net [get_full_name [root_net $clock]] -buffer_cell [lindex $::env(CTS_DELAY_BUFFERS) end] \
      -buffer_name $name -net_name $name
    estimate_parasitics -placement
    set next [mean_clock_arrival $clock slow]
    if {$next > $figure - 1.0} {
      end_trial -undo
      break
    }
    end_trial -keep
    lappend added [get_full_name [get_cells ${name}*]]
    set mean $next
  }
  foreach inst $added {
    if {[in_band $mean $figure]} {
      break
    }
    foreach cell $::env(CTS_DELAY_BUFFERS) {
      begin_trial
      replace_cell $inst $cell
      estimate_parasitics -placement
      set next [mean_clock_arrival $clock slow]
      if {[in_band $next $figure]} {
        end_trial -keep
        set mean $next
        break
      }
      end_trial -undo
    }
  }
  estimate_parasitics -placement
  set cells [lmap inst $added { get_property [get_cells $inst] ref_name }]
  puts [format "CTS %s mean register arrival %.1f ps at SS, band %.1f to %.1f ps, delay buffers: %s" \
    $clock $mean [expr {$figure - $::env(CTS_LATENCY_BAND)}] $figure $cells]
}
detailed_placement

# TIMING REPAIR
# Setup and hold at SS and FF together. The hold margin covers the wires to come.
estimate_parasitics -placement
repair_timing -setup
repair_timing -hold -hold_margin $::env(HOLD_MARGIN)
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

save_checkpoint 9_1_cts
