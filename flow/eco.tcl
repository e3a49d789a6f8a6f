set ::clock_tree_built 1
source $::env(SCRIPTS_DIR)/load.tcl
load_checkpoint_corners 11_detail_route
set_dont_use $::env(DONT_USE_CELLS)
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
  -clock $::env(MIN_CLK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set rules $::env(PLATFORM_DIR)/rcx_patterns.rules

# INSERTION DELAY ON EXTRACTED WIRES
# Routed clock wires come out faster than the tree's estimate, so the mean arrivals are brought to the middle
# of their bands again, by the same rule as at the tree. The new cells' short nets count without wire until
# they are routed.
extract_parasitics -for_timing -ext_model_file $rules
remove_fillers

# CLOCK GATE GROUPS
# The branches behind clock gates come out later on routed wires than the tree's estimate, where they lie in
# crowded regions such as the register file. With CTS_GATE_GROUP_LIMIT set, each gate whose registers' mean
# arrival at SS lies more than that many ps after the mean of the free registers of clk_core takes the size of
# CTS_GATE_CELLS that brings its mean nearest the free registers'. A larger gate drives its branch faster. Where
# the largest gate is not enough, the buffers of the branch's first levels are resized too.
proc gate_sinks {gate} {
  set front [get_nets -of_objects [get_pins -of_objects $gate -filter "direction == output"]]
  set sinks {}
  while {[llength $front]} {
    set next {}
    foreach net $front {
      foreach load [get_pins -quiet -of_objects $net -filter "direction == input"] {
        set inst [$load instance]
        if {[regexp {^(BUF|INV)} [get_property $inst ref_name]]} {
          lappend next [get_nets -of_objects [get_pins -of_objects $inst -filter "direction == output"]]
        } else {
          lappend sinks $load
        }
      }
    }
    set front $next
  }
  return $sinks
}

# The buffers of the first levels of a gate's branch, nearest the gate first.
proc branch_buffers {gate levels} {
  set front [get_nets -of_objects [get_pins -of_objects $gate -filter "direction == output"]]
  set buffers {}
  for {set level 0} {$level < $levels && [llength $front]} {incr level} {
    set next {}
    foreach net $front {
      foreach load [get_pins -quiet -of_objects $net -filter "direction == input"] {
        set inst [$load instance]
        if {[regexp {^BUF} [get_property $inst ref_name]]} {
          lappend buffers $inst
          lappend next [get_nets -of_objects [get_pins -of_objects $inst -filter "direction == output"]]
        }
      }
    }
    set front $next
  }
  return $buffers
}

proc mean_arrival {pins} {
  set sum 0.0
  foreach pin $pins {
    set sum [expr {$sum + [get_property $pin arrival_max_rise]}]
  }
  return [expr {$sum / [llength $pins]}]
}

if {$::env(CTS_GATE_GROUP_LIMIT) ne ""} {
  set gates [get_cells -hierarchical -filter "ref_name =~ ICG*"]
  set gated [dict create]
  set branches [dict create]
  foreach gate $gates {
    set sinks [gate_sinks $gate]
    dict set branches [get_full_name $gate] $sinks
    foreach pin $sinks {
      dict set gated [get_full_name $pin] 1
    }
  }
  set free {}
  foreach pin [all_registers -clock clk_core -clock_pins] {
    set cell [get_property [$pin instance] ref_name]
    if {![string match ICG* $cell] && ![string match fakeram* $cell] && ![dict exists $gated [get_full_name $pin]]} {
      lappend free $pin
    }
  }
  set free_mean [mean_arrival $free]
  foreach gate $gates {
    set sinks [dict get $branches [get_full_name $gate]]
    set mean [mean_arrival $sinks]
    if {[llength $sinks] == 0 || $mean - $free_mean <= $::env(CTS_GATE_GROUP_LIMIT)} {
      continue
    }
    set original [get_property $gate ref_name]
    set best $original
    set best_gap [expr {abs($mean - $free_mean)}]
    foreach cell $::env(CTS_GATE_CELLS) {
      replace_cell $gate $cell
      set gap [expr {abs([mean_arrival $sinks] - $free_mean)}]
      if {$gap < $best_gap} {
        set best $cell
        set best_gap $gap
      }
    }
    replace_cell $gate $best

    # A branch still late after the gate is resized gets larger buffers in its first three levels, one at a time.
    set resized 0
    if {[mean_arrival $sinks] - $free_mean > $::env(CTS_GATE_GROUP_LIMIT)} {
      foreach buffer [branch_buffers $gate 3] {
        set original_buffer [get_property $buffer ref_name]
        set best_buffer $original_buffer
        set best_gap [expr {abs([mean_arrival $sinks] - $free_mean)}]
        foreach cell $::env(CTS_RESIZE_BUFFERS) {
          replace_cell $buffer $cell
          set gap [expr {abs([mean_arrival $sinks] - $free_mean)}]
          if {$gap < $best_gap} {
            set best_buffer $cell
            set best_gap $gap
          }
        }
        replace_cell $buffer $best_buffer
        if {$best_buffer ne $original_buffer} {
          incr resized
        }
        if {[mean_arrival $sinks] - $free_mean <= $::env(CTS_GATE_GROUP_LIMIT)} {
          break
        }
      }
    }
    puts [format "GATE %s: %s to %s and %d buffers resized, branch mean %+.1f to %+.1f ps from the free registers' %.1f ps" \
      [get_full_name $gate] $original $best $resized [expr {$mean - $free_mean}] \
      [expr {[mean_arrival $sinks] - $free_mean}] $free_mean]
  }
}

foreach {clock figure} $::env(CTS_LATENCY) {
  tune_clock_arrival $clock $figure $::env(CTS_LATENCY_BAND) routed_delay {}
}

# HOLD AND SETUP
# The last misses at SS and FF, on extracted wires for the routed nets. Hold is repaired to a wider margin here
# than on estimated wires, so that the fast corner keeps 10 ps at sign-off, whose extraction reads up to 1 ps
# worse.
repair_timing -setup

# OUTPUT HOLD
# The drop-in check clocks the neighbours at FF where their SS figures land if they scale like the macro's own
# clock path, about 24 ps after the macro's mean arrival at FF, and adds their flops' hold time. Release 1.3
# missed there by 3.3 ps on the register port with no pad, and kept 1.2 ps with 20 ps (route-7). Hold at the
# outputs is repaired here against neighbours clocked ECO_OUTPUT_HOLD_PAD ps after the mean. The sign-off's
# constraints keep their -min of 0.
set core_outputs [get_ports {seg_ready seg_slot_ready[*] vtx_valid vtx_data[*]}]
set cfg_outputs [get_ports {s_axi_awready s_axi_wready s_axi_bvalid s_axi_bresp[*] s_axi_arready s_axi_rvalid
  s_axi_rdata[*] s_axi_rresp[*]}]
set_output_delay {*}[at_mean_arrival clk_core] -min -$::env(ECO_OUTPUT_HOLD_PAD) $core_outputs
set_output_delay {*}[at_mean_arrival clk_cfg] -min -$::env(ECO_OUTPUT_HOLD_PAD) $cfg_outputs

# The kit's hold buffers stay on the don't-use list for every other repair and are freed for hold repair alone.
# One gives about twice the delay of a fast buffer of the same area.
unset_dont_use $::env(HOLD_CELLS)
repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN)
set_dont_use $::env(HOLD_CELLS)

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
