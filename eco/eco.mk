# RELEASE 1.1 SOURCES
# The frozen RTL and testbench stay as they are. The change of release 1.1 is a patch of each, applied to a copy,
# and a copied file is rewritten only when its content changes.
ECO_DIR = build/eco
ECO_SOURCES = $(ECO_DIR)/src
ECO_PATCHES = eco/rtl.patch eco/tb.patch
ECO_DESIGN = eco/design.json
ECO_RTL_FILES := $(shell python3 -c 'import json; print(" ".join(json.load(open("$(ECO_DESIGN)"))["files"]))')

eco_sources:
	@rm -rf $(ECO_DIR)/patching && mkdir -p $(ECO_DIR)/patching $(ECO_SOURCES)
	@cp -r rtl tb model $(ECO_DIR)/patching/
	@for patch in $(ECO_PATCHES); do \
	  patch -d $(ECO_DIR)/patching -p1 --quiet --no-backup-if-mismatch < $$patch || { echo "$$patch does not apply"; exit 1; }; \
	done
	@cd $(ECO_DIR)/patching && for file in $$(find rtl tb model -type f); do \
	  cmp -s $$file ../src/$$file || { mkdir -p ../src/$$(dirname $$file); cp $$file ../src/$$file; }; \
	done
	@rm -rf $(ECO_DIR)/patching

.PHONY: eco_sources

# RESYNTHESIS OF THE PATCHED RTL
# The sign-off pairs the ECO's netlist with this one register by register. It is not placed.
ECO_RESULTS = build/cfl_eco
$(ECO_RESULTS)/1_synth.v: eco_sources $(FUNC_SDC) tools/synth.tcl tools/tools.mk
	@mkdir -p $(ECO_RESULTS)
	@sum=$$(cat $(ECO_RTL_FILES) $(FUNC_SDC) tools/synth.tcl | md5sum); \
	if test -f $@ && test "$$(cat $(ECO_RESULTS)/1_synth.sum 2>/dev/null)" = "$$sum"; then exit 0; fi; \
	echo "synthesis of the patched RTL: $(ECO_RESULTS)/synth/synth.log"; \
	$(call synthesize,$(ECO_RESULTS)/synth,$(ECO_RTL_FILES)) && cp $(ECO_RESULTS)/synth/synth.v $@ && \
	echo "$$sum" > $(ECO_RESULTS)/1_synth.sum

eco_synth: $(ECO_RESULTS)/1_synth.v
.PHONY: eco_synth

# ECO LOGIC
# The difference between the patched and the frozen RTL, as one module on existing signals, synthesized alone.
$(ECO_RESULTS)/vertices_eco.v: eco/cfl_vertices_eco.sv eco/cfl_vertices_eco.sdc tools/synth.tcl tools/tools.mk
	@echo "synthesis of the ECO logic: $(ECO_RESULTS)/vertices_eco/synth.log"
	@$(call synthesize_module,$(ECO_RESULTS)/vertices_eco,eco/cfl_vertices_eco.sv,cfl_vertices_eco,eco/cfl_vertices_eco.sdc)
	@cp $(ECO_RESULTS)/vertices_eco/synth.v $@

# ECO STAGES
# Each stage works on the checkpoint before it, starting from release 1.0's routed database, and reruns only when
# the content of what it reads changes, as the flow's stages do.
export ECO_SCRIPTS_DIR = eco
export ECO_RESULTS_DIR = $(ECO_RESULTS)
export ECO_REPORTS_DIR = $(ECO_RESULTS)/reports
export ECO_START = $(RESULTS_DIR)/13_final.odb
export ECO_START_CHAINS = $(REPORTS_DIR)/9_scan_chains.txt
export ECO_START_CELLS = $(ECO_REPORTS_DIR)/start_cells.txt
export ECO_NETLIST = $(ECO_RESULTS)/vertices_eco.v
export ECO_LEAF_SINKS = 4
ECO_SETTINGS = ECO_LEAF_SINKS SCAN_CHAINS SCAN_FANOUT CTS_CLUSTER_SIZE HOLD_MARGIN HOLD_CELLS DONT_USE_CELLS FILL_CELLS \
  MIN_ROUTING_LAYER MIN_CLK_ROUTING_LAYER MAX_ROUTING_LAYER ROUTING_LAYER_ADJUSTMENT NUM_CORES

define eco_stage
$(ECO_RESULTS)/$(1).sum: $(3) FORCE
	@mkdir -p $(ECO_RESULTS)/logs $(ECO_REPORTS_DIR)
	@{ md5sum $(3) $(SCRIPTS_DIR)/load.tcl eco/eco_common.tcl eco/$(2).tcl $(SDC_FILE); \
	   echo '$(foreach name,$(LIBRARY_SETTINGS) $(ECO_SETTINGS),$(name)=$($(name)))'; } | md5sum > $$@.new
	@if cmp -s $$@.new $$@; then rm $$@.new; else mv $$@.new $$@; fi

$(ECO_RESULTS)/$(1).odb $(4) &: $(ECO_RESULTS)/$(1).sum
	@echo "$(2): $(ECO_RESULTS)/logs/$(1).log"
	@$(PNR) eco/$(2).tcl > $(ECO_RESULTS)/logs/$(1).log 2>&1 || { tail -n 30 $(ECO_RESULTS)/logs/$(1).log; exit 1; }
endef

$(eval $(call eco_stage,e1_logic,eco_logic,$(ECO_START) $(ECO_START_CHAINS) $(ECO_NETLIST), \
  $(ECO_REPORTS_DIR)/scan_chains.txt $(ECO_REPORTS_DIR)/eco_logic.txt $(ECO_START_CELLS)))
$(eval $(call eco_stage,e2_repair,eco_repair,$(ECO_RESULTS)/e1_logic.odb $(ECO_START_CELLS) $(ECO_REPORTS_DIR)/eco_logic.txt))

# A script on the ECO's checkpoints, with the flow's settings: make eco_script ECO_SCRIPT=FILE.
eco_script:
	@$(PNR) $(ECO_SCRIPT)
.PHONY: eco_script
$(eval $(call eco_stage,e3_route,eco_route,$(ECO_RESULTS)/e2_repair.odb $(ECO_START_CELLS), \
  $(ECO_RESULTS)/final.def $(ECO_RESULTS)/final.v))

# GDS AND VIEWS OF RELEASE 1.1
$(eval $(call gds_rules,$(ECO_RESULTS)))
ECO_VIEWS_DIR = $(ECO_RESULTS)/views
$(eval $(call view_rules,$(ECO_RESULTS)/e3_route.odb,$(ECO_VIEWS_DIR),$(ECO_RESULTS)/final.gds,eco_views))

eco_views: $(ECO_VIEWS_DIR)/cfl_ss.lib $(ECO_VIEWS_DIR)/cfl_ff.lib $(ECO_VIEWS_DIR)/cfl.gds
	@ls $(ECO_VIEWS_DIR)
.PHONY: eco_views

# EQUIVALENCE OF THE ECO
# The routed netlist of the ECO, hold buffers and all, against the patched RTL.
$(ECO_RESULTS)/final_eq.v: $(ECO_RESULTS)/e3_route.odb tools/placed_netlist.tcl
	@$(call placed_netlist,$<,$@)

eco_equivalence: $(ECO_RESULTS)/final_eq.v $(ECO_RESULTS)/1_synth.v
	@$(call equivalence_design,eco_routed,$<,$(ECO_RESULTS)/synth/stages,$(ECO_RTL_FILES))
.PHONY: eco_equivalence

# SLACK OF THE CHANGED ENDPOINTS
# Setup and hold slack at the D inputs that the ECO changed or whose clock leaf gained a sink, before and after.
eco_slack: $(ECO_RESULTS)/e3_route.odb
	@ECO_SLACK_DATABASE=$(ECO_START) ECO_SLACK_REPORT=$(ECO_REPORTS_DIR)/slack_start.txt \
	  $(PNR) eco/eco_slack.tcl > $(ECO_RESULTS)/logs/slack_start.log 2>&1 || { tail -n 20 $(ECO_RESULTS)/logs/slack_start.log; exit 1; }
	@ECO_SLACK_DATABASE=$(ECO_RESULTS)/e3_route.odb ECO_SLACK_REPORT=$(ECO_REPORTS_DIR)/slack_eco.txt \
	  $(PNR) eco/eco_slack.tcl > $(ECO_RESULTS)/logs/slack_eco.log 2>&1 || { tail -n 20 $(ECO_RESULTS)/logs/slack_eco.log; exit 1; }
	@join $(ECO_REPORTS_DIR)/slack_start.txt $(ECO_REPORTS_DIR)/slack_eco.txt | awk '\
	  { n++; ds = $$4 - $$2; dh = $$5 - $$3; if (n == 1 || ds < worst_setup) { worst_setup = ds; setup_at = $$1 } \
	    if (n == 1 || dh < worst_hold) { worst_hold = dh; hold_at = $$1 } \
	    if (n == 1 || $$4 < least_setup) least_setup = $$4; if (n == 1 || $$5 < least_hold) least_hold = $$5 } \
	  END { printf "eco_slack: %d endpoints; least setup %.1f ps, least hold %.1f ps after the ECO\n", n, least_setup, least_hold; \
	    printf "eco_slack: largest setup loss %.1f ps (%s), largest hold loss %.1f ps (%s)\n", -worst_setup, setup_at, -worst_hold, hold_at }' \
	  | tee $(ECO_REPORTS_DIR)/slack_change.txt
.PHONY: eco_slack

# PICTURES
# The whole layout of release 1.1, and the register unit's corner with the ECO's cells in red.
ECO_PICTURE = doc/eco-region.png
ECO_PICTURE_AREA = 0 0 64 44
eco_pictures: $(ECO_RESULTS)/final.def
	@mkdir -p $(ECO_REPORTS_DIR)
	@awk '/^COMPONENTS/ { on = 1; next } /^END COMPONENTS/ { on = 0 } on && $$1 == "-" { print $$2 }' $< \
	  | grep -v -x -F -f $(ECO_START_CELLS) | grep -v '^FILLER_' > $(ECO_REPORTS_DIR)/new_cells.txt
	@QT_QPA_PLATFORM=offscreen LAYOUT_DEF=$< PICTURE=$(ECO_REPORTS_DIR)/layout.png PICTURE_WIDTH=1000 \
	  $(OPENROAD) scripts/layout_picture.tcl > $(ECO_REPORTS_DIR)/layout_picture.txt 2>&1 \
	  || { tail -n 5 $(ECO_REPORTS_DIR)/layout_picture.txt; exit 1; }
	@convert $(ECO_REPORTS_DIR)/layout.png -resize 800x -colors 32 PNG8:$(PICTURE)
	@python3 scripts/eco_region.py $< $(ECO_REPORTS_DIR)/new_cells.txt $(ECO_PICTURE_AREA) 1000 $(SC_LEF) \
	  $(ADDITIONAL_LEFS) > $(ECO_REPORTS_DIR)/eco_region.mvg
	@convert mvg:$(ECO_REPORTS_DIR)/eco_region.mvg -resize 800x -colors 16 PNG8:$(ECO_PICTURE)
	@echo "eco_pictures: $(PICTURE) and $(ECO_PICTURE) from $<, $$(wc -l < $(ECO_REPORTS_DIR)/new_cells.txt) new cells"
.PHONY: eco_pictures

# The same routed netlist against the frozen RTL of release 1.0 must fail, on the ECO's changes.
eco_equivalence_case: $(ECO_RESULTS)/final_eq.v
	@$(call equivalence_design,eco_routed_case,$<,$(RESULTS_DIR)/synth/stages,$(RTL_FILES)) \
	  > $(ECO_RESULTS)/equivalence_case.txt 2>&1; status=$$?; cat $(ECO_RESULTS)/equivalence_case.txt; \
	  if test $$status -eq 1 && grep -q 'NOT-EQUIVALENT' $(ECO_RESULTS)/equivalence_case.txt; then \
	    echo "eco_equivalence: fails against release 1.0's RTL as it must"; \
	  else echo "eco_equivalence: no failing proof against release 1.0's RTL"; exit 1; fi
.PHONY: eco_equivalence_case

# DRC WINDOWS
# The windows of the sign-off's DRC grid that the ECO can have changed, within 1 um of a cell or wire that differs
# from release 1.0's routed DEF. A window outside them holds the same shapes in both GDS files.
eco_windows: $(ECO_RESULTS)/final.def
	@python3 scripts/eco_windows.py $(RESULTS_DIR)/final.def $< $(SC_LEF) $(ADDITIONAL_LEFS) \
	  | tee $(ECO_REPORTS_DIR)/eco_windows.txt
.PHONY: eco_windows
