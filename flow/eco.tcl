set ::clock_tree_built 1
source $::env(SCRIPTS_DIR)/load.tcl
load_checkpoint_corners 11_detail_route
set_dont_use $::env(DONT_USE_CELLS)
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
  -clock $::env(MIN_CLK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set rules $::env(PLATFORM_DIR)/rcx_patterns.rules

# INSERTION DELAY ON EXTRACTED WIRES
# Routed clock wires come out faster than the tree's estimate, so the mean arrivals are brought to the middle
# of their bands again, by the same rule as at the tree. The new cells' short nets count without wire until
# they are routed.
extract_parasitics -for_timing -ext_model_file $rules
remove_fillers

# CLOCK GATE GROUPS
# The branches behind clock gates can come out later on routed wires than the tree's estimate, where they lie in
# crowded regions such as the register file. The tree stage balances them on its estimate already; here the same
# rule runs again on extracted wires, as a backstop.
balance_gate_groups $::env(CTS_GATE_GROUP_LIMIT)

foreach {clock figure} $::env(CTS_LATENCY) {
  tune_clock_arrival $clock $figure $::env(CTS_LATENCY_BAND) routed_delay {}
}

# HOLD AND SETUP
# The last misses at SS and FF, on extracted wires for the routed nets. Hold is repaired to a wider margin here
# than on estimated wires, so that the fast corner keeps 10 ps at sign-off, whose extraction reads up to 1 ps
# worse.
repair_timing -setup

# OUTPUT HOLD
# The drop-in check clocks the neighbours at FF where their SS figures land if they scale like the macro's own
# clock path, about 24 ps after the macro's mean arrival at FF, and adds their flops' hold time. Release 1.3
# missed there by 3.3 ps on the register port with no pad, and kept 1.2 ps with 20 ps (route-7). Hold at the
# outputs is repaired here against neighbours clocked ECO_OUTPUT_HOLD_PAD ps after the mean. The sign-off's
# constraints keep their -min of 0.
set core_outputs [get_ports {seg_ready seg_slot_ready[*] vtx_valid vtx_data[*]}]
set cfg_outputs [get_ports {s_axi_awready s_axi_wready s_axi_bvalid s_axi_bresp[*] s_axi_arready s_axi_rvalid
  s_axi_rdata[*] s_axi_rresp[*]}]
set_output_delay {*}[at_mean_arrival clk_core] -min -$::env(ECO_OUTPUT_HOLD_PAD) $core_outputs
set_output_delay {*}[at_mean_arrival clk_cfg] -min -$::env(ECO_OUTPUT_HOLD_PAD) $cfg_outputs

# The kit's hold buffers stay on the don't-use list for every other repair and are freed for hold repair alone.
# One gives about twice the delay of a fast buffer of the same area.
unset_dont_use $::env(HOLD_CELLS)
repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN)
set_dont_use $::env(HOLD_CELLS)

# PLACEMENT AND ROUTING OF THE CHANGES
detailed_placement
check_placement -verbose
global_route -start_incremental
global_route -end_incremental
detailed_route -output_drc $::env(REPORTS_DIR)/12_eco_drc.rpt -bottom_routing_layer $::env(MIN_ROUTING_LAYER) \
  -top_routing_layer $::env(MAX_ROUTING_LAYER) -verbose 1
filler_placement $::env(FILL_CELLS)
check_placement -verbose
global_connect

save_checkpoint 12_eco
