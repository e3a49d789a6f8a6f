set ::clock_tree_built 1
source $::env(SCRIPTS_DIR)/load.tcl
source $::env(ECO_SCRIPTS_DIR)/eco_common.tcl
load_start_corners $::env(ECO_START)
set block [ord::get_db_block]
set start_insts [llength [$block getInsts]]
set file [open $::env(ECO_START_CELLS) w]
foreach inst [$block getInsts] {
  puts $file [$inst getName]
}
close $file

# ECO NETLIST
# The synthesized difference module, as {master name {pin net ...}} for each cell.
set file [open $::env(ECO_NETLIST)]
set text [read $file]
close $file
set cells {}
foreach {match master name pins} [regexp -all -inline {\n\s*(\w+_ASAP7_75t_\w+)\s+(\\\S+|\S+)\s*\(([^;]*)\);} $text] {
  set connections {}
  foreach {pin_match pin net} [regexp -all -inline {\.(\w+)\(([^)]*)\)} $pins] {
    lappend connections $pin [string trim $net]
  }
  lappend cells [list $master [string trimleft $name "\\"] $connections]
}
puts "ECO netlist: [llength $cells] cells"
if {[llength $cells] == 0} {
  error "no cells in $::env(ECO_NETLIST)"
}

# SIGNALS OF THE ROUTED DESIGN
# Register outputs are the scan flops' QN nets, and the changed flops' D nets are the old next states.
proc flop {name} {
  set inst [[ord::get_db_block] findInst $name]
  if {$inst eq "NULL"} {
    error "no flop $name in the start database"
  }
  return $inst
}

proc pin_net {inst pin} {
  set net [[$inst findITerm $pin] getNet]
  if {$net eq "NULL"} {
    error "[$inst getName]/$pin is not connected"
  }
  return $net
}

set inputs [dict create]
dict set inputs cfg_reset_n [pin_net [flop {u_clock_reset.u_cfg_reset_sync.reset$_DFF_P_}] QN]
dict set inputs cfg_phase_n [pin_net [flop {u_clock_reset.cfg_phase$_DFF_P_}] QN]
dict set inputs write_accept_n [pin_net [flop {u_regs.write_accept$_DFF_P_}] QN]
dict set inputs read_accept_n [pin_net [flop {u_regs.read_accept$_DFF_P_}] QN]
for {set bit 0} {$bit < 6} {incr bit} {
  dict set inputs "awaddr_q_n\[$bit\]" [pin_net [flop "u_regs.awaddr_q\\\[$bit\\\]\$_DFF_P_"] QN]
  dict set inputs "araddr_q_n\[$bit\]" [pin_net [flop "u_regs.araddr_q\\\[$bit\\\]\$_DFF_P_"] QN]
}

# The vertex port's signals are taken at the port buffers, vtx_ready behind its input buffer and vtx_valid
# ahead of its output buffer. Hold repair made some port buffers hold buffers.
proc port_buffer_net {port direction} {
  set port_net [[[ord::get_db_block] findBTerm $port] getNet]
  set iterms [$port_net getITerms]
  if {[llength $iterms] != 1 || ![regexp {^(BUF|HB)} [[[[lindex $iterms 0] getInst] getMaster] getName]]} {
    error "$port has no single port buffer"
  }
  foreach other [[[lindex $iterms 0] getInst] getITerms] {
    if {[$other getNet] ne "NULL" && [$other getSigType] eq "SIGNAL" && $other ne [lindex $iterms 0]} {
      return [$other getNet]
    }
  }
  error "the buffer of $port has no $direction net"
}
dict set inputs vtx_ready [port_buffer_net vtx_ready output]
dict set inputs vtx_valid [port_buffer_net vtx_valid input]

# Old D nets in, new D nets out.
set outputs [dict create]
set changed_flops {}
for {set bit 0} {$bit < 32} {incr bit} {
  lappend changed_flops "read_snapshot_d\[$bit\]" "read_snapshot_eco\[$bit\]" "u_regs.read_snapshot\\\[$bit\\\]\$_DFFE_PP_"
}
lappend changed_flops rresp_d rresp_eco {u_regs.s_axi_rresp\[1\]$_DFFE_PP_}
lappend changed_flops bresp_d bresp_eco {u_regs.s_axi_bresp\[1\]$_DFFE_PP_}
set changed_nets {}
foreach {old_port new_port name} $changed_flops {
  set inst [flop $name]
  set old_net [pin_net $inst D]
  dict set inputs $old_port $old_net
  set new_net [odb::dbNet_create $block "eco_[string map {[ _ ] {}} $new_port]"]
  [$inst findITerm D] disconnect
  [$inst findITerm D] connect $new_net
  dict set outputs $new_port $new_net
  lappend changed_nets $old_net
}

# CELLS
# Flops take the names that synthesis gives the patched RTL, and become the kit's scan flops. Gates and nets are
# named eco_ after the module's own names.
set new_insts {}
set new_flops {}
set internal [dict create]
foreach cell $cells {
  lassign $cell master name connections
  if {[regexp {^(vertices(_clear|\[[0-9]+\])|vertex_(valid|ready)_q)\$} $name -> register]} {
    set name "u_regs.[string map {[ \\[ ] \\]} $register]\$_DFF_P_"
    set master [scan_twin $master]
  } else {
    set name "eco_[string trim $name _]"
  }
  set db_master [[ord::get_db] findMaster $master]
  if {$db_master eq "NULL"} {
    error "no master $master"
  }
  set inst [odb::dbInst_create $block $db_master $name]
  if {$inst eq "NULL"} {
    error "cannot create $name"
  }
  lappend new_insts $inst
  if {[is_flop $inst]} {
    lappend new_flops $inst
  }
  foreach {pin signal} $connections {
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL"} {
      error "$master has no pin $pin"
    }
    if {$signal in {clk_core clk_cfg}} {
      dict set clock_of $inst $signal
    } elseif {[dict exists $inputs $signal]} {
      $iterm connect [dict get $inputs $signal]
    } elseif {[dict exists $outputs $signal]} {
      $iterm connect [dict get $outputs $signal]
    } elseif {[regexp {^_[0-9]+_$} $signal]} {
      if {![dict exists $internal $signal]} {
        dict set internal $signal [odb::dbNet_create $block "eco_net[string trim $signal _]"]
      }
      $iterm connect [dict get $internal $signal]
    } else {
      error "unknown signal $signal on $name/$pin"
    }
  }
}
foreach signal [dict keys $inputs] {
  lappend changed_nets [dict get $inputs $signal]
}
puts "ECO cells: [llength $new_insts], of them [llength $new_flops] flops; new nets: [expr {[dict size $internal] + [dict size $outputs]}]"

# PLACEMENT
# Each new cell starts at the mean of the existing pins that its nets reach, and cells that reach only new cells
# at the median of their neighbours, so that one far neighbour does not pull a group apart. Detailed placement then legalizes the new cells alone: every start cell is
# locked, and fillers give way.
set is_new [dict create]
foreach inst $new_insts {
  dict set is_new [$inst getName] 1
}
set position [dict create]
foreach inst $new_insts {
  set xs {}
  set ys {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
      continue
    }
    foreach other [$net getITerms] {
      set other_inst [$other getInst]
      if {![dict exists $is_new [$other_inst getName]]} {
        lassign [inst_center $other_inst] x y
        lappend xs $x
        lappend ys $y
      }
    }
  }
  if {[llength $xs] > 0} {
    dict set position [$inst getName] [list [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}] \
      [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}] fixed]
  }
}
set anchored [dict keys $position]
if {[llength $anchored] == 0} {
  error "no new cell reaches an existing pin"
}
set mean_x [expr {[tcl::mathop::+ {*}[lmap name $anchored { lindex [dict get $position $name] 0 }]] / [llength $anchored]}]
set mean_y [expr {[tcl::mathop::+ {*}[lmap name $anchored { lindex [dict get $position $name] 1 }]] / [llength $anchored]}]
foreach inst $new_insts {
  if {![dict exists $position [$inst getName]]} {
    dict set position [$inst getName] [list $mean_x $mean_y free]
  }
}
for {set round 0} {$round < 20} {incr round} {
  foreach inst $new_insts {
    if {[lindex [dict get $position [$inst getName]] 2] eq "fixed"} {
      continue
    }
    set xs {}
    set ys {}
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
        continue
      }
      foreach other [$net getITerms] {
        set other_name [[$other getInst] getName]
        if {$other_name ne [$inst getName] && [dict exists $position $other_name]} {
          lappend xs [lindex [dict get $position $other_name] 0]
          lappend ys [lindex [dict get $position $other_name] 1]
        }
      }
    }
    if {[llength $xs] > 0} {
      dict set position [$inst getName] [list [median $xs] [median $ys] free]
    }
  }
}
foreach inst $new_insts {
  lassign [dict get $position [$inst getName]] x y
  $inst setLocation [expr {round($x)}] [expr {round($y)}]
  $inst setPlacementStatus PLACED
}

remove_fillers
set locked [lock_start_cells $is_new]
detailed_placement
unlock_start_cells $locked
check_placement -verbose

# CLOCKS
# Each count flop hangs on the nearest leaf of those that clock the error counters, the two registers of the
# vertex port on a leaf of that port's registers, and vertices_clear on the leaf of the counter clear strobes. A
# leaf takes at most ECO_LEAF_SINKS new sinks and stays within the tree's cluster size, because every sink it
# gains makes its old sinks later and its slew slower.
proc leaf_nets {pattern} {
  set leaves {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match $pattern [$inst getName]] && [is_flop $inst]} {
      set net [[$inst findITerm CLK] getNet]
      if {[lsearch -exact $leaves $net] < 0} {
        lappend leaves $net
      }
    }
  }
  return $leaves
}

proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  error "net [$net getName] has no driver"
}

set core_leaves [concat [leaf_nets {u_regs.counter\\\[[0-3]\\\]*}] [leaf_nets {u_ring.vtx_*}]]
set cfg_leaves [leaf_nets {u_regs.counter_clear*}]
puts "clk_core leaves of the error counters and the vertex port: [llength $core_leaves]; clk_cfg leaves of the clear strobes: [llength $cfg_leaves]"
set clock_report {}
set added [dict create]
foreach inst $new_flops {
  set leaves [expr {[dict get $clock_of $inst] eq "clk_core" ? $core_leaves : $cfg_leaves}]
  lassign [inst_center $inst] x y
  set best ""
  set best_distance 1e12
  foreach net $leaves {
    if {[llength [$net getITerms]] - 1 >= $::env(CTS_CLUSTER_SIZE) \
        || ([dict exists $added $net] && [dict get $added $net] >= $::env(ECO_LEAF_SINKS))} {
      continue
    }
    lassign [inst_center [net_driver $net]] leaf_x leaf_y
    set distance [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
    if {$distance < $best_distance} {
      set best $net
      set best_distance $distance
    }
  }
  if {$best eq ""} {
    error "no leaf with room for [$inst getName]"
  }
  [$inst findITerm CLK] connect $best
  dict incr added $best
  lappend changed_nets $best
  lappend clock_report "[$inst getName] [$best getName] [format %.1f [microns $best_distance]]"
}

# SCAN CHAINS
# The new flops of each clock fall into groups of neighbours less than 40 um apart. Each group joins the chain of
# its clock at the link that it lengthens least, as a path through its flops, ahead of the flop that ends the link. Each takes the scan enable net of its nearest
# scan flop that has room.
set chains [read_chains $::env(ECO_START_CHAINS)]
set scan_enable_loads [dict create]
set scan_flops {}
foreach other [$block getInsts] {
  if {![dict exists $is_new [$other getName]] && [string match SDF* [[$other getMaster] getName]] \
      && [[$other findITerm SE] getNet] ne "NULL"} {
    lappend scan_flops [list [inst_center $other] [[$other findITerm SE] getNet]]
  }
}
proc scan_enable_net {inst} {
  global scan_enable_loads scan_flops
  lassign [inst_center $inst] x y
  set best ""
  set best_distance 1e12
  foreach flop $scan_flops {
    lassign $flop center net
    lassign $center other_x other_y
    if {abs($other_x - $x) + abs($other_y - $y) >= $best_distance} {
      continue
    }
    set loads [expr {[dict exists $scan_enable_loads [$net getName]] ? [dict get $scan_enable_loads [$net getName]] \
      : [llength [$net getITerms]] - 1}]
    if {$loads >= $::env(SCAN_FANOUT)} {
      continue
    }
    set distance [expr {abs($other_x - $x) + abs($other_y - $y)}]
    if {$distance < $best_distance} {
      set best $net
      set best_distance $distance
    }
  }
  if {$best eq ""} {
    error "no scan enable net with room for [$inst getName]"
  }
  dict set scan_enable_loads [$best getName] [expr {[llength [$best getITerms]]}]
  return $best
}

set groups {}
foreach clock {clk_core clk_cfg} {
  set left {}
  foreach inst $new_flops {
    if {[dict get $clock_of $inst] eq $clock} {
      lappend left $inst
    }
  }
  while {[llength $left] > 0} {
    set group [list [lindex $left 0]]
    set left [lrange $left 1 end]
    for {set grown 1} {$grown} {} {
      set grown 0
      foreach inst $left {
        foreach member $group {
          if {[distance [inst_center $inst] [inst_center $member]] < [dbu 40]} {
            lappend group $inst
            set left [lsearch -all -inline -exact -not $left $inst]
            set grown 1
            break
          }
        }
      }
    }
    lappend groups [list $clock $group]
  }
}

set chain_report {}
foreach entry $groups {
  lassign $entry clock flops
  set forward [nearest_path $flops]
  set backward [lreverse $forward]
  set inside [path_length $forward]
  set best ""
  foreach index [dict keys $chains] {
    lassign [dict get $chains $index] chain_clock members
    if {$chain_clock ne $clock} {
      continue
    }
    set centers [lmap name $members { inst_center [$block findInst $name] }]
    for {set step 1} {$step < [llength $members]} {incr step} {
      set from [lindex $centers [expr {$step - 1}]]
      set to [lindex $centers $step]
      foreach path [list $forward $backward] {
        set cost [expr {[distance $from [inst_center [lindex $path 0]]] + $inside \
          + [distance [inst_center [lindex $path end]] $to] - [distance $from $to]}]
        if {$best eq "" || $cost < [lindex $best 0]} {
          set best [list $cost $index $step $path]
        }
      }
    }
  }
  lassign $best cost index step path
  lassign [dict get $chains $index] chain_clock members
  set to [$block findInst [lindex $members $step]]
  set scan_in [$to findITerm SI]
  set net [$scan_in getNet]
  $scan_in disconnect
  lappend changed_nets $net
  foreach inst $path {
    [$inst findITerm SI] connect $net
    set net [pin_net $inst QN]
    set enable [scan_enable_net $inst]
    [$inst findITerm SE] connect $enable
    lappend changed_nets $enable
  }
  $scan_in connect $net
  dict set chains $index [list $chain_clock [concat [lrange $members 0 [expr {$step - 1}]] \
    [lmap inst $path { $inst getName }] [lrange $members $step end]]]
  lappend chain_report [format "chain %d: %d flops ahead of %s, %.1f um more wire" $index [llength $path] \
    [lindex $members $step] [microns $cost]]
}
write_chains $chains $::env(ECO_REPORTS_DIR)/scan_chains.txt

# WIRES OF CHANGED NETS
# Every existing net that gained or lost a pin is routed again in full.
set changed_nets [lsort -unique $changed_nets]
foreach net $changed_nets {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
global_connect

# REPORT
set file [open $::env(ECO_REPORTS_DIR)/eco_logic.txt w]
puts $file "start cells $start_insts, new cells [llength $new_insts] ([llength $new_flops] flops), new nets \
  [expr {[dict size $internal] + [dict size $outputs]}], existing nets changed [llength $changed_nets]"
puts $file "\nclocks of the new flops (flop, leaf net, distance to the leaf buffer in um):"
puts $file [join $clock_report \n]
puts $file "\nscan:"
puts $file [join $chain_report \n]
puts $file "\nexisting nets changed:"
puts $file [join [lmap net $changed_nets { $net getName }] \n]
puts $file "\nnew cells (name, master, x, y in um):"
foreach inst $new_insts {
  lassign [$inst getLocation] x y
  puts $file [format "%s %s %.3f %.3f" [$inst getName] [[$inst getMaster] getName] [microns $x] [microns $y]]
}
close $file
puts [join $chain_report \n]
puts "new cells [llength $new_insts], existing nets changed [llength $changed_nets]"

save_eco_checkpoint e1_logic
