source [file join [file dirname [info script]] layout_common.tcl]

# RULES
set supply_layer M9
set blocked_layers {M1 M2 M3 M4 M5 M6 M7 M8}
set edge_rules {
  seg_*    {west {M4 M6}}
  vtx_*    {east {M4 M6}}
  s_axi_*  {south {M5 M7}}
  clk_*    {south {M5 M7}}
  rst_*    {south {M5 M7}}
  cfg_sync {south {M5 M7}}
  scan_*   {south {M5 M7}}
}

# Budgets outside the macro in ps, counted from the neighbours' clock arrival.
set port_groups {
  seg_*    clk_core 470
  vtx_*    clk_core 590
  cfg_sync clk_core 590
  s_axi_*  clk_cfg  1290
}

# The clock itself, the asynchronous resets, which the macro bounds inside, and the scan ports, which are timed
# in mode shift only and have no view.
set untimed {clk_core rst_* scan_*}

set setup_uncertainty 35
set hold_uncertainty 8

proc setting {name} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    fail "$name is not set"
  }
  return $::env($name)
}

set core_period [setting CORE_PERIOD]
set outline [setting DROPIN_OUTLINE]

proc readable {files} {
  foreach file $files {
    if {![file readable $file]} {
      fail "cannot read $file"
    }
  }
  return $files
}

proc first_match {name rules} {
  foreach {pattern value} $rules {
    if {[string match $pattern $name]} {
      return $value
    }
  }
  return ""
}

# The group of a pin as {pattern clock budget}, or nothing.
proc port_group {name} {
  foreach {pattern clock budget} $::port_groups {
    if {[string match $pattern $name]} {
      return [list $pattern $clock $budget]
    }
  }
  return ""
}

proc is_untimed {name} {
  foreach pattern $::untimed {
    if {[string match $pattern $name]} {
      return 1
    }
  }
  return 0
}

# LAYOUT VIEW
proc read_macro {} {
  foreach lef [readable [concat [setting TECH_LEF] [setting SC_LEF] [setting DROPIN_LEF]]] {
    read_lef $lef
  }
  set master [[ord::get_db] findMaster cfl]
  if {$master eq "NULL"} {
    fail "no macro cfl in $::env(DROPIN_LEF)"
  }
  if {[llength [$master getMTerms]] == 0} {
    fail "macro cfl in $::env(DROPIN_LEF) has no pins"
  }
  return $master
}

# The layout view is read without a design, so lengths convert by the technology's units.
proc dbu {microns} {
  return [expr {round($microns * [[[ord::get_db] getTech] getDbUnitsPerMicron])}]
}

proc um {dbu} {
  return [expr {double($dbu) / [[[ord::get_db] getTech] getDbUnitsPerMicron]}]
}

proc box_text {box} {
  return [format "(%.3f %.3f) (%.3f %.3f)" [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] \
    [um [$box yMax]]]
}

proc check_outline {master} {
  lassign $::outline width height
  set class [$master getType]
  puts [format "layout: outline %.3f x %.3f um, CLASS %s" [um [$master getWidth]] [um [$master getHeight]] \
    $class]
  if {[$master getWidth] != [dbu $width] || [$master getHeight] != [dbu $height]} {
    fault [format "outline %.3f x %.3f um, frozen %.3f x %.3f um" [um [$master getWidth]] \
      [um [$master getHeight]] $width $height]
  }
  if {$class ne "BLOCK"} {
    fault "CLASS $class, expected BLOCK"
  }
  lassign [$master getOrigin] x y
  if {$x != 0 || $y != 0} {
    fault [format "origin at %.3f %.3f um, expected 0 0" [um $x] [um $y]]
  }
}

proc pin_edge {master box} {
  set touched {}
  if {[$box xMin] <= 0} {
    lappend touched west
  }
  if {[$box xMax] >= [$master getWidth]} {
    lappend touched east
  }
  if {[$box yMin] <= 0} {
    lappend touched south
  }
  if {[$box yMax] >= [$master getHeight]} {
    lappend touched north
  }
  if {[llength $touched] == 0} {
    return inside
  }
  return [join $touched -]
}

proc check_pins {master} {
  set counts [dict create]
  foreach mterm [$master getMTerms] {
    set name [$mterm getName]
    if {[$mterm getSigType] in {POWER GROUND}} {
      continue
    }
    set rule [first_match $name $::edge_rules]
    if {$rule eq ""} {
      fault "pin $name has no edge in the integration notes"
      continue
    }
    lassign $rule want_edge want_layers
    set shapes 0
    foreach mpin [$mterm getMPins] {
      foreach box [$mpin getGeometry] {
        incr shapes
        set layer [expr {[$box getTechLayer] eq "NULL" ? "a via" : [[$box getTechLayer] getName]}]
        set edge [pin_edge $master $box]
        if {[$box xMin] < 0 || [$box yMin] < 0 || [$box xMax] > [$master getWidth]
            || [$box yMax] > [$master getHeight]} {
          fault "pin $name at [box_text $box] reaches outside the outline"
        }
        if {$edge ne $want_edge || $layer ni $want_layers} {
          fault "pin $name on the $edge edge on $layer, target the $want_edge edge on $want_layers"
        }
        dict incr counts "$want_edge [lsort $want_layers]"
      }
    }
    if {$shapes == 0} {
      fault "pin $name has no shape"
    }
  }
  dict for {place count} $counts {
    puts "layout: $count signal pin shapes held to the [lindex $place 0] edge on [lrange $place 1 end]"
  }
}

proc check_supplies {master} {
  foreach {name type} {VDD POWER VSS GROUND} {
    set mterm [$master findMTerm $name]
    if {$mterm eq "NULL"} {
      fault "no supply pin $name"
      continue
    }
    if {[$mterm getSigType] ne $type} {
      fault "supply pin $name is USE [$mterm getSigType], expected $type"
    }
    set straps 0
    foreach mpin [$mterm getMPins] {
      foreach box [$mpin getGeometry] {
        set layer [expr {[$box getTechLayer] eq "NULL" ? "a via" : [[$box getTechLayer] getName]}]
        if {$layer ne $::supply_layer} {
          fault "supply pin $name has a shape on $layer at [box_text $box]"
        } else {
          incr straps
        }
      }
    }
    if {$straps == 0} {
      fault "supply pin $name has no shape on $::supply_layer"
    }
    puts "layout: supply pin $name, $straps shapes on $::supply_layer"
  }
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] in {POWER GROUND} && [$mterm getName] ni {VDD VSS}} {
      fault "supply pin [$mterm getName] besides VDD and VSS"
    }
  }
}

# Area of the outline that the boxes leave open, from a grid of all their edges.
proc open_area {master boxes} {
  set xs [list 0 [$master getWidth]]
  set ys [list 0 [$master getHeight]]
  foreach box $boxes {
    lappend xs [expr {max(0, min([$box xMin], [$master getWidth]))}] \
      [expr {max(0, min([$box xMax], [$master getWidth]))}]
    lappend ys [expr {max(0, min([$box yMin], [$master getHeight]))}] \
      [expr {max(0, min([$box yMax], [$master getHeight]))}]
  }
  set xs [lsort -integer -unique $xs]
  set ys [lsort -integer -unique $ys]
  set open 0.0
  for {set i 0} {$i < [llength $xs] - 1} {incr i} {
    set x0 [lindex $xs $i]
    set x1 [lindex $xs [expr {$i + 1}]]
    for {set j 0} {$j < [llength $ys] - 1} {incr j} {
      set y0 [lindex $ys $j]
      set y1 [lindex $ys [expr {$j + 1}]]
      set covered 0
      foreach box $boxes {
        if {[$box xMin] <= $x0 && [$box xMax] >= $x1 && [$box yMin] <= $y0 && [$box yMax] >= $y1} {
          set covered 1
          break
        }
      }
      if {!$covered} {
        set open [expr {$open + [um [expr {$x1 - $x0}]] * [um [expr {$y1 - $y0}]]}]
      }
    }
  }
  return $open
}

proc check_obstructions {master} {
  set layers [dict create]
  foreach box [$master getObstructions] {
    if {[$box getTechLayer] ne "NULL"} {
      dict lappend layers [[$box getTechLayer] getName] $box
    }
  }
  foreach layer $::blocked_layers {
    if {![dict exists $layers $layer]} {
      fault "no obstruction on $layer"
      continue
    }
    set open [open_area $master [dict get $layers $layer]]
    if {$open > 0.0} {
      fault [format "obstruction on %s leaves %.3f um2 of the outline open" $layer $open]
    }
  }
  set other {}
  foreach layer [dict keys $layers] {
    if {$layer ni $::blocked_layers} {
      lappend other $layer
    }
  }
  puts "layout: obstructions checked over the whole outline on $::blocked_layers, also drawn on [lsort $other]"
}

# TIMING VIEW
proc read_timing_views {} {
  foreach lib [readable [list [setting DROPIN_CELL_LIB] [setting DROPIN_LIB]]] {
    read_liberty $lib
  }
  set cells [get_lib_cells -quiet */cfl]
  if {[llength $cells] != 1} {
    fail "[llength $cells] Liberty cells named cfl after reading $::env(DROPIN_LIB)"
  }
  set flops [get_lib_cells -quiet */[setting DROPIN_FLOP]]
  if {[llength $flops] != 1} {
    fail "no single kit flop $::env(DROPIN_FLOP) in $::env(DROPIN_CELL_LIB)"
  }
  return [lindex $cells 0]
}

# Every signal pin of the LEF is a port of the Liberty view with the same direction, and the reverse.
proc check_pin_agreement {master cell} {
  set directions [dict create]
  foreach port [get_lib_pins -of_objects $cell] {
    if {[$port is_bus] || [$port is_pwr_gnd]} {
      continue
    }
    dict set directions [get_name $port] [get_property $port direction]
  }
  set pins 0
  foreach mterm [$master getMTerms] {
    set name [$mterm getName]
    if {[$mterm getSigType] in {POWER GROUND}} {
      continue
    }
    incr pins
    set direction [string tolower [$mterm getIoType]]
    if {![dict exists $directions $name]} {
      fault "pin $name of the LEF is not in the Liberty view"
    } elseif {[dict get $directions $name] ne $direction} {
      fault "pin $name is $direction in the LEF and [dict get $directions $name] in the Liberty view"
    }
    dict unset directions $name
  }
  foreach name [dict keys $directions] {
    fault "pin $name of the Liberty view is not in the LEF"
  }
  puts "views: $pins signal pins, the same in the LEF and the Liberty view"
}

# CHIP-SIDE TOP
# One kit flop of the neighbour on each timed pin, clocked by the chip's clk_core or clk_cfg, and every untimed pin
# on a port of the top. The nets are named after the macro's pins.
proc bus_of {name} {
  if {[regexp {^(.*)\[([0-9]+)\]$} $name -> bus bit]} {
    return [list $bus $bit]
  }
  return [list $name ""]
}

proc write_top {master path} {
  set flop $::env(DROPIN_FLOP)
  set widths [dict create]
  set directions [dict create]
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] in {POWER GROUND}} {
      continue
    }
    lassign [bus_of [$mterm getName]] bus bit
    dict set directions $bus [string tolower [$mterm getIoType]]
    set width [expr {$bit eq "" ? 0 : $bit + 1}]
    if {![dict exists $widths $bus] || [dict get $widths $bus] < $width} {
      dict set widths $bus $width
    }
  }
  set ports {clk_cfg neighbour_data}
  set declarations [list "  input clk_cfg;" "  input neighbour_data;"]
  set connections {}
  set flops {}
  set neighbours [dict create]
  dict for {bus width} $widths {
    set range [expr {$width == 0 ? "" : "\[[expr {$width - 1}]:0\] "}]
    set direction [dict get $directions $bus]
    lappend connections ".$bus\($bus\)"
    if {[port_group $bus] eq "" && ![is_untimed $bus]} {
      fault "pin $bus is in no port group of the integration notes"
    }
    if {[port_group $bus] eq ""} {
      lappend ports $bus
      lappend declarations "  $direction $range$bus;"
      continue
    }
    lappend declarations "  wire $range$bus;"
    lassign [port_group $bus] group clock
    for {set bit 0} {$bit < max($width, 1)} {incr bit} {
      set net [expr {$width == 0 ? $bus : "$bus\[$bit\]"}]
      set instance [expr {$width == 0 ? "neighbour_$bus" : "neighbour_${bus}_$bit"}]
      if {$direction eq "input"} {
        lappend flops "  $flop $instance (.CLK($clock), .D(neighbour_data), .QN($net));"
      } else {
        lappend flops "  $flop $instance (.CLK($clock), .D($net), .QN());"
      }
      dict set neighbours $net [list $instance $direction $clock]
    }
  }
  set file [open $path w]
  puts $file "module cfl_dropin ([join $ports {, }]);"
  puts $file [join $declarations \n]
  puts $file [join $flops \n]
  puts $file "  cfl u_cfl ([join $connections {, }]);"
  puts $file "endmodule"
  close $file
  return $neighbours
}

# Each pin of the macro must sit on the net of its own name, or the top would pair a neighbour with another bit.
proc check_top {neighbours} {
  dict for {net item} $neighbours {
    set pin [get_pins -quiet "u_cfl/$net"]
    if {[llength $pin] != 1} {
      fault "the top has no pin u_cfl/$net"
      continue
    }
    set on [get_nets -quiet -of_objects $pin]
    if {[llength $on] != 1 || [get_full_name $on] ne $net} {
      fault "u_cfl/$net is on net '[get_full_name $on]'"
    }
  }
}

# Time of a corner's own clock tree path on clk_core, at the smallest input transition.
proc clock_tree_path {lib kind} {
  set file [open $lib]
  set text [read $file]
  close $file
  set start [string first {pin("clk_core")} $text]
  set pattern [format {timing_type : %s_clock_tree_path;\s*cell_rise\([^)]*\) \{\s*values\("([-0-9.e]+)} $kind]
  if {$start < 0 || ![regexp -start $start $pattern $text -> time]} {
    fail "no $kind clock tree path on clk_core in $lib"
  }
  return $time
}

proc slack_of {pin kind} {
  set slack [get_property $pin $kind]
  if {$slack eq "" || ![string is double $slack] || abs($slack) > 1e6} {
    return ""
  }
  return $slack
}

run_check dropin {
  set corner [setting DROPIN_CORNER]
  set master [read_macro]
  if {$corner eq "layout"} {
    check_outline $master
    check_pins $master
    check_supplies $master
    check_obstructions $master
    verdict "dropin layout"
  }

  set cell [read_timing_views]
  check_pin_agreement $master $cell
  set folder [file join [setting DROPIN_DIR] [string tolower $corner]]
  file mkdir $folder
  set neighbours [write_top $master [file join $folder cfl_dropin.v]]
  read_verilog [file join $folder cfl_dropin.v]
  link_design cfl_dropin
  check_top $neighbours

  # NEIGHBOUR ARRIVALS
  # The figures hold at SS. At another corner the neighbours' trees, of the same kit's buffers, are taken to
  # scale as the macro's own tree does between the two views, by the larger of its earliest and latest paths.
  set scale 0.0
  foreach kind {min max} {
    set scale [expr {max($scale, [clock_tree_path $::env(DROPIN_LIB) $kind] \
      / [clock_tree_path [setting DROPIN_SS_LIB] $kind])}]
  }
  set late [setting DROPIN_LATE]
  set arrivals [dict create]
  foreach {clock figure} [setting DROPIN_ARRIVALS] {
    dict set arrivals $clock [expr {$figure * $scale + $late}]
  }
  foreach clock {clk_core clk_cfg} {
    if {![dict exists $arrivals $clock]} {
      fail "DROPIN_ARRIVALS gives no figure for $clock"
    }
  }
  puts [format "timing: %s neighbours at clk_core %.1f ps, clk_cfg %.1f ps (SS figures times %.3f, %s ps late)" \
    $corner [dict get $arrivals clk_core] [dict get $arrivals clk_cfg] $scale $late]

  # CLOCKS
  # Propagated, so the macro's arcs count from its clk_core pin as they were written. With ideal clocks the timer
  # would take the macro's clock tree path off that pin once more. clk_cfg is clk_core divided by 2, and the
  # fabric takes the same phase from cfg_sync as the macro, so its edges fall on every other clk_core edge.
  create_clock -name clk_core -period $core_period [get_ports clk_core]
  create_clock -name clk_cfg -period [expr {2 * $core_period}] [get_ports clk_cfg]
  set_propagated_clock [all_clocks]
  set_clock_uncertainty -setup $setup_uncertainty [all_clocks]
  set_clock_uncertainty -hold $hold_uncertainty [all_clocks]
  foreach clock {clk_core clk_cfg} {
    set clocked {}
    dict for {net item} $neighbours {
      lassign $item instance direction flop_clock
      if {$flop_clock eq $clock} {
        lappend clocked [get_pins $instance/CLK]
      }
    }
    if {[llength $clocked] > 0} {
      set_assigned_delay -net -from [get_ports $clock] -to $clocked [dict get $arrivals $clock]
    }
  }

  # The views time the register port from clk_core, because clk_cfg is made inside the macro. Its registers
  # take and give data only on the clk_core edges that start a clk_cfg cycle, so these paths get two cycles.
  set_multicycle_path -setup 2 -end -from [get_clocks clk_cfg] -to [get_clocks clk_core]
  set_multicycle_path -hold 1 -end -from [get_clocks clk_cfg] -to [get_clocks clk_core]
  set_multicycle_path -setup 2 -start -from [get_clocks clk_core] -to [get_clocks clk_cfg]
  set_multicycle_path -hold 1 -start -from [get_clocks clk_core] -to [get_clocks clk_cfg]

  # The neighbours' cells get the derates of the macro's own constraints. The macro's arcs carry them already.
  set neighbour_cells [get_cells neighbour_*]
  set_timing_derate -early 0.95 -cell_delay $neighbour_cells
  set_timing_derate -late 1.05 -cell_delay $neighbour_cells

  # OUTSIDE PATHS
  # The wire between a neighbour and the macro takes what its budget leaves after the flop's own clock-to-output
  # or setup, so flop and wire use exactly the budget for setup. For hold the wire is taken as none. Arrivals
  # are read only after a first timing update, because reading them before it crashes the timer.
  sta::worst_slack_cmd max
  dict for {net item} $neighbours {
    lassign $item instance direction clock
    lassign [port_group $net] group clock budget
    set macro_pin [get_pins u_cfl/$net]
    if {$direction eq "input"} {
      set flop_pin [get_pins $instance/QN]
      set clock_arrival [get_property [get_pins $instance/CLK] arrival_max_rise]
      set used [expr {max([get_property $flop_pin arrival_max_rise], [get_property $flop_pin arrival_max_fall]) \
        - $clock_arrival}]
      set from $flop_pin
      set to $macro_pin
    } else {
      set flop_pin [get_pins $instance/D]
      set used ""
      foreach transition {-rise_to -fall_to} {
        set ends [find_timing_paths $transition $flop_pin -path_delay max]
        if {[llength $ends] > 0 && ![[lindex $ends 0] is_unconstrained]} {
          set margin [expr {[[lindex $ends 0] margin] * 1e12}]
          set used [expr {$used eq "" ? $margin : max($used, $margin)}]
        }
      }
      if {$used eq ""} {
        continue
      }
      set from $macro_pin
      set to $flop_pin
    }
    if {$used > $budget} {
      fault [format "%s: the neighbour's flop takes %.1f ps of the %d ps budget on its own" $net $used $budget]
    }
    set_assigned_delay -net -max -from $from -to $to [expr {max(0.0, $budget - $used)}]
    set_assigned_delay -net -min -from $from -to $to 0
  }

  # SLACK BY PORT GROUP
  set unused [expr {[info exists ::env(DROPIN_UNUSED)] ? $::env(DROPIN_UNUSED) : ""}]
  set worst [dict create]
  set without_arcs {}
  dict for {net item} $neighbours {
    lassign $item instance direction clock
    set group "[lindex [port_group $net] 0] [expr {$direction eq "input" ? "in" : "out"}]"
    set endpoint [expr {$direction eq "input" ? [get_pins u_cfl/$net] : [get_pins $instance/D]}]
    dict incr worst "$group pins"
    set setup [slack_of $endpoint slack_max]
    set hold [slack_of $endpoint slack_min]
    if {$setup eq "" && $hold eq ""} {
      lappend without_arcs $net
      if {$net ni $unused} {
        fault "$corner $group: $net has no timing arc in the Liberty view"
      }
      continue
    }
    foreach check {setup hold} {
      set slack [set $check]
      if {$slack eq ""} {
        fault "$corner $group: $net has no $check check"
        continue
      }
      if {![dict exists $worst "$group $check"] || $slack < [lindex [dict get $worst "$group $check"] 0]} {
        dict set worst "$group $check" [list $slack $net [get_full_name $endpoint]]
      }
      if {$slack < 0} {
        dict incr worst "$group $check failing"
      }
    }
  }
  foreach {group clock budget} $port_groups {
    foreach way {in out} {
      if {![dict exists $worst "$group $way pins"]} {
        continue
      }
      set figures {}
      foreach check {setup hold} {
        if {![dict exists $worst "$group $way $check"]} {
          fault "$corner $group $way: no $check check on any pin"
          continue
        }
        lassign [dict get $worst "$group $way $check"] slack net endpoint
        lappend figures [format "%s %.1f ps at %s" $check $slack $net]
        if {$slack < 0} {
          fault [format "%s %s %s: %s slack %.1f ps at %s, %d pins failing" $corner $group $way $check $slack \
            $net [dict get $worst "$group $way $check failing"]]
        }
        puts "\n$corner $group $way, worst $check:"
        report_checks -to $endpoint -path_delay [expr {$check eq "setup" ? "max" : "min"}] \
          -format full_clock_expanded
      }
      puts [format "timing: %s %-8s %-3s %3d pins, %s" $corner $group $way [dict get $worst "$group $way pins"] \
        [join $figures ", "]]
    }
  }

  # WHAT THE VIEW LEAVES OUT
  if {[llength $without_arcs] > 0} {
    puts "views: [llength $without_arcs] pins of timed groups without arcs: [join [lsort -dictionary $without_arcs]]"
  }
  set arcs [dict create]
  foreach edge [concat {*}[get_timing_edges -of_objects [get_cells u_cfl]]] {
    dict set arcs [get_name [$edge from_pin]] 1
    dict set arcs [get_name [$edge to_pin]] 1
  }
  set bare {}
  foreach port [get_lib_pins -of_objects $cell] {
    if {![$port is_bus] && ![$port is_pwr_gnd] && [is_untimed [get_name $port]]
        && ![dict exists $arcs [get_name $port]]} {
      lappend bare [get_name $port]
    }
  }
  puts "views: pins without any arc, not timed here: [join [lsort -dictionary $bare]]"
  verdict "dropin $corner"
}
