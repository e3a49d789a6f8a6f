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
