source [file join [file dirname [info script]] layout_common.tcl]

# SETTINGS
proc check_settings {} {
  set targets {
    CORE_UTILIZATION 54
    MACRO_PLACE_HALO 2
    MIN_ROUTING_LAYER M2
    MAX_ROUTING_LAYER M7
    IO_PLACER_H {M4 M6}
    IO_PLACER_V {M5 M7}
    SCAN_CHAINS 8
  }
  dict for {name target} $targets {
    if {![info exists ::env($name)]} {
      fault "setting $name is missing"
    } elseif {$::env($name) != $target} {
      fault "setting $name is '$::env($name)', target '$target'"
    }
  }
  if {![info exists ::env(CORE_ASPECT_RATIO)]} {
    fault "setting CORE_ASPECT_RATIO is missing"
  } elseif {abs(1.0 / $::env(CORE_ASPECT_RATIO) - 1.3) > 0.001} {
    fault "setting CORE_ASPECT_RATIO $::env(CORE_ASPECT_RATIO) gives no 1.3 to 1 outline"
  }
}

# OUTLINE
proc check_outline {} {
  lassign [core_utilization] utilization width height
  set ratio [expr {$width / $height}]
  puts [format "outline: core %.3f x %.3f um, %.3f to 1, %.2f%% used" $width $height $ratio $utilization]
  if {abs($ratio - 1.3) > 0.01} {
    fault [format "core is %.3f to 1, target 1.3 to 1, wider than tall" $ratio]
  }
  if {$utilization < 53.5 || $utilization > 58.0} {
    fault [format "core utilization %.2f%% lies outside 53.5%% to 58%%" $utilization]
  }
}

# MACROS
# Four pairs, each facing its partner across a channel: pin edges toward the partner, read data toward the
# centre band, and on the south edge the clock pins toward the clock root below. No 90 degree turns.
proc pin_center {inst pattern} {
  set sum_x 0.0
  set sum_y 0.0
  set count 0
  foreach iterm [$inst getITerms] {
    if {[string match $pattern [[$iterm getMTerm] getName]]} {
      set box [$iterm getBBox]
      set sum_x [expr {$sum_x + ([$box xMin] + [$box xMax]) / 2.0}]
      set sum_y [expr {$sum_y + ([$box yMin] + [$box yMax]) / 2.0}]
      incr count
    }
  }
  if {$count == 0} {
    fail "[$inst getName] has no pins matching $pattern"
  }
  return [list [microns [expr {$sum_x / $count}]] [microns [expr {$sum_y / $count}]]]
}

proc check_macros {} {
  set block [ord::get_db_block]
  set die [$block getDieArea]
  set middle_y [microns [expr {([$die yMin] + [$die yMax]) / 2.0}]]
  set macros {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      lappend macros $inst
    }
  }
  set expected [expr {2 * $::env(BANKS)}]
  if {[llength $macros] != $expected} {
    fault "[llength $macros] macros, expected $expected"
  }
  foreach inst $macros {
    set name [$inst getName]
    set orientation [$inst getOrient]
    lassign [center $inst] x y
    set north [expr {$y > $middle_y}]
    set allowed [expr {$north ? {R0 MY} : {MX R180}}]
    if {$orientation ni $allowed} {
      fault "$name is $orientation, allowed on the [expr {$north ? "north" : "south"}] edge: $allowed"
    }
    # The pin edge faces the middle of the macros of its kind, which lies in their channel.
    set kind_x {}
    foreach other $macros {
      if {[[$other getMaster] getName] eq [[$inst getMaster] getName]} {
        lappend kind_x [lindex [center $other] 0]
      }
    }
    if {[llength $kind_x] < 2} {
      fault "$name is the only macro of its kind"
      continue
    }
    set channel_x [expr {[tcl::mathop::+ {*}$kind_x] / [llength $kind_x]}]
    lassign [pin_center $inst addr_in*] pins_x pins_y
    if {($pins_x - $x) * ($channel_x - $x) <= 0} {
      fault "$name does not face its pins to its channel at x = [format %.1f $channel_x] um"
    }
    lassign [pin_center $inst rd_out*] read_x read_y
    if {($read_y - $y) * ($middle_y - $y) <= 0} {
      fault "$name does not face its read data to the centre band"
    }
    lassign [pin_center $inst clk] clock_x clock_y
    if {!$north && $clock_y >= $y} {
      fault "$name does not face its clock pin to the south channel"
    }
  }
}

# HALOS AND KEEP-OUTS
# No cell within 2 um of a macro or outside the core. The register file region holds its own group and nothing
# else but taps.
proc check_keepouts {} {
  set block [ord::get_db_block]
  set halo [expr {round(2.0 * [$block getDbUnitsPerMicron]) - 1}]
  set core [$block getCoreArea]
  set macros {}
  set cells {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      lappend macros $inst
    } else {
      lappend cells $inst
    }
  }
  foreach cell $cells {
    set box [$cell getBBox]
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax]
        || [$box yMax] > [$core yMax]} {
      fault "[$cell getName] lies outside the core"
    }
    foreach macro $macros {
      set keepout [$macro getBBox]
      if {[$box xMax] > [$keepout xMin] - $halo && [$box xMin] < [$keepout xMax] + $halo
          && [$box yMax] > [$keepout yMin] - $halo && [$box yMin] < [$keepout yMax] + $halo} {
        fault "[$cell getName] lies within the halo of [$macro getName]"
      }
    }
  }
  set regions [$block getRegions]
  if {[llength $regions] != 1} {
    fault "expected one register file region, found [llength $regions]"
    return
  }
  set region [lindex $regions 0]
  set box [lindex [$region getBoundaries] 0]
  set members 0
  foreach group [$block getGroups] {
    foreach inst [$group getInsts] {
      incr members
      set cell [$inst getBBox]
      if {[$cell xMin] < [$box xMin] || [$cell yMin] < [$box yMin] || [$cell xMax] > [$box xMax]
          || [$cell yMax] > [$box yMax]} {
        fault "[$inst getName] of group [$group getName] lies outside its region"
      }
    }
  }
  # Spare cells are fixed on every part of the grid, the region included, and belong to no group.
  set spares 0
  foreach cell $cells {
    if {[$cell getGroup] ne "NULL" || [is_physical $cell]} {
      continue
    }
    set bound [$cell getBBox]
    if {[$bound xMax] > [$box xMin] && [$bound xMin] < [$box xMax] && [$bound yMax] > [$box yMin]
        && [$bound yMin] < [$box yMax]} {
      if {[string match spare_* [$cell getName]] && [$cell getPlacementStatus] in {FIRM LOCKED COVER}} {
        incr spares
        continue
      }
      fault "[$cell getName] lies in the register file region but is not of its group"
    }
  }
  lassign [region_fill] fill width height
  puts [format "keep-outs: register file region %.1f x %.1f um, %d cells and %d fixed spare cells, %.1f%% used" \
    $width $height $members $spares $fill]
  if {$fill >= 60.0} {
    fault [format "register file region %.1f%% full, limit 60%%" $fill]
  }
}

# PINS
# Segments on the west edge and vertices on the east edge, on M4 and M6. All other signal pins on the south edge,
# on M5 and M7, with the clock under the register file. Supply pins on M9 only, and none on the north edge.
proc check_pins {} {
  set block [ord::get_db_block]
  set die [$block getDieArea]
  set region [lindex [[lindex [$block getRegions] 0] getBoundaries] 0]
  set count 0
  foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    set supply [expr {[$bterm getSigType] in {POWER GROUND}}]
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        set layer [[$box getTechLayer] getName]
        if {$supply} {
          if {$layer ne "M9"} {
            fault "supply pin $name on $layer"
          }
          continue
        }
        incr count
        if {[$box xMin] <= [$die xMin]} {
          set edge west
        } elseif {[$box xMax] >= [$die xMax]} {
          set edge east
        } elseif {[$box yMin] <= [$die yMin]} {
          set edge south
        } elseif {[$box yMax] >= [$die yMax]} {
          set edge north
        } else {
          set edge inside
        }
        if {[string match seg_* $name]} {
          set want_edge west
          set want_layers {M4 M6}
        } elseif {[string match vtx_* $name]} {
          set want_edge east
          set want_layers {M4 M6}
        } else {
          set want_edge south
          set want_layers {M5 M7}
        }
        if {$edge ne $want_edge || $layer ni $want_layers} {
          fault "pin $name on the $edge edge on $layer, target the $want_edge edge on $want_layers"
        }
        if {$name eq "clk_core" && ([$box xMin] < [$region xMin] || [$box xMax] > [$region xMax])} {
          fault "clk_core is not under the register file region"
        }
      }
    }
  }
  puts "pins: $count signal pins"
}

# LAYERS
# Supply straps on M1, M2, M8 and M9 only, so M3 to M7 stay free for signals. The via stacks between them leave
# short fill pads on M3 to M7, which count as vias. Signal layers are the router's settings, held above.
proc check_layers {} {
  set straps [dict create]
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] ni {POWER GROUND}} {
      continue
    }
    foreach swire [$net getSWires] {
      foreach box [$swire getWires] {
        if {[$box isVia]} {
          continue
        }
        set layer [[$box getTechLayer] getName]
        set length [microns [expr {max([$box getDX], [$box getDY])}]]
        if {$layer in {M1 M2 M8 M9}} {
          dict incr straps $layer
        } elseif {[$box getWireShapeType] ne "DRCFILL" || $length > 2.0} {
          fault [format "supply wire of %s on %s, %.2f um long" [$net getName] $layer $length]
        }
      }
    }
  }
  foreach layer {M1 M2 M8 M9} {
    if {![dict exists $straps $layer]} {
      fault "no supply wires on $layer"
    }
  }
  puts "layers: supply wires on [lsort [dict keys $straps]]"
}

# SCAN CHAINS
# scan_in[i] reaches chain i, whose flops follow one another from QN to SI, through buffers only, and whose last
# QN reaches scan_out[i]. Chains 0 to 6 run on clk_core and chain 7 on clk_cfg. Every scan flop is in one chain,
# no chain ends on a synchronizer's first stage, and scan_en reaches every scan flop through buffers.
proc through_buffers {net} {
  set reached {}
  set front [list $net]
  set seen [dict create]
  while {[llength $front] > 0} {
    set next {}
    foreach current $front {
      if {[dict exists $seen $current]} {
        continue
      }
      dict set seen $current 1
      foreach bterm [$current getBTerms] {
        if {[$bterm getIoType] eq "OUTPUT"} {
          lappend reached $bterm
        }
      }
      foreach iterm [$current getITerms] {
        if {![$iterm isInputSignal]} {
          continue
        }
        set inst [$iterm getInst]
        if {[regexp {^(BUF|HB)} [[$inst getMaster] getName]]} {
          lappend next [[$inst findITerm Y] getNet]
        } else {
          lappend reached $iterm
        }
      }
    }
    set front $next
  }
  return $reached
}

proc clock_root {net} {
  for {set depth 0} {$depth < 32} {incr depth} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [$bterm getName]
      }
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq ""} {
      return ""
    }
    if {[string match $::env(CFG_CLOCK_BUFFER) [$driver getName]]} {
      return clk_cfg
    }
    set master [[$driver getMaster] getName]
    if {[string match ICG* $master]} {
      set net [[$driver findITerm CLK] getNet]
    } elseif {[regexp {^(BUF|INV|CKINV|HB)} $master]} {
      set net [[$driver findITerm A] getNet]
    } else {
      return ""
    }
  }
  return ""
}

proc first_stages {} {
  set block [ord::get_db_block]
  set stages [dict create]
  foreach port $::env(ASYNC_INPUTS) {
    set bterm [$block findBTerm $port]
    if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
      fault "no asynchronous input $port"
      continue
    }
    set net [$bterm getNet]
    for {set depth 0} {$depth < 8 && $net ne "NULL"} {incr depth} {
      set next "NULL"
      foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
          continue
        }
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        if {[string match SDF* $master] && [[$iterm getMTerm] getName] eq "D"} {
          dict set stages $inst $port
        } elseif {[regexp {^(BUF|INV|HB)} $master]} {
          set next [[$inst findITerm Y] getNet]
        }
      }
      set net $next
    }
  }
  return $stages
}

# A chain's end may pass an AND2 whose other input scan_en reaches through buffers, which holds scan_out at 0
# outside shift.
proc is_scan_out_gate {iterm enable_loads} {
  set inst [$iterm getInst]
  if {![string match AND2* [[$inst getMaster] getName]] || [[$iterm getMTerm] getName] ne "A"} {
    return 0
  }
  return [expr {[$inst findITerm B] in $enable_loads}]
}

proc check_chains {} {
  set block [ord::get_db_block]
  set flops [dict create]
  foreach inst [$block getInsts] {
    if {[string match SDF* [[$inst getMaster] getName]]} {
      dict set flops $inst ""
    }
  }
  if {[dict size $flops] == 0} {
    fault "no scan flops"
    return
  }
  set first_stages [first_stages]
  set enable [$block findBTerm scan_en]
  set enable_loads [expr {$enable eq "NULL" || [$enable getNet] eq "NULL" ? {} : [through_buffers [$enable getNet]]}]
  set chains $::env(SCAN_CHAINS)
  for {set chain 0} {$chain < $chains} {incr chain} {
    set scan_in [$block findBTerm "scan_in\[$chain\]"]
    set scan_out [$block findBTerm "scan_out\[$chain\]"]
    if {$scan_in eq "NULL" || $scan_out eq "NULL" || [$scan_in getNet] eq "NULL"} {
      fault "chain $chain has no scan_in or scan_out port"
      continue
    }
    set want_clock [expr {$chain < $chains - 1 ? "clk_core" : "clk_cfg"}]
    set net [$scan_in getNet]
    set length 0
    set last ""
    while 1 {
      set reached [through_buffers $net]
      set next ""
      set ended 0
      foreach item $reached {
        if {[string match *dbBTerm* $item]} {
          if {$item eq $scan_out} {
            set ended 1
          }
        } elseif {[is_scan_out_gate $item $enable_loads]} {
          if {$scan_out in [through_buffers [[[$item getInst] findITerm Y] getNet]]} {
            set ended 1
          }
        } elseif {[[$item getMTerm] getName] eq "SI"} {
          if {$next ne ""} {
            fault "chain $chain forks after [$last getName]"
          }
          set next [$item getInst]
        }
      }
      if {$ended} {
        break
      }
      if {$next eq ""} {
        fault "chain $chain stops after $length flops without reaching scan_out\[$chain\]"
        break
      }
      if {![dict exists $flops $next]} {
        fault "chain $chain reaches [$next getName], which is not a scan flop"
        break
      }
      if {[dict get $flops $next] ne ""} {
        fault "[$next getName] is in chains [dict get $flops $next] and $chain"
        break
      }
      dict set flops $next $chain
      set clock [clock_root [[$next findITerm CLK] getNet]]
      if {$clock ne $want_clock} {
        fault "[$next getName] in chain $chain runs on '$clock', not $want_clock"
      }
      set last $next
      incr length
      set net [[$next findITerm QN] getNet]
      if {$net eq "NULL"} {
        fault "chain $chain stops at [$next getName], whose QN is open"
        break
      }
    }
    if {$last ne "" && [dict exists $first_stages $last]} {
      fault "chain $chain ends on [$last getName], the first stage of the [dict get $first_stages $last] synchronizer"
    }
    puts "chains: chain $chain on $want_clock, $length flops"
  }
  dict for {flop chain} $flops {
    if {$chain eq ""} {
      fault "[$flop getName] is in no chain"
    }
  }

  set scan_enable [$block findBTerm scan_en]
  if {$scan_enable eq "NULL" || [$scan_enable getNet] eq "NULL"} {
    fault "no scan_en port"
    return
  }
  set enabled [dict create]
  set widest 0
  set nets [list [$scan_enable getNet]]
  while {[llength $nets] > 0} {
    set next {}
    foreach net $nets {
      set loads 0
      foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
          continue
        }
        incr loads
        set inst [$iterm getInst]
        if {[regexp {^(BUF|HB)} [[$inst getMaster] getName]]} {
          lappend next [[$inst findITerm Y] getNet]
        } elseif {[[$iterm getMTerm] getName] eq "SE"} {
          dict set enabled $inst 1
        }
      }
      set widest [expr {max($widest, $loads)}]
    }
    set nets $next
  }
  set missing 0
  dict for {flop chain} $flops {
    if {![dict exists $enabled $flop]} {
      incr missing
    }
  }
  if {$missing > 0} {
    fault "$missing scan flops do not take scan_en through buffers"
  }
  if {$widest > 32} {
    fault "a scan_en net drives $widest loads, more than 32: the enable is not buffered"
  }
  puts "chains: scan_en reaches [dict size $enabled] scan flops and clock gates, at most $widest loads a net"
}

run_check floorplan {
  read_layout
  check_settings
  check_outline
  check_macros
  check_keepouts
  check_pins
  check_layers
  check_chains
}
