source $::env(SCRIPTS_DIR)/load.tcl
load_checkpoint 7_scan_stitch
set_dont_use $::env(DONT_USE_CELLS)

# PORT BUFFERS
# Each switching port gets a buffer of its own at its pin, so the neighbour's driver and load see one known cell.
# The clock input is left to the tree, and scan_en already drives the buffers of its tree.
buffer_ports

# REGISTER FILE DISTANCE
# The specification keeps every context flop of the register file within 40 um of its bit's input register
# (port A's, or port B's for bits that port A never reads). A flop that global placement left further than
# RF_PULL_DISTANCE is moved onto the line to its register at that distance, and legalization finds it a site.
proc bit_of {inst} {
  if {![regexp {\[([0-9]+)\][^\[]*$} [string map {\\ {}} [$inst getName]] -> bit]} {
    error "no bit index in [$inst getName]"
  }
  return $bit
}

proc registers_by_bit {pattern} {
  set registers [dict create]
  foreach inst [insts_matching $pattern] {
    dict set registers [bit_of $inst] $inst
  }
  return $registers
}

proc middle {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2.0}] [expr {([$box yMin] + [$box yMax]) / 2.0}]]
}

set port_a [registers_by_bit $::env(RF_PORT_A)]
set port_b [registers_by_bit $::env(RF_PORT_B)]

proc pull_flops {} {
  global port_a port_b
  set reach [dbu $::env(RF_PULL_DISTANCE)]
  set pulled 0
  foreach flop [insts_matching $::env(RF_CONTEXT_FLOPS)] {
    set bit [bit_of $flop]
    set register [expr {[dict exists $port_a $bit] ? [dict get $port_a $bit] : [dict get $port_b $bit]}]
    lassign [middle $flop] x y
    lassign [middle $register] register_x register_y
    set distance [expr {hypot($x - $register_x, $y - $register_y)}]
    if {$distance > $reach} {
      set scale [expr {$reach / $distance}]
      set box [$flop getBBox]
      $flop setLocation [expr {round($register_x + ($x - $register_x) * $scale - [$box getDX] / 2.0)}] \
        [expr {round($register_y + ($y - $register_y) * $scale - [$box getDY] / 2.0)}]
      incr pulled
    }
  }
  return $pulled
}

puts "PLACE [pull_flops] register file flops pulled within $::env(RF_PULL_DISTANCE) um of their input registers"

# LEGALIZATION
# Legalization and the improvement after it move the input registers too, so the flops are pulled once more
# from where their registers end up, and legalized again.
detailed_placement
improve_placement
optimize_mirroring
set pulled [pull_flops]
if {$pulled > 0} {
  detailed_placement
}
puts "PLACE $pulled register file flops pulled again after legalization"
check_placement -verbose

# SUPPLY PINS
global_connect

# REPORTS
estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min
report_tns
report_checks -path_delay max -group_path_count 1 -format end
report_checks -path_delay min -group_path_count 1 -format end
report_checks -path_delay max -group_path_count 5 > $::env(REPORTS_DIR)/8_detail_place_setup.txt
report_design_area

save_checkpoint 8_detail_place
write_def $::env(RESULTS_DIR)/placed.def
