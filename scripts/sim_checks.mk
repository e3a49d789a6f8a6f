# NETLIST SIMULATIONS
# The netlist and the chain report are not prerequisites, so a check never starts the flow. A missing file fails
# the check like a crash or a missing PASS line.
SIM_CHECKS_DIR = build/simchecks/$(PART)
SIM_NETLIST = $(FINAL_DIR)/final.v
SCAN_REPORT = $(FINAL_DIR)/reports/9_scan_chains.txt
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
# patterns with inverse read data. A spare flop is compared with its tie. A metal-only change gives its name
# list, one line a used spare with its register, as SPARE_CHANGE_MAP and its changed RTL's synthesized netlist
# as CAPTURE_REFERENCE.
CAPTURE_BENCH = tests/scan_capture_tb.sv
CAPTURE_REFERENCE = $(RESULTS_DIR)/1_synth.v
SPARE_CHANGE_MAP =
CAPTURE_OPTIONS = --chains $(SCAN_REPORT) --reference $(CAPTURE_REFERENCE) \
  $(if $(SPARE_CHANGE_MAP),--spare-map $(SPARE_CHANGE_MAP))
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

# The spare cases take the report's first spare flop that no name list uses. With its cluster's tie cells
# swapped, its tie net carries the other value, which the capture must find. With its D tied to a constant, it
# is on no tie net and in no name list, which the preparation must refuse. A part whose file sets SPARE_PITCH must
# have spares, and the other part skips these cases.
SWAPPED_TIES_NETLIST = $(SIM_CASES_DIR)/inputs/spare_ties_swapped.v
SPARE_TIED_NETLIST = $(SIM_CASES_DIR)/inputs/spare_tied_high.v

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
	@spare=$$(python3 tests/sim_cases.py spare $(SIM_NETLIST) $(SCAN_REPORT) $(SPARE_CHANGE_MAP)) \
	  || { echo "$$spare"; exit 1; }; \
	  if test -z "$$spare"; then \
	    if test -n "$(SPARE_PITCH)"; then \
	      echo "FAULT no spare flops in $(SIM_NETLIST), which part $(PART) must hold"; exit 1; \
	    fi; \
	    echo "check_scan_capture: no spare flops in this part"; exit 0; \
	  fi; \
	  chain=$$(python3 tests/sim_cases.py chain $(SCAN_REPORT) $$spare) || { echo "$$chain"; exit 1; }; \
	  python3 tests/sim_cases.py ties $(SIM_NETLIST) $(SWAPPED_TIES_NETLIST) $$(echo $$spare | cut -d _ -f 2) \
	  || exit 1; \
	  $(call sim_case,spare_ties_swapped,check_scan_capture,$(SWAPPED_TIES_NETLIST),$(CAPTURE_BENCH),$(CAPTURE_OPTIONS),,chain $$chain: spare $$spare captured); \
	  python3 tests/sim_cases.py tie $(SIM_NETLIST) $(SPARE_TIED_NETLIST) $$spare D 1 || exit 1; \
	  $(call sim_case,spare_tied_high,check_scan_capture,$(SPARE_TIED_NETLIST),$(CAPTURE_BENCH),$(CAPTURE_OPTIONS),,spare flop $$spare has D on 1.b1)

.PHONY: check_scan_shift check_scan_capture check_reset_state check_sim_cases

# VERTEX COUNT WRAP
# The register unit runs from the RTL with its clock and reset unit, and the bench drives the vertex port and
# the register port. The clock unit's buffer carries the LVT suffix and the kit models RVT cells alone, so the
# kit's buffer models are compiled under that suffix.
VERTICES_WRAP_DIR = build/vertices_wrap
VERTICES_WRAP_BENCH = tests/vertices_wrap_tb.sv
VERTICES_WRAP_RTL = rtl/cfl_pkg.sv rtl/cfl_reset_sync.sv rtl/cfl_clock_reset.sv rtl/cfl_regs.sv
VERTICES_WRAP_FAULT = tests/faults/vertices_saturate.patch

# $(call vertices_wrap,FOLDER,RTL_FOLDER)
vertices_wrap = mkdir -p $(1) && start=$$(date +%s); \
  { sed 's/_ASAP7_75t_R\b/_ASAP7_75t_L/g' $(CELL_MODELS)/asap7sc7p5t_INVBUF_RVT_*.v > $(1)/buffers.v \
    && printf '%s\n' $(abspath $(1)/buffers.v $(addprefix $(2)/,$(VERTICES_WRAP_RTL)) $(VERTICES_WRAP_BENCH)) \
       > $(1)/files.f \
    && $(call netlist_sim,$(1),$(1)/files.f,vertices_wrap_tb); } > $(1)/check_vertices_wrap.log 2>&1; \
  status=$$?; \
  grep -E '^(VERTICES|FAULT)' $(1)/check_vertices_wrap.log; \
  echo "check_vertices_wrap: $$(( $$(date +%s) - start )) s, $(1)/check_vertices_wrap.log"; \
  if test $$status -eq 0 && grep -qx 'PASS check_vertices_wrap' $(1)/check_vertices_wrap.log; then \
    echo 'PASS check_vertices_wrap'; \
  else echo 'FAIL check_vertices_wrap'; exit 1; fi

check_vertices_wrap:
	@$(call vertices_wrap,$(VERTICES_WRAP_DIR)/design,.)

# The saturating count reads 0xFFFFFFFF where the wrap gives 0.
VERTICES_WRAP_CASE = $(VERTICES_WRAP_DIR)/saturate
check_vertices_wrap_case:
	@rm -rf $(VERTICES_WRAP_CASE) && mkdir -p $(VERTICES_WRAP_CASE)/source
	@cp -r rtl $(VERTICES_WRAP_CASE)/source/
	@patch -s -p1 --fuzz=0 -d $(VERTICES_WRAP_CASE)/source < $(VERTICES_WRAP_FAULT)
	@( $(call vertices_wrap,$(VERTICES_WRAP_CASE),$(VERTICES_WRAP_CASE)/source) ) > $(VERTICES_WRAP_CASE).txt 2>&1 \
	  && { cat $(VERTICES_WRAP_CASE).txt; echo "check_vertices_wrap: passed with a saturating count"; exit 1; }; \
	  grep -E '^FAULT' $(VERTICES_WRAP_CASE).txt | head -n 4; \
	  grep -q '^FAULT VERTICES reads ffffffff, expected 00000000' $(VERTICES_WRAP_CASE).txt \
	  || { echo "check_vertices_wrap: no fault 'reads ffffffff, expected 00000000' with a saturating count"; exit 1; }; \
	  echo "check_vertices_wrap: fails with a saturating count as it must"

.PHONY: check_vertices_wrap check_vertices_wrap_case

# LOCKSTEP WITH RELEASE 1.5
# Every run of the testbench goes on the design's RTL with a trace of every port of the top at every clk_core
# edge. Release 1.5's RTL then runs without a testbench. A replay top drives its inputs from the run's trace, one
# cycle at a time, and the same trace module records its ports. The locked testbench expects ID 0x0CF10102 and
# STATUS[11], so on release 1.5 it would fail several runs and stop after 12 errors, cutting its trace short. Every
# output is compared at every edge, except STATUS[11] and ID[1:0] while the data of a read of that offset is on
# s_axi_rdata.
LOCKSTEP_DIR = build/lockstep/$(PART)
LOCKSTEP_RELEASE = ba3f4fbbd53f9893d3aca86f8fe9d46a1219c47d
LOCKSTEP_TRACE = tests/lockstep_trace.sv
LOCKSTEP_REPLAY = tests/lockstep_replay.sv
LOCKSTEP_JOBS = 4
LOCKSTEP_SECONDS = 900

# Release 1.1's commit, which the skid test below runs
LOCKSTEP_REFERENCE = f0b5efd

# Replays run four at a time, so each gets one simulator thread.
check_lockstep check_lockstep_case check_lockstep_enable_case: NETLIST_SIM_THREADS = 1

# $(call lockstep_replays,FOLDER): the replay of every run on release 1.5, each in its own folder.
lockstep_replay_folder = $(1)/release-1.5/runs/{}
lockstep_replays = xargs -P $(LOCKSTEP_JOBS) -I {} sh -c 'timeout $(LOCKSTEP_SECONDS) \
    $(call netlist_sim,$(lockstep_replay_folder),$(1)/release-1.5/files.f,cfl_lockstep_replay,\
      $$(cat $(lockstep_replay_folder)/plusargs.txt)) \
    > $(lockstep_replay_folder)/replay.txt 2>&1; echo $$? > $(lockstep_replay_folder)/replay.status' < $(1)/runs.txt

# $(call lockstep,FOLDER,DESIGN_ROOT): DESIGN_ROOT holds the rtl/ folder of the design under test.
lockstep = mkdir -p $(1) && start=$$(date +%s); \
  { python3 tests/lockstep.py prepare $(1) --release $(LOCKSTEP_RELEASE) --design-file $(DESIGN_JSON) \
      --design $(2) --defines "$(RTL_DEFINES)" --cell-models $(CELL_MODELS) --macro-models $(MACRO_MODELS) \
      --trace $(LOCKSTEP_TRACE) --replay $(LOCKSTEP_REPLAY) \
    && { $(call simulate_sources,$(1)/design,$$(cat $(1)/design/sources.txt)) > $(1)/design/bench.txt 2>&1; \
         echo $$? > $(1)/design/bench.status; \
         $(call lockstep_replays,$(1)); \
         python3 tests/lockstep.py compare $(1) --design-file $(DESIGN_JSON); }; } > $(1)/check_lockstep.log 2>&1; \
  status=$$?; \
  grep -E '^(lockstep|DIFFERENCE|RESETS|MASKED|bench|FAULT)' $(1)/check_lockstep.log; \
  echo "check_lockstep: $$(( $$(date +%s) - start )) s, $(1)/check_lockstep.log"; \
  if test $$status -eq 0 && grep -qx 'PASS check_lockstep' $(1)/check_lockstep.log; then echo 'PASS check_lockstep'; \
  else echo 'FAIL check_lockstep'; exit 1; fi

check_lockstep:
	@$(call lockstep,$(LOCKSTEP_DIR)/checkout,.)

# BAD CASES
# Each case must fail on a port difference, not on a run that broke.
# $(call lockstep_case,NAME,FAULT,WHAT,DIFFERENCE)
lockstep_case = rm -rf $(LOCKSTEP_DIR)/$(1) && mkdir -p $(LOCKSTEP_DIR)/$(1)/source \
  && cp -r rtl $(LOCKSTEP_DIR)/$(1)/source/ \
  && patch -s -p1 --fuzz=0 -d $(LOCKSTEP_DIR)/$(1)/source < $(2) || exit 1; \
  ( $(call lockstep,$(LOCKSTEP_DIR)/$(1),$(LOCKSTEP_DIR)/$(1)/source) ) > $(LOCKSTEP_DIR)/$(1).txt 2>&1 \
  && { cat $(LOCKSTEP_DIR)/$(1).txt; echo "check_lockstep: passed with $(3)"; exit 1; }; \
  grep -E '^(DIFFERENCE .*first|FAULT|MASKED|bench|lockstep:|check_lockstep:)' $(LOCKSTEP_DIR)/$(1).txt; \
  if grep -q '^FAULT' $(LOCKSTEP_DIR)/$(1).txt; then echo "check_lockstep: a run broke with $(3)"; exit 1; fi; \
  grep -Eq '^DIFFERENCE .*: first difference in cycle [0-9]+ at $(4)' $(LOCKSTEP_DIR)/$(1).txt \
  || { echo "check_lockstep: no difference at $(4) with $(3)"; exit 1; }; \
  echo "check_lockstep: fails with $(3) as it must"

# ID reads 0x0CF10106, whose bit 2 the comparison never masks.
check_lockstep_case:
	@$(call lockstep_case,id_0106,tests/faults/lockstep_id_0106.patch,ID 0x0CF10106,s_axi_rdata)

# The wrong enable lets every pending record load when any record reaches the last ingest stage, so a record that
# waits for its context is overwritten.
check_lockstep_enable_case:
	@$(call lockstep_case,wrong_enable,tests/faults/lockstep_wrong_enable.patch,a wrong clock gate enable,[a-z_]+)

.PHONY: check_lockstep check_lockstep_case check_lockstep_enable_case

# SKID REGISTER FULL
# seg_valid is held high through a full skid register, with records sent against seg_slot_ready and stretches
# of vertex back-pressure. The bench runs on release 1.1's RTL and on the design's, checks every vertex and the
# counters against the model, counts how often the skid was full behind the port register and handed over, and
# writes a trace of every port at every clk_core edge. Both runs must pass and the traces must be equal.
# Release 1.1's RTL takes the reset-entry repair of release 1.7 first, as its commit's diff of the files below,
# because the repair moves every port by an edge after a reset by design.
SKID_FULL_DIR = build/skid
RESET_ENTRY_REPAIR = 6ac9205f1b08a11b35e2842c9b546e0d7888a9d6
RESET_ENTRY_FILES = rtl/cfl_reset_sync.sv rtl/cfl_clock_reset.sv rtl/cfl.sv rtl/cfl_ingest.sv rtl/cfl_ring.sv \
  rtl/cfl_regs.sv
SKID_FULL_BENCH = tests/skid_full_tb.sv
SKID_FULL_SECONDS = 120

# $(call skid_full_files,FOLDER,DESIGN_JSON,DESIGN_ROOT): the file list of one run.
skid_full_files = python3 -c 'import json, os, sys; \
  files = [os.path.join(sys.argv[2], path) for path in json.load(open(sys.argv[1]))["files"]] + sys.argv[3:]; \
  print("\n".join(os.path.abspath(path) for path in files))' \
  $(2) $(3) $(MACRO_MODELS) $(1)/../cells.v model/cfl_model.sv $(SKID_FULL_BENCH) > $(1)/files.f

# $(call skid_full,FOLDER,DESIGN_ROOT): DESIGN_ROOT holds the rtl/ folder of the design under test.
skid_full = mkdir -p $(1) && start=$$(date +%s); \
  { rm -rf $(1)/release-1.1 $(1)/release-1.2 && mkdir -p $(1)/release-1.1/source $(1)/release-1.2 \
    && git archive $(LOCKSTEP_REFERENCE) rtl | tar -x -C $(1)/release-1.1/source \
    && git diff $(RESET_ENTRY_REPAIR)^ $(RESET_ENTRY_REPAIR) -- $(RESET_ENTRY_FILES) \
       | patch -s -p1 --fuzz=0 -d $(1)/release-1.1/source \
    && git show $(LOCKSTEP_REFERENCE):design.json > $(1)/release-1.1/design.json \
    && sed 's/_ASAP7_75t_R\b/_ASAP7_75t_L/g' $(CELL_MODELS)/asap7sc7p5t_*_RVT_*.v > $(1)/cells.v \
    && $(call skid_full_files,$(1)/release-1.1,$(1)/release-1.1/design.json,$(1)/release-1.1/source) \
    && $(call skid_full_files,$(1)/release-1.2,design.json,$(2)) \
    && { for side in release-1.1 release-1.2; do \
         { timeout $(SKID_FULL_SECONDS) \
             $(call netlist_sim,$(1)/$$side,$(1)/$$side/files.f,skid_full_tb,+trace=$(abspath $(1)/$$side/trace.txt)) \
             > $(1)/$$side/bench.txt 2>&1; \
           echo $$? > $(1)/$$side/bench.status; } & \
       done; \
       wait; \
       verdict=0; broken=0; \
       for side in release-1.1 release-1.2; do \
         sed -n 's/^\(SKID\|CHECK\|FAULT\)/'$$side': \1/p' $(1)/$$side/bench.txt; \
         if ! grep -qx 0 $(1)/$$side/bench.status || ! tail -n 1 $(1)/$$side/trace.txt | grep -q '^end '; then \
           echo "FAULT $$side: the run broke (status $$(cat $(1)/$$side/bench.status), $(1)/$$side/bench.txt)"; \
           verdict=1; broken=1; \
         elif ! grep -qx 'SKID run passed' $(1)/$$side/bench.txt; then verdict=1; fi; \
       done; \
       first=$(1)/release-1.1/trace.txt; second=$(1)/release-1.2/trace.txt; \
       line=$$(cmp $$first $$second 2>&1 | sed -n 's/.* line \([0-9]*\)$$/\1/p'); \
       if test $$broken -ne 0; then \
         echo "skid_full: traces not compared"; \
       elif cmp -s $$first $$second; then \
         echo "skid_full: $$(( $$(wc -l < $$first) - 2 )) cycles equal at every port"; \
       elif test -n "$$line"; then \
         port=$$(awk -v line=$$line 'FNR == 1 && NR == 1 { count = split($$0, names, " ") } \
           FNR == line && NR == FNR { split($$0, old, " ") } \
           FNR == line && NR != FNR { split($$0, new, " "); \
             for (i = 2; i <= count; i++) if (old[i] != new[i]) { \
               print names[i] ": release 1.1 " old[i] ", release 1.2 " new[i]; exit } }' $$first $$second); \
         cycle=$$(sed -n "$${line}p" $$first | cut -d ' ' -f 1); \
         echo "DIFFERENCE first difference in cycle $$cycle at $$port"; verdict=1; \
       else echo "FAULT the traces cannot be compared: $$(cmp $$first $$second 2>&1)"; verdict=1; fi; \
       test $$verdict -eq 0; }; } > $(1)/check_skid_full.log 2>&1; \
  status=$$?; \
  grep -E '^(release-1\.2: SKID [0-9]|release-1\.[12]: (CHECK|FAULT|SKID run)|skid_full|DIFFERENCE|FAULT)' \
    $(1)/check_skid_full.log; \
  echo "check_skid_full: $$(( $$(date +%s) - start )) s, $(1)/check_skid_full.log"; \
  if test $$status -eq 0; then echo 'PASS check_skid_full'; else echo 'FAIL check_skid_full'; exit 1; fi

check_skid_full:
	@$(call skid_full,$(SKID_FULL_DIR)/design,.)

# The case must fail on a port difference or a check, not on a run that broke. Its gate opens whenever the port
# register holds a record, so a record that waits in the full skid is overwritten by the one behind it.
SKID_FULL_FAULT = tests/faults/skid_gate_enable.patch
SKID_FULL_CASE = $(SKID_FULL_DIR)/gate_enable
check_skid_full_case:
	@rm -rf $(SKID_FULL_CASE) && mkdir -p $(SKID_FULL_CASE)/source
	@cp -r rtl $(SKID_FULL_CASE)/source/
	@patch -s -p1 --fuzz=0 -d $(SKID_FULL_CASE)/source < $(SKID_FULL_FAULT)
	@( $(call skid_full,$(SKID_FULL_CASE),$(SKID_FULL_CASE)/source) ) > $(SKID_FULL_CASE).txt 2>&1 \
	  && { cat $(SKID_FULL_CASE).txt; \
	       echo "check_skid_full: passed with the skid gate open while the skid is full"; exit 1; }; \
	  grep -E '^(DIFFERENCE|FAULT|release-1\.[12]: (CHECK|FAULT|SKID run)|check_skid_full:)' $(SKID_FULL_CASE).txt; \
	  if grep -Eq '^(FAULT|release-1\.[12]: FAULT)' $(SKID_FULL_CASE).txt; then \
	    echo "check_skid_full: a run broke with the skid gate open while the skid is full"; exit 1; fi; \
	  grep -Eq '^(DIFFERENCE first difference|release-1\.2: CHECK)' $(SKID_FULL_CASE).txt \
	  || { echo "check_skid_full: no port difference or failed check with the skid gate open while the skid is full"; \
	       exit 1; }; \
	  echo "check_skid_full: fails with the skid gate open while the skid is full as it must"

.PHONY: check_skid_full check_skid_full_case
