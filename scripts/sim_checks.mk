# NETLIST SIMULATIONS
# The netlist and the chain report are not prerequisites, so a check never starts the flow. A missing file fails
# the check like a crash or a missing PASS line.
SIM_CHECKS_DIR = build/simchecks
SIM_NETLIST = $(RESULTS_DIR)/final.v
SCAN_REPORT = $(RESULTS_DIR)/reports/9_scan_chains.txt
CELL_MODELS = $(PLATFORM_DIR)/verilog/stdcell

# $(call netlist_check,NAME,FOLDER,NETLIST,BENCH,PREPARE_OPTIONS,PLUSARGS)
netlist_check = mkdir -p $(2) && start=$$(date +%s); \
  { python3 tests/netlist_sim.py $(2) --netlist $(3) --cell-models $(CELL_MODELS) $(5) \
      --sources $(MACRO_MODELS) $(4) \
    && $(call netlist_sim,$(2),$(2)/files.f,$(basename $(notdir $(4))),$(6)); } > $(2)/$(1).log 2>&1; \
  status=$$?; \
  grep -E '^(netlist|chain|SCAN|RESET|FAULT)' $(2)/$(1).log; \
  echo "$(1): $$(( $$(date +%s) - start )) s, $(2)/$(1).log"; \
  if test $$status -eq 0 && grep -qx 'PASS $(1)' $(2)/$(1).log; then echo 'PASS $(1)'; \
  else echo 'FAIL $(1)'; exit 1; fi

# SCAN SHIFT
# Lengths and clocks come from the chain report of the same layout, and polarities from the netlist.
SCAN_BENCH = tests/scan_shift_tb.sv
check_scan_shift:
	@$(call netlist_check,check_scan_shift,$(SIM_CHECKS_DIR)/scan_shift,$(SIM_NETLIST),$(SCAN_BENCH),--chains $(SCAN_REPORT))

# RESET STATE
RESET_BENCH = tests/reset_state_tb.sv
check_reset_state:
	@$(call netlist_check,check_reset_state,$(SIM_CHECKS_DIR)/reset_state,$(SIM_NETLIST),$(RESET_BENCH))

# BAD CASES
# Each check must fail on a bad input made at run time from the real one, with the named fault.
# $(call sim_case,CASE,CHECK,NETLIST,BENCH,PREPARE_OPTIONS,PLUSARGS,FAULT)
SIM_CASES_DIR = $(SIM_CHECKS_DIR)/cases
sim_case = ( $(call netlist_check,$(2),$(SIM_CASES_DIR)/$(1),$(3),$(4),$(5),$(6)) ) \
    > $(SIM_CASES_DIR)/$(1).txt 2>&1 && { echo "$(2): passed $(1)"; exit 1; }; \
  grep -E '^FAULT' $(SIM_CASES_DIR)/$(1).txt | head -n 4; \
  grep -Eq '^FAULT .*$(7)' $(SIM_CASES_DIR)/$(1).txt || { echo "$(2): no fault '$(7)' on $(1)"; exit 1; }; \
  echo "$(2): fails on $(1) as it must"

SHORT_REPORT = $(SIM_CASES_DIR)/inputs/chain_short.txt
CROSSED_NETLIST = $(SIM_CASES_DIR)/inputs/chains_crossed.v
CUT_NETLIST = $(SIM_CASES_DIR)/inputs/core_reset_cut.v

check_sim_cases:
	@mkdir -p $(SIM_CASES_DIR)/inputs
	@python3 tests/sim_cases.py length $(SCAN_REPORT) $(SHORT_REPORT) 3 -1
	@$(call sim_case,chain_short,check_scan_shift,$(SIM_NETLIST),$(SCAN_BENCH),--chains $(SHORT_REPORT),,chain 3: first wrong)
	@python3 tests/sim_cases.py swap $(SIM_NETLIST) $(SCAN_REPORT) $(CROSSED_NETLIST) 1:500 4:1500
	@$(call sim_case,chains_crossed,check_scan_shift,$(CROSSED_NETLIST),$(SCAN_BENCH),--chains $(SCAN_REPORT),,chain 1: first wrong)
	@$(call sim_case,core_reset_held,check_reset_state,$(SIM_NETLIST),$(RESET_BENCH),,+hold_reset=core,seg_ready stays low)
	@python3 tests/sim_cases.py cut $(SIM_NETLIST) $(CUT_NETLIST) 'u_clock_reset.u_core_reset_sync.first_stage*' D
	@$(call sim_case,core_reset_cut,check_reset_state,$(CUT_NETLIST),$(RESET_BENCH),,,seg_ready is unknown)

.PHONY: check_scan_shift check_reset_state check_sim_cases
