source $::env(SCRIPTS_DIR)/load.tcl
load_checkpoint 4_pdn

set db [ord::get_db]
set block [ord::get_db_block]
set scan_enable [[$block findBTerm scan_en] getNet]
set divider [divider_flop]

# SCAN FLOPS
# Each flop but the clk_cfg divider and the flops that steer it is rebuilt as its scan twin under the same name,
# in the same region group. The steering flops stay out of the chains so that clk_cfg keeps dividing in shift.
# The kit's scan flops have only QN. A flop with Q gets an inverter behind QN, so every net keeps its polarity.
# Scan inputs stay open until the chains are stitched after placement.
set swapped 0
set inverted 0
foreach inst [$block getInsts] {
  if {![is_flop $inst] || $inst eq $divider || [string match SDF* [[$inst getMaster] getName]]} {
    continue
  }
  if {[lsearch -exact [lmap pattern $::env(SCAN_EXCLUDE) { string match $pattern [$inst getName] }] 1] >= 0} {
    puts "SCAN [$inst getName] stays out of the chains"
    continue
  }
  set twin [$db findMaster [scan_twin [[$inst getMaster] getName]]]
  if {$twin eq "NULL"} {
    error "no scan flop for [$inst getName] ([[$inst getMaster] getName])"
  }
  set name [$inst getName]
  set group [$inst getGroup]
  set nets [dict create]
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] ne "NULL" && [$iterm getSigType] in {SIGNAL CLOCK}} {
      dict set nets [[$iterm getMTerm] getName] [$iterm getNet]
    }
  }
  odb::dbInst_destroy $inst
  set flop [odb::dbInst_create $block $twin $name]
  foreach pin {D CLK QN} {
    if {[dict exists $nets $pin]} {
      [$flop findITerm $pin] connect [dict get $nets $pin]
    }
  }
  [$flop findITerm SE] connect $scan_enable
  if {[dict exists $nets Q]} {
    set inverter_master [$db findMaster $::env(SCAN_INVERTER)]
    set inverter [odb::dbInst_create $block $inverter_master ${name}_q]
    set net [odb::dbNet_create $block ${name}_qn]
    [$flop findITerm QN] connect $net
    [$inverter findITerm A] connect $net
    [$inverter findITerm Y] connect [dict get $nets Q]
    if {$group ne "NULL"} {
      $group addInst $inverter
    }
    incr inverted
  }
  if {$group ne "NULL"} {
    $group addInst $flop
  }
  incr swapped
}
foreach inst [$block getInsts] {
  if {[is_flop $inst] && [[$inst findITerm CLK] getNet] eq "NULL"} {
    error "[$inst getName] has no clock"
  }
}
puts "SCAN swapped $swapped flops for scan flops, $inverted behind an inverter, [$divider getName] stays"

# STARTING UTILIZATION
set used 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set used [expr {$used + [microns [$master getWidth]] * [microns [$master getHeight]]}]
}
set core [$block getCoreArea]
puts [format "SCAN utilization %.2f%% of the core with scan flops, taps and macros" \
  [expr {100.0 * $used / ([microns [$core dx]] * [microns [$core dy]])}]]

# SUPPLY PINS
global_connect

save_checkpoint 5_scan_swap
