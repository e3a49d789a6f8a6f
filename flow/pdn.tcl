source $::env(SCRIPTS_DIR)/load.tcl
load_checkpoint 3_tapcell

# STRAP RESISTANCE
# The platform gives M8 and M9 no resistance, which stops the drop analysis. These are the extraction rules'
# values for the two layers.
set_layer_rc -layer M8 -resistance 8.44656e-03
set_layer_rc -layer M9 -resistance 8.89465e-03

# SUPPLY NETS
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# CORE GRID
# Rails on M1 and M2 and straps on M9, joined by stacked vias at each crossing, so M3 to M7 carry no straps and
# lose only the via stacks under each M9 strap to signals. The M9 straps are the block's supply pins. An M8 and M9
# ring in the die margin ties the ends of all M9 straps together. M8 straps over the rows would lie along the rails
# and cut the rails below them off from M9.
define_pdn_grid -name core -voltage_domains CORE -pins M9 -starts_with POWER
add_pdn_ring -grid core -layers {M8 M9} -widths $::env(PDN_RING_WIDTH) -spacings $::env(PDN_RING_SPACING) \
  -core_offsets $::env(PDN_RING_OFFSET)
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M9 -width $::env(PDN_M9_WIDTH) -pitch $::env(PDN_M9_PITCH) \
  -offset $::env(PDN_M9_OFFSET) -spacing [expr {$::env(PDN_M9_PITCH) / 2.0 - $::env(PDN_M9_WIDTH)}] \
  -extend_to_core_ring
# A cut pitch of 0.114 um in every stacked via keeps the V6 and V8 cuts as far apart as the kit's rules ask,
# which the default arrays do not.
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M9} -cut_pitch $::env(PDN_CUT_PITCH)
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch $::env(PDN_CUT_PITCH)

# MACRO GRID
# The SRAMs' M4 supply pins take stacked vias from the M9 straps that cross them.
define_pdn_grid -name macros -macro -cells [list $::env(STACK_MACRO) $::env(RING_MACRO)] \
  -halo $::env(MACRO_PLACE_HALO) -voltage_domains CORE
add_pdn_connect -grid macros -layers {M4 M9} -cut_pitch $::env(PDN_CUT_PITCH)

pdngen -failed_via_report $::env(REPORTS_DIR)/4_pdn_failed_vias.rpt

# SRAM PIN EDGES
# Every strap over an SRAM drops a via stack onto each of its M4 supply pins, 0.768 um apart, and the stacks take
# the horizontal tracks of M5 to M8 in their gcell column. Next to the signal pin edge that column carries the
# wires of more than 500 pins, so the stacks within PDN_PIN_EDGE_CLEARANCE of that edge are removed. The other
# straps over the macro feed it.
set block [ord::get_db_block]
set clearance [dbu $::env(PDN_PIN_EDGE_CLEARANCE)]
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set sum 0.0
  set count 0
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] eq "SIGNAL"} {
      set pin [$iterm getBBox]
      set sum [expr {$sum + ([$pin xMin] + [$pin xMax]) / 2.0}]
      incr count
    }
  }
  set box [$inst getBBox]
  if {$sum / $count > ([$box xMin] + [$box xMax]) / 2.0} {
    set low [expr {[$box xMax] - $clearance}]
    set high [$box xMax]
  } else {
    set low [$box xMin]
    set high [expr {[$box xMin] + $clearance}]
  }
  set removed 0
  foreach net {VDD VSS} {
    foreach swire [[$block findNet $net] getSWires] {
      foreach shape [$swire getWires] {
        if {![$shape isVia] && [[$shape getTechLayer] getName] ni {M5 M6 M7 M8}} {
          continue
        }
        set x [expr {([$shape xMin] + [$shape xMax]) / 2}]
        set y [expr {([$shape yMin] + [$shape yMax]) / 2}]
        if {$x >= $low && $x <= $high && $y >= [$box yMin] && $y <= [$box yMax]} {
          odb::dbSBox_destroy $shape
          incr removed
        }
      }
    }
  }
  puts [format "PDN %s: %d via and pad shapes removed within %.2f um of its pin edge" [$inst getName] $removed \
    $::env(PDN_PIN_EDGE_CLEARANCE)]
}

# GRID CHECKS
# Every rail and strap reaches the M9 pins, and every SRAM takes vias on the supply pins of both nets.
check_power_grid -net VDD -floorplanning -error_file $::env(REPORTS_DIR)/4_pdn_VDD.rpt
check_power_grid -net VSS -floorplanning -error_file $::env(REPORTS_DIR)/4_pdn_VSS.rpt

foreach net {VDD VSS} {
  set landings($net) {}
  foreach swire [[$block findNet $net] getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia]} {
        continue
      }
      set via [$box getBlockVia]
      set bottom [expr {$via ne "NULL" ? [$via getBottomLayer] : [[$box getTechVia] getBottomLayer]}]
      if {[$bottom getName] eq "M4"} {
        lappend landings($net) [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
      }
    }
  }
}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set bounds [$inst getBBox]
  set counts {}
  foreach net {VDD VSS} {
    set count 0
    foreach landing $landings($net) {
      lassign $landing x y
      if {$x > [$bounds xMin] && $x < [$bounds xMax] && $y > [$bounds yMin] && $y < [$bounds yMax]} {
        incr count
      }
    }
    if {$count == 0} {
      error "[$inst getName] has no $net vias"
    }
    lappend counts $net $count
  }
  puts "PDN [$inst getName] vias on its supply pins: $counts"
}

save_checkpoint 4_pdn
