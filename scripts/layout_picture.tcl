source [file join [file dirname [info script]] layout_common.tcl]

# LAYOUT PICTURE
# Macros, pins, the M8 and M9 straps and the density of the cells. The rails on M1 and M2 are left out, as they
# would cover the rest.
if {[catch {
  read_layout
  save_image -width $::env(PICTURE_WIDTH) \
    -display_option {Layers/M1 false} \
    -display_option {Layers/M2 false} \
    -display_option {Layers/V1 false} \
    -display_option {Layers/V2 false} \
    -display_option {Misc/Instances/Names false} \
    -display_option {{Misc/Detailed view} true} \
    $::env(PICTURE)
} message]} {
  fail "no picture: $message"
}
if {![file exists $::env(PICTURE)]} {
  fail "no picture written to $::env(PICTURE)"
}
puts "wrote $::env(PICTURE)"

# MARKED CELLS
# Where PICTURE_MARK is set, two more pictures of the same die are drawn without layers: one with only the cells
# that it matches, one with none. Their difference marks those cells on the first picture.
if {$::env(PICTURE_MARK) ne ""} {
  set block [ord::get_db_block]
  set hidden {}
  foreach layer [[$block getTech] getLayers] {
    if {[$layer getType] in {ROUTING CUT}} {
      lappend hidden -display_option [list Layers/[$layer getName] false]
    }
  }
  set marked 0
  foreach inst [$block getInsts] {
    if {[string match $::env(PICTURE_MARK) [$inst getName]]} {
      incr marked
    } else {
      odb::dbInst_destroy $inst
    }
  }
  if {$marked == 0} {
    fail "no cell matches $::env(PICTURE_MARK)"
  }
  save_image -width $::env(PICTURE_WIDTH) {*}$hidden -display_option {Misc/Instances/Names false} \
    $::env(PICTURE_MARKED)
  foreach inst [$block getInsts] {
    odb::dbInst_destroy $inst
  }
  save_image -width $::env(PICTURE_WIDTH) {*}$hidden -display_option {Misc/Instances/Names false} \
    $::env(PICTURE_UNMARKED)
  foreach file [list $::env(PICTURE_MARKED) $::env(PICTURE_UNMARKED)] {
    if {![file exists $file]} {
      fail "no picture written to $file"
    }
  }
  puts "marked $marked cells matching $::env(PICTURE_MARK)"
}
