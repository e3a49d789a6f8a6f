# DESIGN AND FOLDERS
export DESIGN_NAME = cfl
export PLATFORM_DIR = $(FLOW_HOME)/platforms/asap7
export SCRIPTS_DIR = flow
export RESULTS_DIR = build/$(PART)
export LOG_DIR = $(RESULTS_DIR)/logs
export REPORTS_DIR = $(RESULTS_DIR)/reports
export SDC_FILE = $(RESULTS_DIR)/1_synth.sdc
export NUM_CORES = 8

# SPEED GRADES
# The constraints read the period of clk_core in ps from CORE_PERIOD, the period that the part's layout is built
# for. GRADE_PERIODS holds every period that it is signed off at.
export CORE_PERIOD
GRADE_PERIODS = $(CORE_PERIOD) $(SLOW_GRADE_PERIOD)

# Synthesis reruns when the period changes, through a file that is rewritten only when it differs.
$(RESULTS_DIR)/period.txt: FORCE
	@mkdir -p $(RESULTS_DIR)
	@echo $(CORE_PERIOD) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

OPENROAD = openroad -no_init -no_splash -exit

# LIBRARIES
LIB_DIR = $(PLATFORM_DIR)/lib/NLDM
export TECH_LEF = $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef
export SC_LEF = $(PLATFORM_DIR)/lef/asap7sc7p5t_28_L_1x_220121a.lef \
                $(PLATFORM_DIR)/lef/asap7sc7p5t_28_SL_1x_220121a.lef
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeram7_64x256.lef \
                         $(PLATFORM_DIR)/lef/fakeram_256x64.lef
liberty = $(foreach vt,LVT SLVT,$(LIB_DIR)/asap7sc7p5t_AO_$(vt)_$(1)_nldm_211120.lib.gz \
            $(LIB_DIR)/asap7sc7p5t_INVBUF_$(vt)_$(1)_nldm_220122.lib.gz \
            $(LIB_DIR)/asap7sc7p5t_OA_$(vt)_$(1)_nldm_211120.lib.gz \
            $(LIB_DIR)/asap7sc7p5t_SIMPLE_$(vt)_$(1)_nldm_211120.lib.gz \
            $(LIB_DIR)/asap7sc7p5t_SEQ_$(vt)_$(1)_nldm_220123.lib) \
          $(LIB_DIR)/fakeram7_64x256.lib \
          $(LIB_DIR)/fakeram_256x64.lib
export LIB_FILES = $(call liberty,SS)
export FAST_LIB_FILES = $(call liberty,FF)
LIBRARY_SETTINGS = TECH_LEF SC_LEF ADDITIONAL_LEFS LIB_FILES FAST_LIB_FILES CORE_PERIOD WIRE_ESTIMATE_HOOK

# WIRE ESTIMATES
# The platform's values per length, or a hook that the part's file names.
export WIRE_ESTIMATE_HOOK

# FLOORPLAN
# The outline was sized from the frozen netlist with scan flops, taps and macros at CORE_UTILIZATION and
# CORE_ASPECT_RATIO, and is fixed since the RTL freeze. Each part's file gives its core and the distances of its
# macro columns, in um from the core's west edge (stack columns) and east edge (ring columns).
export CORE_UTILIZATION = 54
export CORE_ASPECT_RATIO = 0.76923
export CORE_MARGIN = 3.78
export PLACE_SITE = asap7sc7p5t
export MAKE_TRACKS = $(PLATFORM_DIR)/openRoad/make_tracks.tcl
export CONTEXTS
export BANKS := $(shell echo $$(($(CONTEXTS) / 2)))
export STACK_MACRO = fakeram7_64x256
export RING_MACRO = fakeram_256x64
export MACRO_PLACE_HALO = 2
export RF_CELLS = u_context_rf?*
export RF_INPUT_REGISTERS = u_context_rf?read_a_values* u_context_rf?read_b_values*
export CFG_CLOCK_BUFFER = u_clock_reset?u_cfg_clock_buffer
export IO_PLACER_H = M4 M6
export IO_PLACER_V = M5 M7
FLOORPLAN_SETTINGS = CORE_UTILIZATION CORE_ASPECT_RATIO CORE_WIDTH CORE_HEIGHT CORE_MARGIN PLACE_SITE MAKE_TRACKS BANKS STACK_PLACES \
  RING_PLACES STACK_MACRO RING_MACRO MACRO_PLACE_HALO STACK_PAIR_X STACK_CHANNEL RING_CHANNEL OUTPUT_BAND \
  RF_REGION_SIZE SRAM_CORNER_BLOCKAGE SRAM_CORNER_DENSITY RF_CELLS RF_INPUT_REGISTERS CFG_CLOCK_BUFFER IO_PLACER_H IO_PLACER_V PIN_REFERENCE TAP_CELL_NAME TAPCELL_DISTANCE

# TAPCELL
export TAP_CELL_NAME = TAPCELL_ASAP7_75t_L
export TAPCELL_DISTANCE = 25
TAPCELL_SETTINGS = TAP_CELL_NAME TAPCELL_DISTANCE MACRO_PLACE_HALO

# PDN
export PDN_M9_WIDTH = 0.25
export PDN_M9_PITCH = 5
export PDN_M9_OFFSET = 1
export PDN_RING_WIDTH = 0.8
export PDN_RING_SPACING = 0.6
export PDN_RING_OFFSET = 1.0
export PDN_CUT_PITCH = 0.114
export PDN_PIN_EDGE_CLEARANCE = 1.5
PDN_SETTINGS = PDN_M9_WIDTH PDN_M9_PITCH PDN_M9_OFFSET PDN_RING_WIDTH PDN_RING_SPACING PDN_RING_OFFSET \
  PDN_CUT_PITCH PDN_PIN_EDGE_CLEARANCE STACK_MACRO RING_MACRO MACRO_PLACE_HALO

# SCAN
export SCAN_INVERTER = INVx2_ASAP7_75t_L
export SCAN_EXCLUDE = u_clock_reset?sync*
export SCAN_CHAINS = 8
export SCAN_BAND = 5
export SCAN_FANOUT = 24
export SCAN_ENABLE_BUFFER = BUFx4f_ASAP7_75t_L
export SCAN_OUT_GATE = AND2x2_ASAP7_75t_L
export SCAN_OUT_BUFFER = BUFx4_ASAP7_75t_L
export ASYNC_INPUTS = rst_core_n rst_cfg_n
SCAN_SWAP_SETTINGS = CFG_CLOCK_BUFFER SCAN_INVERTER SCAN_EXCLUDE
SCAN_STITCH_SETTINGS = CFG_CLOCK_BUFFER SCAN_CHAINS SCAN_BAND SCAN_FANOUT SCAN_ENABLE_BUFFER SCAN_OUT_GATE SCAN_OUT_BUFFER ASYNC_INPUTS \
  IO_PLACER_V PIN_REFERENCE

# SPARE CELLS
# Where the part's file sets SPARE_PITCH, clusters of spare cells are placed and fixed after the scan swap, so that
# global placement starts from them.
export SPARE_PITCH
export SPARE_CORNER
export SPARE_REACH_TARGET
export SPARE_REACH_STEP = 1
export PLACE_START = $(if $(SPARE_PITCH),5_1_spares,5_scan_swap)
SPARE_SETTINGS = SPARE_PITCH SPARE_CORNER SPARE_REACH_TARGET SPARE_REACH_STEP CFG_CLOCK_BUFFER MACRO_PLACE_HALO

# PLACEMENT
export PLACE_DENSITY = 0.62
export RF_PULL_DISTANCE = 36
export RF_CONTEXT_FLOPS = u_context_rf?g_context*stored*
export RF_PORT_A = u_context_rf?read_a_values*
export RF_PORT_B = u_context_rf?read_b_values*
export MIN_ROUTING_LAYER = M2
export MIN_CLK_ROUTING_LAYER = M4
export MAX_ROUTING_LAYER = M7
export DONT_USE_CELLS = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFF* DHL* DLL*
# Global routing keeps 25% of M2 and M3 for pin access and 15% of the layers above, where wires run straight over
# the cells. With 25% on every layer, M6 was left a track over at the pin face of a stack SRAM (route-7).
export ROUTING_LAYER_ADJUSTMENT = M2-M3 0.25 M4-M7 0.15
# The placer's routability mode keeps 35% of each layer where global routing keeps 25% or less, so that the spots
# it packs to its limit end below the router's adjusted capacity, whose stop rule leaves such edges a track over.
export PLACE_ROUTING_LAYER_ADJUSTMENT = 0.35
PLACE_SETTINGS = PLACE_DENSITY PLACE_ROUTING_LAYER_ADJUSTMENT RF_PULL_DISTANCE RF_CONTEXT_FLOPS RF_PORT_A RF_PORT_B MIN_ROUTING_LAYER MIN_CLK_ROUTING_LAYER MAX_ROUTING_LAYER DONT_USE_CELLS

# CLOCK TREE
# The tree starts from the clk_core pin in the south channel. Its sinks are the flops and the clock gates of the
# register file contexts, the pending records and the SRAMs, whose gated nets get trees of their own.
export CTS_ROOT_BUFFER = BUFx24_ASAP7_75t_L
export CTS_BUFFERS = BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L
export CTS_CLUSTER_SIZE = 24
export CTS_MAX_SKEW
export CTS_LATENCY = clk_core 350 clk_cfg 420
export CTS_LATENCY_BAND = 15
export CTS_DELAY_BUFFERS = BUFx2_ASAP7_75t_L BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx16f_ASAP7_75t_L
export CTS_RESIZE_BUFFERS = BUFx2_ASAP7_75t_L BUFx3_ASAP7_75t_L BUFx4_ASAP7_75t_L BUFx4f_ASAP7_75t_L \
  BUFx5_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx10_ASAP7_75t_L BUFx12_ASAP7_75t_L BUFx12f_ASAP7_75t_L \
  BUFx16f_ASAP7_75t_L BUFx24_ASAP7_75t_L
export HOLD_MARGIN = 5
export ECO_HOLD_MARGIN = 12
export ECO_OUTPUT_HOLD_PAD = 35
export HOLD_CELLS = HB1xp67_ASAP7_75t_L HB2xp67_ASAP7_75t_L HB3xp67_ASAP7_75t_L HB4xp67_ASAP7_75t_L
# Sizes that the ECO stage may give a clock gate whose branch lands late on routed wires, where the part's file
# sets CTS_GATE_GROUP_LIMIT.
export CTS_GATE_GROUP_LIMIT
export DIVIDER_CLOCK_BUFFER
export CTS_GATE_CELLS = ICGx1_ASAP7_75t_L ICGx2_ASAP7_75t_L ICGx3_ASAP7_75t_L ICGx4_ASAP7_75t_L
CTS_SETTINGS = CTS_ROOT_BUFFER CTS_BUFFERS CTS_CLUSTER_SIZE CTS_MAX_SKEW CTS_LATENCY CTS_LATENCY_BAND \
  CTS_DELAY_BUFFERS CTS_RESIZE_BUFFERS CFG_CLOCK_BUFFER HOLD_MARGIN HOLD_CELLS PLACE_SETTINGS CTS_GATE_GROUP_LIMIT CTS_GATE_CELLS \
  DIVIDER_CLOCK_BUFFER
export SCAN_ORDER_WINDOW
SCAN_ORDER_SETTINGS = SCAN_CHAINS ASYNC_INPUTS SCAN_ORDER_WINDOW

# ROUTING
export FILL_CELLS = FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_SL FILLER_ASAP7_75t_SL
export CELL_GDS = $(PLATFORM_DIR)/gds/asap7sc7p5t_28_L_220121a.gds $(PLATFORM_DIR)/gds/asap7sc7p5t_28_SL_220121a.gds
export GDS_ALLOW_EMPTY = fakeram.*
export PYTHON_EXE ?= /opt/eda/bin/python3
ROUTE_SETTINGS = MIN_ROUTING_LAYER MIN_CLK_ROUTING_LAYER MAX_ROUTING_LAYER ROUTING_LAYER_ADJUSTMENT DONT_USE_CELLS \
  HOLD_MARGIN ECO_HOLD_MARGIN HOLD_CELLS FILL_CELLS NUM_CORES

# STATIC DROP ESTIMATE
export IR_LIB_FILES = $(call liberty,TT)
export IR_SUPPLY = 0.7
export IR_ACTIVITY = 0.2
export IR_MACRO_POWER = 0.006

# STAGE RULES
# Each stage runs its script under $(PNR) from tools/tools.mk and writes its checkpoint. It reruns only when the
# content of what it reads changes, because its input checkpoint, scripts, SDC and settings go into a sum that is
# rewritten only when it differs.
FORCE:
.PHONY: FORCE

define flow_stage
$(RESULTS_DIR)/$(1).sum: $(3) FORCE
	@mkdir -p $(RESULTS_DIR) $(LOG_DIR) $(REPORTS_DIR)
	@{ md5sum $(3) $(SCRIPTS_DIR)/load.tcl $(SCRIPTS_DIR)/$(2).tcl $(SDC_FILE) $(WIRE_ESTIMATE_HOOK); \
	   echo '$(foreach name,$(LIBRARY_SETTINGS) $(4),$(name)=$($(name)))'; } | md5sum > $$@.new
	@if cmp -s $$@.new $$@; then rm $$@.new; else mv $$@.new $$@; fi

$(RESULTS_DIR)/$(1).odb $(5) &: $(RESULTS_DIR)/$(1).sum
	@echo "$(2): $(LOG_DIR)/$(1).log"
	@$(PNR) $(SCRIPTS_DIR)/$(2).tcl > $(LOG_DIR)/$(1).log 2>&1 || { tail -n 30 $(LOG_DIR)/$(1).log; exit 1; }

$(2): $(RESULTS_DIR)/$(1).odb
.PHONY: $(2)
endef

$(eval $(call flow_stage,2_floorplan,floorplan,$(RESULTS_DIR)/1_synth.v,$(FLOORPLAN_SETTINGS)))
$(eval $(call flow_stage,3_tapcell,tapcell,$(RESULTS_DIR)/2_floorplan.odb,$(TAPCELL_SETTINGS)))
$(eval $(call flow_stage,4_pdn,pdn,$(RESULTS_DIR)/3_tapcell.odb,$(PDN_SETTINGS)))
$(eval $(call flow_stage,5_scan_swap,scan_swap,$(RESULTS_DIR)/4_pdn.odb,$(SCAN_SWAP_SETTINGS)))
$(eval $(call flow_stage,5_1_spares,spares,$(RESULTS_DIR)/5_scan_swap.odb,$(SPARE_SETTINGS)))
$(eval $(call flow_stage,6_global_place,global_place,$(RESULTS_DIR)/$(PLACE_START).odb,$(PLACE_SETTINGS)))
$(eval $(call flow_stage,7_scan_stitch,scan_stitch,$(RESULTS_DIR)/6_global_place.odb,$(SCAN_STITCH_SETTINGS), \
  $(REPORTS_DIR)/7_scan_chains.txt))
$(eval $(call flow_stage,8_detail_place,detail_place,$(RESULTS_DIR)/7_scan_stitch.odb,$(PLACE_SETTINGS), \
  $(RESULTS_DIR)/placed.def))
$(eval $(call flow_stage,9_1_cts,cts,$(RESULTS_DIR)/8_detail_place.odb,$(CTS_SETTINGS)))
$(eval $(call flow_stage,9_2_scan_order,scan_order,$(RESULTS_DIR)/9_1_cts.odb $(REPORTS_DIR)/7_scan_chains.txt,$(SCAN_ORDER_SETTINGS), \
  $(REPORTS_DIR)/9_scan_chains.txt))
$(eval $(call flow_stage,9_3_cts_repair,cts_repair,$(RESULTS_DIR)/9_2_scan_order.odb,$(CTS_SETTINGS)))
$(eval $(call flow_stage,10_global_route,global_route,$(RESULTS_DIR)/9_3_cts_repair.odb,$(ROUTE_SETTINGS)))
$(eval $(call flow_stage,11_detail_route,detail_route,$(RESULTS_DIR)/10_global_route.odb,$(ROUTE_SETTINGS)))
$(eval $(call flow_stage,12_eco,eco,$(RESULTS_DIR)/11_detail_route.odb,$(ROUTE_SETTINGS) $(CTS_SETTINGS) ECO_OUTPUT_HOLD_PAD CTS_GATE_GROUP_LIMIT CTS_GATE_CELLS))
$(eval $(call flow_stage,13_final,finish,$(RESULTS_DIR)/12_eco.odb,$(ROUTE_SETTINGS), \
  $(RESULTS_DIR)/final.def $(RESULTS_DIR)/final.v))

# A script on the flow's checkpoints with the flow's settings, for trials: make flow_script FLOW_SCRIPT=FILE.
flow_script:
	@$(PNR) $(FLOW_SCRIPT)
.PHONY: flow_script

# GDS
# The open layout viewer streams the final DEF with the cells' layouts. The SRAM models have an abstract only. Its
# technology file finds the LEFs relative to the DEF's folder, so each folder of results has its own. The merged
# GDS is written again without time stamps (flow/gds_undated.py), so that a rebuild gives the same bytes.
# $(call gds_rules,FOLDER)
define gds_rules
$(1)/klayout/klayout.lyt: $(PLATFORM_DIR)/KLayout/asap7.lyt $(TECH_LEF)
	@mkdir -p $(1)/klayout $(1)/logs
	@cp $(TECH_LEF) $(1)/klayout/klayout_tech.lef
	@$(PYTHON_EXE) $(FLOW_HOME)/util/generate_klayout_tech.py --template $$< --output $$@ \
	  --lef-files $(1)/klayout/klayout_tech.lef $(SC_LEF) $(ADDITIONAL_LEFS) --reference-dir $(1) \
	  > $(1)/logs/klayout_tech.log 2>&1 || { tail -n 20 $(1)/logs/klayout_tech.log; exit 1; }

$(1)/final.gds: $(1)/final.def $(1)/klayout/klayout.lyt flow/gds_undated.py
	@echo "gds: $(1)/logs/13_gds.log"
	@klayout -zz -rd design_name=$(DESIGN_NAME) -rd in_def=$(1)/final.def -rd in_files="$(CELL_GDS)" \
	  -rd seal_file="" -rd out_file=$(1)/merged.gds -rd tech_file=$(1)/klayout/klayout.lyt -rd layer_map="" \
	  -rd allow_empty='$(GDS_ALLOW_EMPTY)' -r $(FLOW_HOME)/util/def2stream.py > $(1)/logs/13_gds.log 2>&1 \
	  || { tail -n 20 $(1)/logs/13_gds.log; exit 1; }
	@$(PYTHON_EXE) flow/gds_undated.py $(1)/merged.gds $$@ >> $(1)/logs/13_gds.log 2>&1 \
	  || { tail -n 20 $(1)/logs/13_gds.log; exit 1; }
	@rm $(1)/merged.gds
endef

$(eval $(call gds_rules,$(RESULTS_DIR)))

gds: $(RESULTS_DIR)/final.gds
.PHONY: gds

# HAND-OFF VIEWS
# Liberty at SS and FF, each from a session of its own, from the functional constraints without their driving
# cells, which a timing model would count into every arc. LEF, netlist, SPEF and the resolved SDC of the grade
# that the layout is built for come from the slow session, the SDC of a slower grade from a slow session at its
# period, and the GDS is the merged one.
# $(call view_rules,DATABASE,FOLDER,GDS,TARGET)
define view_rules
$(2)/cfl_view.sdc: $(FUNC_SDC)
	@mkdir -p $(2)
	@grep -v '^set_driving_cell' $$< > $$@

$(2)/cfl_ss.lib $(2)/cfl.lef $(2)/cfl.v $(2)/cfl.spef $(2)/$(VIEW_SDC_NAME) &: $(1) $(2)/cfl_view.sdc $(SCRIPTS_DIR)/views.tcl
	@echo "views at SS: $(2)/14_views_ss.log"
	@VIEW_CORNER=SS VIEW_KINDS="lib layout sdc" VIEW_SDC_NAME=$(VIEW_SDC_NAME) VIEW_LIB_FILES="$(LIB_FILES)" \
	  VIEW_SDC=$(2)/cfl_view.sdc VIEW_DATABASE=$(1) VIEWS_DIR=$(2) VIEW_TARGET=$(4) \
	  $(PNR) $(SCRIPTS_DIR)/views.tcl > $(2)/14_views_ss.log 2>&1 || { tail -n 30 $(2)/14_views_ss.log; exit 1; }

ifneq ($(SLOW_GRADE_PERIOD),)
$(2)/cfl.sdc: $(1) $(2)/cfl_view.sdc $(SCRIPTS_DIR)/views.tcl
	@echo "constraints at 850 MHz: $(2)/14_views_850.log"
	@CORE_PERIOD=$(SLOW_GRADE_PERIOD) VIEW_CORNER=SS VIEW_KINDS="sdc" VIEW_SDC_NAME=cfl.sdc VIEW_LIB_FILES="$(LIB_FILES)" \
	  VIEW_SDC=$(2)/cfl_view.sdc VIEW_DATABASE=$(1) VIEWS_DIR=$(2) VIEW_TARGET=$(4) \
	  $(PNR) $(SCRIPTS_DIR)/views.tcl > $(2)/14_views_850.log 2>&1 || { tail -n 30 $(2)/14_views_850.log; exit 1; }
endif

$(2)/cfl_ff.lib: $(1) $(2)/cfl_view.sdc $(SCRIPTS_DIR)/views.tcl
	@echo "views at FF: $(2)/14_views_ff.log"
	@VIEW_CORNER=FF VIEW_KINDS="lib" VIEW_LIB_FILES="$(FAST_LIB_FILES)" VIEW_SDC=$(2)/cfl_view.sdc \
	  VIEW_DATABASE=$(1) VIEWS_DIR=$(2) VIEW_TARGET=$(4) \
	  $(PNR) $(SCRIPTS_DIR)/views.tcl > $(2)/14_views_ff.log 2>&1 || { tail -n 30 $(2)/14_views_ff.log; exit 1; }

$(2)/cfl.gds: $(3)
	@cp $$< $$@
endef

VIEWS_DIR = $(FINAL_DIR)/views
$(eval $(call view_rules,$(FINAL_DIR)/13_final.odb,$(VIEWS_DIR),$(FINAL_DIR)/final.gds,views))

views: $(VIEWS_DIR)/cfl_ss.lib $(VIEWS_DIR)/cfl_ff.lib $(VIEWS_DIR)/cfl.sdc $(VIEWS_DIR)/cfl.gds
	@ls $(VIEWS_DIR)
.PHONY: views

# LAYOUT REPORTS
# congestion: a trial global route of the global placement. ir_drop: the static drop of the placed design.
congestion: $(RESULTS_DIR)/6_global_place.odb
	@$(PNR) $(SCRIPTS_DIR)/congestion.tcl > $(LOG_DIR)/6_congestion.log 2>&1 || { tail -n 30 $(LOG_DIR)/6_congestion.log; exit 1; }
	@grep -E 'GRT-9010|GRT-0096|GRT-0211|^worst|^tns' $(LOG_DIR)/6_congestion.log

ir_drop: $(RESULTS_DIR)/8_detail_place.odb
	@$(PNR) $(SCRIPTS_DIR)/ir_drop.tcl > $(LOG_DIR)/8_ir_drop.log 2>&1 || { tail -n 30 $(LOG_DIR)/8_ir_drop.log; exit 1; }
	@grep -E '^(Total  |Net  |Worstcase IR|Percentage)' $(LOG_DIR)/8_ir_drop.log

# hold_report: where the hold buffers of the routed design end, and the clock skew at FF between chain neighbours.
export HOLD_REPORT_SDC = constraints/cfl_func.sdc
export HOLD_REPORT_CHAINS = $(FINAL_DIR)/reports/9_scan_chains.txt
hold_report: $(FINAL_DIR)/final.def
	@$(call layout_check,hold_report,$<)

# CLOCK SPREAD AND HOLD CAUSE
# Register clock arrival by group at SS, and the hold buffers that stand for clock skew at FF, on the sign-off's
# parasitics of the 1 GHz grade. Each group's mean must lie within CLOCK_SPREAD_LIMIT ps of the free registers'
# mean, and at most HOLD_SKEW_BUFFER_LIMIT hold buffers may stand for skew between free and gated registers.
GRADE_PARASITICS = build/signoff/$(basename $(notdir $(firstword $(SIGNOFF_CONFIGS))))/parasitics
check_clock_spread: export CLOCK_SPREAD_LIMIT = 15
check_hold_cause: export HOLD_SKEW_BUFFER_LIMIT = 100
check_clock_spread check_clock_spread_case: export SPREAD_SDC = $(FUNC_SDC)
check_clock_spread check_clock_spread_case: export SPREAD_SPEF = $(GRADE_PARASITICS)/SS.spef
check_clock_spread check_clock_spread_case: export SPREAD_LIB_FILES = $(LIB_FILES)
check_hold_cause check_hold_cause_case: export HOLD_SDC = $(FUNC_SDC)
check_hold_cause check_hold_cause_case: export HOLD_SPEF = $(GRADE_PARASITICS)/FF.spef
check_hold_cause check_hold_cause_case: export HOLD_LIB_FILES = $(FAST_LIB_FILES)

check_clock_spread: $(FINAL_DIR)/final.def
	@$(call layout_check,clock_spread,$<)

check_hold_cause: $(FINAL_DIR)/final.def
	@$(call layout_check,hold_cause,$<)

# The same layout held to 3 ps of spread, and to no buffer for skew between free and gated registers, must fail.
check_clock_spread_case: $(FINAL_DIR)/final.def
	@mkdir -p $(REPORTS_DIR)
	@CLOCK_SPREAD_LIMIT=3 LAYOUT_DEF=$< $(OPENROAD) scripts/clock_spread.tcl > $(REPORTS_DIR)/case_clock_spread.txt 2>&1 \
	  && { echo "clock_spread: passed a limit of 3 ps"; exit 1; }; \
	  grep -q '^FAULT clk_core .*: mean .* over 3 ps' $(REPORTS_DIR)/case_clock_spread.txt \
	    || { echo "clock_spread: no fault on a group's mean"; exit 1; }; \
	  echo "clock_spread: fails on a limit of 3 ps as it must"

check_hold_cause_case: $(FINAL_DIR)/final.def
	@mkdir -p $(REPORTS_DIR)
	@HOLD_SKEW_BUFFER_LIMIT=0 LAYOUT_DEF=$< $(OPENROAD) scripts/hold_cause.tcl > $(REPORTS_DIR)/case_hold_cause.txt 2>&1 \
	  && { echo "hold_cause: passed a limit of 0 buffers"; exit 1; }; \
	  grep -q '^FAULT .* buffers stand for skew between free and gated registers, over 0' $(REPORTS_DIR)/case_hold_cause.txt \
	    || { echo "hold_cause: no fault on the buffers for skew"; exit 1; }; \
	  echo "hold_cause: fails on a limit of 0 buffers as it must"

.PHONY: check_clock_spread check_hold_cause check_clock_spread_case check_hold_cause_case

# setup_breakdown: the setup ends at SS under BREAKDOWN_SLACK_MAX ps, by unit and register group, on the routed
# design with the sign-off's parasitics of the 1 GHz grade, or on the placed design with estimated wires and ideal
# clocks (setup_breakdown_placed). A record, not a check.
BREAKDOWN_SLACK_MAX = 0
setup_breakdown: $(FINAL_DIR)/final.def
	@mkdir -p $(REPORTS_DIR)
	@LAYOUT_DEF=$< BREAKDOWN_SDC=$(FUNC_SDC) BREAKDOWN_SPEF=$(GRADE_PARASITICS)/SS.spef BREAKDOWN_SLACK_MAX=$(BREAKDOWN_SLACK_MAX) \
	  $(OPENROAD) scripts/setup_breakdown.tcl > $(REPORTS_DIR)/setup_breakdown.txt 2>&1 \
	  || { tail -n 20 $(REPORTS_DIR)/setup_breakdown.txt; exit 1; }
	@grep -A 12 '^breakdown:' $(REPORTS_DIR)/setup_breakdown.txt

setup_breakdown_placed: $(RESULTS_DIR)/placed.def
	@mkdir -p $(REPORTS_DIR)
	@LAYOUT_DEF=$< BREAKDOWN_SDC=$(FUNC_SDC) BREAKDOWN_SLACK_MAX=$(BREAKDOWN_SLACK_MAX) \
	  $(OPENROAD) scripts/setup_breakdown.tcl > $(REPORTS_DIR)/setup_breakdown_placed.txt 2>&1 \
	  || { tail -n 20 $(REPORTS_DIR)/setup_breakdown_placed.txt; exit 1; }
	@grep -A 12 '^breakdown:' $(REPORTS_DIR)/setup_breakdown_placed.txt

.PHONY: setup_breakdown setup_breakdown_placed

# clock_buildup: where the insertion delay is built, from the sign-off's SS parasitics of the routed design.
BUILDUP_SPEF = build/signoff/$(basename $(notdir $(lastword $(SIGNOFF_CONFIGS))))/parasitics/SS.spef
clock_buildup: $(FINAL_DIR)/final.def
	@mkdir -p $(CHECK_REPORTS_DIR)
	@LAYOUT_DEF=$< BUILDUP_SDC=$(FUNC_SDC) BUILDUP_SPEF=$(BUILDUP_SPEF) $(OPENROAD) scripts/clock_buildup.tcl \
	  > $(CHECK_REPORTS_DIR)/clock_buildup.txt 2>&1 || { tail -n 20 $(CHECK_REPORTS_DIR)/clock_buildup.txt; exit 1; }
	@grep '^buildup:' $(CHECK_REPORTS_DIR)/clock_buildup.txt

.PHONY: congestion ir_drop hold_report clock_buildup

# LAYOUT CHECKS
# Each check prints its figures and ends on a PASS or FAIL line. It passes only with a PASS line and exit status 0,
# so a missing tool, file or crash fails it.
LAYOUT_DEF = $(RESULTS_DIR)/placed.def
FINAL_DEF = $(FINAL_DIR)/final.def
CHECK_REPORTS_DIR = $(REPORTS_DIR)

# $(call layout_check,SCRIPT,DEF)
layout_check = mkdir -p $(CHECK_REPORTS_DIR) && { LAYOUT_DEF=$(2) $(OPENROAD) scripts/$(1).tcl \
  > $(CHECK_REPORTS_DIR)/$(1).txt 2>&1; status=$$?; \
  grep -E '^(FAULT|FAIL|PASS)|^[a-z_-]+:' $(CHECK_REPORTS_DIR)/$(1).txt; \
  test $$status -eq 0 && grep -q '^PASS' $(CHECK_REPORTS_DIR)/$(1).txt; }

check_layout: $(LAYOUT_DEF)
	@$(call layout_check,floorplan_check,$<)

check_rf_distance: $(LAYOUT_DEF)
	@$(call layout_check,rf_distance,$<)

check_utilization: $(LAYOUT_DEF)
	@$(call layout_check,utilization,$<)

check_vt_mix: $(LAYOUT_DEF)
	@$(call layout_check,vt_mix,$<)

layout_checks: check_layout check_rf_distance check_utilization check_vt_mix

# Insertion delay of the routed design, against the figures that the neighbours are balanced to.
export INSERTION_TARGETS = clk_core 350 clk_cfg 420
export INSERTION_SDC = constraints/cfl_func.sdc
export INSERTION_PORTS_clk_core = seg_* vtx_* cfg_sync
export INSERTION_PORTS_clk_cfg = s_axi_*
check_insertion_delay: $(FINAL_DEF)
	@$(call layout_check,insertion_delay,$<)

# The same layout held to figures 50 ps lower must fail on both means and on the SRAM clock pins.
check_insertion_case: $(FINAL_DIR)/final.def
	@mkdir -p $(REPORTS_DIR)
	@INSERTION_TARGETS="clk_core 300 clk_cfg 370" LAYOUT_DEF=$< $(OPENROAD) scripts/insertion_delay.tcl \
	  > $(REPORTS_DIR)/case_insertion_delay.txt 2>&1 && { echo "insertion_delay: passed figures 50 ps low"; exit 1; }; \
	  for clock in clk_core clk_cfg; do grep -q "^FAULT $$clock: mean" $(REPORTS_DIR)/case_insertion_delay.txt \
	    || { echo "insertion_delay: no fault on the mean of $$clock"; exit 1; }; done; \
	  grep -q "^FAULT clk_core: latest SRAM clock pin" $(REPORTS_DIR)/case_insertion_delay.txt \
	    || { echo "insertion_delay: no fault on the SRAM clock pins"; exit 1; }; \
	  echo "insertion_delay: fails on figures 50 ps low as it must"

# BAD CASES
# Each check must fail on its bad input in tests/cases with the named faults (regular expressions, one word each).
# $(call bad_case,SCRIPT,DEF,FAULTS)
bad_case = mkdir -p $(REPORTS_DIR) && { LAYOUT_DEF=tests/cases/$(2) $(OPENROAD) scripts/$(1).tcl \
  > $(REPORTS_DIR)/case_$(1).txt 2>&1 && { echo "$(1): passed $(2)"; exit 1; }; \
  for fault in $(3); do grep -Eq "^FAULT .*$$fault" $(REPORTS_DIR)/case_$(1).txt \
    || { echo "$(1): no fault '$$fault' on $(2)"; exit 1; }; done; \
  echo "$(1): fails on $(2) as it must"; }

check_cases:
	@$(call bad_case,rf_distance,rf_distance_far_flop.def,45.0.um.from)
	@$(call bad_case,utilization,utilization_crowded_region.def,region.78.7%.full)
	@$(call bad_case,vt_mix,vt_mix_slvt_heavy.def,share.40.0%)
	@$(call bad_case,floorplan_check,floorplan_turned_macro.def,is.R270 north.edge halo.of ends.on)
	@$(call bad_case,floorplan_check,floorplan_macro_facing_out.def,2.macros,.expected.6 face.its.pins.to.its.channel)

.PHONY: check_layout check_rf_distance check_utilization check_vt_mix layout_checks check_cases check_insertion_delay check_insertion_case

# LAYOUT PICTURE
# Drawn at a width at which cells still show, then reduced in colours for the repository. The eight-context part's
# spare clusters are marked in yellow.
PICTURE_cfl = doc/layout.png
PICTURE_cfl8 = doc/layout-cfl8.png
PICTURE = $(PICTURE_$(PART))
export PICTURE_MARK = $(if $(SPARE_PITCH),spare_*)
layout_picture: $(LAYOUT_DEF)
	@mkdir -p $(REPORTS_DIR)
	@QT_QPA_PLATFORM=offscreen LAYOUT_DEF=$< PICTURE=$(REPORTS_DIR)/layout.png PICTURE_WIDTH=1000 \
	  PICTURE_MARKED=$(REPORTS_DIR)/layout_marked.png PICTURE_UNMARKED=$(REPORTS_DIR)/layout_unmarked.png \
	  $(OPENROAD) scripts/layout_picture.tcl > $(REPORTS_DIR)/layout_picture.txt 2>&1 \
	  || { tail -n 5 $(REPORTS_DIR)/layout_picture.txt; exit 1; }
	@$(if $(PICTURE_MARK),convert $(REPORTS_DIR)/layout_marked.png $(REPORTS_DIR)/layout_unmarked.png -compose difference \
	  -composite -threshold 5% -morphology Dilate Disk:3 -fill yellow -opaque white -transparent black \
	  $(REPORTS_DIR)/layout_mark.png && convert $(REPORTS_DIR)/layout.png $(REPORTS_DIR)/layout_mark.png -composite \
	  $(REPORTS_DIR)/layout.png)
	@convert $(REPORTS_DIR)/layout.png -resize 800x -colors 32 PNG8:$(PICTURE)
	@echo "layout_picture: $(PICTURE) from $<"

.PHONY: layout_picture
