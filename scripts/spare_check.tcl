source [file join [file dirname [info script]] layout_common.tcl]

# SETTINGS
proc numbers {name count} {
  if {![info exists ::env($name)]} {
    fail "$name is not set"
  }
  set values $::env($name)
  if {[llength $values] != $count} {
    fail "$name is '$values', not $count numbers"
  }
  foreach value $values {
    if {![string is double -strict $value]} {
      fail "$name is '$values', not $count numbers"
    }
  }
  return $values
}

proc dbu {value} {
  return [expr {round($value * [[ord::get_db_block] getDbUnitsPerMicron])}]
}

# CLUSTERS
# Every cluster holds each role once, on exactly this master.
set roles {
  inv_0 INVx1_ASAP7_75t_L
  inv_1 INVx1_ASAP7_75t_L
  buf BUFx2_ASAP7_75t_L
  nand2 NAND2x1_ASAP7_75t_L
  nor2 NOR2x1_ASAP7_75t_L
  oai21 OAI21x1_ASAP7_75t_L
  xor2 XOR2x2_ASAP7_75t_L
  ao22_0 AO22x1_ASAP7_75t_L
  ao22_1 AO22x1_ASAP7_75t_L
  flop_0 SDFHx1_ASAP7_75t_L
  flop_1 SDFHx1_ASAP7_75t_L
  tielo TIELOx1_ASAP7_75t_L
  tiehi TIEHIx1_ASAP7_75t_L
}
set high_roles {nand2 ao22_0 ao22_1}

proc read_clusters {} {
  global roles
  set clusters [dict create]
  set count 0
  foreach inst [insts_matching spare_*] {
    set name [$inst getName]
    incr count
    if {![regexp {^spare_([0-9]+)_(.+)$} $name -> index role] || ![dict exists $roles $role]} {
      fault "$name holds no role of a spare cluster"
      continue
    }
    set master [[$inst getMaster] getName]
    if {$master ne [dict get $roles $role]} {
      fault "$name is $master, not [dict get $roles $role]"
    }
    # DEF's FIXED is FIRM in the database.
    if {[$inst getPlacementStatus] ne "FIRM"} {
      fault "$name is [$inst getPlacementStatus], not FIXED"
    }
    dict set clusters $index $role $inst
  }
  return [list $clusters $count]
}

# Middle of the bounding box of the cluster's cells, in database units.
proc cluster_center {cells} {
  set x0 ""
  dict for {role inst} $cells {
    set box [$inst getBBox]
    if {$x0 eq ""} {
      lassign [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] x0 y0 x1 y1
    }
    set x0 [expr {min($x0, [$box xMin])}]
    set y0 [expr {min($y0, [$box yMin])}]
    set x1 [expr {max($x1, [$box xMax])}]
    set y1 [expr {max($y1, [$box yMax])}]
  }
  return [list [expr {($x0 + $x1) / 2.0}] [expr {($y0 + $y1) / 2.0}]]
}

proc in_box {point box} {
  lassign $point x y
  lassign $box x0 y0 x1 y1
  return [expr {$x >= $x0 && $x <= $x1 && $y >= $y0 && $y <= $y1}]
}

# CHANGE MAP
# Spares that a metal-only change used, one instance name a line as its first word.
proc read_change_map {clusters} {
  set used [dict create]
  if {![info exists ::env(SPARE_CHANGE_MAP)] || [string trim $::env(SPARE_CHANGE_MAP)] eq ""} {
    return $used
  }
  set file $::env(SPARE_CHANGE_MAP)
  if {![file readable $file]} {
    fail "cannot read the change map $file"
  }
  set channel [open $file]
  set lines [split [read $channel] "\n"]
  close $channel
  foreach line $lines {
    set line [string trim $line]
    if {$line eq "" || [string index $line 0] eq "#"} {
      continue
    }
    set name [lindex [split $line] 0]
    if {![regexp {^spare_([0-9]+)_(.+)$} $name -> index role] || ![dict exists $clusters $index $role]} {
      fault "the change map names $name, which is no spare cell"
      continue
    }
    dict set used $name $index
  }
  return $used
}

# ROWS
# Each row as the centre of its first site, its site pitch and its site count, in database units.
proc site_rows {} {
  set rows {}
  foreach row [[ord::get_db_block] getRows] {
    set site [$row getSite]
    lassign [$row getOrigin] x y
    lappend rows [list [expr {$x + [$site getWidth] / 2.0}] [expr {$y + [$site getHeight] / 2.0}] \
      [$row getSpacing] [$row getSiteCount]]
  }
  return $rows
}

# REACH
# The largest x plus y distance from a site centre to the nearest cluster centre, exactly. In a row at height y
# and between two clusters neighbouring in x, the clusters to the west give x + min(|y - yk| - xk) and those to
# the east min(|y - yk| + xk) - x. The smaller of the two rises and then falls, so its largest value over the
# span's sites lies at an end or at one of the two sites around the point where they meet.
proc reach {rows centers {box {}}} {
  set centers [lsort -real -index 0 $centers]
  set count [llength $centers]
  set far 1e30
  set worst -1.0
  set worst_x 0
  set worst_y 0
  foreach row $rows {
    lassign $row start y pitch sites
    set first 0
    set last [expr {$sites - 1}]
    if {$box ne {}} {
      lassign $box x0 y0 x1 y1
      if {$y < $y0 || $y > $y1} {
        continue
      }
      set first [expr {max($first, int(ceil(($x0 - $start) / double($pitch))))}]
      set last [expr {min($last, int(floor(($x1 - $start) / double($pitch))))}]
    }
    if {$first > $last} {
      continue
    }

    set west {}
    set best $far
    foreach center $centers {
      lassign $center cx cy
      set best [expr {min($best, abs($y - $cy) - $cx)}]
      lappend west $best
    }
    set east [lrepeat $count $far]
    set best $far
    for {set k [expr {$count - 1}]} {$k >= 0} {incr k -1} {
      lassign [lindex $centers $k] cx cy
      set best [expr {min($best, abs($y - $cy) + $cx)}]
      lset east $k $best
    }

    for {set k -1} {$k < $count} {incr k} {
      set low $first
      set high $last
      set from_west $far
      set from_east $far
      if {$k >= 0} {
        set from_west [lindex $west $k]
        set low [expr {max($low, int(ceil(([lindex $centers $k 0] - $start) / double($pitch))))}]
      }
      if {$k < $count - 1} {
        set from_east [lindex $east [expr {$k + 1}]]
        set high [expr {min($high, int(floor(([lindex $centers [expr {$k + 1}] 0] - $start) / double($pitch))))}]
      }
      if {$low > $high} {
        continue
      }
      set candidates [list $low $high]
      if {$k >= 0 && $k < $count - 1} {
        set meet [expr {int(floor((($from_east - $from_west) / 2.0 - $start) / double($pitch)))}]
        foreach index [list $meet [expr {$meet + 1}]] {
          lappend candidates [expr {max($low, min($high, $index))}]
        }
      }
      foreach index $candidates {
        set x [expr {$start + $index * $pitch}]
        set distance [expr {min($x + $from_west, $from_east - $x)}]
        if {$distance > $worst} {
          set worst $distance
          set worst_x $x
          set worst_y $y
        }
      }
    }
  }
  return [list $worst $worst_x $worst_y]
}

proc report_reach {label rows clusters box} {
  lassign [reach $rows [dict values $clusters] $box] worst x y
  if {$worst < 0} {
    fail "$label: no site to judge"
  }
  set closest ""
  dict for {index center} $clusters {
    lassign $center cx cy
    set distance [expr {abs($x - $cx) + abs($y - $cy)}]
    if {$closest eq "" || $distance < $closest_distance} {
      set closest $index
      set closest_distance $distance
    }
  }
  set text [format "%.2f um from the site at (%.3f, %.3f) um to cluster %s" [microns $worst] [microns $x] \
    [microns $y] $closest]
  return [list [microns $worst] $text $x $y]
}

# CLOCKS
# Back from a clock pin through buffers and inverters to an input port or to the clk_cfg buffer. Returns the
# source and the first clock gate on the way, if any.
proc clock_source {iterm} {
  set net [$iterm getNet]
  set gate ""
  for {set depth 0} {$depth < 64} {incr depth} {
    if {$net eq "NULL"} {
      return [list "no net" $gate]
    }
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [list [$bterm getName] $gate]
      }
    }
    set driver ""
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} {
        set driver [$candidate getInst]
      }
    }
    if {$driver eq ""} {
      return [list "no driver on [$net getName]" $gate]
    }
    if {[string match $::env(CFG_CLOCK_BUFFER) [$driver getName]]} {
      return [list clk_cfg $gate]
    }
    set master [[$driver getMaster] getName]
    if {[string match ICG* $master]} {
      if {$gate eq ""} {
        set gate [$driver getName]
      }
      set net [[$driver findITerm CLK] getNet]
    } elseif {[regexp {^(BUF|INV|CKINV|HB)} $master]} {
      set input ""
      foreach candidate [$driver getITerms] {
        if {[$candidate isInputSignal]} {
          set input $candidate
        }
      }
      set net [$input getNet]
    } else {
      return [list "[$driver getName] ($master)" $gate]
    }
  }
  return [list "no source within 64 stages" $gate]
}

run_check spare_check {
  foreach name {SPARE_AREA_MIN_PCT SPARE_AREA_MAX_PCT SPARE_REACH_LIMIT} {
    set $name [numbers $name 1]
  }
  set corner_setting [numbers SPARE_CORNER 4]
  if {![info exists ::env(CFG_CLOCK_BUFFER)]} {
    fail "CFG_CLOCK_BUFFER is not set"
  }
  read_layout
  set block [ord::get_db_block]

  # CLUSTERS
  lassign [read_clusters] clusters cell_count
  if {$cell_count == 0} {
    fail "no spare cells in $::env(LAYOUT_DEF)"
  }
  set used [read_change_map $clusters]
  set used_clusters [lsort -unique -integer [dict values $used]]
  set corner [lmap value $corner_setting { dbu $value }]
  set complete [dict create]
  set intact [dict create]
  set corner_clusters [dict create]
  foreach index [lsort -integer [dict keys $clusters]] {
    set cells [dict get $clusters $index]
    set missing {}
    set resized 0
    dict for {role master} $roles {
      if {![dict exists $cells $role]} {
        lappend missing spare_${index}_$role
      } elseif {[[[dict get $cells $role] getMaster] getName] ne $master} {
        set resized 1
      }
    }
    if {[llength $missing] > 0} {
      fault "cluster $index lacks [join $missing {, }]"
    }
    if {[llength $missing] > 0 || $resized} {
      continue
    }
    set center [cluster_center $cells]
    dict set complete $index $center
    if {$index ni $used_clusters} {
      dict set intact $index $center
    }
    if {[in_box $center $corner]} {
      dict set corner_clusters $index $center
    }
  }
  puts [format "spare_cells: %d cells in %d clusters, %d complete" $cell_count [dict size $clusters] \
    [dict size $complete]]

  # AREA
  set spare_area 0.0
  set placed_area 0.0
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] || [is_physical $inst]} {
      continue
    }
    if {[string match spare_* [$inst getName]]} {
      set spare_area [expr {$spare_area + [area $inst]}]
    } else {
      set placed_area [expr {$placed_area + [area $inst]}]
    }
  }
  set share [expr {100.0 * $spare_area / $placed_area}]
  puts [format "spare_area: %.1f um2, %.2f%% of the %.1f um2 of placed cells, limits %s%% to %s%%" $spare_area \
    $share $placed_area $SPARE_AREA_MIN_PCT $SPARE_AREA_MAX_PCT]
  if {$share < $SPARE_AREA_MIN_PCT || $share > $SPARE_AREA_MAX_PCT} {
    fault [format "spares take %.2f%% of the placed cell area, outside %s%% to %s%%" $share $SPARE_AREA_MIN_PCT \
      $SPARE_AREA_MAX_PCT]
  }

  # REACH
  set rows [site_rows]
  set site_count 0
  foreach row $rows {
    incr site_count [lindex $row 3]
  }
  if {[dict size $complete] == 0} {
    fault "no complete spare cluster"
  } else {
    lassign [report_reach reach $rows $complete {}] worst text x y
    puts "spare_reach: $text, over [llength $rows] rows of $site_count sites, limit $SPARE_REACH_LIMIT um"
    if {$worst > $SPARE_REACH_LIMIT} {
      fault [format "site (%.3f, %.3f) um lies %.2f um from the nearest spare cluster, over %s um" [microns $x] \
        [microns $y] $worst $SPARE_REACH_LIMIT]
    }
  }

  # USED SPARES
  # A cluster with a used cell no longer offers every function, so the reach is also given without such clusters.
  # It is a figure for planning the next change, not a fault of the base.
  if {[dict size $used] > 0} {
    puts "spare_used: [dict size $used] used, named in $::env(SPARE_CHANGE_MAP), in clusters [join $used_clusters {, }]"
    set left [dict create]
    dict for {index cells} $clusters {
      dict for {role inst} $cells {
        regsub {_[01]$} $role {} function
        if {$function ni {tielo tiehi} && ![dict exists $used spare_${index}_$role]} {
          dict incr left $function
        }
      }
    }
    puts "spare_left: [join [lmap function [lsort [dict keys $left]] { format "%s %d" $function [dict get $left $function] }] {, }]"
    if {[dict size $intact] == 0} {
      puts "note: no cluster is left without a used spare"
    } else {
      lassign [report_reach reach $rows $intact {}] worst text
      puts "spare_reach_unused: $text, over [dict size $intact] clusters without a used spare"
      if {$worst > $SPARE_REACH_LIMIT} {
        puts [format "note: without the used clusters a site lies %.2f um from a cluster, over %s um" $worst \
          $SPARE_REACH_LIMIT]
      }
    }
  }

  # CORNER
  set corner_limit [expr {$SPARE_REACH_LIMIT / 2.0}]
  if {[dict size $corner_clusters] == 0} {
    fault "no complete spare cluster in the corner $corner_setting um"
  } else {
    lassign [report_reach corner $rows $corner_clusters $corner] worst text x y
    puts "spare_corner: [dict size $corner_clusters] clusters in $corner_setting um, $text, limit $corner_limit um"
    if {$worst > $corner_limit} {
      fault [format "site (%.3f, %.3f) um in the corner lies %.2f um from the nearest corner cluster, over %s um" \
        [microns $x] [microns $y] $worst $corner_limit]
    }
  }

  # CLOCKS
  # Spare flops are on the free tree: clk_core, and in the register slave's corner flop_1 on clk_cfg.
  set sources [dict create]
  dict for {index cells} $clusters {
    set in_corner [in_box [cluster_center $cells] $corner]
    foreach role {flop_0 flop_1} {
      if {![dict exists $cells $role]} {
        continue
      }
      set inst [dict get $cells $role]
      set want [expr {$role eq "flop_1" && $in_corner ? "clk_cfg" : "clk_core"}]
      set clock [$inst findITerm CLK]
      if {$clock eq "NULL"} {
        fault "[$inst getName] has no CLK pin"
        continue
      }
      lassign [clock_source $clock] source gate
      dict incr sources $source
      if {$gate ne ""} {
        fault "[$inst getName] is clocked through the clock gate $gate"
      }
      if {$source ne $want} {
        fault "[$inst getName] [expr {$in_corner ? "in" : "outside"}] the corner runs on $source, not $want"
      }
    }
  }
  set figures {}
  dict for {source count} $sources {
    lappend figures "$count on $source"
  }
  puts "spare_clocks: [join $figures {, }]"

  # TIES AND OPEN OUTPUTS
  set tied 0
  set open 0
  dict for {index cells} $clusters {
    foreach {role pin tie} {tielo L low tiehi H high} {
      if {![dict exists $cells $role] || [dict exists $used spare_${index}_$role]} {
        continue
      }
      set iterm [[dict get $cells $role] findITerm $pin]
      set net [expr {$iterm eq "NULL" ? "NULL" : [$iterm getNet]}]
      if {$net eq "NULL" || [$net getName] ne "spare_${index}_$tie"} {
        fault "spare_${index}_$role does not drive spare_${index}_$tie"
      }
    }
    dict for {role inst} $cells {
      if {$role in {tielo tiehi} || [dict exists $used [$inst getName]]} {
        continue
      }
      set tie spare_${index}_[expr {$role in $high_roles ? "high" : "low"}]
      foreach iterm [$inst getITerms] {
        set pin [[$iterm getMTerm] getName]
        set net [$iterm getNet]
        if {[$iterm isInputSignal] && (![string match flop_* $role] || $pin eq "D")} {
          if {$net eq "NULL"} {
            fault "[$inst getName]/$pin is open, not on $tie"
          } elseif {[$net getName] ne $tie} {
            fault "[$inst getName]/$pin is on [$net getName], not on $tie"
          } else {
            incr tied
          }
        } elseif {[$iterm isOutputSignal] && ![string match flop_* $role]} {
          if {$net ne "NULL" && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
            fault "[$inst getName]/$pin drives [$net getName]"
          } else {
            incr open
          }
        }
      }
    }
  }
  puts "spare_ties: $tied inputs on their tie nets, $open outputs open"
}
