source [file join [file dirname [info script]] layout_common.tcl]

# REGISTER FILE DISTANCE
# Every context flop of the register file lies within 40 um, in a straight line between cell centres, of the port
# A input register of its bit. Bits that port A never reads have no such register, and are measured to the port B
# input register of the bit instead.
proc registers_by_bit {pattern} {
  set registers [dict create]
  foreach inst [insts_matching $pattern] {
    set bit [bit_index [$inst getName]]
    if {$bit eq ""} {
      fail "no bit index in [$inst getName]"
    }
    dict set registers $bit $inst
  }
  return $registers
}

run_check rf_distance {
  read_layout
  set limit 40.0
  set port_a [registers_by_bit $::env(RF_PORT_A)]
  set port_b [registers_by_bit $::env(RF_PORT_B)]
  set flops [insts_matching $::env(RF_CONTEXT_FLOPS)]
  if {[dict size $port_a] == 0 || [llength $flops] == 0} {
    fail "found [dict size $port_a] port A registers and [llength $flops] register file flops"
  }

  set worst 0.0
  set worst_name ""
  set by_port_b 0
  foreach flop $flops {
    if {![$flop isPlaced]} {
      fault "[$flop getName] is not placed"
      continue
    }
    set bit [bit_index [$flop getName]]
    if {[dict exists $port_a $bit]} {
      set register [dict get $port_a $bit]
    } elseif {[dict exists $port_b $bit]} {
      set register [dict get $port_b $bit]
      incr by_port_b
    } else {
      fault "[$flop getName] has no input register for bit '$bit'"
      continue
    }
    lassign [center $flop] x y
    lassign [center $register] register_x register_y
    set distance [expr {hypot($x - $register_x, $y - $register_y)}]
    if {$distance > $worst} {
      set worst $distance
      set worst_name [$flop getName]
    }
    if {$distance > $limit} {
      fault [format "%s is %.1f um from %s" [$flop getName] $distance [$register getName]]
    }
  }
  puts [format "rf_distance: %d flops (%d by port B), %d port A registers, largest distance %.1f um (%s), limit %.0f um" \
    [llength $flops] $by_port_b [dict size $port_a] $worst $worst_name $limit]
}
