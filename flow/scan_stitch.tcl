source $::env(SCRIPTS_DIR)/load.tcl
load_checkpoint 6_global_place

set db [ord::get_db]
set block [ord::get_db_block]

# CLOCK OF EACH FLOP
# A clock pin is traced back through buffers, inverters and clock gates to the clk_core port or to the clk_cfg
# buffer after the divider.
proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

proc clock_root {net} {
  global clock_of_net
  set start $net
  for {set depth 0} {$depth < 16} {incr depth} {
    if {[info exists clock_of_net($net)]} {
      set clock_of_net($start) $clock_of_net($net)
      return $clock_of_net($net)
    }
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        set clock_of_net($start) [$bterm getName]
        return [$bterm getName]
      }
    }
    set driver [net_driver $net]
    if {$driver eq ""} {
      break
    }
    set inst [$driver getInst]
    if {[string match $::env(CFG_CLOCK_BUFFER) [$inst getName]]} {
      set clock_of_net($start) clk_cfg
      return clk_cfg
    }
    set master [[$inst getMaster] getName]
    if {[string match ICG* $master]} {
      set net [[$inst findITerm CLK] getNet]
    } elseif {[regexp {^(BUF|INV|CKINV|HB)} $master]} {
      set net [[$inst findITerm A] getNet]
    } else {
      break
    }
  }
  error "no clock root for net [$start getName]"
}

proc center {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

set flops {}
foreach inst [$block getInsts] {
  if {[string match SDF* [[$inst getMaster] getName]]} {
    lappend flops $inst
  }
}
set core_flops {}
set cfg_flops {}
foreach flop $flops {
  set clock [clock_root [[$flop findITerm CLK] getNet]]
  switch $clock {
    clk_core {lappend core_flops $flop}
    clk_cfg {lappend cfg_flops $flop}
    default {error "[$flop getName] is clocked by $clock"}
  }
}

# SYNCHRONIZERS
# A first stage takes an asynchronous input as data. It is put right before its second stage, so no chain ends on
# it and its output reaches only the second stage.
proc flop_behind {net} {
  for {set depth 0} {$depth < 4 && $net ne "NULL"} {incr depth} {
    set next "NULL"
    foreach load [$net getITerms] {
      if {![$load isInputSignal]} {
        continue
      }
      set master [[[$load getInst] getMaster] getName]
      if {[string match SDF* $master] && [[$load getMTerm] getName] eq "D"} {
        return [$load getInst]
      }
      if {[regexp {^(BUF|INV)} $master]} {
        set next [[[$load getInst] findITerm Y] getNet]
      }
    }
    set net $next
  }
  return ""
}

set first_stages [dict create]
foreach port $::env(ASYNC_INPUTS) {
  set net [[$block findBTerm $port] getNet]
  for {set depth 0} {$depth < 4} {incr depth} {
    set next ""
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      if {[string match SDF* [[$inst getMaster] getName]] && [[$iterm getMTerm] getName] eq "D"} {
        set second [flop_behind [[$inst findITerm QN] getNet]]
        if {$second eq ""} {
          error "no second stage after [$inst getName]"
        }
        dict set first_stages $inst $second
      } elseif {[regexp {^(BUF|INV)} [[$inst getMaster] getName]]} {
        set next [[$inst findITerm Y] getNet]
      }
    }
    if {$next eq ""} {
      break
    }
    set net $next
  }
}
if {[dict size $first_stages] != [llength $::env(ASYNC_INPUTS)]} {
  error "expected [llength $::env(ASYNC_INPUTS)] synchronizers, found [dict size $first_stages]"
}

# CHAIN ORDER
# clk_core flops are cut into seven stripes of equal count from west to east. A chain runs north through the
# west half of its stripe and back south through the east half, so it starts and ends near the south edge.
proc snake {flops ascending} {
  set keyed {}
  foreach flop $flops {
    lassign [center $flop] x y
    set band [expr {$y / [dbu $::env(SCAN_BAND)]}]
    set along [expr {$band % 2 ? -$x : $x}]
    lappend keyed [list $band $along $flop]
  }
  set order [expr {$ascending ? "-increasing" : "-decreasing"}]
  set sorted {}
  foreach item [lsort $order -integer -index 0 [lsort -integer -index 1 $keyed]] {
    lappend sorted [lindex $item 2]
  }
  return $sorted
}

proc chain_order {flops} {
  set by_x {}
  foreach flop $flops {
    lappend by_x [list [lindex [center $flop] 0] $flop]
  }
  set by_x [lsort -integer -index 0 $by_x]
  set half [expr {[llength $by_x] / 2}]
  set west {}
  set east {}
  foreach item [lrange $by_x 0 [expr {$half - 1}]] {
    lappend west [lindex $item 1]
  }
  foreach item [lrange $by_x $half end] {
    lappend east [lindex $item 1]
  }
  return [concat [snake $west 1] [snake $east 0]]
}

proc place_first_stages {chain} {
  global first_stages
  set ordered {}
  foreach flop $chain {
    dict for {first second} $first_stages {
      if {$second eq $flop} {
        lappend ordered $first
      }
    }
    lappend ordered $flop
  }
  return $ordered
}

set core_chains [expr {$::env(SCAN_CHAINS) - 1}]
set by_x {}
foreach flop $core_flops {
  if {![dict exists $first_stages $flop]} {
    lappend by_x [list [lindex [center $flop] 0] $flop]
  }
}
set by_x [lsort -integer -index 0 $by_x]
set chains {}
for {set chain 0} {$chain < $core_chains} {incr chain} {
  set first [expr {$chain * [llength $by_x] / $core_chains}]
  set last [expr {($chain + 1) * [llength $by_x] / $core_chains - 1}]
  set stripe {}
  foreach item [lrange $by_x $first $last] {
    lappend stripe [lindex $item 1]
  }
  lappend chains [place_first_stages [chain_order $stripe]]
}
set cfg_seconds {}
foreach flop $cfg_flops {
  if {![dict exists $first_stages $flop]} {
    lappend cfg_seconds $flop
  }
}
lappend chains [place_first_stages [chain_order $cfg_seconds]]
if {[llength [concat {*}$chains]] != [llength $flops]} {
  error "chains hold [llength [concat {*}$chains]] of [llength $flops] scan flops"
}

# STITCHING
# Each flop's QN drives the next flop's SI, so the shift data is inverted at every step. The scan outputs were tied
# low in the netlist. Their tie cells are removed, and each output takes the last QN of its chain.
proc output_net {inst} {
  set iterm [$inst findITerm QN]
  if {[$iterm getNet] eq "NULL"} {
    $iterm connect [odb::dbNet_create [ord::get_db_block] [$inst getName]_scan]
  }
  return [$iterm getNet]
}

proc remove_if_unread {net} {
  while {$net ne "NULL" && [llength [$net getBTerms]] == 0} {
    set driver [net_driver $net]
    foreach iterm [$net getITerms] {
      if {$iterm ne $driver} {
        return
      }
    }
    if {$driver eq ""} {
      odb::dbNet_destroy $net
      return
    }
    set inst [$driver getInst]
    set inputs {}
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
        lappend inputs [$iterm getNet]
      }
    }
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $net
    set net [expr {[llength $inputs] == 1 ? [lindex $inputs 0] : "NULL"}]
  }
}

# Scan pins go on the south edge below their chain's ends, each moved east until it keeps two pin pitches from
# every pin already on that edge.
set pin_pitch 0.192
set south_pins {}
foreach bterm [$block getBTerms] {
  foreach pin [$bterm getBPins] {
    set box [$pin getBBox]
    if {[$box yMin] == [[$block getDieArea] yMin] && ![regexp {^scan_(in|out)\[} [$bterm getName]]} {
      lappend south_pins [microns [expr {([$box xMin] + [$box xMax]) / 2}]]
    }
  }
}

proc free_south_x {x} {
  global south_pins pin_pitch
  set x [expr {$pin_pitch * round($x / $pin_pitch)}]
  while {1} {
    set near 0
    foreach other $south_pins {
      if {abs($other - $x) < 1.5 * $pin_pitch} {
        set near 1
        break
      }
    }
    if {!$near} {
      break
    }
    set x [expr {$x + $pin_pitch}]
  }
  lappend south_pins $x
  return $x
}

# The scan enable's net was kept from the placer's repair; from here on it takes the chain ends' gates and its
# own tree.
unset_dont_touch [get_nets scan_en]
set report [open $::env(REPORTS_DIR)/7_scan_chains.txt w]
set index 0
foreach chain $chains {
  set scan_in [$block findBTerm "scan_in\[$index\]"]
  set scan_out [$block findBTerm "scan_out\[$index\]"]
  if {$scan_in eq "NULL" || $scan_out eq "NULL"} {
    error "no scan_in or scan_out port for chain $index"
  }
  set net [$scan_in getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block "scan_in\[$index\]"]
    $scan_in connect $net
  }
  foreach flop $chain {
    [$flop findITerm SI] connect $net
    set net [output_net $flop]
  }
  # The chain's end reaches scan_out through an AND with scan_en, so the output is 0 outside shift, as the RTL
  # ties it, and never shows a data flop that reset leaves unknown.
  set tied [$scan_out getNet]
  $scan_out disconnect
  remove_if_unread $tied
  # A buffer drives the port, because the port buffering of detailed placement leaves out outputs that are
  # constant in the functional mode.
  set gate [odb::dbInst_create $block [$db findMaster $::env(SCAN_OUT_GATE)] scan_out_gate_$index]
  set buffer [odb::dbInst_create $block [$db findMaster $::env(SCAN_OUT_BUFFER)] scan_out_buffer_$index]
  set gated [odb::dbNet_create $block scan_out_gated_$index]
  set driven [odb::dbNet_create $block scan_out_driven_$index]
  [$gate findITerm A] connect $net
  [$gate findITerm B] connect [[$block findBTerm scan_en] getNet]
  [$gate findITerm Y] connect $gated
  [$buffer findITerm A] connect $gated
  [$buffer findITerm Y] connect $driven
  $scan_out connect $driven
  lassign [center [lindex $chain end]] x y
  foreach inst [list $gate $buffer] {
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
  }

  set clock [clock_root [[[lindex $chain 0] findITerm CLK] getNet]]
  set wire 0
  lassign [center [lindex $chain 0]] last_x last_y
  foreach flop $chain {
    lassign [center $flop] x y
    incr wire [expr {abs($x - $last_x) + abs($y - $last_y)}]
    set last_x $x
    set last_y $y
  }
  puts $report "chain $index clock $clock flops [llength $chain]"
  foreach flop $chain {
    puts $report "  [$flop getName]"
  }
  puts [format "SCAN chain %d on %s: %d flops, %.0f um from flop to flop" $index $clock [llength $chain] \
    [microns $wire]]

  # The scan pins go under the chain's ends, unless the floorplan placed them from a released LEF.
  if {$::env(PIN_REFERENCE) eq ""} {
    lassign [center [lindex $chain 0]] x y
    place_pin -pin_name [$scan_in getName] -layer [lindex $::env(IO_PLACER_V) 0] \
      -location [list [free_south_x [microns $x]] 0] -force_to_die_boundary
    lassign [center [lindex $chain end]] x y
    place_pin -pin_name [$scan_out getName] -layer [lindex $::env(IO_PLACER_V) 0] \
      -location [list [free_south_x [microns $x]] 0] -force_to_die_boundary
  }
  incr index
}
close $report

# SCAN ENABLE TREE
# The enable reaches every scan flop and clock gate through a tree of buffers, each driving at most SCAN_FANOUT
# loads from the middle of its cluster. Clusters come from cutting the loads in halves along the longer side.
proc clusters {items} {
  if {[llength $items] <= $::env(SCAN_FANOUT)} {
    return [list $items]
  }
  set xs {}
  set ys {}
  foreach item $items {
    lappend xs [lindex $item 1]
    lappend ys [lindex $item 2]
  }
  set xs [lsort -integer $xs]
  set ys [lsort -integer $ys]
  set index [expr {[lindex $xs end] - [lindex $xs 0] >= [lindex $ys end] - [lindex $ys 0] ? 1 : 2}]
  set sorted [lsort -integer -index $index $items]
  set half [expr {[llength $sorted] / 2}]
  return [concat [clusters [lrange $sorted 0 [expr {$half - 1}]]] [clusters [lrange $sorted $half end]]]
}

set scan_enable [[$block findBTerm scan_en] getNet]
set loads {}
foreach iterm [$scan_enable getITerms] {
  if {[$iterm isInputSignal]} {
    lassign [center [$iterm getInst]] x y
    lappend loads [list $iterm $x $y]
  }
}
set buffer_master [$db findMaster $::env(SCAN_ENABLE_BUFFER)]
set level 0
set buffers 0
while {[llength $loads] > $::env(SCAN_FANOUT)} {
  set drivers {}
  foreach cluster [clusters $loads] {
    # Buffers and nets get names of their own, because a netlist can't hold a net and a cell of one name.
    set name "${level}_[llength $drivers]"
    set buffer [odb::dbInst_create $block $buffer_master scan_enable_buffer_$name]
    set net [odb::dbNet_create $block scan_enable_$name]
    set sum_x 0
    set sum_y 0
    set group ""
    foreach item $cluster {
      lassign $item iterm x y
      $iterm disconnect
      $iterm connect $net
      incr sum_x $x
      incr sum_y $y
      set load_group [[$iterm getInst] getGroup]
      if {$group eq ""} {
        set group $load_group
      } elseif {$group ne $load_group} {
        set group "NULL"
      }
    }
    [$buffer findITerm Y] connect $net
    [$buffer findITerm A] connect $scan_enable
    set x [expr {$sum_x / [llength $cluster]}]
    set y [expr {$sum_y / [llength $cluster]}]
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    if {$group ne "" && $group ne "NULL"} {
      $group addInst $buffer
    }
    lappend drivers [list [$buffer findITerm A] $x $y]
    incr buffers
  }
  set loads $drivers
  incr level
}
puts "SCAN enable tree: $buffers buffers in $level levels"

# SUPPLY PINS
global_connect

save_checkpoint 7_scan_stitch
