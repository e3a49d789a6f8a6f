DESIGN_NAME = cfl

# PARTS
# The six-context part (cfl) and the eight-context part (cfl8) come from one set of sources. PART chooses the one
# that a call builds and checks.
PARTS = cfl cfl8
PART = cfl
ifeq ($(filter $(PARTS),$(PART)),)
$(error PART is $(PART), not one of $(PARTS))
endif
include flow/part_$(PART).mk
SIGNOFF_CONFIG = $(firstword $(SIGNOFF_CONFIGS))

# SIGNED-OFF LAYOUT
# The flow's own layout of rtl/. FINAL_DIR names another routed layout for trials.
FINAL_DIR = $(RESULTS_DIR)

RTL_FILES := $(shell python3 -c 'import json; print(" ".join(json.load(open("$(DESIGN_JSON)"))["files"]))')
MACRO_MODELS = model/fakeram7_64x256.sv model/fakeram_256x64.sv
FUNC_SDC = constraints/cfl_func.sdc

include tools/tools.mk
include flow/flow.mk
include scripts/sim_checks.mk
include scripts/flag_edge.mk
include scripts/handoff.mk
include scripts/dropin.mk
include scripts/spares.mk

.DEFAULT_GOAL := ci
.PHONY: synth equivalence equivalence_placed flow_check early bench signoff signoff_part $(SIGNOFF_RUNS) \
  final_checks ci ci_function ci_tests ci_flow ci_equivalence ci_early ci_layout

# SYNTHESIS
synth: $(RESULTS_DIR)/1_synth.v $(RESULTS_DIR)/1_synth.sdc

$(RESULTS_DIR)/1_synth.v $(RESULTS_DIR)/1_synth.sdc &: $(RTL_FILES) $(DESIGN_JSON) $(FUNC_SDC) $(RESULTS_DIR)/period.txt tools/synth.tcl tools/tools.mk
	@echo "synthesis: $(RESULTS_DIR)/synth/synth.log"
	@$(call synthesize,$(RESULTS_DIR)/synth,$(RTL_FILES))
	@cp $(RESULTS_DIR)/synth/synth.v $(RESULTS_DIR)/1_synth.v
	@cp $(FUNC_SDC) $(RESULTS_DIR)/1_synth.sdc
	@grep -h 'FLOW-040' $(RESULTS_DIR)/synth/synth.log

# EQUIVALENCE
equivalence: $(RESULTS_DIR)/1_synth.v
	@$(call equivalence,$(PART)_synth,$(RESULTS_DIR)/1_synth.v,$(RESULTS_DIR)/synth/stages)

equivalence_placed: $(RESULTS_DIR)/8_detail_place.v
	@$(call equivalence,$(PART)_placed,$(RESULTS_DIR)/8_detail_place.v,$(RESULTS_DIR)/synth/stages)

$(RESULTS_DIR)/8_detail_place.v: $(RESULTS_DIR)/8_detail_place.odb tools/placed_netlist.tcl
	@$(call placed_netlist,$<,$@)

# PLACED DESIGN
flow_check: $(RESULTS_DIR)/8_detail_place.odb $(RESULTS_DIR)/1_synth.sdc
	@$(call flow_check,$(RESULTS_DIR)/8_detail_place.odb,$(RESULTS_DIR)/1_synth.sdc,$(RESULTS_DIR)/reports/flow_check.json)

# SIGN-OFF
SIGNOFF_CORES = 8

early: $(RESULTS_DIR)/placed.def
	@for config in $(SIGNOFF_CONFIGS); do \
	  $(SIGNOFF) run $$config --early $(RESULTS_DIR)/placed.def -j $(SIGNOFF_CORES) \
	    --out build/signoff/$$(basename $$config .toml).early || exit 1; \
	done

# The whole sign-off of each part's routed design, then the project's own checks of that part. Every step runs,
# and the last line counts the failures. The sign-off command needs most of the machine's memory, so it runs at
# 6 jobs.
SIGNOFF_WHOLE_CORES = 6
# SIGNOFF_FLAGS=--record writes the run's figures to runs/signoff.csv.
SIGNOFF_FLAGS =
# The outline and utilization are judged on the placed design, the rest on the routed one. The skid check
# compares the six-context part with release 1.1, and the LEF check holds it to release 1.2. The eight-context
# part's pins keep the six-context part's edges, layers and order.
OWN_CHECKS_cfl = check_layout check_utilization final_checks check_insertion_delay check_scan_shift check_scan_capture \
  check_reset_state check_sim_cases check_dropin check_lef check_vertices_wrap check_flag_edge check_flag_edge_case \
  check_skid_full check_skid_full_case check_clock_spread check_clock_spread_case check_hold_cause \
  check_hold_cause_case
OWN_CHECKS_cfl8 = check_layout check_utilization final_checks check_insertion_delay check_scan_shift check_scan_capture \
  check_reset_state check_sim_cases check_dropin check_dropin_cases check_pin_order check_pin_order_case \
  check_clock_spread check_clock_spread_case check_hold_cause check_hold_cause_case check_spares check_spares_case
OWN_CHECKS = $(OWN_CHECKS_$(PART))

final_checks: $(FINAL_DEF)
	@$(MAKE) --no-print-directory LAYOUT_DEF=$< check_rf_distance check_vt_mix $(if $(SPARE_PITCH),check_spares)

# One whole run a grade, one after the other.
SIGNOFF_RUNS = $(foreach config,$(SIGNOFF_CONFIGS),signoff_run_$(basename $(notdir $(config))))

$(SIGNOFF_RUNS): signoff_run_%: $(RESULTS_DIR)/1_synth.v $(FINAL_DIR)/final.def $(FINAL_DIR)/final.gds
	$(SIGNOFF) run signoff/$*.toml -j $(SIGNOFF_WHOLE_CORES) $(SIGNOFF_FLAGS)

signoff:
	@failed=0; \
	for part in $(PARTS); do \
	  $(MAKE) --no-print-directory PART=$$part signoff_part || failed=$$((failed + 1)); \
	done; \
	echo "signoff: $$failed of $(words $(PARTS)) parts failed"; \
	test $$failed -eq 0

signoff_part: views
	@failed=0; \
	for step in $(SIGNOFF_RUNS) $(OWN_CHECKS); do \
	  echo "== $$step ($(PART))"; \
	  $(MAKE) --no-print-directory $$step || { failed=$$((failed + 1)); echo "== $$step ($(PART)) failed"; }; \
	done; \
	echo "signoff $(PART): $$failed of $(words $(SIGNOFF_RUNS) $(OWN_CHECKS)) steps failed"; \
	test $$failed -eq 0

# HAND-OFF VIEWS
# The LEF, both Liberty views and their SDC are committed from the signed-off layout, in handoff/ for the
# six-context part and in handoff/cfl8/ for the eight-context part. The sign-off's rebuilt check compares them with
# the ones that each run builds. The GDS, netlist and SPEF stay build results. The views of earlier releases stay
# in handoff/release-1.2/, handoff/release-1.1/ and handoff/release-1.0/.
handoff_views: views
	@mkdir -p $(HANDOFF_VIEW_DIR)
	@for view in $(HANDOFF_VIEWS); do cp $(VIEWS_DIR)/$$view $(HANDOFF_VIEW_DIR)/$$view; done
	@cd $(VIEWS_DIR) && for view in $(HANDOFF_VIEWS) cfl.gds cfl.v cfl.spef; do \
	  echo "$$(sha256sum $$view | cut -c1-64) $$(stat -c %s $$view) $$view"; done

.PHONY: handoff_views

# TESTBENCH
# The RTL instantiates the kit's clock gate and clock buffer, whose models carry the RVT suffix, so the testbench
# compiles them under the LVT names that the RTL uses.
BENCH_CELLS = $(RESULTS_DIR)/bench/cells.v
bench:
	@mkdir -p $(RESULTS_DIR)/bench
	@sed 's/_ASAP7_75t_R\b/_ASAP7_75t_L/g' $(CELL_MODELS)/asap7sc7p5t_*_RVT_*.v > $(BENCH_CELLS)
	@$(call simulate_sources,$(RESULTS_DIR)/bench,$(RTL_FILES) $(MACRO_MODELS) $(BENCH_CELLS))

# CONTINUOUS INTEGRATION
# Each step of each part runs even when an earlier one failed, and the last line counts them. The bad cases of
# the layout scripts and the register unit's bench hold for both parts and run once.
CI_STEPS_cfl = ci_function ci_tests ci_flow ci_equivalence ci_early ci_layout
CI_STEPS_cfl8 = ci_function ci_flow ci_equivalence ci_early ci_layout
CI_RUNS = $(foreach part,$(PARTS),$(addprefix $(part):,$(CI_STEPS_$(part))))

ci:
	@passed=0; failed=0; \
	for run in $(CI_RUNS); do \
	  part=$${run%%:*}; step=$${run#*:}; \
	  echo "== $$step ($$part)"; \
	  if $(MAKE) --no-print-directory PART=$$part $$step; then passed=$$((passed + 1)); \
	  else failed=$$((failed + 1)); echo "== $$step ($$part) failed"; fi; \
	done; \
	echo "$$passed passed, $$failed failed"; \
	test $$failed -eq 0

ci_function:
	$(SIGNOFF) run $(SIGNOFF_CONFIG) --only lock,design,bench,coverage,mutants -j $(SIGNOFF_CORES) \
	  --out build/signoff/$(basename $(notdir $(SIGNOFF_CONFIG))).function

ci_tests: check_vertices_wrap check_vertices_wrap_case check_flag_edge check_flag_edge_case

ci_flow: $(RESULTS_DIR)/placed.def flow_check

ci_equivalence: equivalence_placed

ci_early: early

ci_layout_cfl = layout_checks check_cases check_dropin check_dropin_cases check_lef_case
ci_layout_cfl8 = layout_checks check_dropin check_dropin_cases check_pin_order_case check_spares check_spares_case
ci_layout: $(ci_layout_$(PART))
