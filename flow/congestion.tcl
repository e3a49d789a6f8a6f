source $::env(SCRIPTS_DIR)/load.tcl
load_checkpoint 6_global_place

# CONGESTION
# A trial global route of the placed cells, for its overflow and the list of crowded cells of the routing grid.
# Nothing is saved.
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
  -clock $::env(MIN_CLK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
foreach {layers adjustment} $::env(ROUTING_LAYER_ADJUSTMENT) {
  set_global_routing_layer_adjustment $layers $adjustment
}
global_route -verbose -allow_congestion -congestion_report_file $::env(REPORTS_DIR)/6_congestion.rpt

estimate_parasitics -global_routing
report_worst_slack -max
report_worst_slack -min
report_tns
