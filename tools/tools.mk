# TOOL COMMANDS
SYNTH = gatesyn
PNR = laypnr -no_init -no_splash -exit
SIM = poppy
EQCHECK = eqcheck
SIGNOFF = signoff

# Every command that the build and its checks call.
tools_present:
	@for command in $(firstword $(SYNTH)) $(firstword $(PNR)) $(SIM) $(EQCHECK) $(SIGNOFF) openroad; do \
	  command -v $$command > /dev/null || { echo "$$command is not installed"; exit 1; }; \
	done
.PHONY: tools_present

# LIBERTY
# The first file sets the units (ps and fF). Flops and clock gates come from the LVT SEQ library alone, and
# combinational cells from LVT and SLVT. The SRAMs' typical views come last, because they are in ns.
ASAP7_LIB_DIR = $(FLOW_HOME)/platforms/asap7/lib/NLDM
SYNTH_LIBERTY = $(foreach vt,LVT SLVT,$(ASAP7_LIB_DIR)/asap7sc7p5t_INVBUF_$(vt)_SS_nldm_220122.lib.gz \
                  $(ASAP7_LIB_DIR)/asap7sc7p5t_SIMPLE_$(vt)_SS_nldm_211120.lib.gz \
                  $(ASAP7_LIB_DIR)/asap7sc7p5t_AO_$(vt)_SS_nldm_211120.lib.gz \
                  $(ASAP7_LIB_DIR)/asap7sc7p5t_OA_$(vt)_SS_nldm_211120.lib.gz) \
                $(ASAP7_LIB_DIR)/asap7sc7p5t_SEQ_LVT_SS_nldm_220123.lib \
                $(ASAP7_LIB_DIR)/fakeram7_64x256.lib \
                $(ASAP7_LIB_DIR)/fakeram_256x64.lib

# SYNTHESIS
# $(call synthesize,FOLDER,SOURCES): writes FOLDER/synth.v, its reports and the stages that guide the
# equivalence check.
SYNTH_THREADS = 8
SYNTH_SCRIPT = tools/synth.tcl
synthesize = mkdir -p $(1) && SYNTH_TOP=$(DESIGN_NAME) SYNTH_OUT=$(1) SYNTH_FILES="$(2)" SYNTH_DEFINES="$(RTL_DEFINES)" \
  SYNTH_SDC=$(FUNC_SDC) SYNTH_LIBERTY="$(SYNTH_LIBERTY)" SYNTH_THREADS=$(SYNTH_THREADS) TMPDIR=/tmp \
  $(SYNTH) $(SYNTH_SCRIPT) > $(1)/synth.log 2>&1 || { tail -n 30 $(1)/synth.log; exit 1; }

# EQUIVALENCE
# $(call equivalence,NAME,NETLIST,STAGES): proves NETLIST equal to the RTL in build/eqcheck/NAME.
EQCHECK_WALL_S = 1200
equivalence = EQCHECK_TOP=$(DESIGN_NAME) EQCHECK_LIBERTY="$(SYNTH_LIBERTY)" EQCHECK_SOURCES="$(RTL_FILES)" \
  EQCHECK_DEFINES="$(RTL_DEFINES)" \
  EQCHECK_THREADS=$(SYNTH_THREADS) EQCHECK_WALL_S=$(EQCHECK_WALL_S) SYNTH="$(SYNTH)" EQCHECK="$(EQCHECK)" \
  tools/eqcheck.sh $(1) $(2) $(3)

# PLACED NETLIST
# $(call placed_netlist,DATABASE,NETLIST)
placed_netlist = PLACED_DATABASE=$(1) PLACED_NETLIST=$(2) \
  $(PNR) tools/placed_netlist.tcl > $(2).log 2>&1 || { tail -n 30 $(2).log; exit 1; }

# PLACED DESIGN CHECK
# $(call flow_check,DATABASE,SDC,RECORD): fails on what the run record of the check reports.
flow_check = CHECK_DATABASE=$(1) CHECK_SDC=$(2) \
  laypnr --run-record $(3) --no-guess -no_init -no_splash -exit tools/flow_check.tcl > $(3:.json=.log) 2>&1 \
  || { grep -h 'ERROR\|fail' $(3:.json=.log) | tail -n 20; exit 1; }

# SIMULATION
# $(call simulate,FOLDER): every run of the testbench, each in FOLDER/RUN.log.
simulate = SIM="$(SIM)" BENCH_DESIGN=$(DESIGN_JSON) BENCH_SOURCES="$(RTL_FILES) $(MACRO_MODELS)" python3 tools/bench.py $(1)
# $(call simulate_sources,FOLDER,SOURCES): the same on other design sources.
simulate_sources = SIM="$(SIM)" BENCH_DESIGN=$(DESIGN_JSON) BENCH_SOURCES="$(2)" python3 tools/bench.py $(1)

# $(call netlist_sim,FOLDER,FILE_LIST,TOP,PLUSARGS): a netlist in four states from X, without timing.
NETLIST_SIM_THREADS = 4
netlist_sim = $(SIM) sim -nospecify --threads $(NETLIST_SIM_THREADS) --seed 1 --cache $(1)/cache -f $(2) \
  --top $(3) $(4)

# SURVIVING MUTANT
# The mutants check leaves one survivor: bit 0 of size_after held at 1 in 'size_after > 2'd1' of the repair
# unit. mutant_proof proves that the mutated module equals the original. mutant_proof_case holds bit 1 at 0
# instead, which keeps a closed contour's repeated start point and counts a closure error, so its proof must end
# as not equivalent.
MUTANT_PROOF_DIR = build/mutant_proof
MUTANT_FILE = rtl/cfl_repair.sv
MUTANT_LINE = 248
MUTANT_ORIGINAL = size_after > 2'd1
MUTANT_THREADS = 4
mutant_proof_env = SYNTH="$(SYNTH)" EQCHECK="$(EQCHECK)" MUTANT_LIBERTY="$(SYNTH_LIBERTY)" \
  MUTANT_SOURCES="rtl/cfl_pkg.sv rtl/cfl_clock_gate.sv" MUTANT_PERIOD_PS=1176 MUTANT_THREADS=$(MUTANT_THREADS) MUTANT_WALL_S=1200

mutant_proof:
	@$(mutant_proof_env) tools/mutant_proof.sh $(MUTANT_PROOF_DIR) size_after_bit0_high $(MUTANT_FILE) \
	  $(MUTANT_LINE) "$(MUTANT_ORIGINAL)" "{size_after[1], 1'b1} > 2'd1"

mutant_proof_case:
	@mkdir -p $(MUTANT_PROOF_DIR)
	@$(mutant_proof_env) tools/mutant_proof.sh $(MUTANT_PROOF_DIR) size_after_bit1_low $(MUTANT_FILE) \
	  $(MUTANT_LINE) "$(MUTANT_ORIGINAL)" "{1'b0, size_after[0]} > 2'd1" > $(MUTANT_PROOF_DIR)/case.txt 2>&1; \
	  status=$$?; cat $(MUTANT_PROOF_DIR)/case.txt; \
	  if test $$status -eq 1 && grep -q 'against the original text: exit 1 ' $(MUTANT_PROOF_DIR)/case.txt; then \
	    echo "mutant_proof: fails on bit 1 of size_after held at 0 as it must"; \
	  else echo "mutant_proof: no failing proof on bit 1 of size_after held at 0"; exit 1; fi

.PHONY: mutant_proof mutant_proof_case
