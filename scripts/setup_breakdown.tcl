source [file join [file dirname [info script]] layout_common.tcl]

# SETUP BREAKDOWN
# The setup ends at SS under BREAKDOWN_SLACK_MAX ps (0: the failing ones) of a placed or routed layout, by unit and by start and end register group, and the
# worst path of each pair of groups split into launch clock, clock-to-output or SRAM access, cell delay, wire
# delay, setup time, uncertainty and capture clock. A record for the run records: it fails only when it cannot
# read the layout or a path.

# A register's group is its name without bit indices and the synthesis suffix; a port's is its bus.
proc group_name {pin} {
  if {[$pin is_top_level_port]} {
    regsub {\[[0-9]+\]$} [get_full_name $pin] {} name
    return "port $name"
  }
  set name [get_full_name [$pin instance]]
  regsub {\$.*$} $name {} name
  regsub -all {\[[0-9]+\]} $name {} name
  return $name
}

proc unit_name {group} {
  if {[string match "port *" $group]} {
    return port
  }
  set parts [split $group .]
  if {[llength $parts] == 1} {
    return top
  }
  return [lindex $parts 0]
}

proc ps {seconds} {
  return [expr {$seconds * 1e12}]
}

proc pin_arrival {pin} {
  set arrival [get_property $pin arrival_max_rise]
  if {$arrival eq "" || abs($arrival) > 1e6} {
    return ""
  }
  return $arrival
}

# The clock pin of the instance that launches a path, or "" for a port.
proc launch_clock_pin {pin} {
  if {[$pin is_top_level_port]} {
    return ""
  }
  set inst [$pin instance]
  foreach candidate [get_pins -of_objects $inst] {
    if {[get_property $candidate is_register_clock] || [get_property $candidate lib_pin_name] in {CLK clk}} {
      return $candidate
    }
  }
  fail "no clock pin on [get_full_name $inst]"
}

proc vt_of {pin} {
  if {[$pin is_top_level_port]} {
    return ""
  }
  set cell [get_property [$pin instance] ref_name]
  if {[string match *_SL $cell]} {
    return SLVT
  }
  if {[string match *_L $cell]} {
    return LVT
  }
  return other
}

# What one path holds, read while the path ends are valid: its points as {pin arrival}, and its capture clock,
# setup time and required time. Arrivals of points are in ps; the path end's own times are in seconds.
proc path_record {path_end} {
  set points {}
  foreach point [get_property $path_end points] {
    lappend points [list [get_property $point pin] [get_property $point arrival]]
  }
  if {[llength $points] < 2} {
    fail "a path with [llength $points] points"
  }
  return [list $points [ps [$path_end target_clk_delay]] [ps [$path_end margin]] \
    [ps [$path_end data_required_time]] [ps [$path_end data_arrival_time]] [get_property $path_end slack]]
}

# Splits one path: {launch access cells wire setup uncertainty capture slack stages lvt slvt}. The credit is the common
# path's pessimism that the timer gives back, less the uncertainty.
proc split_path {record period} {
  lassign $record points capture setup required arrival slack
  lassign [lindex $points 0] first start_arrival
  set clock_pin [launch_clock_pin $first]
  if {$clock_pin eq ""} {
    set launch 0.0
    set access $start_arrival
  } else {
    set launch [pin_arrival $clock_pin]
    if {$launch eq ""} {
      fail "no clock arrival at [get_full_name $clock_pin]"
    }
    set access [expr {$start_arrival - $launch}]
  }
  set cells 0.0
  set wire 0.0
  set stages 0
  set lvt 0
  set slvt 0
  lassign [lindex $points 0] from from_arrival
  foreach point [lrange $points 1 end] {
    lassign $point to to_arrival
    set delay [expr {$to_arrival - $from_arrival}]
    if {![$from is_top_level_port] && ![$to is_top_level_port] && \
        [get_full_name [$from instance]] eq [get_full_name [$to instance]]} {
      set cells [expr {$cells + $delay}]
      incr stages
      switch [vt_of $to] {
        LVT {incr lvt}
        SLVT {incr slvt}
      }
    } else {
      set wire [expr {$wire + $delay}]
    }
    set from $to
    set from_arrival $to_arrival
  }
  set uncertainty [expr {$period + $capture - $setup - $required}]
  set sum [expr {$launch + $access + $cells + $wire}]
  if {abs($sum - $arrival) > 0.5} {
    fail [format "parts of a path add up to %.1f ps, its arrival is %.1f ps" $sum $arrival]
  }
  return [list $launch $access $cells $wire $setup $uncertainty $capture $slack $stages $lvt $slvt]
}

proc add_to {table_name key slack} {
  upvar 1 $table_name table
  if {![dict exists $table $key]} {
    dict set table $key [list $slack 0 0.0]
  }
  lassign [dict get $table $key] worst count total
  dict set table $key [list [expr {min($worst, $slack)}] [expr {$count + 1}] [expr {$total + $slack}]]
}

proc print_table {title table limit} {
  puts "\n$title"
  puts [format "%-64s %9s %6s %11s" group "worst ps" ends "sum ps"]
  set rows [lsort -real -index 1 [lmap {key value} $table { list $key [lindex $value 0] {*}[lrange $value 1 end] }]]
  foreach row [lrange $rows 0 [expr {$limit - 1}]] {
    lassign $row key worst count total
    puts [format "%-64s %9.1f %6d %11.1f" $key $worst $count $total]
  }
  if {[llength $rows] > $limit} {
    puts "... [expr {[llength $rows] - $limit}] more"
  }
}

run_check setup_breakdown {
  foreach name {LIB_FILES BREAKDOWN_SDC CORE_PERIOD} {
    if {![info exists ::env($name)]} {
      fail "$name is not set"
    }
  }
  read_layout
  foreach lib $::env(LIB_FILES) {
    read_liberty $lib
  }
  set spef [expr {[info exists ::env(BREAKDOWN_SPEF)] ? $::env(BREAKDOWN_SPEF) : ""}]
  set ::clock_tree_built [expr {$spef ne ""}]
  read_sdc $::env(BREAKDOWN_SDC)
  if {$spef ne ""} {
    if {![file readable $spef]} {
      fail "cannot read $spef"
    }
    read_spef $spef
    puts "parasitics: $spef"
  } else {
    source $::env(PLATFORM_DIR)/setRC.tcl
    estimate_parasitics -placement
    puts "parasitics: estimated from placement, ideal clocks"
  }
  set period $::env(CORE_PERIOD)
  set limit [expr {[info exists ::env(BREAKDOWN_ROWS)] ? $::env(BREAKDOWN_ROWS) : 25}]
  set slack_max [expr {[info exists ::env(BREAKDOWN_SLACK_MAX)] ? $::env(BREAKDOWN_SLACK_MAX) : 0}]
  report_worst_slack -max
  report_tns

  set path_ends [find_timing_paths -path_delay max -group_path_count 1000000 -endpoint_path_count 1 \
    -slack_max $slack_max -sort_by_slack]
  set units [dict create]
  set starts [dict create]
  set ends [dict create]
  set pairs [dict create]
  set worst_path [dict create]
  set tns 0.0
  foreach path_end $path_ends {
    set slack [get_property $path_end slack]
    set tns [expr {$tns + $slack}]
    set start [group_name [get_property $path_end startpoint]]
    set end [group_name [get_property $path_end endpoint]]
    add_to units [unit_name $end] $slack
    add_to starts $start $slack
    add_to ends $end $slack
    add_to pairs "$start -> $end" $slack
    if {![dict exists $worst_path "$start -> $end"]} {
      dict set worst_path "$start -> $end" [path_record $path_end]
    }
  }
  set count [llength $path_ends]
  set wns [expr {$count ? [get_property [lindex $path_ends 0] slack] : 0.0}]
  if {$count > 0} {
    set path_end [lindex $path_ends 0]
    set worst_names "[get_full_name [get_property $path_end startpoint]] -> [get_full_name [get_property $path_end endpoint]]"
  }
  puts [format "breakdown: period %s ps, %d setup ends at SS under %s ps, worst %.1f ps, sum %.1f ps" $period $count \
    $slack_max $wns $tns]

  print_table "BY UNIT OF THE END" $units $limit
  print_table "BY START GROUP" $starts $limit
  print_table "BY END GROUP" $ends $limit
  print_table "BY START AND END GROUP" $pairs $limit

  # WORST PATH OF EACH PAIR
  puts "\nWORST PATH OF EACH PAIR OF GROUPS"
  puts "ps; skew is the launch clock less the capture clock, u-crpr the uncertainty less the common path's pessimism"
  puts "that the timer gives back"
  puts [format "%-64s %7s %6s %6s %6s %6s %5s %6s %7s %6s %7s" pair slack launch access cells wire setup u-crpr capture skew "stages LVT/SLVT"]
  set rows [lsort -real -index 1 [lmap {key value} $pairs { list $key [lindex $value 0] }]]
  foreach row [lrange $rows 0 [expr {$limit - 1}]] {
    set key [lindex $row 0]
    lassign [split_path [dict get $worst_path $key] $period] launch access cells wire setup uncertainty capture slack \
      stages lvt slvt
    puts [format "%-64s %7.1f %6.1f %6.1f %6.1f %6.1f %5.1f %6.1f %7.1f %6.1f %3d %d/%d" $key $slack $launch $access $cells \
      $wire $setup $uncertainty $capture [expr {$launch - $capture}] $stages $lvt $slvt]
  }
  if {$count > 0} {
    puts "\nworst path: $worst_names"
  }

  # THRESHOLD VOLTAGE BY SLACK
  # Combinational cells by the worst setup slack at their output, to tell whether SLVT sits where cell delay
  # binds.
  set bins {50 100 200 1e9}
  set lvt_bins {0 0 0 0}
  set slvt_bins {0 0 0 0}
  foreach inst [get_cells *] {
    set cell [get_property $inst ref_name]
    if {![regexp {_(SL|L)$} $cell -> flavour] || [regexp {^(DFF|SDF|ICG|TAPCELL|FILLER|DECAP|TIE)} $cell]} {
      continue
    }
    set worst ""
    foreach pin [get_pins -quiet -of_objects $inst -filter "direction == output"] {
      set slack [get_property $pin slack_max]
      if {$slack ne "" && abs($slack) < 1e6 && ($worst eq "" || $slack < $worst)} {
        set worst $slack
      }
    }
    if {$worst eq ""} {
      continue
    }
    set bin 0
    while {$worst >= [lindex $bins $bin]} {
      incr bin
    }
    if {$flavour eq "SL"} {
      lset slvt_bins $bin [expr {[lindex $slvt_bins $bin] + 1}]
    } else {
      lset lvt_bins $bin [expr {[lindex $lvt_bins $bin] + 1}]
    }
  }
  puts "\nCOMBINATIONAL CELLS BY WORST SETUP SLACK AT THEIR OUTPUT"
  foreach label {"under 50 ps" "50 to 100 ps" "100 to 200 ps" "200 ps and more"} lvt $lvt_bins slvt $slvt_bins {
    set total [expr {$lvt + $slvt}]
    puts [format "vt_by_slack: %-16s %6d cells, %6d SLVT (%.1f%%)" $label $total $slvt \
      [expr {$total ? 100.0 * $slvt / $total : 0.0}]]
  }
}
