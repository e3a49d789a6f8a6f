set ::clock_tree_built 1
source $::env(SCRIPTS_DIR)/load.tcl
load_checkpoint_corners 9_1_cts
set block [ord::get_db_block]
estimate_clock_wires
estimate_parasitics -placement

# CHAINS AS STITCHED
# The chains were stitched by location before the tree existed, so neighbours in a chain can hang on different
# leaves, and a capture flop that is clocked later than its launch flop needs hold buffers on the shift path.
# Each chain keeps its flops, its ends and the order of its leaf clusters. Within a cluster the flops are put in
# order of falling clock arrival, so that every shift path inside a cluster runs from a later to an earlier clock
# and only the step from one cluster to the next can need hold buffers.
set file [open $::env(REPORTS_DIR)/7_scan_chains.txt]
set chains {}
set clocks {}
while {[gets $file line] >= 0} {
  if {[regexp {^chain ([0-9]+) clock (\S+)} $line -> index clock]} {
    lappend chains {}
    lappend clocks $clock
  } elseif {[string trim $line] ne ""} {
    set inst [$block findInst [string trim $line]]
    if {$inst eq "NULL"} {
      error "no flop [string trim $line] of chain $index"
    }
    lset chains end [concat [lindex $chains end] [list $inst]]
  }
}
close $file
if {[llength $chains] != $::env(SCAN_CHAINS)} {
  error "[llength $chains] chains in the chain report, expected $::env(SCAN_CHAINS)"
}

proc arrival {inst} {
  set time [get_property [get_pins "[$inst getName]/CLK"] arrival_max_rise]
  if {$time eq "" || abs($time) > 1e6} {
    error "no clock arrival at [$inst getName]"
  }
  return $time
}

proc leaf {inst} {
  return [[[$inst findITerm CLK] getNet] getName]
}

proc center {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc links {chain} {
  set wire 0
  set late 0
  for {set step 1} {$step < [llength $chain]} {incr step} {
    set from [lindex $chain [expr {$step - 1}]]
    set to [lindex $chain $step]
    lassign [center $from] from_x from_y
    lassign [center $to] to_x to_y
    incr wire [expr {abs($to_x - $from_x) + abs($to_y - $from_y)}]
    if {[arrival $to] > [arrival $from]} {
      incr late
    }
  }
  return [list [microns $wire] $late]
}

# SYNCHRONIZERS
# A first stage takes an asynchronous input on D. It stays right before the flop that follows it in its chain,
# its second stage, so no chain ends on it.
proc is_first_stage {inst} {
  set net [[$inst findITerm D] getNet]
  for {set depth 0} {$depth < 4 && $net ne "NULL"} {incr depth} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getName] in $::env(ASYNC_INPUTS)} {
        return 1
      }
    }
    set next "NULL"
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal] && [regexp {^(BUF|INV)} [[[$iterm getInst] getMaster] getName]]} {
        set next [[[$iterm getInst] findITerm A] getNet]
      }
    }
    set net $next
  }
  return 0
}

# CLUSTER ORDER
# A step from one cluster to the next runs from the earliest flop of the first to the latest of the second, and
# needs hold buffers where the second is clocked later, most often where it crosses from a gated branch to the free
# tree or back. With SCAN_ORDER_WINDOW above 1, the next cluster is taken from the next SCAN_ORDER_WINDOW along the
# chain: one on the same branch as the last flop so far where there is one, else one behind another gate where the
# last is gated, or on the free tree where it is free, and of those the one clocked least after it. The chain so
# keeps its way across the die, and the first and the last cluster keep their places.
proc branch_of {inst} {
  set net [[$inst findITerm CLK] getNet]
  for {set depth 0} {$depth < 16} {incr depth} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq ""} {
      return free
    }
    set master [[$driver getMaster] getName]
    if {[string match ICG* $master]} {
      return [$driver getName]
    }
    if {![regexp {^(BUF|INV)} $master]} {
      return free
    }
    set net [[$driver findITerm A] getNet]
  }
  return free
}

proc cluster_order {clusters} {
  set window $::env(SCAN_ORDER_WINDOW)
  if {$window eq "" || $window <= 1 || [llength $clusters] <= 2} {
    return $clusters
  }
  set branches [dict create]
  foreach cluster $clusters {
    dict set branches [lindex $cluster 0 1 end] [branch_of [lindex $cluster 0 1 end]]
  }
  set ordered [list [lindex $clusters 0]]
  set last [lindex $clusters end]
  set waiting [lrange $clusters 1 end-1]
  while {[llength $waiting]} {
    set earliest [lindex [lindex $ordered end] end 0]
    set branch [dict get $branches [lindex [lindex $ordered end] 0 1 end]]
    set best 0
    set best_key ""
    for {set index 0} {$index < min($window, [llength $waiting])} {incr index} {
      set candidate [lindex $waiting $index]
      set late [expr {max(0.0, [lindex $candidate 0 0] - $earliest)}]
      set next_branch [dict get $branches [lindex $candidate 0 1 end]]
      if {$next_branch eq $branch} {
        set other 0
      } elseif {($next_branch eq "free") == ($branch eq "free")} {
        set other 1
      } else {
        set other 2
      }
      if {$best_key eq "" || $other < [lindex $best_key 0]
          || ($other == [lindex $best_key 0] && $late < [lindex $best_key 1])} {
        set best $index
        set best_key [list $other $late]
      }
    }
    lappend ordered [lindex $waiting $best]
    set waiting [lreplace $waiting $best $best]
  }
  lappend ordered $last
  return $ordered
}

# NEW ORDER
proc reorder {chain} {
  set units {}
  for {set position 0} {$position < [llength $chain]} {incr position} {
    set inst [lindex $chain $position]
    if {[is_first_stage $inst]} {
      incr position
      if {$position >= [llength $chain]} {
        error "chain ends on the first stage [$inst getName]"
      }
      lappend units [list $inst [lindex $chain $position]]
    } else {
      lappend units [list $inst]
    }
  }
  set clusters [dict create]
  foreach unit $units {
    dict lappend clusters [leaf [lindex $unit end]] [list [arrival [lindex $unit 0]] $unit]
  }
  set sorted {}
  dict for {name members} $clusters {
    lappend sorted [lsort -real -decreasing -index 0 $members]
  }
  set ordered {}
  foreach members [cluster_order $sorted] {
    foreach member $members {
      lappend ordered {*}[lindex $member 1]
    }
  }
  if {[llength $ordered] != [llength $chain]} {
    error "reordering gave [llength $ordered] of [llength $chain] flops"
  }
  return $ordered
}

# RESTITCHING
# Each flop's SI takes the previous flop's QN net, the first flop's SI the net that the old first flop had from
# scan_in, and the chain's output gate the last flop's QN net. Buffers left without loads are removed.
proc remove_if_unread {net} {
  while {$net ne "NULL" && [llength [$net getBTerms]] == 0} {
    set driver ""
    set loads 0
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      } else {
        incr loads
      }
    }
    if {$loads > 0 || $driver eq ""} {
      return
    }
    set inst [$driver getInst]
    if {![regexp {^BUF} [[$inst getMaster] getName]]} {
      return
    }
    set input [[$inst findITerm A] getNet]
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $net
    set net $input
  }
}

set report [open $::env(REPORTS_DIR)/9_scan_chains.txt w]
set index 0
foreach chain $chains clock $clocks {
  lassign [links $chain] wire_before late_before
  set ordered [reorder $chain]
  set gate [$block findInst scan_out_gate_$index]
  if {$gate eq "NULL"} {
    error "no output gate scan_out_gate_$index"
  }
  set net [[[lindex $chain 0] findITerm SI] getNet]
  set old_nets {}
  foreach flop $ordered {
    set input [$flop findITerm SI]
    lappend old_nets [$input getNet]
    $input disconnect
    $input connect $net
    set net [[$flop findITerm QN] getNet]
  }
  set output [$gate findITerm A]
  lappend old_nets [$output getNet]
  $output disconnect
  $output connect $net
  foreach old $old_nets {
    remove_if_unread $old
  }

  lassign [links $ordered] wire_after late_after
  puts [format "SCAN chain %d on %s: %d flops, %.0f um and %d later captures before, %.0f um and %d after" \
    $index $clock [llength $ordered] $wire_before $late_before $wire_after $late_after]
  puts $report "chain $index clock $clock flops [llength $ordered]"
  foreach flop $ordered {
    puts $report "  [$flop getName]"
  }
  incr index
}
close $report

# The output gates and any removed buffers leave the placement as it was, so only a check follows.
check_placement -verbose

save_checkpoint 9_2_scan_order
