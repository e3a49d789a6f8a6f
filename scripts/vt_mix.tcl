source [file join [file dirname [info script]] layout_common.tcl]

# THRESHOLD VOLTAGE MIX
# Standard cells by the kit's flavour suffix (_L, _SL, _R), taps, fill and macros left out. SLVT cells may be at
# most 28% of the cells.
run_check vt_mix {
  read_layout
  set counts [dict create L 0 SL 0 R 0]
  set total 0
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [is_physical $inst]} {
      continue
    }
    if {![regexp {_ASAP7_75t_(L|SL|R)$} [$master getName] -> flavour]} {
      fault "[$inst getName] is a [$master getName], of no known flavour"
      continue
    }
    dict incr counts $flavour
    incr total
  }
  if {$total == 0} {
    fail "no standard cells"
  }
  set share [expr {100.0 * [dict get $counts SL] / $total}]
  puts [format "vt_mix: %d cells, LVT %d, SLVT %d (%.1f%%), RVT %d" $total [dict get $counts L] \
    [dict get $counts SL] $share [dict get $counts R]]
  if {$share > 28.0} {
    fault [format "SLVT share %.1f%% over 28%%" $share]
  }
}
