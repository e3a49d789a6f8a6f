source $::env(SCRIPTS_DIR)/load.tcl
load_checkpoint 5_scan_swap

set db [ord::get_db]
set block [ord::get_db_block]

# CLUSTER
# Each cluster holds the cells that a register or control fix needs most, in the design's own LVT flavour and
# sizes. The flops are the chains' own scan flop, and each has an AO22 that can make it a register bit with a
# load enable. The cells stand side by side in one row, the tie cells in the middle.
set roles {
  flop_0 SDFHx1_ASAP7_75t_L
  ao22_0 AO22x1_ASAP7_75t_L
  inv_0 INVx1_ASAP7_75t_L
  buf BUFx2_ASAP7_75t_L
  nand2 NAND2x1_ASAP7_75t_L
  tielo TIELOx1_ASAP7_75t_L
  tiehi TIEHIx1_ASAP7_75t_L
  nor2 NOR2x1_ASAP7_75t_L
  oai21 OAI21x1_ASAP7_75t_L
  xor2 XOR2x2_ASAP7_75t_L
  inv_1 INVx1_ASAP7_75t_L
  ao22_1 AO22x1_ASAP7_75t_L
  flop_1 SDFHx1_ASAP7_75t_L
}
# Inputs tied high: both of the NAND2 and all of each AO22. Every other input is tied low, flop data too. The gates,
# the tie cells and the tie nets are don't-touch. The flops are not, because the chains are stitched through them
# and hold repair may buffer their scan nets; being fixed, they keep their places, and the spare check finds any
# that a repair resized.

set high_inputs {nand2 ao22_0 ao22_1}

set cluster_width 0
foreach {role master_name} $roles {
  set master [$db findMaster $master_name]
  if {$master eq "NULL"} {
    error "no master $master_name for spare role $role"
  }
  dict set masters $role $master
  incr cluster_width [$master getWidth]
}

# CLOCKS
set core_clock [[$block findBTerm clk_core] getNet]
set buffers [insts_matching $::env(CFG_CLOCK_BUFFER)]
if {[llength $buffers] != 1} {
  error "expected one clk_cfg buffer matching $::env(CFG_CLOCK_BUFFER), found [llength $buffers]"
}
set cfg_clock ""
foreach iterm [[lindex $buffers 0] getITerms] {
  if {[$iterm isOutputSignal]} {
    set cfg_clock [$iterm getNet]
  }
}
if {$cfg_clock eq "" || $cfg_clock eq "NULL"} {
  error "the clk_cfg buffer drives no net"
}
set scan_enable [[$block findBTerm scan_en] getNet]

# FREE ROW SPANS
# Rows are cut at the macros and their halos. Taps and end caps are the only placed cells so far.
set rows {}
foreach row [$block getRows] {
  set site_width [[$row getSite] getWidth]
  lassign [$row getOrigin] x y
  set count [$row getSiteCount]
  lappend rows [list $row $x $y $site_width $count]
}
set occupied [dict create]
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] in {NONE UNPLACED} || [[$inst getMaster] isBlock]} {
    continue
  }
  set box [$inst getBBox]
  dict lappend occupied [$box yMin] [list [$box xMin] [$box xMax]]
}

proc span_free {y x0 x1} {
  global occupied
  if {![dict exists $occupied $y]} {
    return 1
  }
  foreach span [dict get $occupied $y] {
    lassign $span a b
    if {$x0 < $b && $a < $x1} {
      return 0
    }
  }
  return 1
}

# The free span of cluster_width nearest a point, within reach rows up and down.
proc nearest_span {target_x target_y reach} {
  global rows cluster_width
  set best ""
  set best_cost ""
  foreach item $rows {
    lassign $item row x y site_width count
    set row_height [[$row getSite] getHeight]
    set dy [expr {abs($y + $row_height / 2 - $target_y)}]
    if {$dy > $reach || $count * $site_width < $cluster_width} {
      continue
    }
    set sites [expr {($cluster_width + $site_width - 1) / $site_width}]
    set ideal [expr {round(($target_x - $cluster_width / 2.0 - $x) / double($site_width))}]
    set ideal [expr {max(0, min($count - $sites, $ideal))}]
    for {set step 0} {$step <= $count} {incr step} {
      set found ""
      foreach index [list [expr {$ideal - $step}] [expr {$ideal + $step}]] {
        if {$index < 0 || $index > $count - $sites} {
          continue
        }
        set x0 [expr {$x + $index * $site_width}]
        if {[span_free $y $x0 [expr {$x0 + $cluster_width}]]} {
          set found $x0
          break
        }
      }
      if {$found ne ""} {
        set cost [expr {abs($found + $cluster_width / 2.0 - $target_x) + $dy}]
        if {$best_cost eq "" || $cost < $best_cost} {
          set best [list $row $found $y]
          set best_cost $cost
        }
        break
      }
      if {$step * $site_width > $reach} {
        break
      }
    }
  }
  return $best
}

# PLACEMENT OF A CLUSTER
set clusters {}
proc place_cluster {target_x target_y cfg_flop} {
  global block masters roles high_inputs occupied clusters core_clock cfg_clock scan_enable cluster_width
  set spot [nearest_span $target_x $target_y [dbu 12]]
  if {$spot eq ""} {
    error [format "no free row span for a spare cluster near %.1f %.1f um" [microns $target_x] [microns $target_y]]
  }
  lassign $spot row x y
  set index [llength $clusters]
  set low [odb::dbNet_create $block spare_${index}_low]
  set high [odb::dbNet_create $block spare_${index}_high]
  foreach {role master_name} $roles {
    set master [dict get $masters $role]
    set inst [odb::dbInst_create $block $master spare_${index}_$role]
    $inst setOrient [$row getOrient]
    $inst setLocation $x $y
    $inst setPlacementStatus FIRM
    incr x [$master getWidth]
    switch -glob $role {
      tielo {
        [$inst findITerm L] connect $low
        $inst setDoNotTouch 1
      }
      tiehi {
        [$inst findITerm H] connect $high
        $inst setDoNotTouch 1
      }
      flop_* {
        [$inst findITerm D] connect $low
        [$inst findITerm SE] connect $scan_enable
        set clock [expr {$role eq "flop_1" && $cfg_flop ? $cfg_clock : $core_clock}]
        [$inst findITerm CLK] connect $clock
      }
      default {
        set tie [expr {$role in $high_inputs ? $high : $low}]
        foreach iterm [$inst getITerms] {
          if {[$iterm isInputSignal]} {
            $iterm connect $tie
          }
        }
        $inst setDoNotTouch 1
      }
    }
  }
  $low setDoNotTouch 1
  $high setDoNotTouch 1
  dict lappend occupied $y [list [lindex $spot 1] $x]
  set center_x [expr {([lindex $spot 1] + $x) / 2}]
  set center_y [expr {$y + [[$row getSite] getHeight] / 2}]
  lappend clusters [list $center_x $center_y]
  return $index
}

# REGISTER SLAVE'S CORNER
# The register slave runs on clk_cfg and its counters on clk_core. Its corner gets clusters at half the pitch, each
# with one flop on either clock, so a fix to a register or a counter finds both within reach.
set core [$block getCoreArea]
set pitch [dbu $::env(SPARE_PITCH)]
lassign [lmap value $::env(SPARE_CORNER) { dbu $value }] corner_x0 corner_y0 corner_x1 corner_y1
proc in_corner {x y} {
  global corner_x0 corner_y0 corner_x1 corner_y1
  return [expr {$x >= $corner_x0 && $x <= $corner_x1 && $y >= $corner_y0 && $y <= $corner_y1}]
}
set half [expr {$pitch / 2}]
set columns [expr {max(1, round(double($corner_x1 - $corner_x0) / $half))}]
set lines [expr {max(1, round(double($corner_y1 - $corner_y0) / $half))}]
set step_x [expr {($corner_x1 - $corner_x0) / $columns}]
set step_y [expr {($corner_y1 - $corner_y0) / $lines}]
for {set j 0} {$j < $lines} {incr j} {
  for {set i 0} {$i < $columns} {incr i} {
    place_cluster [expr {$corner_x0 + ($i + 0.5) * $step_x}] [expr {$corner_y0 + ($j + 0.5) * $step_y}] 1
  }
}
set corner_clusters [llength $clusters]

# GRID
# The rest of the core gets clusters on a grid of about SPARE_PITCH, offset by half a step from the core's edges.
# Grid points over a macro or its halo are dropped, and the reach is mended below.
set halo [dbu $::env(MACRO_PLACE_HALO)]
set macro_boxes {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    lappend macro_boxes [list [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] \
      [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]]
  }
}
proc in_macro {x y} {
  global macro_boxes
  foreach box $macro_boxes {
    lassign $box x0 y0 x1 y1
    if {$x >= $x0 && $x <= $x1 && $y >= $y0 && $y <= $y1} {
      return 1
    }
  }
  return 0
}
set columns [expr {max(1, round(double([$core dx]) / $pitch))}]
set lines [expr {max(1, round(double([$core dy]) / $pitch))}]
set step_x [expr {[$core dx] / $columns}]
set step_y [expr {[$core dy] / $lines}]
for {set j 0} {$j < $lines} {incr j} {
  for {set i 0} {$i < $columns} {incr i} {
    set x [expr {[$core xMin] + ($i + 0.5) * $step_x}]
    set y [expr {[$core yMin] + ($j + 0.5) * $step_y}]
    if {[in_corner $x $y] || [in_macro $x $y]} {
      continue
    }
    place_cluster $x $y 0
  }
}
set grid_clusters [expr {[llength $clusters] - $corner_clusters}]

# REACH
# The site farthest from every cluster, in x plus y, sampled along each row at SPARE_REACH_STEP, gets a cluster
# of its own until none lies over SPARE_REACH_TARGET. The project's spare check measures the exact figure.
proc farthest_site {} {
  global rows clusters
  set step [dbu $::env(SPARE_REACH_STEP)]
  set worst 0
  set worst_x 0
  set worst_y 0
  foreach item $rows {
    lassign $item row x y site_width count
    set center_y [expr {$y + [[$row getSite] getHeight] / 2}]
    set near {}
    foreach cluster $clusters {
      lassign $cluster cx cy
      lappend near [list $cx [expr {abs($cy - $center_y)}]]
    }
    set end [expr {$x + $count * $site_width}]
    for {set px [expr {$x + $site_width / 2}]} {$px < $end} {incr px $step} {
      set best ""
      foreach cluster $near {
        lassign $cluster cx dy
        set distance [expr {abs($cx - $px) + $dy}]
        if {$best eq "" || $distance < $best} {
          set best $distance
        }
      }
      if {$best > $worst} {
        set worst $best
        set worst_x $px
        set worst_y $center_y
      }
    }
  }
  return [list $worst $worst_x $worst_y]
}

set added 0
while {1} {
  lassign [farthest_site] worst x y
  if {$worst <= [dbu $::env(SPARE_REACH_TARGET)]} {
    break
  }
  if {$added >= 40} {
    error "reach still [microns $worst] um after 40 added clusters"
  }
  puts [format "SPARES %.1f um from the nearest cluster at %.1f %.1f um, a cluster goes there" \
    [microns $worst] [microns $x] [microns $y]]
  place_cluster $x $y [in_corner $x $y]
  incr added
}

# FIGURES
set spare_area 0.0
set design_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [string match TAPCELL* [$master getName]]} {
    continue
  }
  set area [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
  if {[string match spare_* [$inst getName]]} {
    set spare_area [expr {$spare_area + $area}]
  } else {
    set design_area [expr {$design_area + $area}]
  }
}
puts [format "SPARES %d clusters: %d in the register slave's corner, %d on the grid, %d for reach" \
  [llength $clusters] $corner_clusters $grid_clusters $added]
puts [format "SPARES %d cells, %.1f um2, %.2f%% of the design's %.1f um2 with scan" \
  [expr {[llength $clusters] * [llength $roles] / 2}] $spare_area [expr {100.0 * $spare_area / $design_area}] \
  $design_area]
puts [format "SPARES farthest sampled site %.1f um from a cluster" [microns $worst]]
set core_area [expr {[microns [$core dx]] * [microns [$core dy]]}]
set used 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![string match spare_* [$inst getName]]} {
    set used [expr {$used + [microns [$master getWidth]] * [microns [$master getHeight]]}]
  }
}
puts [format "SPARES utilization %.2f%% of the core for the design with taps and macros, %.2f%% with the spares" \
  [expr {100.0 * $used / $core_area}] [expr {100.0 * ($used + $spare_area) / $core_area}]]

# SUPPLY PINS
global_connect

save_checkpoint 5_1_spares
