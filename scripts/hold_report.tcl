source [file join [file dirname [info script]] layout_common.tcl]

# HOLD BUFFERS AND CHAIN SKEW
# Where the hold buffers of a layout end (a scan input, a data input, a scan enable, another pin), their count and
# area, and the clock skew at FF from each scan flop to the next one in its chain. This is a report for the run
# records, not a check: it fails only when it cannot read the layout or the chains.
proc clock_arrival {name} {
  set pin [sta::find_pin $name]
  if {$pin eq "NULL" || $pin eq ""} {
    return ""
  }
  set late [get_property $pin arrival_max_rise]
  if {$late eq "" || abs($late) > 1e6} {
    return ""
  }
  return $late
}

run_check hold_report {
  read_layout
  foreach lib $::env(FAST_LIB_FILES) {
    read_liberty $lib
  }
  set ::clock_tree_built 1
  read_sdc $::env(HOLD_REPORT_SDC)
  source $::env(PLATFORM_DIR)/setRC.tcl
  extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules

  # BUFFERS BY END PIN
  set buffers [hold_buffers]
  set area 0.0
  set kinds [dict create]
  set masters [dict create]
  foreach inst $buffers {
    set area [expr {$area + [area $inst]}]
    dict incr masters [[$inst getMaster] getName]
    set seen {}
    foreach iterm [end_pins $inst] {
      set kind [pin_kind $iterm]
      if {$kind ni $seen} {
        lappend seen $kind
      }
    }
    dict incr kinds [join [lsort $seen] +]
  }
  puts [format "hold_report: %d hold buffers, %.1f um2" [llength $buffers] $area]
  dict for {master count} $masters {
    puts [format "hold_report: master %-24s %6d" $master $count]
  }
  dict for {kind count} $kinds {
    puts [format "hold_report: ending on %-24s %6d buffers" $kind $count]
  }

  # CHAIN NEIGHBOURS
  # Skew is the capture flop's clock arrival less the launch flop's, late arrivals at FF; a positive skew eats
  # into the hold margin of the shift path between them.
  set file [open $::env(HOLD_REPORT_CHAINS)]
  set chain ""
  set pairs 0
  set bins {0 0 0 0 0}
  set largest -1e9
  set largest_pair ""
  set previous ""
  set previous_time ""
  while {[gets $file line] >= 0} {
    if {[regexp {^chain ([0-9]+)} $line -> chain]} {
      set previous ""
      continue
    }
    set name [string trim $line]
    if {$name eq ""} {
      continue
    }
    set time [clock_arrival "$name/CLK"]
    if {$time eq ""} {
      fault "no clock arrival at $name/CLK"
      continue
    }
    if {$previous ne ""} {
      set skew [expr {$time - $previous_time}]
      incr pairs
      set bin [expr {$skew <= 0 ? 0 : $skew <= 10 ? 1 : $skew <= 20 ? 2 : $skew <= 30 ? 3 : 4}]
      lset bins $bin [expr {[lindex $bins $bin] + 1}]
      if {$skew > $largest} {
        set largest $skew
        set largest_pair "$previous -> $name"
      }
    }
    set previous $name
    set previous_time $time
  }
  close $file
  if {$pairs == 0} {
    fail "no chain neighbours in $::env(HOLD_REPORT_CHAINS)"
  }
  puts [format "hold_report: %d chain neighbours, skew at FF <= 0: %d, 0-10 ps: %d, 10-20 ps: %d, 20-30 ps: %d, over 30 ps: %d" \
    $pairs {*}$bins]
  puts [format "hold_report: largest chain skew %.1f ps (%s)" $largest $largest_pair]
}
