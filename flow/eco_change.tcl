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
file mkdir $reports

proc slack_figures {} {
  extract_parasitics -for_timing -ext_model_file $::rules
  set figures {}
  foreach corner {slow fast} {
    lappend figures [worst_slack -max -corner $corner] [worst_slack -min -corner $corner]
  }
  return $figures
}

proc limit_violators {file} {
  report_check_types -max_slew -max_capacitance -violators > $file
  set pins {}
  set report [open $file]
  foreach line [split [read $report] \n] {
    if {[string match *VIOLATED* $line] && [regexp {^\s*(\S+)} $line -> pin]} {
      lappend pins $pin
    }
  }
  close $report
  return [lsort -unique $pins]
}

proc is_filler {inst} {
  return [expr {[[$inst getMaster] getType] eq "CORE_SPACER"}]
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
set base_fill [dict create]
foreach inst [$block getInsts] {
  if {[is_filler $inst]} {
    dict set base_fill [$inst getName] 1
  }
}
set base_violators [limit_violators $reports/limits_base.txt]

# PATCH
# Each new gate as {name function clock pins}, where pins pairs each signal pin with a net. The stage gives each
# new flop its clock, scan input and scan enable, so the patch gives D and QN only.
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

proc distance {from to} {
  return [expr {abs([lindex $from 0] - [lindex $to 0]) + abs([lindex $from 1] - [lindex $to 1])}]
}

proc is_output {master pin} {
  set mterm [$master findMTerm $pin]
  if {$mterm eq "NULL"} {
    error "[$master getName] has no pin $pin"
  }
  return [expr {[$mterm getIoType] eq "OUTPUT"}]
}

# MASTERS
# Those of the spare clusters of flow/spares.tcl, so that one patch language serves both parts.
set masters {
  inv INVx1_ASAP7_75t_L
  buf BUFx2_ASAP7_75t_L
  nand2 NAND2x1_ASAP7_75t_L
  nor2 NOR2x1_ASAP7_75t_L
  oai21 OAI21x1_ASAP7_75t_L
  xor2 XOR2x2_ASAP7_75t_L
  ao22 AO22x1_ASAP7_75t_L
  flop SDFHx1_ASAP7_75t_L
}
proc master_of {function} {
  if {![dict exists $::masters $function]} {
    error "no master for function $function"
  }
  set master [[ord::get_db] findMaster [dict get $::masters $function]]
  if {$master eq "NULL"} {
    error "no master [dict get $::masters $function] in the libraries"
  }
  return $master
}

# A flop is named after its register in the changed RTL's netlist, in the base's escaped form, so that the scan
# capture pairs the two. A gate takes its name from the patch behind eco_, because a net of the patch has the
# gate's own name.
proc cell_name {name function} {
  if {$function eq "flop"} {
    return [string map {[ \\[ ] \\]} $name]
  }
  return eco_$name
}

# NETS OF THE PATCH
# A gate's output names a new net, and so does a flop's QN. An input names a net of the base, {INSTANCE PIN} for
# the net on that pin of the base, or the output of another gate of the patch. Every reference is taken from the
# base before the first edit.
set driven [dict create]
foreach entry $gates {
  lassign $entry name function clock pins
  set master [master_of $function]
  if {[$block findInst [cell_name $name $function]] ne "NULL"} {
    error "the base has an instance [cell_name $name $function] already"
  }
  if {$function eq "flop" && $clock ni {clk_core clk_cfg}} {
    error "$name has clock $clock, not clk_core or clk_cfg"
  }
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
    if {[$mterm getSigType] in {POWER GROUND CLOCK} || ($function eq "flop" && $pin in {CLK SE SI})} {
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
  set master [master_of $function]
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
# shares a net with. Every gate starts at the mean of the flops whose D inputs move, the loads of the change in
# the base, so that an anchor net with a far driver is tapped near those loads.
proc net_points {net} {
  return [lmap iterm [$net getITerms] { inst_center [$iterm getInst] }]
}

proc mean_point {points} {
  return [list [expr {[tcl::mathop::+ {*}[lmap point $points { lindex $point 0 }]] / [llength $points]}] \
    [expr {[tcl::mathop::+ {*}[lmap point $points { lindex $point 1 }]] / [llength $points]}]]
}

set anchors [dict create]
set neighbours [dict create]
foreach entry $gates {
  dict set anchors [lindex $entry 0] {}
  dict set neighbours [lindex $entry 0] {}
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
  set best ""
  foreach point $points {
    set gap [distance $point $place]
    if {$best eq "" || $gap < $best_gap} {
      set best $point
      set best_gap $gap
    }
  }
  return $best
}

set seeds [lmap move [dict values $moved] { inst_center [[lindex $move 0] getInst] }]
if {[llength $seeds] == 0} {
  set seeds [concat {*}[concat {*}[dict values $anchors]]]
}
if {[llength $seeds] == 0} {
  error "the patch names no net of the base"
}
set seed [mean_point $seeds]
set place [dict create]
for {set round 0} {$round < 20} {incr round} {
  foreach entry $gates {
    set name [lindex $entry 0]
    set here [expr {[dict exists $place $name] ? [dict get $place $name] : $seed}]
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
      dict set place $name [mean_point $points]
    }
  }
}
set unplaced {}
foreach entry $gates {
  if {![dict exists $place [lindex $entry 0]]} {
    lappend unplaced [lindex $entry 0]
  }
}
if {[llength $unplaced] > 0} {
  error "gates that reach neither the base nor another gate: $unplaced"
}

# EDITS
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
  -clock $::env(MIN_CLK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
foreach {layers adjustment} $::env(ROUTING_LAYER_ADJUSTMENT) {
  set_global_routing_layer_adjustment $layers $adjustment
}
global_route -start_incremental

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

# A net or cell of the base under dont_touch is freed for the edit and held again.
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

set new_cells [dict create]
foreach entry $gates {
  lassign $entry name function clock pins
  set inst [odb::dbInst_create $block [master_of $function] [cell_name $name $function]]
  if {$inst eq "NULL"} {
    error "cannot create [cell_name $name $function]"
  }
  dict set new_cells $name $inst
  foreach {pin reference} $pins {
    rewire [$inst findITerm $pin] [patch_net $reference]
  }
}
dict for {instance move} $moved {
  lassign $move iterm reference
  rewire $iterm [patch_net $reference]
}
global_connect

# ROOM FOR THE NEW CELLS
# A new cell takes the span of its width nearest its place, in a row within reach, on which nothing but fill
# stands. Only the fill on those spans is removed, and filler placement closes what is left of them after
# routing, so that the rest of the layout keeps its fill as it was.
set rows {}
foreach row [$block getRows] {
  lassign [$row getOrigin] x y
  set site [$row getSite]
  lappend rows [list $y $x [expr {$x + [$row getSiteCount] * [$site getWidth]}] [$site getWidth] [$site getHeight] \
    [$row getOrient]]
}

# Cells and fill by row, leaving out the cells to be placed.
proc row_contents {insts} {
  global occupied fill
  set skipped [dict create]
  foreach inst $insts {
    dict set skipped [$inst getName] 1
  }
  set occupied [dict create]
  set fill [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    if {[$inst getPlacementStatus] in {NONE UNPLACED} || [[$inst getMaster] isBlock] \
        || [dict exists $skipped [$inst getName]]} {
      continue
    }
    set box [$inst getBBox]
    if {[is_filler $inst]} {
      dict lappend fill [$box yMin] [list [$box xMin] [$box xMax] $inst]
    } else {
      dict lappend occupied [$box yMin] [list [$box xMin] [$box xMax]]
    }
  }
}

# The start of the span of width nearest the point x y, within reach in y, as {y x orientation}.
proc free_span {x y width reach} {
  global rows occupied
  set best ""
  foreach row $rows {
    lassign $row row_y row_x0 row_x1 site_width site_height orient
    set dy [expr {abs($row_y + $site_height / 2.0 - $y)}]
    if {$dy > $reach || $row_x1 - $row_x0 < $width} {
      continue
    }
    set taken [expr {[dict exists $occupied $row_y] ? [lsort -integer -index 0 [dict get $occupied $row_y]] : {}}]
    set start $row_x0
    foreach span [concat $taken [list [list $row_x1 $row_x1]]] {
      lassign $span a b
      set gap_end [expr {min($a, $row_x1)}]
      set first [expr {$row_x0 + (($start - $row_x0 + $site_width - 1) / $site_width) * $site_width}]
      set last [expr {$row_x0 + (($gap_end - $width - $row_x0) / $site_width) * $site_width}]
      if {$last >= $first} {
        set ideal [expr {$row_x0 + round(($x - $width / 2.0 - $row_x0) / $site_width) * $site_width}]
        set left [expr {max($first, min($last, $ideal))}]
        set cost [expr {abs($left + $width / 2.0 - $x) + $dy}]
        if {$best eq "" || $cost < [lindex $best 0]} {
          set best [list $cost $row_y $left $orient]
        }
      }
      set start [expr {max($start, $b)}]
    }
  }
  return [lrange $best 1 end]
}

proc make_room {insts targets} {
  global occupied fill
  row_contents $insts
  foreach inst $insts target $targets {
    lassign $target x y
    set width [[$inst getMaster] getWidth]
    set spot ""
    foreach reach {5 10 20 40} {
      set spot [free_span $x $y $width [dbu $reach]]
      if {$spot ne ""} {
        break
      }
    }
    if {$spot eq ""} {
      error [format "no free span for %s within 40 um of %.2f %.2f um" [$inst getName] [microns $x] [microns $y]]
    }
    lassign $spot row_y left orient
    dict lappend occupied $row_y [list $left [expr {$left + $width}]]
    set kept {}
    foreach item [expr {[dict exists $fill $row_y] ? [dict get $fill $row_y] : {}}] {
      lassign $item a b filler
      if {$a < $left + $width && $left < $b} {
        odb::dbInst_destroy $filler
      } else {
        lappend kept $item
      }
    }
    dict set fill $row_y $kept
    $inst setOrient $orient
    $inst setLocation $left $row_y
    $inst setPlacementStatus PLACED
  }
}

# Every instance of the base but fill keeps its master, place and orientation. The fillers of the base that are
# gone or changed are counted.
proc base_differences {} {
  set differences {}
  set fill_removed 0
  set block [ord::get_db_block]
  dict for {name entry} $::places_before {
    set inst [$block findInst $name]
    set now [expr {$inst eq "NULL" ? "" : [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]}]
    if {[dict exists $::base_fill $name]} {
      incr fill_removed [expr {$now ne $entry}]
    } elseif {$now eq ""} {
      lappend differences "$name removed"
    } elseif {$now ne $entry} {
      lappend differences "$name from $entry to $now"
    }
  }
  if {[llength $differences] > 0} {
    error "cells that differ from the base: [llength $differences]; [join [lrange $differences 0 9] {; }]"
  }
  return $fill_removed
}

# Detailed placement legalizes the new cells alone, with every cell of the base locked for the call.
proc legalize {} {
  set locked {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[dict exists $::places_before [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  base_differences
  check_placement -verbose
}

set cells [lmap entry $gates { dict get $new_cells [lindex $entry 0] }]
set targets [lmap entry $gates { dict get $place [lindex $entry 0] }]
make_room $cells $targets
legalize

# CLOCKS
# Each new flop hangs on the nearest clock leaf of the other bits of its register in the base, where the leaf
# stays within the tree's cluster size and takes at most two new sinks, because every sink added makes the old
# ones later. A register without bits in the base takes the nearest leaf of its clock within 20 um.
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

proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  error "net [$net getName] has no driver"
}

set leaf_limit 2
set leaf_added [dict create]
set clock_report {}
foreach entry $gates {
  lassign $entry name function clock pins
  if {$function ne "flop"} {
    continue
  }
  set inst [dict get $new_cells $name]
  set here [inst_center $inst]
  set plain [string map {\\ {}} [$inst getName]]
  set register [expr {[regexp {^(.*)\[[0-9]+\](.*)$} $plain -> stem suffix] ? "$stem $suffix" : ""}]
  set leaves {}
  foreach other [$block getInsts] {
    if {$other eq $inst || ![is_flop $other]} {
      continue
    }
    set other_plain [string map {\\ {}} [$other getName]]
    if {$register ne "" && [regexp {^(.*)\[[0-9]+\](.*)$} $other_plain -> other_stem other_suffix] \
        && "$other_stem $other_suffix" eq $register} {
      lappend leaves [[$other findITerm CLK] getNet]
    }
  }
  set source "bits of its register"
  if {[llength $leaves] == 0} {
    set source "flops within 20 um"
    foreach other [$block getInsts] {
      if {$other ne $inst && [is_flop $other] && [distance [inst_center $other] $here] < [dbu 20]} {
        lappend leaves [[$other findITerm CLK] getNet]
      }
    }
  }
  set best ""
  foreach net [lsort -unique $leaves] {
    set sinks [expr {[llength [$net getITerms]] - 1}]
    set added [expr {[dict exists $leaf_added [$net getName]] ? [dict get $leaf_added [$net getName]] : 0}]
    if {$sinks + 1 > $::env(CTS_CLUSTER_SIZE) || $added >= $leaf_limit} {
      continue
    }
    set sink ""
    foreach iterm [$net getITerms] {
      if {![$iterm isOutputSignal] && [is_flop [$iterm getInst]]} {
        set sink [$iterm getInst]
        break
      }
    }
    if {$sink eq "" || [clock_of $sink] ne $clock} {
      continue
    }
    set gap [distance [inst_center [net_driver $net]] $here]
    if {$best eq "" || $gap < [lindex $best 1]} {
      set best [list $net $gap $sinks]
    }
  }
  if {$best eq ""} {
    error "no $clock leaf with room for $name among the leaves of its $source"
  }
  lassign $best net gap sinks
  rewire [$inst findITerm CLK] $net
  dict incr leaf_added [$net getName]
  lappend clock_report [format "%s on %s (%s, %d sinks before), %.1f um from its buffer %s" [$inst getName] \
    [$net getName] $clock $sinks [microns $gap] [[net_driver $net] getName]]
}

# SCAN CHAINS
# Each new flop joins a chain of its clock at the link that it lengthens least, ahead of the flop that ends the
# link, and takes the scan enable net of the nearest scan flop whose net has room. A link out of a synchronizer's
# first stage is passed over, because that stage must drive its second stage alone.
proc read_chains {path} {
  set file [open $path]
  set chains [dict create]
  while {[gets $file line] >= 0} {
    if {[regexp {^chain ([0-9]+) clock (\S+) flops ([0-9]+)$} $line -> index clock count]} {
      dict set chains $index [list $clock {}]
    } elseif {[regexp {^  (\S+)$} $line -> name] && [info exists index]} {
      dict set chains $index [list $clock [concat [lindex [dict get $chains $index] 1] [list $name]]]
    } elseif {[string trim $line] ne ""} {
      error "chain report $path: line not understood: $line"
    }
  }
  close $file
  if {[dict size $chains] != $::env(SCAN_CHAINS)} {
    error "[dict size $chains] chains in $path, expected $::env(SCAN_CHAINS)"
  }
  return $chains
}

set chains [read_chains $::env(CHANGE_CHAINS)]
set enable_loads [dict create]
set scan_report {}
foreach entry $gates {
  lassign $entry name function clock pins
  if {$function ne "flop"} {
    continue
  }
  set inst [dict get $new_cells $name]
  set here [inst_center $inst]
  set best ""
  dict for {index chain} $chains {
    lassign $chain chain_clock members
    if {$chain_clock ne $clock} {
      continue
    }
    set from [find_inst [lindex $members 0]]
    for {set step 1} {$step < [llength $members]} {incr step} {
      set to [find_inst [lindex $members $step]]
      set cost [expr {[distance [inst_center $from] $here] + [distance $here [inst_center $to]] \
        - [distance [inst_center $from] [inst_center $to]]}]
      if {($best eq "" || $cost < [lindex $best 0]) && [[$from findITerm QN] getNet] ne [[$to findITerm D] getNet]} {
        set best [list $cost $index $step $from $to]
      }
      set from $to
    }
  }
  if {$best eq ""} {
    error "no $clock chain for $name"
  }
  lassign $best cost index step from to
  set scan_in [$to findITerm SI]
  set into [$scan_in getNet]
  rewire [$inst findITerm SI] $into
  rewire $scan_in [[$inst findITerm QN] getNet]

  set enable ""
  foreach other [$block getInsts] {
    if {$other eq $inst || ![string match SDF* [[$other getMaster] getName]] || [[$other findITerm SE] getNet] eq "NULL"} {
      continue
    }
    set net [[$other findITerm SE] getNet]
    set loads [expr {[dict exists $enable_loads [$net getName]] ? [dict get $enable_loads [$net getName]] \
      : [llength [$net getITerms]] - 1}]
    set gap [distance [inst_center $other] $here]
    if {$loads < $::env(SCAN_FANOUT) && ($enable eq "" || $gap < [lindex $enable 1])} {
      set enable [list $net $gap $loads]
    }
  }
  if {$enable eq ""} {
    error "no scan enable net with room for $name"
  }
  lassign $enable net gap loads
  rewire [$inst findITerm SE] $net
  dict set enable_loads [$net getName] [expr {$loads + 1}]

  lassign [dict get $chains $index] chain_clock members
  dict set chains $index [list $chain_clock [linsert $members $step [$inst getName]]]
  lappend scan_report [format "%s into chain %d at %d, from %s ahead of %s, %.1f um more wire; scan enable %s (%d loads before)" \
    [$inst getName] $index $step [$from getName] [$to getName] [microns $cost] [$net getName] $loads]
}

set file [open $reports/9_scan_chains.txt w]
foreach index [lsort -integer [dict keys $chains]] {
  lassign [dict get $chains $index] clock members
  puts $file "chain $index clock $clock flops [llength $members]"
  foreach name $members {
    puts $file "  $name"
  }
}
close $file

# ROUTING OF THE CHANGES
# Every net whose pins changed is routed again in full.
proc route_changes {} {
  detailed_route -output_drc $::reports/route_drc.rpt -bottom_routing_layer $::env(MIN_ROUTING_LAYER) \
    -top_routing_layer $::env(MAX_ROUTING_LAYER) -verbose 1
}

# On a routed block, an ECO's detailed route can stop with DRT-1231 on a pin without access, on a net that was not
# touched. Those nets lose their wires too, and routing starts again.
proc route_nets {names} {
  set rerouted {}
  foreach name $names {
    set net [find_net $name]
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
    lappend rerouted $name
  }
  global_route -end_incremental
  for {set attempt 1} {[catch route_changes message]} {incr attempt} {
    if {$attempt >= 3 || ![string match *DRT-1231* $message]} {
      error "detailed route, attempt $attempt: $message"
    }
    set blocked {}
    foreach word [regexp -all -inline {[^\s'\"(),:]+} $message] {
      set net [find_net $word]
      if {$net eq "NULL" && [regexp {^(.+)/([^/]+)$} $word -> instance pin]} {
        set inst [$::block findInst $instance]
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
  return $rerouted
}

set rerouted [route_nets [dict keys $changed]]

# FILL
proc refill {} {
  filler_placement $::env(FILL_CELLS)
  global_connect
  check_placement -verbose
}
refill

# HOLD AND SLEW OF THE NEW LOGIC
# On extracted wires, every path through a new cell must keep ECO_HOLD_MARGIN at both corners, as the flow's ECO
# stage leaves the base. Where one does not, or a new net breaks a slew or load limit, hold repair and the
# repair of limits run with every cell and net of the base held, except the nets that the patch changed, and
# clock nets stay out. The buffers that they add are placed and routed like the patch's cells.
proc new_pins {} {
  set pins {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![dict exists $::places_before [$inst getName]] && ![is_filler $inst]} {
      lappend pins {*}[get_pins -of_objects [get_cells [string map {\\ {}} [$inst getName]]]]
    }
  }
  return $pins
}

proc worst_new_slack {kind corner} {
  set worst 1e9
  foreach path [find_timing_paths -path_delay $kind -through [new_pins] -group_path_count 50 -corner $corner] {
    set slack [get_property $path slack]
    set worst [expr {min($worst, $slack)}]
  }
  return $worst
}

extract_parasitics -for_timing -ext_model_file $rules
set hold_before_repair [list [worst_new_slack min slow] [worst_new_slack min fast]]
set misses {}
foreach pin [limit_violators $reports/limits_change.txt] {
  if {$pin ni $base_violators} {
    lappend misses $pin
  }
}
set repaired {}
if {[tcl::mathfunc::min {*}$hold_before_repair] < $::env(ECO_HOLD_MARGIN) || [llength $misses] > 0} {
  set held {}
  foreach inst [$block getInsts] {
    if {[dict exists $places_before [$inst getName]] && ![$inst isDoNotTouch]} {
      $inst setDoNotTouch 1
      lappend held $inst
    }
  }
  foreach net [$block getNets] {
    if {![$net isDoNotTouch] && ([$net getSigType] ne "SIGNAL" \
        || !([dict exists $new_nets [$net getName]] || [dict exists $changed [$net getName]]))} {
      $net setDoNotTouch 1
      lappend held $net
    }
  }
  global_route -start_incremental
  set before [cell_places]
  if {[llength $misses] > 0} {
    repair_design
  }
  unset_dont_use $::env(HOLD_CELLS)
  repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN) -skip_cell_moves -skip_placing_again
  set_dont_use $::env(HOLD_CELLS)
  foreach item $held {
    $item setDoNotTouch 0
  }
  set added {}
  foreach inst [$block getInsts] {
    if {![dict exists $before [$inst getName]]} {
      lappend added $inst
    }
  }
  set nets {}
  foreach inst $added {
    foreach iterm [$inst getITerms] {
      if {[$iterm getNet] ne "NULL" && ![[$iterm getNet] isSpecial]} {
        lappend nets [[$iterm getNet] getName]
      }
    }
  }
  make_room $added [lmap inst $added { inst_center $inst }]
  legalize
  global_connect
  lappend rerouted {*}[route_nets [lsort -unique $nets]]
  refill
  set repaired [lmap inst $added { $inst getName }]
}
set rerouted [lsort -unique $rerouted]

# CHECKS
set fill_removed [base_differences]
set fill_placed 0
set added_cells {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[is_filler $inst]} {
    set now [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
    incr fill_placed [expr {![dict exists $places_before $name] || [dict get $places_before $name] ne $now}]
  } elseif {![dict exists $places_before $name]} {
    lappend added_cells $inst
  }
}

set open {}
foreach net [$block getNets] {
  if {![$net isSpecial] && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1 && [$net getWire] eq "NULL"} {
    lappend open [$net getName]
  }
}
if {[llength $open] > 0} {
  error "nets left without wires: [join [lrange $open 0 19] {, }]"
}

drt::check_drc -output_file $reports/drc.rpt
set file [open $reports/drc.rpt]
set drc_lines [llength [lsearch -all -inline -not [split [read $file] \n] {}]]
close $file

# Nets whose wires the router moved besides those routed again
set moved_wires 0
dict for {name length} [wire_lengths] {
  if {$name ni $rerouted && (![dict exists $lengths_before $name] || [dict get $lengths_before $name] != $length)} {
    incr moved_wires
  }
}

# TIMING ON EXTRACTED WIRES
set timing_after [slack_figures]
report_checks -path_delay max -group_path_count 5 > $reports/setup.txt
report_checks -path_delay min -group_path_count 5 > $reports/hold.txt
set through [new_pins]
foreach corner {slow fast} {
  report_checks -path_delay max -through $through -group_path_count 10 -corner $corner -format full_clock_expanded \
    > $reports/eco_setup_$corner.txt
  report_checks -path_delay min -through $through -group_path_count 10 -corner $corner -format full_clock_expanded \
    > $reports/eco_hold_$corner.txt
}
set new_slacks {}
foreach corner {slow fast} {
  lappend new_slacks [worst_new_slack max $corner] [worst_new_slack min $corner]
}
report_check_types -max_slew -max_capacitance -max_fanout -violators

# REPORT
set lines {}
lappend lines "new cells: [llength $added_cells], of them [llength $repaired] from hold and slew repair"
foreach inst $added_cells {
  set name [$inst getName]
  set target ""
  foreach entry $gates {
    if {[dict get $new_cells [lindex $entry 0]] eq $inst} {
      set target [dict get $place [lindex $entry 0]]
    }
  }
  lassign [$inst getLocation] x y
  set line [format "%s %s at %.3f %.3f %s" $name [[$inst getMaster] getName] [microns $x] [microns $y] [$inst getOrient]]
  if {$target ne ""} {
    append line [format ", %.1f um from its place" [microns [distance [inst_center $inst] $target]]]
  }
  lappend lines $line
}
lappend lines "" "clock leaves:" {*}$clock_report
lappend lines "" "scan insertion:" {*}$scan_report
lappend lines "" "D inputs moved: [dict size $moved]"
dict for {instance move} $moved {
  lappend lines "$instance to [lindex $move 1]"
}
lappend lines "" "fillers removed: $fill_removed, placed: $fill_placed"
lappend lines "" "nets routed again: [llength $rerouted]"
lappend lines {*}$rerouted
lappend lines "" "other nets whose wires moved: $moved_wires"
lappend lines "lines in the router's DRC report of the whole layout: $drc_lines"
lappend lines "" [format "worst hold slack through the new cells before repair: %.2f ps at SS, %.2f ps at FF; limit misses %d" \
  {*}$hold_before_repair [llength $misses]]
lappend lines "" "worst slack in ps, before and after:"
foreach label {"setup at SS" "hold at SS" "setup at FF" "hold at FF"} before $timing_before after $timing_after {
  lappend lines [format "%-12s %8.2f %8.2f" $label $before $after]
}
lappend lines "" "worst slack in ps of the paths through the new cells:"
foreach label {"setup at SS" "hold at SS" "setup at FF" "hold at FF"} slack $new_slacks {
  lappend lines [format "%-12s %8.2f" $label $slack]
}
set file [open $reports/eco_change.txt w]
puts $file [join $lines \n]
close $file
foreach line $lines {
  puts "CHANGE $line"
}

set file [open $reports/new_cells.txt w]
puts $file [join [lmap inst $added_cells { $inst getName }] \n]
close $file
file copy -force $reports/new_cells.txt $reports/changed_cells.txt
set file [open $reports/nets_rerouted.txt w]
puts $file [join $rerouted \n]
close $file

# RESULTS
write_db $::env(CHANGE_RESULTS)/13_final.odb
write_def $::env(CHANGE_RESULTS)/final.def
write_verilog $::env(CHANGE_RESULTS)/final.v
