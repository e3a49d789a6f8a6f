set ::clock_tree_built 1
source $::env(SCRIPTS_DIR)/load.tcl

# START
# The base's routed database, with its fill, at both corners.
define_corners slow fast
foreach lib $::env(LIB_FILES) {
  read_liberty -corner slow $lib
}
foreach lib $::env(FAST_LIB_FILES) {
  read_liberty -corner fast $lib
}
read_db $::env(CHANGE_START)
read_sdc $::env(SDC_FILE)
source $::env(PLATFORM_DIR)/setRC.tcl
set block [ord::get_db_block]
set rules $::env(PLATFORM_DIR)/rcx_patterns.rules
set reports $::env(CHANGE_REPORTS)

proc slack_figures {} {
  extract_parasitics -for_timing -ext_model_file $::rules
  set figures {}
  foreach corner {slow fast} {
    lappend figures [worst_slack -max -corner $corner] [worst_slack -min -corner $corner]
  }
  return $figures
}

proc cell_places {} {
  set places [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    dict set places [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
  }
  return $places
}

proc wire_lengths {} {
  set lengths [dict create]
  foreach net [[ord::get_db_block] getNets] {
    if {![$net isSpecial] && [$net getWire] ne "NULL"} {
      dict set lengths [$net getName] [[$net getWire] getLength]
    }
  }
  return $lengths
}

# THE BASE
set timing_before [slack_figures]
set places_before [cell_places]
set lengths_before [wire_lengths]

# PATCH
# Each new gate as {name function clock pins}, where pins pairs each signal pin with a net. Flops keep their
# clock, scan input and scan enable, so the patch gives D and QN only.
set gates {}
set moves {}
proc gate {name function pins} {
  lappend ::gates [list $name $function "" $pins]
}
proc flop {name clock pins} {
  lappend ::gates [list $name flop $clock $pins]
}
proc move_d {instance net} {
  lappend ::moves [list $instance $net]
}
source $::env(CHANGE_PATCH)
if {[llength $gates] == 0} {
  error "no gate in $::env(CHANGE_PATCH)"
}

proc find_inst {name} {
  set inst [$::block findInst $name]
  if {$inst eq "NULL"} {
    set inst [$::block findInst [string map {[ \\[ ] \\]} $name]]
  }
  if {$inst eq "NULL"} {
    error "no instance $name in the base"
  }
  return $inst
}

proc find_net {name} {
  set net [$::block findNet $name]
  if {$net eq "NULL"} {
    set net [$::block findNet [string map {[ \\[ ] \\]} $name]]
  }
  return $net
}

proc inst_center {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2.0}] [expr {([$box yMin] + [$box yMax]) / 2.0}]]
}

proc is_output {master pin} {
  set mterm [$master findMTerm $pin]
  if {$mterm eq "NULL"} {
    error "[$master getName] has no pin $pin"
  }
  return [expr {[$mterm getIoType] eq "OUTPUT"}]
}

# FREE SPARES
# A spare is free while each input is on its cluster's tie nets and each output is open, or, for a flop, while
# D is on the tie-low net.
proc is_free {inst cluster function} {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    set pin [[$iterm getMTerm] getName]
    if {$function eq "flop"} {
      if {$pin eq "D" && ($net eq "NULL" || [$net getName] ne "spare_${cluster}_low")} {
        return 0
      }
    } elseif {[$iterm isInputSignal]} {
      if {$net eq "NULL" || [$net getName] ni [list spare_${cluster}_low spare_${cluster}_high]} {
        return 0
      }
    } elseif {[$iterm isOutputSignal] && $net ne "NULL"} {
      return 0
    }
  }
  return 1
}

# Walks from a flop's clock pin up the tree to the clk_core port or the clk_cfg buffer.
proc clock_of {inst} {
  set net [[$inst findITerm CLK] getNet]
  for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq ""} {
      break
    }
    if {[string match $::env(CFG_CLOCK_BUFFER) [$driver getName]]} {
      return clk_cfg
    }
    set input [$driver findITerm CLK]
    if {$input eq "NULL"} {
      set input [$driver findITerm A]
    }
    if {$input eq "NULL"} {
      break
    }
    set net [$input getNet]
  }
  return ""
}

set free [dict create]
set spare_count 0
foreach inst [$block getInsts] {
  if {![regexp {^spare_([0-9]+)_(inv|buf|nand2|nor2|oai21|xor2|ao22|flop)(_[01])?$} [$inst getName] -> cluster function]} {
    continue
  }
  incr spare_count
  if {![is_free $inst $cluster $function]} {
    continue
  }
  set kind $function
  if {$function eq "flop"} {
    set kind "flop [clock_of $inst]"
  }
  dict lappend free $kind [list $inst $cluster]
}
if {$spare_count == 0} {
  error "the base has no spare cells"
}
puts "CHANGE spares in the base: $spare_count, free: [join [lmap kind [lsort [dict keys $free]] {
  format "%s %d" $kind [llength [dict get $free $kind]] }] {, }]"

# NETS OF THE PATCH
# A gate's output names a new net, except a flop's QN, whose net stays the scan net into the next flop of its
# chain. An input names a net of the base, {INSTANCE PIN} for the net on that pin of the base, or the output of
# another gate of the patch. Every reference is taken from the base before the first edit.
set driven [dict create]
foreach entry $gates {
  lassign $entry name function clock pins
  set kind [expr {$function eq "flop" ? "flop $clock" : $function}]
  if {![dict exists $free $kind]} {
    error "no free spare for $name ($kind)"
  }
  set master [[lindex [dict get $free $kind] 0 0] getMaster]
  foreach {pin net} $pins {
    if {[is_output $master $pin]} {
      if {[llength $net] != 1 || [find_net $net] ne "NULL" || [dict exists $driven $net]} {
        error "$name/$pin drives $net, which is not a new net"
      }
      dict set driven $net $name
    }
  }
  foreach mterm [$master getMTerms] {
    set pin [$mterm getName]
    if {[$mterm getSigType] in {POWER GROUND CLOCK} || ($function eq "flop" && $pin in {SE SI})} {
      continue
    }
    if {![dict exists $pins $pin]} {
      error "$name ([$master getName]) leaves pin $pin out"
    }
  }
}

set base_nets [dict create]
proc resolve {reference where} {
  global base_nets driven
  if {[dict exists $base_nets $reference]} {
    return
  }
  if {[llength $reference] == 2} {
    lassign $reference name pin
    set iterm [[find_inst $name] findITerm $pin]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
      error "$name/$pin, named at $where, is not connected in the base"
    }
    dict set base_nets $reference [$iterm getNet]
  } elseif {![dict exists $driven $reference]} {
    set net [find_net $reference]
    if {$net eq "NULL"} {
      error "$reference, named at $where, is neither a net of the base nor an output of the patch"
    }
    dict set base_nets $reference $net
  }
}
foreach entry $gates {
  lassign $entry name function clock pins
  set master [[lindex [dict get $free [expr {$function eq "flop" ? "flop $clock" : $function}]] 0 0] getMaster]
  foreach {pin net} $pins {
    if {![is_output $master $pin]} {
      resolve $net $name/$pin
    }
  }
}
set moved [dict create]
foreach entry $moves {
  lassign $entry instance net
  set iterm [[find_inst $instance] findITerm D]
  if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
    error "$instance has no connected D input"
  }
  resolve $net "D of $instance"
  dict set moved $instance [list $iterm $net]
}

# PLACES
# A gate's anchors are the base's nets at its inputs, each with its driver and loads, and the flops whose D inputs
# move to its output. Each gate lies at the mean of the pin of each anchor nearest to it and of the gates that it
# shares a net with, and the driver stands for a net until the gate has a place. Gates take their spares one at a
# time, those with the most anchors first, and the places of the rest follow the spares taken.
proc net_points {net} {
  set points {}
  foreach iterm [$net getITerms] {
    set point [inst_center [$iterm getInst]]
    if {[$iterm isOutputSignal]} {
      set points [linsert $points 0 $point]
    } else {
      lappend points $point
    }
  }
  return $points
}

set anchors [dict create]
set neighbours [dict create]
foreach entry $gates {
  lassign $entry name function clock pins
  dict set anchors $name {}
  dict set neighbours $name {}
}
foreach entry $gates {
  lassign $entry name function clock pins
  foreach {pin net} $pins {
    if {[dict exists $driven $net]} {
      set other [dict get $driven $net]
      if {$other ne $name} {
        dict lappend neighbours $name $other
        dict lappend neighbours $other $name
      }
    } elseif {[dict exists $base_nets $net] && [llength [net_points [dict get $base_nets $net]]] > 0} {
      dict lappend anchors $name [net_points [dict get $base_nets $net]]
    }
  }
}
dict for {instance move} $moved {
  lassign $move iterm net
  if {[dict exists $driven $net]} {
    dict lappend anchors [dict get $driven $net] [list [inst_center [$iterm getInst]]]
  }
}

proc nearest_point {points place} {
  if {$place eq ""} {
    return [lindex $points 0]
  }
  lassign $place x y
  set best ""
  foreach point $points {
    set distance [expr {abs([lindex $point 0] - $x) + abs([lindex $point 1] - $y)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $point
      set best_distance $distance
    }
  }
  return $best
}

proc settle_places {} {
  global gates anchors neighbours place taken
  for {set round 0} {$round < 20} {incr round} {
    foreach entry $gates {
      set name [lindex $entry 0]
      if {[dict exists $taken $name]} {
        continue
      }
      set here [expr {[dict exists $place $name] ? [dict get $place $name] : ""}]
      set points {}
      foreach anchor [dict get $anchors $name] {
        lappend points [nearest_point $anchor $here]
      }
      foreach other [dict get $neighbours $name] {
        if {[dict exists $place $other]} {
          lappend points [dict get $place $other]
        }
      }
      if {[llength $points] > 0} {
        dict set place $name [list [expr {[tcl::mathop::+ {*}[lmap point $points { lindex $point 0 }]] / [llength $points]}] \
          [expr {[tcl::mathop::+ {*}[lmap point $points { lindex $point 1 }]] / [llength $points]}]]
      }
    }
  }
}

set place [dict create]
set taken [dict create]
set used [dict create]
set spare_report {}
while {[dict size $taken] < [llength $gates]} {
  settle_places
  set next ""
  set next_weight -1
  foreach entry $gates {
    set name [lindex $entry 0]
    if {[dict exists $taken $name] || ![dict exists $place $name]} {
      continue
    }
    set weight [llength [dict get $anchors $name]]
    foreach other [dict get $neighbours $name] {
      incr weight [dict exists $taken $other]
    }
    if {$weight > $next_weight} {
      set next $entry
      set next_weight $weight
    }
  }
  if {$next eq ""} {
    set left {}
    foreach entry $gates {
      if {![dict exists $taken [lindex $entry 0]]} {
        lappend left [lindex $entry 0]
      }
    }
    error "gates that reach neither the base nor a gate with a spare: $left"
  }
  lassign $next name function clock pins
  lassign [dict get $place $name] x y
  set kind [expr {$function eq "flop" ? "flop $clock" : $function}]
  set best ""
  set best_distance ""
  foreach candidate [dict get $free $kind] {
    set inst [lindex $candidate 0]
    if {[dict exists $used [$inst getName]]} {
      continue
    }
    lassign [inst_center $inst] spare_x spare_y
    set distance [expr {abs($spare_x - $x) + abs($spare_y - $y)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $candidate
      set best_distance $distance
    }
  }
  if {$best eq ""} {
    error "no free spare left for $name ($kind)"
  }
  set inst [lindex $best 0]
  dict set used [$inst getName] $name
  dict set taken $name $best
  dict set place $name [inst_center $inst]
  lappend spare_report [format "%s %s for %s (%s), %.1f um from its place" [$inst getName] [[$inst getMaster] getName] \
    $name $kind [microns $best_distance]]
}

# NAME LIST
# Each used spare flop and the register of the changed RTL's netlist that it stands for, which is the flop's name
# in the patch.
set names {}
foreach entry $gates {
  lassign $entry name function
  if {$function eq "flop"} {
    lappend names "[[lindex [dict get $taken $name] 0] getName] $name"
  }
}
set file [open $reports/spares.txt w]
puts $file [join [lsort $names] \n]
close $file
set file [open $reports/spares_used.txt w]
foreach entry $gates {
  puts $file "[[lindex [dict get $taken [lindex $entry 0]] 0] getName] [lindex $entry 0]"
}
close $file
if {[llength $names] > 0} {
  if {![file exists $::env(CHANGE_NAMES)]} {
    error "no name list $::env(CHANGE_NAMES); the spare flops taken are:\n[join [lsort $names] \n]"
  }
  set file [open $::env(CHANGE_NAMES)]
  set listed [lsort [split [string trim [read $file]] \n]]
  close $file
  if {$listed ne [lsort $names]} {
    error "the name list $::env(CHANGE_NAMES) differs from the spare flops taken:\n[join [lsort $names] \n]"
  }
}

# EDITS
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
  -clock $::env(MIN_CLK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
foreach {layers adjustment} $::env(ROUTING_LAYER_ADJUSTMENT) {
  set_global_routing_layer_adjustment $layers $adjustment
}
global_route -start_incremental

# Spare gates and their tie nets are held by dont_touch, which each edit lifts and then gives back.
set changed [dict create]
set new_nets [dict create]
proc patch_net {reference} {
  global base_nets new_nets
  if {[dict exists $base_nets $reference]} {
    return [dict get $base_nets $reference]
  }
  if {![dict exists $new_nets $reference]} {
    set net [odb::dbNet_create $::block $reference]
    if {$net eq "NULL"} {
      error "cannot create net $reference"
    }
    dict set new_nets $reference $net
  }
  return [dict get $new_nets $reference]
}

proc rewire {iterm net} {
  global changed
  set inst [$iterm getInst]
  set inst_held [$inst isDoNotTouch]
  $inst setDoNotTouch 0
  set old [$iterm getNet]
  if {$old ne "NULL"} {
    set held [$old isDoNotTouch]
    $old setDoNotTouch 0
    $iterm disconnect
    $old setDoNotTouch $held
    dict set changed [$old getName] $old
  }
  set held [$net isDoNotTouch]
  $net setDoNotTouch 0
  $iterm connect $net
  $net setDoNotTouch $held
  $inst setDoNotTouch $inst_held
  dict set changed [$net getName] $net
}

foreach entry $gates {
  lassign $entry name function clock pins
  if {$function eq "flop"} {
    set net [[[lindex [dict get $taken $name] 0] findITerm QN] getNet]
    if {$net ne "NULL"} {
      dict set base_nets [dict get $pins QN] $net
    }
  }
}
foreach entry $gates {
  lassign $entry name function clock pins
  set inst [lindex [dict get $taken $name] 0]
  foreach {pin reference} $pins {
    set iterm [$inst findITerm $pin]
    if {[$iterm getNet] eq "NULL" || [$iterm getNet] ne [patch_net $reference]} {
      rewire $iterm [patch_net $reference]
    }
  }
}
dict for {instance move} $moved {
  lassign $move iterm reference
  rewire $iterm [patch_net $reference]
}

# Every net whose pins changed is routed again in full.
set rerouted {}
dict for {name net} $changed {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
  lappend rerouted $name
}
set rerouted [lsort $rerouted]
global_route -end_incremental

# DETAILED ROUTE
# On a routed block, an ECO's detailed route can stop with DRT-1231 on a pin without access, on a net that was not
# touched. Those nets lose their wires too, and routing starts again.
proc route_changes {} {
  detailed_route -output_drc $::reports/route_drc.rpt -bottom_routing_layer $::env(MIN_ROUTING_LAYER) \
    -top_routing_layer $::env(MAX_ROUTING_LAYER) -verbose 1
}

for {set attempt 1} {[catch route_changes message]} {incr attempt} {
  if {$attempt >= 3 || ![string match *DRT-1231* $message]} {
    error "detailed route, attempt $attempt: $message"
  }
  set blocked {}
  foreach word [regexp -all -inline {[^\s'\"(),:]+} $message] {
    set net [find_net $word]
    if {$net eq "NULL" && [regexp {^(.+)/([^/]+)$} $word -> instance pin]} {
      set inst [$block findInst $instance]
      if {$inst ne "NULL" && [$inst findITerm $pin] ne "NULL"} {
        set net [[$inst findITerm $pin] getNet]
      }
    }
    if {$net ne "NULL" && ![$net isSpecial]} {
      if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
      }
      lappend blocked [$net getName]
    }
  }
  if {[llength $blocked] == 0} {
    error "detailed route stopped with DRT-1231 on no net that could be found: $message"
  }
  puts "CHANGE DRT-1231 on [join [lsort -unique $blocked] {, }], routed again"
  lappend rerouted {*}$blocked
  global_route -start_incremental
  global_route -end_incremental
}
set rerouted [lsort -unique $rerouted]

# CHECKS
# Nothing but wires may change: every instance, fill included, keeps its master, place and orientation.
set places_after [cell_places]
set differences {}
dict for {name entry} $places_before {
  if {![dict exists $places_after $name]} {
    lappend differences "$name removed"
  } elseif {[dict get $places_after $name] ne $entry} {
    lappend differences "$name from $entry to [dict get $places_after $name]"
  }
}
dict for {name entry} $places_after {
  if {![dict exists $places_before $name]} {
    lappend differences "$name added"
  }
}
if {[llength $differences] > 0} {
  error "cells that differ from the base: [llength $differences]; [join [lrange $differences 0 9] {; }]"
}

set open {}
foreach name $rerouted {
  set net [find_net $name]
  if {[llength [$net getITerms]] + [llength [$net getBTerms]] > 1 && [$net getWire] eq "NULL"} {
    lappend open $name
  }
}
if {[llength $open] > 0} {
  error "nets left without wires: [join $open {, }]"
}

drt::check_drc -output_file $reports/drc.rpt
set file [open $reports/drc.rpt]
set drc_lines [llength [lsearch -all -inline -not [split [read $file] \n] {}]]
close $file

# Nets whose wires the router moved besides those routed again
set lengths_after [wire_lengths]
set moved_wires 0
dict for {name length} $lengths_after {
  if {$name ni $rerouted && (![dict exists $lengths_before $name] || [dict get $lengths_before $name] != $length)} {
    incr moved_wires
  }
}

# TIMING ON EXTRACTED WIRES
set timing_after [slack_figures]
report_checks -path_delay max -group_path_count 5 > $reports/setup.txt
report_checks -path_delay min -group_path_count 5 > $reports/hold.txt
set through [get_pins -of_objects [get_cells [lmap entry [dict values $taken] { [lindex $entry 0] getName }]]]
report_checks -path_delay max -through $through -group_path_count 5 -format full_clock_expanded > $reports/change_setup.txt
report_checks -path_delay min -through $through -group_path_count 5 -format full_clock_expanded > $reports/change_hold.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators

# REPORT
set lines {}
lappend lines "spares used: [llength $spare_report]"
lappend lines {*}$spare_report
lappend lines "" "D inputs moved: [dict size $moved]"
dict for {instance move} $moved {
  lappend lines "$instance to [lindex $move 1]"
}
lappend lines "" "nets routed again: [llength $rerouted]"
lappend lines {*}$rerouted
lappend lines "" "other nets whose wires moved: $moved_wires"
lappend lines "lines in the router's DRC report of the whole layout: $drc_lines"
lappend lines "" "worst slack in ps, before and after:"
foreach label {"setup at SS" "hold at SS" "setup at FF" "hold at FF"} before $timing_before after $timing_after {
  lappend lines [format "%-12s %8.2f %8.2f" $label $before $after]
}
set file [open $reports/nets_rerouted.txt w]
puts $file [join $rerouted \n]
close $file
set file [open $reports/changed_cells.txt w]
puts $file [join [lsort [lmap entry [dict values $taken] { [lindex $entry 0] getName }]] \n]
close $file
set file [open $reports/metal_change.txt w]
puts $file [join $lines \n]
close $file
foreach line $lines {
  puts "CHANGE $line"
}

# RESULTS
# Spares keep their places in the chains, so the chain report is the base's.
file copy -force $::env(CHANGE_CHAINS) $reports/9_scan_chains.txt
write_db $::env(CHANGE_RESULTS)/13_final.odb
write_def $::env(CHANGE_RESULTS)/final.def
write_verilog $::env(CHANGE_RESULTS)/final.v
