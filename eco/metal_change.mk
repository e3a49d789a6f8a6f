# METAL-ONLY CHANGES
# make PART=cfl8 metal_change CHANGE=NAME applies the change in eco/NAME to the part's routed database, in a
# scratch copy of the checkout, and make metal_change_signoff judges it there. The checkout's RTL, testbench,
# model and build stay those of the base.
CHANGE =
CHANGE_DIR = eco/$(CHANGE)
CHANGE_COPY = build/$(PART)_change/copy
CHANGE_PATCHES = $(wildcard $(addprefix $(CHANGE_DIR)/,rtl.patch tb.patch model.patch))
CHANGE_CONFIG = $(CHANGE_DIR)/$(PART)_$(CHANGE).toml
CHANGE_BASE = $(RESULTS_DIR)

# The change's folder in the copy, relative to the copy's root as its sign-off configuration names it, and from
# here.
CHANGE_RESULTS = build/$(PART)_$(CHANGE)
CHANGE_FOLDER = $(CHANGE_COPY)/$(CHANGE_RESULTS)

change_given:
	@test -n "$(CHANGE)" || { echo "metal_change: give CHANGE, the name of a folder in eco/"; exit 1; }
	@test -f $(CHANGE_DIR)/patch.tcl || { echo "metal_change: no gate-level patch $(CHANGE_DIR)/patch.tcl"; exit 1; }
	@test -f $(CHANGE_CONFIG) || { echo "metal_change: no sign-off configuration $(CHANGE_CONFIG)"; exit 1; }

# SCRATCH COPY
# The copy takes the checkout as it stands, without its build folder and history, and gets a build folder of its
# own. The patches must apply exactly.
change_copy: change_given
	@test -f $(CHANGE_BASE)/13_final.odb && test -f $(CHANGE_BASE)/final.def \
	  || { echo "metal_change: no routed database of the base in $(CHANGE_BASE)"; exit 1; }
	@grep -q -m 1 ' spare_' $(CHANGE_BASE)/final.def || { echo "metal_change: the base in $(CHANGE_BASE) has no spare cells"; exit 1; }
	@test -n "$(CHANGE_COPY)" && test "$(abspath $(CHANGE_COPY))" != "$(abspath .)" \
	  || { echo "metal_change: CHANGE_COPY must be a folder of its own"; exit 1; }
	@echo "metal_change: copy of the checkout in $(CHANGE_COPY)"
	@rm -rf $(CHANGE_COPY)
	@mkdir -p $(CHANGE_COPY)/build
	@rsync -a --exclude /build --exclude /.git ./ $(CHANGE_COPY)/
	@for patch in $(CHANGE_PATCHES); do \
	  echo "metal_change: $$patch"; \
	  patch -d $(CHANGE_COPY) -p1 --fuzz=0 --no-backup-if-mismatch --quiet < $$patch || { echo "$$patch does not apply"; exit 1; }; \
	done
	@cp $(CHANGE_CONFIG) $(CHANGE_COPY)/signoff/

# SYNTHESIS OF THE PATCHED RTL
# The copy's own synthesis rule writes build/PART/1_synth.v there, which the sign-off pairs with the change's
# netlist. It is not placed.
change_synth: change_copy
	@$(MAKE) -C $(CHANGE_COPY) --no-print-directory PART=$(PART) synth

# THE CHANGE ON THE BASE
# The base's routed database and its DEF are the change's start. The stage runs in the copy, on the change's
# gate-level patch, and holds the spare flops that it takes to the change's name list. CHANGE_KEEP_COPY=1 runs it
# again in the copy as it is.
CHANGE_PREPARE = $(if $(CHANGE_KEEP_COPY),change_given,change_synth)

ifneq ($(CHANGE),)
$(CHANGE_FOLDER)/final.def: $(CHANGE_PREPARE)
	@mkdir -p $(CHANGE_FOLDER)/reports
	@cp $(CHANGE_BASE)/13_final.odb $(CHANGE_FOLDER)/start.odb
	@cp $(CHANGE_BASE)/final.def $(CHANGE_FOLDER)/start.def
	@cp $(CHANGE_BASE)/reports/9_scan_chains.txt $(CHANGE_FOLDER)/reports/
	@cp $(CHANGE_DIR)/patch.tcl $(wildcard $(CHANGE_DIR)/spares.txt) $(CHANGE_COPY)/$(CHANGE_DIR)/
	@cp flow/metal_change.tcl $(CHANGE_COPY)/flow/
	@echo "metal change: $(CHANGE_FOLDER)/metal_change.log"
	@cd $(CHANGE_COPY) && CHANGE_START=$(CHANGE_RESULTS)/start.odb CHANGE_PATCH=$(CHANGE_DIR)/patch.tcl \
	  CHANGE_NAMES=$(CHANGE_DIR)/spares.txt CHANGE_RESULTS=$(CHANGE_RESULTS) CHANGE_REPORTS=$(CHANGE_RESULTS)/reports \
	  $(PNR) flow/metal_change.tcl > $(CHANGE_RESULTS)/metal_change.log 2>&1 \
	  || { tail -n 30 $(CHANGE_RESULTS)/metal_change.log; exit 1; }
	@sed -n 's/^CHANGE //p' $(CHANGE_FOLDER)/metal_change.log

# The GDS by the flow's rule, once the stage has written the DEF.
$(eval $(call gds_rules,$(CHANGE_FOLDER)))
$(CHANGE_FOLDER)/klayout/klayout.lyt: | $(CHANGE_FOLDER)/final.def
endif

metal_change: change_given $(CHANGE_FOLDER)/final.gds
	@ls $(CHANGE_FOLDER)

# The stage must refuse a patch that moves a cell, here one filler by one site, after routing.
change_case: change_given
	@mkdir -p $(CHANGE_FOLDER)_case/reports
	@{ cat $(CHANGE_DIR)/patch.tcl; \
	  echo 'set filler [lindex [lsearch -all -inline -glob [lmap inst [$$block getInsts] { $$inst getName }] FILLER*] 0]'; \
	  echo 'lassign [[$$block findInst $$filler] getLocation] x y'; \
	  echo '[$$block findInst $$filler] setLocation [expr {$$x + 54}] $$y'; } \
	  > $(CHANGE_FOLDER)_case/patch.tcl
	@cd $(CHANGE_COPY) && CHANGE_START=$(CHANGE_RESULTS)/start.odb CHANGE_PATCH=$(CHANGE_RESULTS)_case/patch.tcl \
	  CHANGE_NAMES=$(CHANGE_DIR)/spares.txt CHANGE_RESULTS=$(CHANGE_RESULTS)_case CHANGE_REPORTS=$(CHANGE_RESULTS)_case/reports \
	  $(PNR) flow/metal_change.tcl > $(CHANGE_RESULTS)_case/metal_change.log 2>&1 \
	  && { echo "metal_change: a moved filler passed"; exit 1; }; \
	  grep -q 'cells that differ from the base: 1; FILLER.* from ' $(CHANGE_RESULTS)_case/metal_change.log \
	    || { tail -n 5 $(CHANGE_RESULTS)_case/metal_change.log; echo "metal_change: no fault on the moved filler"; exit 1; }; \
	  echo "metal_change: fails on a moved filler as it must"

# PROJECT CHECKS OF THE CHANGE
# The spare check and the netlist simulations of the copy, on the change's layout and netlist. The chains are the
# base's. The spare check takes every spare that the stage used, and the capture the name list, which pairs each
# used spare flop with its register of the changed RTL's netlist.
CHANGE_CHECKS = check_spares check_scan_shift check_scan_capture check_reset_state

metal_change_checks: change_given
	@failed=0; \
	for check in $(CHANGE_CHECKS); do \
	  map=$(CHANGE_DIR)/spares.txt; \
	  test $$check = check_spares && map=$(CHANGE_RESULTS)/reports/spares_used.txt; \
	  $(MAKE) -C $(CHANGE_COPY) --no-print-directory PART=$(PART) LAYOUT_DEF=$(CHANGE_RESULTS)/final.def \
	    SIM_NETLIST=$(CHANGE_RESULTS)/final.v SCAN_REPORT=$(CHANGE_RESULTS)/reports/9_scan_chains.txt \
	    CAPTURE_REFERENCE=build/$(PART)/1_synth.v SPARE_CHANGE_MAP=$$map \
	    CHECK_REPORTS_DIR=$(CHANGE_RESULTS)/reports SIM_CHECKS_DIR=build/simchecks/$(PART)_$(CHANGE) $$check \
	    || failed=$$((failed + 1)); \
	done; \
	echo "metal_change_checks: $$failed of $(words $(CHANGE_CHECKS)) checks failed"; \
	test $$failed -eq 0

# SIGN-OFF OF THE CHANGE
# Its own configuration, in the copy. The copy's testbench is the patched one, so lock fails there.
metal_change_signoff: change_given
	cd $(CHANGE_COPY) && $(SIGNOFF) run signoff/$(notdir $(CHANGE_CONFIG)) -j $(SIGNOFF_WHOLE_CORES) \
	  --out build/signoff/$(PART)_$(CHANGE) $(SIGNOFF_FLAGS)

.PHONY: change_given change_copy change_synth metal_change change_case metal_change_checks metal_change_signoff
