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
synthesize = mkdir -p $(1) && SYNTH_TOP=$(DESIGN_NAME) SYNTH_OUT=$(1) SYNTH_FILES="$(2)" \
  SYNTH_SDC=$(FUNC_SDC) SYNTH_LIBERTY="$(SYNTH_LIBERTY)" SYNTH_THREADS=$(SYNTH_THREADS) TMPDIR=/tmp \
  $(SYNTH) $(SYNTH_SCRIPT) > $(1)/synth.log 2>&1 || { tail -n 30 $(1)/synth.log; exit 1; }

# EQUIVALENCE
# $(call equivalence,NAME,NETLIST,STAGES): proves NETLIST equal to the RTL in build/eqcheck/NAME.
EQCHECK_WALL_S = 1200
equivalence = EQCHECK_TOP=$(DESIGN_NAME) EQCHECK_LIBERTY="$(SYNTH_LIBERTY)" EQCHECK_SOURCES="$(RTL_FILES)" \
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
simulate = SIM="$(SIM)" BENCH_SOURCES="$(RTL_FILES) $(MACRO_MODELS)" python3 tools/bench.py $(1)

# $(call netlist_sim,FOLDER,FILE_LIST,TOP,PLUSARGS): a netlist in four states from X, without timing.
NETLIST_SIM_THREADS = 4
netlist_sim = $(SIM) sim -nospecify --threads $(NETLIST_SIM_THREADS) --seed 1 --cache $(1)/cache -f $(2) \
  --top $(3) $(4)
