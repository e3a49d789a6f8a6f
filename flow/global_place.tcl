source $::env(SCRIPTS_DIR)/load.tcl
load_checkpoint $::env(PLACE_START)
set_dont_use $::env(DONT_USE_CELLS)
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
  -clock $::env(MIN_CLK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)

# GLOBAL PLACEMENT
# The register file group stays inside its region, and the pins keep their floorplan places. The placer's repair
# leaves scan_en alone, because its tree is built by location once the chains are stitched.
set_dont_touch [get_nets scan_en]

# The routability mode judges congestion from its own global routes. It gets the capacity that global routing
# will have, with the same share of each layer kept for the detailed router, so that it spreads the cells of
# the spots that would pass only without that share.
set_global_routing_layer_adjustment $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) $::env(PLACE_ROUTING_LAYER_ADJUSTMENT)
global_placement -timing_driven -routability_driven -density $::env(PLACE_DENSITY)

# The SRAM corners' partial blockages serve the placer alone. Left in place, they fail the placement check on
# the taps and end caps under them, so they go once the cells are spread.
foreach blockage [[ord::get_db_block] getBlockages] {
  if {[$blockage getMaxDensity] < 100} {
    odb::dbBlockage_destroy $blockage
  }
}

# SUPPLY PINS
global_connect

# REPORTS
estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min
report_tns
report_design_area

save_checkpoint 6_global_place
