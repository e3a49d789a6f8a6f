# CHECKPOINTS
# The ECO starts from release 1.0's routed database and writes its own checkpoints.
proc load_start_corners {path} {
  define_corners slow fast
  foreach lib $::env(LIB_FILES) {
    read_liberty -corner slow $lib
  }
  foreach lib $::env(FAST_LIB_FILES) {
    read_liberty -corner fast $lib
  }
  read_db $path
  read_sdc $::env(SDC_FILE)
  source $::env(PLATFORM_DIR)/setRC.tcl
}

proc load_eco_corners {name} {
  load_start_corners $::env(ECO_RESULTS_DIR)/$name.odb
}

proc save_eco_checkpoint {name} {
  write_db $::env(ECO_RESULTS_DIR)/$name.odb
}

# START CELLS
# The names of the start database's cells, written before the first edit.
proc start_cell_names {} {
  set file [open $::env(ECO_START_CELLS)]
  set names [dict create]
  while {[gets $file line] >= 0} {
    dict set names $line 1
  }
  close $file
  return $names
}

# Repairs may change the new cells and nets alone.
proc hold_start_cells {start} {
  set block [ord::get_db_block]
  set new {}
  foreach inst [$block getInsts] {
    if {[dict exists $start [$inst getName]]} {
      $inst setDoNotTouch 1
    } else {
      lappend new $inst
    }
  }
  foreach net [$block getNets] {
    if {![string match eco_* [$net getName]]} {
      $net setDoNotTouch 1
    }
  }
  return $new
}

proc release_start_cells {} {
  set block [ord::get_db_block]
  foreach inst [$block getInsts] {
    $inst setDoNotTouch 0
  }
  foreach net [$block getNets] {
    $net setDoNotTouch 0
  }
}

proc new_cell_names {start} {
  set is_new [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    if {![dict exists $start [$inst getName]]} {
      dict set is_new [$inst getName] 1
    }
  }
  return $is_new
}

proc lock_start_cells {is_new} {
  set locked {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![dict exists $is_new [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  return $locked
}

proc unlock_start_cells {locked} {
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
}

# GEOMETRY
proc inst_center {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2.0}] [expr {([$box yMin] + [$box yMax]) / 2.0}]]
}

proc distance {from to} {
  return [expr {abs([lindex $from 0] - [lindex $to 0]) + abs([lindex $from 1] - [lindex $to 1])}]
}

proc median {values} {
  set sorted [lsort -real $values]
  return [lindex $sorted [expr {[llength $sorted] / 2}]]
}

proc path_length {insts} {
  set length 0.0
  for {set step 1} {$step < [llength $insts]} {incr step} {
    set length [expr {$length + [distance [inst_center [lindex $insts [expr {$step - 1}]]] \
      [inst_center [lindex $insts $step]]]}]
  }
  return $length
}

# A path through the flops from the westmost, each time to the nearest one left.
proc nearest_path {insts} {
  set left [lsort -command {apply {{a b} {
    expr {[lindex [inst_center $a] 0] < [lindex [inst_center $b] 0] ? -1 : 1}
  }}} $insts]
  set path [list [lindex $left 0]]
  set left [lrange $left 1 end]
  while {[llength $left] > 0} {
    set here [inst_center [lindex $path end]]
    set best 0
    for {set index 1} {$index < [llength $left]} {incr index} {
      if {[distance $here [inst_center [lindex $left $index]]] < [distance $here [inst_center [lindex $left $best]]]} {
        set best $index
      }
    }
    lappend path [lindex $left $best]
    set left [lreplace $left $best $best]
  }
  return $path
}

# SCAN CHAIN REPORT
# The format of the flow's chain report: a header line for each chain, then its flops from scan in to scan out.
proc read_chains {path} {
  set file [open $path]
  set chains [dict create]
  while {[gets $file line] >= 0} {
    if {[regexp {^chain ([0-9]+) clock (\S+)} $line -> index clock]} {
      dict set chains $index [list $clock {}]
    } elseif {[string trim $line] ne ""} {
      if {![info exists index]} {
        error "flop before the first chain in $path"
      }
      lassign [dict get $chains $index] clock members
      dict set chains $index [list $clock [concat $members [list [string trim $line]]]]
    }
  }
  close $file
  if {[dict size $chains] != $::env(SCAN_CHAINS)} {
    error "[dict size $chains] chains in $path, expected $::env(SCAN_CHAINS)"
  }
  return $chains
}

proc write_chains {chains path} {
  set file [open $path w]
  foreach index [lsort -integer [dict keys $chains]] {
    lassign [dict get $chains $index] clock members
    puts $file "chain $index clock $clock flops [llength $members]"
    foreach name $members {
      puts $file "  $name"
    }
  }
  close $file
}
