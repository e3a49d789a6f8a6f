source [file join [file dirname [info script]] layout_common.tcl]

# HOLD CAUSE
# Why the hold buffers of a routed layout are there, at the corner of the given Liberty and parasitics. The
# shortest path of each end that holds hold buffers gives the clock skew from the launching register to the
# capturing one, and the slack that the path would have without its hold buffers. An end whose path would meet
# hold if its skew were zero was buffered for skew. Ends, buffers and their area are counted by the kind of
# launching and capturing register: free, behind a clock gate, SRAM or port. The check fails where more than
# HOLD_SKEW_BUFFER_LIMIT buffers stand for skew between free and gated registers.

proc register_kind {pin} {
  if {[$pin is_top_level_port]} {
    return port
  }
  set inst [$pin instance]
  if {[string match fakeram* [get_property $inst ref_name]]} {
    return sram
  }
  foreach candidate [get_pins -of_objects $inst] {
    if {[get_property $candidate is_register_clock]} {
      return [expr {[clock_gate_of $candidate] eq "" ? "free" : "gated"}]
    }
  }
  return other
}

proc clock_pin_of {pin} {
  if {[$pin is_top_level_port]} {
    return ""
  }
  foreach candidate [get_pins -of_objects [$pin instance]] {
    if {[get_property $candidate is_register_clock] || [get_property $candidate lib_pin_name] in {CLK clk}} {
      return $candidate
    }
  }
  return ""
}

proc ps {seconds} {
  return [expr {$seconds * 1e12}]
}

run_check hold_cause {
  foreach name {HOLD_LIB_FILES HOLD_SDC HOLD_SPEF HOLD_SKEW_BUFFER_LIMIT} {
    if {![info exists ::env($name)]} {
      fail "$name is not set"
    }
  }
  read_layout
  foreach lib $::env(HOLD_LIB_FILES) {
    read_liberty $lib
  }
  set ::clock_tree_built 1
  read_sdc $::env(HOLD_SDC)
  if {![file readable $::env(HOLD_SPEF)]} {
    fail "cannot read $::env(HOLD_SPEF)"
  }
  read_spef $::env(HOLD_SPEF)
  report_worst_slack -min

  # SHORTEST PATHS
  # The shortest path of every end under HOLD_SLACK_MAX ps, in one search, read first and timed after, because a
  # query of arrivals can renew the timing graph under the path ends. A buffer counts for the first of those paths
  # that runs through it.
  set buffers [hold_buffers]
  if {[llength $buffers] == 0} {
    fail "no hold buffers in the layout"
  }
  set slack_max [expr {[info exists ::env(HOLD_SLACK_MAX)] ? $::env(HOLD_SLACK_MAX) : 40}]
  set path_ends [find_timing_paths -path_delay min -group_path_count 1000000 -endpoint_path_count 1 \
    -slack_max $slack_max -sort_by_slack]
  set records [dict create]
  set buffer_end [dict create]
  foreach path_end $path_ends {
    set end [get_full_name [get_property $path_end endpoint]]
    set inserted 0.0
    set previous ""
    set points [get_property $path_end points]
    set on_path {}
    foreach point $points {
      set point_pin [get_property $point pin]
      set arrival [get_property $point arrival]
      if {$previous ne "" && ![$point_pin is_top_level_port]} {
        set inst_name [get_full_name [$point_pin instance]]
        if {[string match hold* $inst_name]} {
          set inserted [expr {$inserted + $arrival - $previous}]
          lappend on_path $inst_name
        }
      }
      set previous $arrival
    }
    if {![llength $on_path]} {
      continue
    }
    foreach inst_name $on_path {
      if {![dict exists $buffer_end $inst_name]} {
        dict set buffer_end $inst_name $end
      }
    }
    dict set records $end [list [get_property [lindex $points 0] pin] [get_property [lindex $points 0] arrival] \
      [get_property $path_end endpoint] \
      [ps [$path_end target_clk_delay]] [get_property $path_end slack] $inserted]
  }
  puts [format "hold_cause: %d hold buffers, %d of them on the shortest paths of %d ends under %s ps" \
    [llength $buffers] [dict size $buffer_end] [dict size $records] $slack_max]

  # SKEW AND KINDS
  set kinds [dict create]
  set skew_ends [dict create]
  dict for {end record} $records {
    lassign $record start_pin start_arrival end_pin capture slack inserted
    set clock_pin [clock_pin_of $start_pin]
    if {$clock_pin eq ""} {
      # An input's early arrival is the neighbours' clock, the mean register arrival, with no delay outside.
      set launch $start_arrival
    } else {
      set launch [get_property $clock_pin arrival_min_rise]
    }
    set skew [expr {$capture - $launch}]
    set bare [expr {$slack - $inserted}]
    dict set kinds $end "[register_kind $start_pin] -> [register_kind $end_pin]"
    if {$bare < 0 && $skew > 0 && $bare + $skew >= 0} {
      dict set skew_ends $end $skew
    }
  }

  # BUFFERS BY KIND
  # A buffer counts for the end of the shortest path through it, and as buffered for skew when that end is.
  set table [dict create]
  set skew_table [dict create]
  foreach inst $buffers {
    if {![dict exists $buffer_end [$inst getName]]} {
      dict incr table "off the paths"
      continue
    }
    set name [dict get $buffer_end [$inst getName]]
    set kind [dict get $kinds $name]
    dict incr table $kind
    if {[dict exists $skew_ends $name]} {
      dict incr skew_table $kind
    }
  }
  puts [format "%-30s %8s %8s %8s" "launch -> capture" buffers "for skew" ends]
  set end_counts [dict create]
  dict for {name kind} $kinds {
    dict incr end_counts $kind
  }
  set between 0
  foreach kind [lsort [dict keys $table]] {
    set count [dict get $table $kind]
    set for_skew [expr {[dict exists $skew_table $kind] ? [dict get $skew_table $kind] : 0}]
    set end_count [expr {[dict exists $end_counts $kind] ? [dict get $end_counts $kind] : 0}]
    puts [format "hold_cause: %-18s %8d %8d %8d" $kind $count $for_skew $end_count]
    if {$kind in {"free -> gated" "gated -> free"}} {
      incr between $for_skew
    }
  }
  set total_skew [tcl::mathop::+ 0 {*}[dict values $skew_table]]
  puts [format "hold_cause: %d of %d buffers sit on ends that would meet hold without their skew, %d of them between free and gated registers" \
    $total_skew [llength $buffers] $between]
  if {$between > $::env(HOLD_SKEW_BUFFER_LIMIT)} {
    fault "$between buffers stand for skew between free and gated registers, over $::env(HOLD_SKEW_BUFFER_LIMIT)"
  }
}
