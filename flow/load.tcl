# LIBRARIES
proc read_libraries {} {
  foreach lef [concat $::env(TECH_LEF) $::env(SC_LEF) $::env(ADDITIONAL_LEFS)] {
    read_lef $lef
  }
  foreach lib $::env(LIB_FILES) {
    read_liberty $lib
  }
}

# CHECKPOINTS
proc load_checkpoint {name} {
  foreach lib $::env(LIB_FILES) {
    read_liberty $lib
  }
  read_db $::env(RESULTS_DIR)/$name.odb
  read_sdc $::env(SDC_FILE)
  source $::env(PLATFORM_DIR)/setRC.tcl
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
  source $::env(PLATFORM_DIR)/setRC.tcl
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
