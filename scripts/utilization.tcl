source [file join [file dirname [info script]] layout_common.tcl]

# UTILIZATION
# The outline gives the specification's 54% to the synthesized netlist with its scan flops, taps and macros.
# Placement repair may add up to four points. Spare cells are counted beside the design's. The register file
# region stays under 60% full.
run_check utilization {
  read_layout
  lassign [core_utilization] utilization width height spares
  puts [format "utilization: core %.3f x %.3f um (%.3f to 1), %.2f%% used" $width $height \
    [expr {$width / $height}] $utilization]
  puts [format "utilization: spare cells %.2f%% of the core beside, %.2f%% with them" $spares \
    [expr {$utilization + $spares}]]
  if {$utilization < 53.5 || $utilization > 58.0} {
    fault [format "core utilization %.2f%% lies outside 53.5%% to 58%%" $utilization]
  }
  lassign [region_fill] fill width height
  puts [format "utilization: register file region %.1f x %.1f um, %.1f%% used" $width $height $fill]
  if {$fill >= 60.0} {
    fault [format "register file region %.1f%% full, limit 60%%" $fill]
  }
}
