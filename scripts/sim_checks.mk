# NETLIST SIMULATIONS
# The netlist and the chain report are not prerequisites, so a check never starts the flow. A missing file fails
# the check like a crash or a missing PASS line.
SIM_CHECKS_DIR = build/simchecks
SIM_NETLIST = $(RESULTS_DIR)/final.v
SCAN_REPORT = $(RESULTS_DIR)/reports/9_scan_chains.txt
CELL_MODELS = $(PLATFORM_DIR)/verilog/stdcell

# $(call netlist_check,NAME,FOLDER,NETLIST,BENCH,PREPARE_OPTIONS,PLUSARGS)
# Where the preparation writes reference.f, a second run of the bench follows on the synthesized netlist.
netlist_check = mkdir -p $(2) && start=$$(date +%s); \
  { python3 tests/netlist_sim.py $(2) --netlist $(3) --cell-models $(CELL_MODELS) $(5) \
      --sources $(MACRO_MODELS) $(4) \
    && $(call netlist_sim,$(2),$(2)/files.f,$(basename $(notdir $(4))),$(6)) \
    && { test ! -f $(2)/reference.f \
         || $(call netlist_sim,$(2),$(2)/reference.f,$(basename $(notdir $(4))),$(6)); }; } \
    > $(2)/$(1).log 2>&1; \
  status=$$?; \
  grep -E '^(netlist|reference|chain|SCAN|RESET|CAPTURE|FAULT)' $(2)/$(1).log; \
  echo "$(1): $$(( $$(date +%s) - start )) s, $(2)/$(1).log"; \
  if test $$status -eq 0 && grep -qx 'PASS $(1)' $(2)/$(1).log; then echo 'PASS $(1)'; \
  else echo 'FAIL $(1)'; exit 1; fi

# SCAN SHIFT
# Lengths and clocks come from the chain report of the same layout, and polarities from the netlist.
SCAN_BENCH = tests/scan_shift_tb.sv
check_scan_shift:
	@$(call netlist_check,check_scan_shift,$(SIM_CHECKS_DIR)/scan_shift,$(SIM_NETLIST),$(SCAN_BENCH),--chains $(SCAN_REPORT))

# SCAN CAPTURE
# The chains are loaded, given one capture edge and unloaded, and each bit is compared with the synthesized
# netlist started from the same state in a second run. Pattern 0 is random. Each later one loads the stack pop
# and the ring read of one SRAM bank, so that the capture takes SRAM read data, and every bank gets two
# patterns with inverse read data.
CAPTURE_BENCH = tests/scan_capture_tb.sv
CAPTURE_REFERENCE = $(RESULTS_DIR)/1_synth.v
CAPTURE_OPTIONS = --chains $(SCAN_REPORT) --reference $(CAPTURE_REFERENCE)
check_scan_capture:
	@$(call netlist_check,check_scan_capture,$(SIM_CHECKS_DIR)/scan_capture,$(SIM_NETLIST),$(CAPTURE_BENCH),$(CAPTURE_OPTIONS))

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
  grep -Eq "^FAULT .*$(7)" $(SIM_CASES_DIR)/$(1).txt || { echo "$(2): no fault '$(7)' on $(1)"; exit 1; }; \
  echo "$(2): fails on $(1) as it must"

SHORT_REPORT = $(SIM_CASES_DIR)/inputs/chain_short.txt
CROSSED_NETLIST = $(SIM_CASES_DIR)/inputs/chains_crossed.v
CUT_NETLIST = $(SIM_CASES_DIR)/inputs/core_reset_cut.v

# The core reset synchronizer's first stage captures rst_core_n, which the capture bench holds high, so its D
# tied low differs from the reference whatever the pattern.
TIED_NETLIST = $(SIM_CASES_DIR)/inputs/core_reset_tied.v
TIED_FLOP = u_clock_reset.u_core_reset_sync.first_stage*

check_sim_cases:
	@mkdir -p $(SIM_CASES_DIR)/inputs
	@python3 tests/sim_cases.py length $(SCAN_REPORT) $(SHORT_REPORT) 3 -1
	@$(call sim_case,chain_short,check_scan_shift,$(SIM_NETLIST),$(SCAN_BENCH),--chains $(SHORT_REPORT),,chain 3: first wrong)
	@python3 tests/sim_cases.py swap $(SIM_NETLIST) $(SCAN_REPORT) $(CROSSED_NETLIST) 1:500 4:1500
	@$(call sim_case,chains_crossed,check_scan_shift,$(CROSSED_NETLIST),$(SCAN_BENCH),--chains $(SCAN_REPORT),,chain 1: first wrong)
	@$(call sim_case,core_reset_held,check_reset_state,$(SIM_NETLIST),$(RESET_BENCH),,+hold_reset=core,seg_ready stays low)
	@python3 tests/sim_cases.py cut $(SIM_NETLIST) $(CUT_NETLIST) 'u_clock_reset.u_core_reset_sync.first_stage*' D
	@$(call sim_case,core_reset_cut,check_reset_state,$(CUT_NETLIST),$(RESET_BENCH),,,seg_ready is unknown)
	@python3 tests/sim_cases.py tie $(SIM_NETLIST) $(TIED_NETLIST) '$(TIED_FLOP)' D 0
	@chain=$$(python3 tests/sim_cases.py chain $(SCAN_REPORT) '$(TIED_FLOP)') || { echo "$$chain"; exit 1; }; \
	  $(call sim_case,core_reset_tied,check_scan_capture,$(TIED_NETLIST),$(CAPTURE_BENCH),$(CAPTURE_OPTIONS),,chain $$chain: .*u_core_reset_sync.first_stage)

.PHONY: check_scan_shift check_scan_capture check_reset_state check_sim_cases
