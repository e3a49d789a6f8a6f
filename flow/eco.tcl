set ::clock_tree_built 1
source $::env(SCRIPTS_DIR)/load.tcl
load_checkpoint_corners 11_detail_route
set_dont_use $::env(DONT_USE_CELLS)
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
  -clock $::env(MIN_CLK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set rules $::env(PLATFORM_DIR)/rcx_patterns.rules

# INSERTION DELAY ON EXTRACTED WIRES
# Routed clock wires come out faster than the tree's estimate, so the mean arrivals are set again here, with the
# same rule as at the tree: buffers at each clock's root while the mean stays under its figure, then these and the
# tree's own delay buffers resized until it lies in the band. The new cells' short nets count without wire until they are routed.
extract_parasitics -for_timing -ext_model_file $rules
remove_fillers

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
  set before $mean
  set added {}
  while {![in_band $mean $figure] && $mean < $figure && [llength $added] < 12} {
    set name ${clock}_routed_delay_[llength $added]
    begin_trial
    insert_buffer -net [get_full_name [root_net $clock]] -buffer_cell [lindex $::env(CTS_DELAY_BUFFERS) end] \
      -buffer_name $name -net_name $name
    set next [mean_clock_arrival $clock slow]
    if {$next > $figure - 1.0} {
      end_trial -undo
      break
    }
    end_trial -keep
    lappend added [get_full_name [get_cells ${name}*]]
    set mean $next
  }
  set tree_buffers [lmap cell [get_cells -quiet ${clock}_delay_*] { get_full_name $cell }]
  foreach inst [concat $added $tree_buffers] {
    if {[in_band $mean $figure]} {
      break
    }
    foreach cell $::env(CTS_DELAY_BUFFERS) {
      begin_trial
      replace_cell $inst $cell
      set next [mean_clock_arrival $clock slow]
      if {[in_band $next $figure]} {
        end_trial -keep
        set mean $next
        break
      }
      end_trial -undo
    }
  }
  set cells [lmap inst $added { get_property [get_cells $inst] ref_name }]
  puts [format "ECO %s mean register arrival %.1f ps at SS before, %.1f ps after, band %.1f to %.1f ps, delay buffers: %s" \
    $clock $before $mean [expr {$figure - $::env(CTS_LATENCY_BAND)}] $figure $cells]
}

# HOLD AND SETUP
# The last misses at SS and FF, on extracted wires for the routed nets.
repair_timing -setup
repair_timing -hold -hold_margin $::env(HOLD_MARGIN)

# PLACEMENT AND ROUTING OF THE CHANGES
detailed_placement
check_placement -verbose
global_route -start_incremental
global_route -end_incremental
detailed_route -output_drc $::env(REPORTS_DIR)/12_eco_drc.rpt -bottom_routing_layer $::env(MIN_ROUTING_LAYER) \
  -top_routing_layer $::env(MAX_ROUTING_LAYER) -verbose 1
filler_placement $::env(FILL_CELLS)
check_placement -verbose
global_connect

save_checkpoint 12_eco
