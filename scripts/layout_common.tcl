# LAYOUT READING
# Every check reads the kit's LEF views and one DEF. An error anywhere ends the check as a failure.
proc read_layout {} {
  foreach name {TECH_LEF SC_LEF ADDITIONAL_LEFS LAYOUT_DEF} {
    if {![info exists ::env($name)]} {
      fail "$name is not set"
    }
  }
  foreach file [concat $::env(TECH_LEF) $::env(SC_LEF) $::env(ADDITIONAL_LEFS) $::env(LAYOUT_DEF)] {
    if {![file readable $file]} {
      fail "cannot read $file"
    }
  }
  foreach lef [concat $::env(TECH_LEF) $::env(SC_LEF) $::env(ADDITIONAL_LEFS)] {
    read_lef $lef
  }
  read_def $::env(LAYOUT_DEF)
  if {[ord::get_db_block] eq "NULL"} {
    fail "no design in $::env(LAYOUT_DEF)"
  }
  puts "read $::env(LAYOUT_DEF)"
}

# VERDICT
set faults 0

proc fault {message} {
  global faults
  incr faults
  if {$faults <= 40} {
    puts "FAULT $message"
  }
}

proc fail {message} {
  puts "FAIL $message"
  exit 1
}

proc verdict {name} {
  global faults
  if {$faults > 0} {
    puts "FAIL $name: $faults faults"
    exit 1
  }
  puts "PASS $name"
  exit 0
}

proc run_check {name body} {
  if {[catch {uplevel 1 $body} message]} {
    fail "$name could not run: $message"
  }
  verdict $name
}

# GEOMETRY
proc microns {value} {
  return [expr {double($value) / [[ord::get_db_block] getDbUnitsPerMicron]}]
}

proc center {inst} {
  set box [$inst getBBox]
  return [list [microns [expr {([$box xMin] + [$box xMax]) / 2.0}]] \
    [microns [expr {([$box yMin] + [$box yMax]) / 2.0}]]]
}

proc area {inst} {
  set box [$inst getBBox]
  return [expr {[microns [$box getDX]] * [microns [$box getDY]]}]
}

proc is_physical {inst} {
  set master [$inst getMaster]
  return [expr {[$master isFiller] || [$master getType] in {CORE_WELLTAP CORE_SPACER CORE_ANTENNACELL ENDCAP_PRE ENDCAP_POST}}]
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

# Bit index of a flattened register name: u_context_rf.read_a_values\[17\]$_DFF_P_ gives 17.
proc bit_index {name} {
  if {![regexp {\[([0-9]+)\][^\[]*$} [string map {\\ {}} $name] -> bit]} {
    return ""
  }
  return $bit
}

# UTILIZATION
# Cells, taps and macros over the core, as the outline was sized.
proc core_utilization {} {
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  set core_area [expr {[microns [$core dx]] * [microns [$core dy]]}]
  set used 0.0
  set spares 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isFiller] || [$master getType] in {CORE_SPACER CORE_ANTENNACELL}} {
      continue
    }
    if {[string match spare_* [$inst getName]]} {
      set spares [expr {$spares + [area $inst]}]
    } else {
      set used [expr {$used + [area $inst]}]
    }
  }
  return [list [expr {100.0 * $used / $core_area}] [microns [$core dx]] [microns [$core dy]] \
    [expr {100.0 * $spares / $core_area}]]
}

# Area of all cells inside the register file region over its area.
proc region_fill {} {
  set block [ord::get_db_block]
  set regions [$block getRegions]
  if {[llength $regions] != 1} {
    fail "expected one register file region, found [llength $regions]"
  }
  set boxes [[lindex $regions 0] getBoundaries]
  if {[llength $boxes] != 1} {
    fail "the register file region has [llength $boxes] boxes"
  }
  set box [lindex $boxes 0]
  set used 0.0
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] || [[$inst getMaster] isFiller]} {
      continue
    }
    set cell [$inst getBBox]
    set dx [expr {min([$cell xMax], [$box xMax]) - max([$cell xMin], [$box xMin])}]
    set dy [expr {min([$cell yMax], [$box yMax]) - max([$cell yMin], [$box yMin])}]
    if {$dx > 0 && $dy > 0} {
      set used [expr {$used + [microns $dx] * [microns $dy]}]
    }
  }
  set region_area [expr {[microns [$box getDX]] * [microns [$box getDY]]}]
  return [list [expr {100.0 * $used / $region_area}] [microns [$box getDX]] [microns [$box getDY]]]
}

# HOLD BUFFERS
# The flow's hold repair names its buffers hold*. A buffer's end pins are the loads behind it, through further
# hold buffers.
proc hold_buffers {} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match hold* [$inst getName]]} {
      lappend found $inst
    }
  }
  return $found
}

proc output_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getNet]
    }
  }
  return NULL
}

proc end_pins {inst} {
  set pins {}
  set pending [list $inst]
  while {[llength $pending] > 0} {
    set pending [lassign $pending current]
    set net [output_net $current]
    if {$net eq "NULL"} {
      continue
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set load [$iterm getInst]
      if {[string match hold* [$load getName]]} {
        lappend pending $load
      } else {
        lappend pins $iterm
      }
    }
    if {[llength [$net getBTerms]] > 0} {
      lappend pins port
    }
  }
  return $pins
}

proc pin_kind {iterm} {
  if {$iterm eq "port"} {
    return output_port
  }
  set master [[$iterm getInst] getMaster]
  set pin [[$iterm getMTerm] getName]
  if {[string match SDF* [$master getName]]} {
    switch $pin {
      SI {return scan_input}
      SE {return scan_enable}
      D {return data_input}
    }
  }
  if {[$master isBlock]} {
    return sram_input
  }
  if {[string match ICG* [$master getName]]} {
    return clock_gate
  }
  return other
}

# CLOCK GATES
# The first clock gate on the way back from a clock pin to the root, or "" for a free register.
proc clock_gate_of {pin} {
  set visited 0
  set current $pin
  while {$visited < 40} {
    incr visited
    set net [get_nets -quiet -of_objects $current]
    if {$net eq ""} {
      return ""
    }
    set driver ""
    foreach candidate [get_pins -quiet -of_objects $net -filter "direction == output"] {
      set driver $candidate
    }
    if {$driver eq ""} {
      return ""
    }
    set inst [$driver instance]
    set cell [get_property $inst ref_name]
    if {[string match ICG* $cell]} {
      return [get_full_name $inst]
    }
    if {![regexp {^(BUF|INV|HB)} $cell]} {
      return ""
    }
    set current [lindex [get_pins -of_objects $inst -filter "direction == input"] 0]
  }
  fail "no end to the clock path behind [get_full_name $pin]"
}

# Gates of one group share their name but for indices.
proc gate_group {gate} {
  regsub -all {\[[0-9]+\]} $gate {} name
  regsub {\.u_cell$} $name {} name
  return $name
}
