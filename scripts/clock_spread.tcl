source [file join [file dirname [info script]] layout_common.tcl]

# CLOCK SPREAD
# Register clock arrival at one corner, late edge, by group: the free registers of each clock, the registers
# behind each group of clock gates, the SRAMs and the flop that divides clk_core. The check fails where a group's mean lies further than
# CLOCK_SPREAD_LIMIT ps from the mean of the free registers of its clock, or where a clock pin has no arrival.

# The flop that divides clk_core drives the clk_cfg buffer, through inverters or buffers.
proc drives_clock_buffer {inst} {
  set pending [list $inst]
  for {set depth 0} {$depth < 4 && [llength $pending]} {incr depth} {
    set next {}
    foreach current $pending {
      foreach output [get_pins -quiet -of_objects $current -filter "direction == output"] {
        set net [get_nets -quiet -of_objects $output]
        if {$net eq ""} {
          continue
        }
        foreach load [get_pins -quiet -of_objects $net -filter "direction == input"] {
          set load_inst [$load instance]
          if {[string match *u_cfg_clock_buffer [get_full_name $load_inst]]} {
            return 1
          }
          if {[regexp {^(BUF|INV)} [get_property $load_inst ref_name]]} {
            lappend next $load_inst
          }
        }
      }
    }
    set pending $next
  }
  return 0
}

proc arrival_of {pin} {
  set arrival [get_property $pin arrival_max_rise]
  if {$arrival eq "" || abs($arrival) > 1e6} {
    return ""
  }
  return $arrival
}

run_check clock_spread {
  foreach name {SPREAD_LIB_FILES SPREAD_SDC SPREAD_SPEF CLOCK_SPREAD_LIMIT} {
    if {![info exists ::env($name)]} {
      fail "$name is not set"
    }
  }
  read_layout
  foreach lib $::env(SPREAD_LIB_FILES) {
    read_liberty $lib
  }
  set ::clock_tree_built 1
  read_sdc $::env(SPREAD_SDC)
  if {![file readable $::env(SPREAD_SPEF)]} {
    fail "cannot read $::env(SPREAD_SPEF)"
  }
  read_spef $::env(SPREAD_SPEF)
  report_worst_slack -max
  set limit $::env(CLOCK_SPREAD_LIMIT)

  # ARRIVALS BY GROUP
  set groups [dict create]
  set gates [dict create]
  set missing 0
  foreach clock {clk_core clk_cfg} {
    foreach pin [all_registers -clock $clock -clock_pins] {
      set inst [$pin instance]
      set cell [get_property $inst ref_name]
      if {[string match ICG* $cell]} {
        continue
      }
      set time [arrival_of $pin]
      if {$time eq ""} {
        incr missing
        fault "no clock arrival at [get_full_name $pin]"
        continue
      }
      if {[string match fakeram* [get_property $inst ref_name]]} {
        set group "$clock SRAMs"
      } elseif {[drives_clock_buffer $inst]} {
        set group "$clock divider"
      } else {
        set gate [clock_gate_of $pin]
        if {$gate eq ""} {
          set group "$clock free"
        } else {
          set group "$clock behind [gate_group $gate]"
          dict set gates $group $gate 1
        }
      }
      dict lappend groups $group $time
    }
  }
  if {![dict exists $groups "clk_core free"] || ![dict exists $groups "clk_cfg free"]} {
    fail "no free registers found on clk_core or clk_cfg"
  }

  # FIGURES
  puts [format "%-52s %6s %5s %7s %7s %7s %7s %8s" group pins gates min mean max spread "from free"]
  set low 1e9
  set high -1e9
  foreach group [lsort [dict keys $groups]] {
    set times [dict get $groups $group]
    set count [llength $times]
    set mean [expr {[tcl::mathop::+ {*}$times] / $count}]
    set least [tcl::mathfunc::min {*}$times]
    set most [tcl::mathfunc::max {*}$times]
    set clock [lindex $group 0]
    set free [dict get $groups "$clock free"]
    set free_mean [expr {[tcl::mathop::+ {*}$free] / [llength $free]}]
    set gap [expr {$mean - $free_mean}]
    set gate_count [expr {[dict exists $gates $group] ? [dict size [dict get $gates $group]] : 0}]
    puts [format "spread: %-44s %6d %5d %7.1f %7.1f %7.1f %7.1f %+8.1f" $group $count $gate_count $least $mean $most \
      [expr {$most - $least}] $gap]
    if {$clock eq "clk_core" && ![string match "* divider" $group]} {
      set low [expr {min($low, $least)}]
      set high [expr {max($high, $most)}]
    }
    if {abs($gap) > $limit && ![string match "* divider" $group]} {
      fault [format "%s: mean %.1f ps lies %.1f ps from the free registers' %.1f ps, over %s ps" $group $mean $gap \
        $free_mean $limit]
    }
  }
  puts [format "spread: clk_core over its registers and SRAMs but the divider, %.1f to %.1f ps, %.1f ps" $low $high \
    [expr {$high - $low}]]
}
