source [file join [file dirname [info script]] layout_common.tcl]

# INSERTION DELAY
# At SS on extracted wires, with the functional constraints: the mean arrival of each clock's registers lies
# within 15 ps below its figure, every register on a port path lies within 30 ps of that mean, and no register
# lies more than 30 ps above the figure, nor any SRAM clock pin. A pin's arrival is taken midway between its early
# and late arrival. Clock gates, dividers and SRAMs are no registers here.
proc arrival {pin} {
  set late [get_property $pin arrival_max_rise]
  set early [get_property $pin arrival_min_rise]
  if {$late eq "" || $early eq "" || abs($late) > 1e6 || abs($early) > 1e6} {
    return ""
  }
  return [expr {($late + $early) / 2.0}]
}

proc sram_clock_pins {} {
  set pins {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    set pin [sta::find_pin "[$inst getName]/clk"]
    if {$pin eq "NULL" || $pin eq ""} {
      fault "no clock pin on [$inst getName]"
      continue
    }
    lappend pins $pin
  }
  return $pins
}

proc is_register {pin} {
  set inst [$pin instance]
  foreach out [get_pins -of_objects $inst -filter "direction == output"] {
    if {[sta::is_clock $out]} {
      return 0
    }
  }
  return 1
}

proc port_registers {clock} {
  set ports {}
  foreach pattern $::env(INSERTION_PORTS_$clock) {
    set ports [concat $ports [get_ports $pattern]]
  }
  set names [dict create]
  foreach port $ports {
    if {[get_property $port direction] eq "input"} {
      set ends [get_fanout -from $port -endpoints_only -flat]
    } else {
      set ends [get_fanin -to $port -startpoints_only -flat]
    }
    foreach pin $ends {
      if {[get_property $pin is_port]} {
        continue
      }
      dict set names [get_full_name [$pin instance]] 1
    }
  }
  return [dict keys $names]
}

run_check insertion_delay {
  read_layout
  foreach lib $::env(LIB_FILES) {
    read_liberty $lib
  }
  set ::clock_tree_built 1
  read_sdc $::env(INSERTION_SDC)
  source $::env(PLATFORM_DIR)/setRC.tcl
  extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
  set spef [file join $::env(REPORTS_DIR) insertion_delay.spef]
  write_spef $spef
  read_spef $spef
  set band 15.0
  set port_limit 30.0
  set above_limit 30.0
  set sram_pins [sram_clock_pins]
  set sram_clocked 0
  if {[llength $sram_pins] != 2 * $::env(BANKS)} {
    fault "[llength $sram_pins] SRAM clock pins, expected [expr {2 * $::env(BANKS)}]"
  }

  foreach {clock figure} $::env(INSERTION_TARGETS) {
    set times [dict create]
    foreach pin [all_registers -clock $clock -rise_clock $clock -edge_triggered -clock_pins] {
      if {![is_register $pin]} {
        continue
      }
      set time [arrival $pin]
      if {$time eq ""} {
        fault "$clock: no arrival at [get_full_name $pin]"
        continue
      }
      dict set times [get_full_name [$pin instance]] $time
    }
    set srams [dict create]
    foreach pin $sram_pins {
      set names {}
      foreach pin_clock [get_property $pin clocks] {
        lappend names [get_name $pin_clock]
      }
      if {$clock ni $names} {
        continue
      }
      set time [arrival $pin]
      if {$time eq ""} {
        fault "$clock: no arrival at [get_full_name $pin]"
        continue
      }
      dict set srams [get_full_name $pin] $time
      incr sram_clocked
    }
    if {[dict size $times] == 0} {
      fail "$clock: no registers"
    }
    set mean [expr {[tcl::mathop::+ {*}[dict values $times]] / [dict size $times]}]
    set latest [tcl::mathfunc::max {*}[dict values $times]]
    set earliest [tcl::mathfunc::min {*}[dict values $times]]
    puts [format "insertion_delay: %s mean %.1f ps over %d registers (band %.1f to %.1f), earliest %.1f, latest %.1f" \
      $clock $mean [dict size $times] [expr {$figure - $band}] $figure $earliest $latest]
    if {$mean < $figure - $band || $mean > $figure} {
      fault [format "%s: mean %.1f ps is outside %.1f to %.1f ps" $clock $mean [expr {$figure - $band}] $figure]
    }
    if {$latest > $figure + $above_limit} {
      fault [format "%s: latest register at %.1f ps, over %.1f ps" $clock $latest [expr {$figure + $above_limit}]]
    }

    if {[dict size $srams] > 0} {
      set sram_latest [tcl::mathfunc::max {*}[dict values $srams]]
      puts [format "insertion_delay: %s %d SRAM clock pins, earliest %.1f, latest %.1f" $clock [dict size $srams] \
        [tcl::mathfunc::min {*}[dict values $srams]] $sram_latest]
      if {$sram_latest > $figure + $above_limit} {
        fault [format "%s: latest SRAM clock pin at %.1f ps, over %.1f ps" $clock $sram_latest \
          [expr {$figure + $above_limit}]]
      }
    }

    set registers [port_registers $clock]
    if {[llength $registers] == 0} {
      fail "$clock: no port registers"
    }
    set worst 0.0
    foreach name $registers {
      if {![dict exists $times $name]} {
        continue
      }
      set gap [expr {[dict get $times $name] - $mean}]
      if {abs($gap) > abs($worst)} {
        set worst $gap
      }
      if {abs($gap) > $port_limit} {
        fault [format "%s: port register %s at %.1f ps from the mean" $clock $name $gap]
      }
    }
    puts [format "insertion_delay: %s %d port registers, the farthest %.1f ps from the mean (limit %.1f)" \
      $clock [llength $registers] $worst $port_limit]
  }
  if {$sram_clocked != [llength $sram_pins]} {
    fault "$sram_clocked of [llength $sram_pins] SRAM clock pins are on a clock with a figure"
  }
}
