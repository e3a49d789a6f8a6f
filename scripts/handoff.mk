# HAND-OFF REPORTS
# Timing at SS and FF in both modes and static drop of each speed grade, and Vt mix of the routed design, written
# to the part's hand-off folder from the last sign-off run of each grade. The inputs are not prerequisites, so the
# target never starts the flow or the sign-off, and a missing one fails it.
HANDOFF_DIR = $(HANDOFF_VIEW_DIR)
HANDOFF_NETLIST = $(FINAL_DIR)/final.v
# Each grade as name, sign-off configuration and period of clk_core in ps.
HANDOFF_GRADES_cfl = 1g:cfl_1g:$(CORE_PERIOD) 850:cfl:$(SLOW_GRADE_PERIOD)
HANDOFF_GRADES_cfl8 = 850:cfl8:$(CORE_PERIOD)
HANDOFF_GRADES = $(HANDOFF_GRADES_$(PART))
HANDOFF_GRADE = $(firstword $(subst :, ,$(firstword $(HANDOFF_GRADES))))
HANDOFF_WORK = build/handoff_reports/$(PART)/$(HANDOFF_GRADE)
SIGNOFF_RUN = build/signoff/$(basename $(notdir $(SIGNOFF_CONFIG)))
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
	@for grade in $(HANDOFF_GRADES); do \
	  set -- $$(echo $$grade | tr : ' '); \
	  $(MAKE) --no-print-directory handoff_grade_reports HANDOFF_GRADE=$$1 SIGNOFF_RUN=build/signoff/$$2 \
	    CORE_PERIOD=$$3 || exit 1; \
	done

handoff_grade_reports:
	@for input in $(HANDOFF_NETLIST) $(SIGNOFF_REPORT) $(HANDOFF_SPEF_DIR)/SS.spef $(HANDOFF_SPEF_DIR)/FF.spef \
	  $(IR_DIR)/VDD.log $(IR_DIR)/VSS.log $(VT_MIX_REPORT) $(FUNC_SDC) $(SHIFT_SDC); do \
	  test -f $$input || { echo "handoff_reports: no $$input"; exit 1; }; done
	@mkdir -p $(HANDOFF_WORK)
	@rm -f $(HANDOFF_SECTIONS)
	@start=$$(date +%s); $(MAKE) --no-print-directory -j 4 $(HANDOFF_SECTIONS) \
	  && echo "handoff_reports: timing took $$(( $$(date +%s) - start )) s"
	@HANDOFF_DIR=$(HANDOFF_DIR) HANDOFF_WORK=$(HANDOFF_WORK) HANDOFF_GRADE=$(HANDOFF_GRADE) SIGNOFF_REPORT=$(SIGNOFF_REPORT) IR_DIR=$(IR_DIR) \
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

.PHONY: handoff_reports handoff_grade_reports

# PIN TABLE
# The integration notes' table of every pin of the eight-context part, written from its committed LEF.
PIN_TABLE = doc/cfl8-pins.rst
pin_table:
	@python3 scripts/pin_table.py handoff/cfl8/cfl.lef "Pins of the eight-context part" > $(PIN_TABLE)
	@echo "pin_table: $(PIN_TABLE) from handoff/cfl8/cfl.lef"

.PHONY: pin_table
