# LIBRARIES
proc read_libraries {} {
  foreach lef [concat $::env(TECH_LEF) $::env(SC_LEF) $::env(ADDITIONAL_LEFS)] {
    read_lef $lef
  }
  foreach lib $::env(LIB_FILES) {
    read_liberty $lib
  }
}

# WIRE ESTIMATES
# The platform's values per length, or the hook that WIRE_ESTIMATE_HOOK names. The platform prices clock wires at
# its lowest layers; the stages from the tree on give them M5's values (estimate_clock_wires).
proc load_wire_estimate {} {
  if {$::env(WIRE_ESTIMATE_HOOK) eq ""} {
    source $::env(PLATFORM_DIR)/setRC.tcl
  } else {
    source $::env(WIRE_ESTIMATE_HOOK)
  }
}

proc estimate_clock_wires {} {
  if {$::env(WIRE_ESTIMATE_HOOK) eq ""} {
    set_wire_rc -clock -layer M5
  }
}

# CHECKPOINTS
proc load_checkpoint {name} {
  foreach lib $::env(LIB_FILES) {
    read_liberty $lib
  }
  read_db $::env(RESULTS_DIR)/$name.odb
  read_sdc $::env(SDC_FILE)
  load_wire_estimate
}

# From the clock tree on, repairs see the slow and the fast corner together.
proc load_checkpoint_corners {name} {
  define_corners slow fast
  foreach lib $::env(LIB_FILES) {
    read_liberty -corner slow $lib
  }
  foreach lib $::env(FAST_LIB_FILES) {
    read_liberty -corner fast $lib
  }
  read_db $::env(RESULTS_DIR)/$name.odb
  read_sdc $::env(SDC_FILE)
  load_wire_estimate
}

proc save_checkpoint {name} {
  write_db $::env(RESULTS_DIR)/$name.odb
}

# QUERIES
proc microns {value} {
  return [expr {double($value) / [[ord::get_db_block] getDbUnitsPerMicron]}]
}

proc dbu {value} {
  return [expr {round($value * [[ord::get_db_block] getDbUnitsPerMicron])}]
}

proc insts_matching {pattern} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match $pattern [$inst getName]]} {
      lappend found $inst
    }
  }
  return $found
}

proc is_flop {inst} {
  return [regexp {^(DFF|SDF)} [[$inst getMaster] getName]]
}

# The kit's scan flop of the same drive and threshold voltage: DFFHQNx2_ASAP7_75t_L gives SDFHx2_ASAP7_75t_L.
proc scan_twin {master_name} {
  if {![regexp {^DFF(H|L)QN?(x[0-9]+)(_.*)$} $master_name -> edge drive suffix]} {
    return ""
  }
  return "SDF$edge$drive$suffix"
}

# Walks back from the clk_cfg buffer through inverters and buffers to the flop that divides clk_core.
proc divider_flop {} {
  set buffers [insts_matching $::env(CFG_CLOCK_BUFFER)]
  if {[llength $buffers] != 1} {
    error "expected one clk_cfg buffer matching $::env(CFG_CLOCK_BUFFER), found [llength $buffers]"
  }
  set inst [lindex $buffers 0]
  for {set depth 0} {$depth < 4} {incr depth} {
    set driver ""
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
        foreach other [[$iterm getNet] getITerms] {
          if {[$other isOutputSignal]} {
            set driver [$other getInst]
          }
        }
      }
    }
    if {$driver eq ""} {
      break
    }
    if {[is_flop $driver]} {
      return $driver
    }
    set inst $driver
  }
  error "no flop drives the clk_cfg buffer [[lindex $buffers 0] getName]"
}

set_thread_count $::env(NUM_CORES)

# CLOCK ARRIVAL
# Brings the mean register arrival of a clock at SS as near as it can to the middle of its band, which ends at
# figure, by delay buffers at the clock's root. Each round tries a new buffer of a few sizes and every size for
# each delay buffer of the clock already there, and keeps the change that comes nearest the middle without
# passing the figure. A new buffer adds 15 to 25 ps and a new size of one moves the mean by 1 to 10 ps. Where a
# mean lies below the band and every new buffer would pass the figure, a new buffer together with a new size of
# one already there is tried too. update is run after each change, for the parasitics of the new nets.
proc clock_root_net {clock} {
  if {$clock eq "clk_core"} {
    return [get_full_name [get_nets -of_objects [get_ports clk_core]]]
  }
  set buffer [get_cells -hierarchical $::env(CFG_CLOCK_BUFFER)]
  return [get_full_name [get_nets -of_objects [get_pins -of_objects $buffer -filter "direction == output"]]]
}

proc arrival_changes {clock pairs} {
  set delays [get_cells -quiet ${clock}_*delay*]
  set resizes {}
  foreach inst $delays {
    foreach cell $::env(CTS_RESIZE_BUFFERS) {
      if {$cell ne [get_property $inst ref_name]} {
        lappend resizes [list resize $cell [get_full_name $inst]]
      }
    }
  }
  set changes {}
  foreach cell $::env(CTS_DELAY_BUFFERS) {
    if {$pairs} {
      foreach resize $resizes {
        lappend changes [list [list insert $cell] $resize]
      }
    } else {
      lappend changes [list [list insert $cell]]
    }
  }
  if {!$pairs} {
    foreach resize $resizes {
      lappend changes [list $resize]
    }
  }
  return $changes
}

proc tune_clock_arrival {clock figure band prefix update} {
  set middle [expr {$figure - $band / 2.0}]
  set mean [mean_clock_arrival $clock slow]
  for {set round 0} {$round < 8 && abs($mean - $middle) > 2.0} {incr round} {
    set best ""
    set best_gap [expr {abs($mean - $middle)}]
    foreach pairs {0 1} {
      if {$pairs && ($best ne "" || $mean >= $figure - $band)} {
        break
      }
      foreach change [arrival_changes $clock $pairs] {
        begin_trial
        apply_arrival_change $clock $change ${prefix}_$round
        eval $update
        set next [mean_clock_arrival $clock slow]
        end_trial -undo
        if {$next <= $figure - 0.5 && abs($next - $middle) < $best_gap} {
          set best $change
          set best_gap [expr {abs($next - $middle)}]
        }
      }
    }
    if {$best eq ""} {
      break
    }
    apply_arrival_change $clock $best ${prefix}_$round
    eval $update
    set mean [mean_clock_arrival $clock slow]
  }
  set cells [lmap inst [get_cells -quiet ${clock}_*delay*] { get_property $inst ref_name }]
  puts [format "ARRIVAL %s mean register arrival %.1f ps at SS, band %.1f to %.1f ps, delay buffers: %s" \
    $clock $mean [expr {$figure - $band}] $figure $cells]
}

# A change is a list of edits: {insert CELL} or {resize CELL INSTANCE}.
proc apply_arrival_change {clock change name} {
  foreach edit $change {
    lassign $edit kind cell inst
    if {$kind eq "insert"} {
      insert_buffer -net [clock_root_net $clock] -buffer_cell $cell -buffer_name ${clock}_$name -net_name ${clock}_$name
    } else {
      replace_cell $inst $cell
    }
  }
}

# CLOCK GATE GROUPS
# With a limit, each gate whose registers' mean arrival at SS lies more than limit ps after the mean of the free
# registers of clk_core takes the size of CTS_GATE_CELLS that brings its mean nearest the free registers'. A larger
# gate drives its branch faster. Where the largest gate is not enough, the buffers of the branch's first levels
# are resized too.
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

proc balance_gate_groups {limit} {
  if {$limit eq ""} {
    return
  }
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
  set gates_resized 0
  set buffers_resized 0
  foreach gate $gates {
    set sinks [dict get $branches [get_full_name $gate]]
    set mean [mean_arrival $sinks]
    if {[llength $sinks] == 0 || $mean - $free_mean <= $limit} {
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
    if {$best ne $original} {
      incr gates_resized
    }

    # A branch still late after the gate is resized gets larger buffers in its first three levels, one at a time.
    set resized 0
    if {[mean_arrival $sinks] - $free_mean > $limit} {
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
        if {[mean_arrival $sinks] - $free_mean <= $limit} {
          break
        }
      }
    }
    puts [format "GATE %s: %s to %s and %d buffers resized, branch mean %+.1f to %+.1f ps from the free registers' %.1f ps" \
      [get_full_name $gate] $original $best $resized [expr {$mean - $free_mean}] \
      [expr {[mean_arrival $sinks] - $free_mean}] $free_mean]
    incr buffers_resized $resized
  }
  puts "GATE $gates_resized gates and $buffers_resized branch buffers resized, limit $limit ps"
}
