source $::env(SCRIPTS_DIR)/load.tcl
load_checkpoint_corners 8_detail_place
set_dont_use $::env(DONT_USE_CELLS)
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
  -clock $::env(MIN_CLK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)

# CLOCK WIRES
# The platform prices clock wires at the lowest layer's resistance. The tree is routed on M4 to M7, so it is
# estimated on M5, unless the part's estimates come from the extraction rules.
estimate_clock_wires

# CLOCK TREE
clock_tree_synthesis -root_buf $::env(CTS_ROOT_BUFFER) -buf_list $::env(CTS_BUFFERS) \
  -sink_clustering_size $::env(CTS_CLUSTER_SIZE) -max_skew $::env(CTS_MAX_SKEW)

# DIVIDER CLOCK
# The flop that divides clk_core hangs on the tree's root net, which spans the die. Where DIVIDER_CLOCK_BUFFER is
# set, it takes its clock through a buffer of its own beside it, so that its clock pin sees a sharp edge.
if {$::env(DIVIDER_CLOCK_BUFFER) ne ""} {
  set divider [divider_flop]
  lassign [$divider getLocation] x y
  insert_buffer -buffer_cell $::env(DIVIDER_CLOCK_BUFFER) -load_pins [get_pins "[$divider getName]/CLK"] \
    -location [list [microns $x] [microns $y]] -buffer_name divider_clock_buffer -net_name divider_clock
}

# PORT BUDGETS
# The port delays count from the mean clock arrival once the tree is built, so the constraints are read again.
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
estimate_parasitics -placement

# CLOCK GATE GROUPS
balance_gate_groups $::env(CTS_GATE_GROUP_LIMIT)

# INSERTION DELAY
# The neighbours are balanced to a mean register arrival at SS of 350 ps on clk_core and 420 ps on clk_cfg, and
# the mean must lie within 15 ps below each figure. Buffers at each clock's root bring it to the middle of that
# band: after the clk_core pin for clk_core, after the clk_cfg buffer for clk_cfg. clk_core goes first, because
# clk_cfg's arrival includes the way to the divider flop.
foreach {clock figure} $::env(CTS_LATENCY) {
  tune_clock_arrival $clock $figure $::env(CTS_LATENCY_BAND) delay {estimate_parasitics -placement}
}
detailed_placement
check_placement -verbose

save_checkpoint 9_1_cts
