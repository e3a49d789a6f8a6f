# HAND-OFF REPORTS
# Timing at SS and FF in both modes, static drop and Vt mix of the routed design, written to handoff/ from the last
# sign-off run. The inputs are not prerequisites, so the target never starts the flow or the sign-off, and a
# missing one fails it.
HANDOFF_DIR = handoff
HANDOFF_WORK = build/handoff_reports
HANDOFF_NETLIST = $(RESULTS_DIR)/final.v
SIGNOFF_RUN = build/signoff/cfl
SIGNOFF_REPORT = $(SIGNOFF_RUN)/report.json
HANDOFF_SPEF_DIR = $(SIGNOFF_RUN)/parasitics
IR_DIR = $(SIGNOFF_RUN)/ir
VT_MIX_REPORT = $(REPORTS_DIR)/vt_mix.txt
SHIFT_SDC = constraints/cfl_shift.sdc

handoff_libraries_SS = $(LIB_FILES)
handoff_libraries_FF = $(FAST_LIB_FILES)
handoff_sdc_func = $(FUNC_SDC)
handoff_sdc_shift = $(SHIFT_SDC)
HANDOFF_SECTIONS = $(foreach corner,SS FF,$(foreach mode,func shift,$(HANDOFF_WORK)/timing_$(corner)_$(mode).tcl))

handoff_reports:
	@for input in $(HANDOFF_NETLIST) $(SIGNOFF_REPORT) $(HANDOFF_SPEF_DIR)/SS.spef $(HANDOFF_SPEF_DIR)/FF.spef \
	  $(IR_DIR)/VDD.log $(IR_DIR)/VSS.log $(VT_MIX_REPORT) $(FUNC_SDC) $(SHIFT_SDC); do \
	  test -f $$input || { echo "handoff_reports: no $$input"; exit 1; }; done
	@mkdir -p $(HANDOFF_WORK)
	@rm -f $(HANDOFF_SECTIONS)
	@start=$$(date +%s); $(MAKE) --no-print-directory -j 4 $(HANDOFF_SECTIONS) \
	  && echo "handoff_reports: timing took $$(( $$(date +%s) - start )) s"
	@HANDOFF_DIR=$(HANDOFF_DIR) HANDOFF_WORK=$(HANDOFF_WORK) SIGNOFF_REPORT=$(SIGNOFF_REPORT) IR_DIR=$(IR_DIR) \
	  VT_MIX_REPORT=$(VT_MIX_REPORT) tclsh scripts/handoff_reports.tcl

# One session for each corner and mode, because a derived clock mixes the corners when several are loaded.
$(HANDOFF_WORK)/timing_%.tcl: FORCE
	@HANDOFF_CORNER=$(word 1,$(subst _, ,$*)) HANDOFF_MODE=$(word 2,$(subst _, ,$*)) \
	  HANDOFF_LIB_FILES="$(handoff_libraries_$(word 1,$(subst _, ,$*)))" \
	  HANDOFF_SDC=$(handoff_sdc_$(word 2,$(subst _, ,$*))) HANDOFF_NETLIST=$(HANDOFF_NETLIST) \
	  HANDOFF_SPEF=$(HANDOFF_SPEF_DIR)/$(word 1,$(subst _, ,$*)).spef HANDOFF_SECTION=$@ \
	  $(OPENROAD) -threads 1 scripts/handoff_timing.tcl > $(HANDOFF_WORK)/timing_$*.log 2>&1 \
	  || { tail -n 20 $(HANDOFF_WORK)/timing_$*.log; exit 1; }
	@echo "timing at $(word 1,$(subst _, ,$*)) in mode $(word 2,$(subst _, ,$*)): $(HANDOFF_WORK)/timing_$*.log"

.PHONY: handoff_reports
