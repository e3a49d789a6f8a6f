source $::env(SCRIPTS_DIR)/load.tcl

read_libraries
read_verilog $::env(RESULTS_DIR)/1_synth.v
link_design $::env(DESIGN_NAME)
read_sdc $::env(SDC_FILE)
source $::env(PLATFORM_DIR)/setRC.tcl

set db [ord::get_db]
set block [ord::get_db_block]

# AREA WITH SCAN FLOPS
set divider [divider_flop]
set cell_area 0.0
set macro_area 0.0
set macro_heights {}
set flop_count 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    lappend macro_heights [microns [$master getHeight]]
    continue
  }
  if {[is_flop $inst] && $inst ne $divider} {
    set twin [$db findMaster [scan_twin [$master getName]]]
    if {$twin eq "NULL"} {
      error "no scan flop for [$inst getName] ([$master getName])"
    }
    set area [expr {[microns [$twin getWidth]] * [microns [$twin getHeight]]}]
    incr flop_count
  }
  set cell_area [expr {$cell_area + $area}]
}

# CORE AND DIE
# Taps are estimated from a first outline: one a row every twice the tap distance, and an end cap at each end of
# a row and on both sides of each macro that cuts it.
foreach lib [$db getLibs] {
  if {[set site [$lib findSite $::env(PLACE_SITE)]] ne "NULL"} {
    break
  }
}
set row_height [microns [$site getHeight]]
set site_width [microns [$site getWidth]]
set tap [$db findMaster $::env(TAP_CELL_NAME)]
set tap_area [expr {[microns [$tap getWidth]] * [microns [$tap getHeight]]}]
set utilization [expr {$::env(CORE_UTILIZATION) / 100.0}]
set aspect $::env(CORE_ASPECT_RATIO)
set cut_rows 0.0
foreach height $macro_heights {
  set cut_rows [expr {$cut_rows + ($height + 2 * $::env(MACRO_PLACE_HALO)) / $row_height}]
}
set tap_total 0.0
for {set pass 0} {$pass < 2} {incr pass} {
  set core_area [expr {($cell_area + $macro_area + $tap_total) / $utilization}]
  set core_height [expr {sqrt($core_area * $aspect)}]
  set core_width [expr {$core_height / $aspect}]
  set rows [expr {$core_height / $row_height}]
  set taps [expr {$rows * $core_width / (2.0 * $::env(TAPCELL_DISTANCE)) + 2 * ($rows + $cut_rows)}]
  set tap_total [expr {$taps * $tap_area}]
}
set core_height [expr {2 * $row_height * round($core_height / (2 * $row_height))}]
set core_width [expr {$site_width * round($core_width / $site_width)}]

# FIXED OUTLINE
# The outline was fixed at RTL freeze, so a later netlist changes the utilization and never the outline.
puts [format "FLOORPLAN the netlist alone gives a core of %.3f x %.3f um" $core_width $core_height]
set core_width $::env(CORE_WIDTH)
set core_height $::env(CORE_HEIGHT)
if {abs($core_width / $site_width - round($core_width / $site_width)) > 1e-6
    || abs($core_height / (2 * $row_height) - round($core_height / (2 * $row_height))) > 1e-6} {
  error "the fixed core $core_width x $core_height um is not a whole number of sites and row pairs"
}
set margin $::env(CORE_MARGIN)
set die_width [expr {$core_width + 2 * $margin}]
set die_height [expr {$core_height + 2 * $margin}]
initialize_floorplan -site $::env(PLACE_SITE) \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $margin $margin [expr {$margin + $core_width}] [expr {$margin + $core_height}]]
source $::env(MAKE_TRACKS)

puts [format "FLOORPLAN cells %.1f um2 (%d scan flops), macros %.1f um2, taps %.1f um2 (estimate)" \
  $cell_area $flop_count $macro_area $tap_total]
puts [format "FLOORPLAN core %.3f x %.3f um, die %.3f x %.3f um, utilization %.2f%%" \
  $core_width $core_height $die_width $die_height \
  [expr {100.0 * ($cell_area + $macro_area + $tap_total) / ($core_width * $core_height)}]]

# MACROS
# Each kind has two columns, one on either side of its channel, the stack SRAMs west of the ring SRAMs. STACK_PLACES
# and RING_PLACES give each bank its corner in bank order. North macros are R0 and MY, with read data at the bottom.
# South macros are MX and R180, so their read data faces the centre band and their clock pins face the clock root
# in the south channel. Every macro's pin edge faces its channel.
proc place_banks {master_name west_x channel corners} {
  global block margin core_height
  set macros {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $master_name} {
      if {![regexp {g_bank\\?\[([0-9]+)} [$inst getName] -> bank]} {
        error "no bank index in [$inst getName]"
      }
      lappend macros [list $bank $inst]
    }
  }
  if {[llength $macros] != $::env(BANKS) || [llength $corners] != $::env(BANKS)} {
    error "expected $::env(BANKS) $master_name macros and corners, found [llength $macros] and [llength $corners]"
  }
  set master [[lindex $macros 0 1] getMaster]
  set width [microns [$master getWidth]]
  set height [microns [$master getHeight]]
  set east_x [expr {$west_x + $width + $channel}]
  set north_y [expr {$margin + $core_height - $height}]
  set south_y $margin
  set places [dict create \
    north-west [list $west_x $north_y MY] north-east [list $east_x $north_y R0] \
    south-west [list $west_x $south_y R180] south-east [list $east_x $south_y MX]]
  set halo [dbu $::env(MACRO_PLACE_HALO)]
  foreach macro [lsort -integer -index 0 $macros] corner $corners {
    set inst [lindex $macro 1]
    lassign [dict get $places $corner] x y orientation
    # place_macro moves the pins onto M4 tracks, which can push a macro past the core edge by a few nanometres.
    set core [$block getCoreArea]
    for {set try 0} {$try < 4} {incr try} {
      place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation
      if {[[$inst getBBox] yMax] > [$core yMax]} {
        set y [expr {$y - 0.012}]
      } elseif {[[$inst getBBox] yMin] < [$core yMin]} {
        set y [expr {$y + 0.012}]
      } else {
        break
      }
      $inst setPlacementStatus PLACED
    }
    odb::dbBox_create $inst $halo $halo $halo $halo
    set box [$inst getBBox]
    puts [format "FLOORPLAN macro %s %s %s at %.3f %.3f to %.3f %.3f" [$inst getName] $corner $orientation \
      [microns [$box xMin]] [microns [$box yMin]] [microns [$box xMax]] [microns [$box yMax]]]
  }
  return [list $width $height]
}

set stack_west [expr {$margin + $::env(STACK_PAIR_X)}]
lassign [place_banks $::env(STACK_MACRO) $stack_west $::env(STACK_CHANNEL) $::env(STACK_PLACES)] \
  stack_width stack_height
set ring_master [$db findMaster $::env(RING_MACRO)]
set ring_width [microns [$ring_master getWidth]]
set ring_height [microns [$ring_master getHeight]]
set ring_west [expr {$margin + $core_width - $::env(OUTPUT_BAND) - 2 * $ring_width - $::env(RING_CHANNEL)}]
place_banks $::env(RING_MACRO) $ring_west $::env(RING_CHANNEL) $::env(RING_PLACES)

# Macros of the two kinds may share columns, never a place.
set placed_macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend placed_macros $inst
  }
}
set gap [dbu [expr {2 * $::env(MACRO_PLACE_HALO)}]]
foreach first $placed_macros {
  foreach second $placed_macros {
    set a [$first getBBox]
    set b [$second getBBox]
    if {$first ne $second && [$a xMin] < [$b xMax] + $gap && [$b xMin] < [$a xMax] + $gap
        && [$a yMin] < [$b yMax] + $gap && [$b yMin] < [$a yMax] + $gap} {
      error "[$first getName] and [$second getName] overlap with their halos: core too narrow"
    }
  }
}

# REGISTER FILE REGION
# The region holds the context flops, their gates, the subdivision unit's input registers, the read multiplexers
# between them and the cells that feed only these.
proc fanout_cells {inst} {
  set cells {}
  foreach iterm [$inst getITerms] {
    if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} {
      continue
    }
    foreach load [[$iterm getNet] getITerms] {
      if {[$load isInputSignal]} {
        lappend cells [$load getInst]
      }
    }
  }
  return $cells
}

proc fanin_cells {inst} {
  set cells {}
  foreach iterm [$inst getITerms] {
    if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} {
      continue
    }
    foreach driver [[$iterm getNet] getITerms] {
      if {[$driver isOutputSignal]} {
        lappend cells [$driver getInst]
      }
    }
  }
  return $cells
}

proc is_logic {inst} {
  set master [$inst getMaster]
  return [expr {![$master isBlock] && ![$master isSequential] && [$master getMTermCount] > 3}]
}

proc cone {starts direction depth} {
  set seen [dict create]
  set front $starts
  for {set level 0} {$level < $depth && [llength $front] > 0} {incr level} {
    set next {}
    foreach inst $front {
      foreach other [${direction}_cells $inst] {
        if {![dict exists $seen $other] && [is_logic $other]} {
          dict set seen $other 1
          lappend next $other
        }
      }
    }
    set front $next
  }
  return $seen
}

set rf_cells {}
foreach pattern $::env(RF_CELLS) {
  set rf_cells [concat $rf_cells [insts_matching $pattern]]
}
set input_registers {}
foreach pattern $::env(RF_INPUT_REGISTERS) {
  set input_registers [concat $input_registers [insts_matching $pattern]]
}
if {[llength $rf_cells] == 0 || [llength $input_registers] == 0} {
  error "register file cells ([llength $rf_cells]) or input registers ([llength $input_registers]) not found"
}
set members [dict create]
foreach inst [concat $rf_cells $input_registers] {
  dict set members $inst 1
}
set forward [cone $rf_cells fanout 16]
set backward [cone $input_registers fanin 16]
dict for {inst _} $forward {
  if {[dict exists $backward $inst]} {
    dict set members $inst 1
  }
}
for {set pass 0} {$pass < 2} {incr pass} {
  foreach inst [dict keys [cone [dict keys $members] fanin 1]] {
    set loads [fanout_cells $inst]
    set inside [expr {[llength $loads] > 0}]
    foreach load $loads {
      if {![dict exists $members $load]} {
        set inside 0
      }
    }
    if {$inside} {
      dict set members $inst 1
    }
  }
}

lassign $::env(RF_REGION_SIZE) region_width region_height
set region_x [expr {$stack_west + $stack_width + $::env(STACK_CHANNEL) / 2.0 - $region_width / 2.0}]
set region_y [expr {$margin + $core_height / 2.0 - $region_height / 2.0}]
set region_y [expr {$margin + $row_height * round(($region_y - $margin) / $row_height)}]
set region_x [expr {$margin + $site_width * round(($region_x - $margin) / $site_width)}]
set band_low [expr {$margin + $stack_height + $::env(MACRO_PLACE_HALO)}]
if {$region_y < $band_low || $region_y + $region_height > $margin + $core_height - $stack_height - $::env(MACRO_PLACE_HALO)} {
  error "the register file region does not fit between the stack macros"
}
set region [odb::dbRegion_create $block register_file]
$region setRegionType EXCLUSIVE
odb::dbBox_create $region [dbu $region_x] [dbu $region_y] \
  [dbu [expr {$region_x + $region_width}]] [dbu [expr {$region_y + $region_height}]]
set group [odb::dbGroup_create $region register_file]
set member_area 0.0
dict for {inst _} $members {
  $group addInst $inst
  set master [$inst getMaster]
  if {[is_flop $inst]} {
    set master [$db findMaster [scan_twin [$master getName]]]
  }
  set member_area [expr {$member_area + [microns [$master getWidth]] * [microns [$master getHeight]]}]
}
puts [format "FLOORPLAN register file region %.3f %.3f size %.1f x %.1f um, %d cells, %.1f um2 with scan, %.1f%% full" \
  $region_x $region_y $region_width $region_height [dict size $members] $member_area \
  [expr {100.0 * $member_area / ($region_width * $region_height)}]]

# SRAM CORNERS
# Where a stack SRAM's pin edge ends at the register file region, the wires of the top pins turn into the
# region's bottom rows, and global routing left its last edges over the adjusted capacity in that corner. A
# partial placement blockage there, from the pin edge's last corner_depth um to corner_reach um into the region,
# keeps the placer at SRAM_CORNER_DENSITY percent, so the corner keeps room for the wires.
lassign $::env(SRAM_CORNER_BLOCKAGE) corner_width corner_depth corner_reach
set halo_width $::env(MACRO_PLACE_HALO)
foreach inst $placed_macros {
  if {[[$inst getMaster] getName] ne $::env(STACK_MACRO)} {
    continue
  }
  set box [$inst getBBox]
  set west [microns [$box xMin]]
  set east [microns [$box xMax]]
  set south [microns [$box yMin]]
  set north [microns [$box yMax]]
  if {abs($west - $stack_west) < 0.01} {
    set x0 [expr {$east + $halo_width}]
    set x1 [expr {$x0 + $corner_width}]
  } else {
    set x1 [expr {$west - $halo_width}]
    set x0 [expr {$x1 - $corner_width}]
  }
  if {$south < $region_y} {
    set y0 [expr {$north - $corner_depth}]
    set y1 [expr {$region_y + $corner_reach}]
  } else {
    set y0 [expr {$region_y + $region_height - $corner_reach}]
    set y1 [expr {$south + $corner_depth}]
  }
  set blockage [odb::dbBlockage_create $block [dbu $x0] [dbu $y0] [dbu $x1] [dbu $y1]]
  $blockage setMaxDensity $::env(SRAM_CORNER_DENSITY)
  puts [format "FLOORPLAN corner blockage at %s: %.3f %.3f to %.3f %.3f, %d%%" [$inst getName] $x0 $y0 $x1 $y1 \
    $::env(SRAM_CORNER_DENSITY)]
}

# PINS
# Segments enter on the west edge and vertices leave on the east edge between the ring pairs. The register port
# sits at the south-west corner under its slave, and the clock enters the south channel under the register file.
set die_pins {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] eq "SIGNAL"} {
    lappend die_pins [$bterm getName]
  }
}
proc pins_matching {patterns} {
  global die_pins
  set found {}
  foreach name $die_pins {
    foreach pattern $patterns {
      if {[string match $pattern $name]} {
        lappend found $name
        break
      }
    }
  }
  return $found
}
set west_pins [pins_matching {seg_*}]
set east_pins [pins_matching {vtx_*}]
set axi_pins [pins_matching {s_axi_*}]
set clock_pins [pins_matching {clk_core cfg_sync rst_core_n rst_cfg_n}]
set scan_pins [pins_matching {scan_*}]
if {[llength $west_pins] + [llength $east_pins] + [llength $axi_pins] + [llength $clock_pins] + [llength $scan_pins]
    != [llength $die_pins]} {
  error "ports outside the pin plan: [llength $die_pins] ports"
}

set channel_x [expr {$stack_west + $stack_width + $::env(STACK_CHANNEL) / 2.0}]
set east_low [expr {$margin + $ring_height + $::env(MACRO_PLACE_HALO)}]
set east_high [expr {$margin + $core_height - $ring_height - $::env(MACRO_PLACE_HALO)}]
set clock_low [expr {$channel_x - $::env(STACK_CHANNEL) / 2.0}]
set clock_high [expr {$channel_x + $::env(STACK_CHANNEL) / 2.0}]
set_io_pin_constraint -pin_names $west_pins -region left:*
set_io_pin_constraint -pin_names $east_pins -region right:$east_low-$east_high
set_io_pin_constraint -pin_names $axi_pins -region bottom:$margin-$stack_west
set_io_pin_constraint -pin_names [lsearch -all -inline -not $clock_pins clk_core] -region bottom:$clock_low-$clock_high
set_io_pin_constraint -pin_names $scan_pins -region bottom:*

# A new layout of a released macro keeps its pins: with PIN_REFERENCE, every pin takes the layer and the shape
# that the released LEF gives it, so that the chip top needs no change. The shapes are copied as they stand,
# because place_pin rounds a pin's size up to the layer's grid. In a larger outline the pins keep their edges,
# layers, pitch and order: those of the west and east edges move up by half the height that the outline gains,
# rounded to a whole number of pitches of their layers' tracks, the east ones with the east edge, and those of
# the south edge keep their distance from the south-west corner.
proc track_lcm {layers} {
  global block
  set step 1
  foreach layer $layers {
    set grid [$block findTrackGrid [[[ord::get_db] getTech] findLayer $layer]]
    set pitch [lindex [$grid getGridPatternY 0] 2]
    set a $step
    set b $pitch
    while {$b != 0} {
      set t [expr {$a % $b}]
      set a $b
      set b $t
    }
    set step [expr {$step / $a * $pitch}]
  }
  return $step
}
if {$::env(PIN_REFERENCE) eq ""} {
  place_pin -pin_name clk_core -layer [lindex $::env(IO_PLACER_V) 0] -location [list $channel_x 0] -force_to_die_boundary
  place_pins -hor_layers $::env(IO_PLACER_H) -ver_layers $::env(IO_PLACER_V) -exclude top:*
} else {
  set file [open $::env(PIN_REFERENCE)]
  set pin ""
  set placed {}
  set die [$block getDieArea]
  set step [track_lcm $::env(IO_PLACER_H)]
  while {[gets $file line] >= 0} {
    if {[regexp {^  SIZE (\S+) BY (\S+) ;$} $line -> reference_width reference_height]} {
      set move_x [expr {[$die xMax] - [dbu $reference_width]}]
      set move_y [expr {$step * round(([$die yMax] - [dbu $reference_height]) / 2.0 / $step)}]
      puts [format "FLOORPLAN pins of %s moved %.3f um east on the east edge and %.3f um north on the west and east edges" \
        $::env(PIN_REFERENCE) [microns $move_x] [microns $move_y]]
    } elseif {[regexp {^  PIN (\S+)$} $line -> name]} {
      set pin $name
      set use ""
      set rects {}
    } elseif {$pin eq ""} {
      continue
    } elseif {[regexp {^\s+USE (\S+) ;} $line -> word]} {
      set use $word
    } elseif {[regexp {^\s+LAYER (\S+) ;} $line -> layer]} {
      set pin_layer $layer
    } elseif {[regexp {^\s+RECT\s+(\S+) (\S+) (\S+) (\S+) ;} $line -> x0 y0 x1 y1]} {
      lappend rects [list $pin_layer $x0 $y0 $x1 $y1]
    } elseif {[regexp {^  END (\S+)$} $line -> name] && $name eq $pin} {
      if {$use eq "SIGNAL"} {
        if {[llength $rects] != 1} {
          error "pin $pin has [llength $rects] shapes in $::env(PIN_REFERENCE)"
        }
        lassign [lindex $rects 0] layer x0 y0 x1 y1
        set x0 [dbu $x0]
        set y0 [dbu $y0]
        set x1 [dbu $x1]
        set y1 [dbu $y1]
        if {$x1 == [dbu $reference_width]} {
          incr x0 $move_x
          incr x1 $move_x
        }
        if {$x0 == 0 || $x1 == [$die xMax]} {
          incr y0 $move_y
          incr y1 $move_y
        }
        set bterm [$block findBTerm $pin]
        if {$bterm eq "NULL"} {
          error "pin $pin of $::env(PIN_REFERENCE) is no port"
        }
        set bpin [odb::dbBPin_create $bterm]
        odb::dbBox_create $bpin [[$db getTech] findLayer $layer] $x0 $y0 $x1 $y1
        $bpin setPlacementStatus PLACED
        lappend placed $pin
      }
      set pin ""
    }
  }
  close $file
  if {[lsort $die_pins] ne [lsort $placed]} {
    error "the ports differ from the signal pins of $::env(PIN_REFERENCE)"
  }
  set reference_pins $placed
  puts "FLOORPLAN [llength $reference_pins] pins placed as in $::env(PIN_REFERENCE)"
}

save_checkpoint 2_floorplan
