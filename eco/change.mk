# RELEASE 1.5 BASES
# Each part's change starts from its release 1.5 routed database. Make builds it from that release's own commit,
# in a folder of its own, with that commit's sources and scripts, so that no later edit of rtl/ or the flow can
# move it. The six-context part of release 1.5 is release 1.3's layout. A base is built once, and its GDS,
# netlist and SPEF must equal release 1.5's by their sums. The archive needs a clone with history.
BASE_COMMIT = ba3f4fbbd53f9893d3aca86f8fe9d46a1219c47d
BASE_DIR = build/base
BASE_SOURCE = $(BASE_DIR)/source
BASE_RESULTS = $(BASE_SOURCE)/build/$(PART)
BASE_SUMS = eco/base_$(PART).sha256

$(BASE_SOURCE)/Makefile:
	@rm -rf $(BASE_SOURCE) && mkdir -p $(BASE_SOURCE)/build
	@git archive $(BASE_COMMIT) | tar -x -C $(BASE_SOURCE) \
	  || { rm -rf $(BASE_SOURCE); echo "base: no commit $(BASE_COMMIT) in this clone"; exit 1; }

# The base's make runs with a clean environment, so that no setting of this checkout reaches it.
$(BASE_RESULTS)/13_final.odb $(BASE_RESULTS)/final.def $(BASE_RESULTS)/reports/9_scan_chains.txt &: | $(BASE_SOURCE)/Makefile
	@echo "base: release 1.5's $(PART) in $(BASE_SOURCE), $(BASE_DIR)/$(PART).log"
	@cd $(BASE_SOURCE) && env -i PATH="$$PATH" HOME="$$HOME" TMPDIR=/tmp FLOW_HOME="$(FLOW_HOME)" PDK_ROOT="$(PDK_ROOT)" \
	  make --no-print-directory PART=$(PART) views > $(CURDIR)/$(BASE_DIR)/$(PART).log 2>&1 \
	  || { tail -n 30 $(CURDIR)/$(BASE_DIR)/$(PART).log; exit 1; }
	@$(MAKE) --no-print-directory check_base

check_base:
	@cd $(BASE_RESULTS)/views && sha256sum --strict --quiet -c $(CURDIR)/$(BASE_SUMS) \
	  || { echo "check_base: release 1.5's $(PART) rebuilt with other sums"; exit 1; }
	@echo "check_base: the GDS, netlist and SPEF of $(BASE_RESULTS) equal release 1.5's"

base: $(BASE_RESULTS)/13_final.odb
	@$(MAKE) --no-print-directory check_base

.PHONY: check_base base

# THE CHANGE
# A gate-level patch of the base's routed database for each part: the eight-context part takes spare cells alone
# (flow/metal_change.tcl, with the spare flops that the patch takes named in CHANGE_NAMES), the six-context part,
# which has no spares, new cells in free sites (flow/eco_change.tcl). The RTL, testbench and model patches of the
# change against release 1.5 are in the same folder. The stage reruns when the content of what it reads changes.
CHANGE_DIR = eco/$(CHANGE)
CHANGE_RESULTS = build/$(PART)_$(CHANGE)
CHANGE_REPORTS = $(CHANGE_RESULTS)/reports
CHANGE_PATCH = $(CHANGE_DIR)/$(PART).tcl
CHANGE_NAMES = $(CHANGE_DIR)/$(PART)_spares.txt
CHANGE_STAGE = $(if $(SPARE_PITCH),metal_change,eco_change)
CHANGE_INPUTS = $(BASE_RESULTS)/13_final.odb $(BASE_RESULTS)/reports/9_scan_chains.txt $(CHANGE_PATCH) \
  $(wildcard $(CHANGE_NAMES)) $(SCRIPTS_DIR)/load.tcl $(SCRIPTS_DIR)/$(CHANGE_STAGE).tcl $(FUNC_SDC)

# $(call change_stage,RESULTS,PATCH): the stage on the base, into RESULTS.
change_stage = mkdir -p $(1)/reports && cp $(BASE_RESULTS)/reports/9_scan_chains.txt $(1)/reports/base_scan_chains.txt && \
  CHANGE_START=$(BASE_RESULTS)/13_final.odb CHANGE_CHAINS=$(BASE_RESULTS)/reports/9_scan_chains.txt \
  CHANGE_PATCH=$(2) CHANGE_NAMES=$(CHANGE_NAMES) CHANGE_RESULTS=$(1) CHANGE_REPORTS=$(1)/reports \
  SDC_FILE=$(FUNC_SDC) $(PNR) $(SCRIPTS_DIR)/$(CHANGE_STAGE).tcl > $(1)/$(CHANGE_STAGE).log 2>&1

$(CHANGE_RESULTS)/change.sum: $(CHANGE_INPUTS) FORCE
	@mkdir -p $(CHANGE_REPORTS)
	@{ md5sum $(CHANGE_INPUTS); echo '$(foreach name,$(LIBRARY_SETTINGS) $(ROUTE_SETTINGS),$(name)=$($(name)))'; } \
	  | md5sum > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

$(CHANGE_RESULTS)/13_final.odb $(CHANGE_RESULTS)/final.def $(CHANGE_RESULTS)/final.v $(CHANGE_REPORTS)/9_scan_chains.txt &: \
  $(CHANGE_RESULTS)/change.sum
	@$(MAKE) --no-print-directory check_base
	@echo "$(CHANGE_STAGE): $(CHANGE_RESULTS)/$(CHANGE_STAGE).log"
	@$(call change_stage,$(CHANGE_RESULTS),$(CHANGE_PATCH)) || { tail -n 30 $(CHANGE_RESULTS)/$(CHANGE_STAGE).log; exit 1; }
	@touch $(CHANGE_RESULTS)/13_final.odb $(CHANGE_RESULTS)/final.def $(CHANGE_RESULTS)/final.v $(CHANGE_REPORTS)/9_scan_chains.txt
	@sed -n 's/^CHANGE //p' $(CHANGE_RESULTS)/$(CHANGE_STAGE).log

$(eval $(call gds_rules,$(CHANGE_RESULTS)))

change: $(CHANGE_RESULTS)/final.gds
	@ls $(CHANGE_RESULTS)

# The stage must refuse a patch that moves a base cell by one site after routing: a filler on spares, where fill
# stays, and a register of the base where new cells are placed.
CHANGE_CASE_CELL = $(if $(SPARE_PITCH),FILLER*,u_regs.*)
CHANGE_CASE = $(CHANGE_RESULTS)_case
change_case: $(BASE_RESULTS)/13_final.odb
	@rm -rf $(CHANGE_CASE) && mkdir -p $(CHANGE_CASE)
	@{ cat $(CHANGE_PATCH); \
	  echo 'set moved [lindex [lsearch -all -inline -glob [lmap inst [$$block getInsts] { $$inst getName }] {$(CHANGE_CASE_CELL)}] 0]'; \
	  echo 'lassign [[$$block findInst $$moved] getLocation] x y'; \
	  echo '[$$block findInst $$moved] setLocation [expr {$$x + 54}] $$y'; } > $(CHANGE_CASE)/patch.tcl
	@$(call change_stage,$(CHANGE_CASE),$(CHANGE_CASE)/patch.tcl) \
	  && { echo "$(CHANGE_STAGE): a moved cell passed"; exit 1; }; \
	  grep -q 'cells that differ from the base: 1; ' $(CHANGE_CASE)/$(CHANGE_STAGE).log \
	    || { tail -n 5 $(CHANGE_CASE)/$(CHANGE_STAGE).log; echo "$(CHANGE_STAGE): no fault on the moved cell"; exit 1; }; \
	  grep -h 'cells that differ from the base' $(CHANGE_CASE)/$(CHANGE_STAGE).log | cut -c1-160; \
	  echo "$(CHANGE_STAGE): fails on a moved cell as it must"

.PHONY: change change_case

# MASKS THAT CHANGE
# The change's GDS against the base's, layer by layer: the layers whose shapes or vias differ are the masks that
# change, and the drc windows that hold a changed shape must each be read by a drc run of the change.
GDS_TECHNOLOGY = $(PLATFORM_DIR)/KLayout/asap7.lyt
GDS_COMPARE = $(CHANGE_REPORTS)/gds_compare.txt
CHANGED_WINDOWS = $(CHANGE_REPORTS)/changed_windows.txt
gds_compare: $(CHANGE_RESULTS)/final.gds
	@test -f $(BASE_RESULTS)/views/cfl.gds || { echo "gds_compare: no base GDS $(BASE_RESULTS)/views/cfl.gds"; exit 1; }
	@$(PYTHON_EXE) scripts/gds_compare.py $(BASE_RESULTS)/views/cfl.gds $< --technology $(GDS_TECHNOLOGY) \
	  --windows $(CHANGED_WINDOWS) > $(GDS_COMPARE) 2>&1; status=$$?; \
	  grep -E '^(layers that change|drc windows|cells whose|cell placements|FAULT|PASS|FAIL)' $(GDS_COMPARE); \
	  test $$status -eq 0 && grep -qx 'PASS gds_compare' $(GDS_COMPARE)

# The sign-off's own draw and the seeds in DRC_SEEDS, each a drc run of its own. The seeds were chosen so that
# together the draws read as many changed windows as they can.
DRC_CONFIG = $(basename $(notdir $(SIGNOFF_CONFIG)))
DRC_RUNS = build/signoff/$(DRC_CONFIG) $(foreach seed,$(DRC_SEEDS),build/signoff/$(DRC_CONFIG).drc-seed$(seed))
DRC_SEED_CORES = 12

drc_seeds:
	@for seed in $(DRC_SEEDS); do \
	  echo "drc draw $$seed: build/signoff/$(DRC_CONFIG).drc-seed$$seed"; \
	  $(SIGNOFF) run $(SIGNOFF_CONFIG) --only drc --seed $$seed -j $(DRC_SEED_CORES) \
	    --out build/signoff/$(DRC_CONFIG).drc-seed$$seed | grep -E '^(PASS|FAIL) +drc|^SIGNOFF' || exit 1; \
	done

# The drc check draws its windows by signal wire, and some never come up, such as those over an SRAM that a
# changed wire crosses. The windows that no draw read are checked by the platform's deck on the change and on the
# base, cut out alike, and a marker that the base lacks fails (scripts/window_drc.py).
WINDOW_DECK = $(PLATFORM_DIR)/drc/asap7.lydrc
UNREAD_WINDOWS = $(CHANGE_REPORTS)/unread_windows.txt
window_drc = $(PYTHON_EXE) scripts/window_drc.py $(BASE_RESULTS)/views/cfl.gds $(CHANGE_RESULTS)/final.gds \
  --deck $(WINDOW_DECK) --jobs 8

check_changed_windows: gds_compare
	@python3 scripts/drc_union.py $(DRC_RUNS) --changed $(CHANGED_WINDOWS) --unread $(UNREAD_WINDOWS) \
	  > $(CHANGE_REPORTS)/drc_windows.txt 2>&1; status=$$?; \
	  grep -E '^(windows read|changed window|markers outside|drc_union)' $(CHANGE_REPORTS)/drc_windows.txt; \
	  test $$status -eq 0
	@$(window_drc) --windows $(UNREAD_WINDOWS) --folder $(CHANGE_RESULTS)/window_drc > $(CHANGE_REPORTS)/window_drc.txt 2>&1; \
	  status=$$?; cat $(CHANGE_REPORTS)/window_drc.txt; test $$status -eq 0

# Every window of the die listed as changed must fail the union, since no set of draws reads them all, and a
# 4 nm M2 square planted in the first changed window must fail the deck's comparison.
check_changed_windows_case: gds_compare
	@python3 -c 'import math; columns, rows = $(shell echo $(CORE_WIDTH) $(CORE_HEIGHT) $(CORE_MARGIN) | awk '{ printf "math.ceil((%s + 2 * %s) / 10 - 1e-9), math.ceil((%s + 2 * %s) / 10 - 1e-9)", $$1, $$3, $$2, $$3 }'); \
	  print("\n".join(f"c{column}r{row}" for row in range(rows) for column in range(columns)))' > $(CHANGE_REPORTS)/every_window.txt
	@python3 scripts/drc_union.py $(DRC_RUNS) --changed $(CHANGE_REPORTS)/every_window.txt > $(CHANGE_REPORTS)/case_drc_windows.txt 2>&1 \
	  && { echo "drc_union: passed with every window listed as changed"; exit 1; }; \
	  grep -q '^drc_union: FAIL: .* changed windows not read' $(CHANGE_REPORTS)/case_drc_windows.txt \
	    || { tail -n 3 $(CHANGE_REPORTS)/case_drc_windows.txt; echo "drc_union: no fault on the windows not read"; exit 1; }; \
	  echo "drc_union: fails with every window listed as changed as it must"
	@head -n 1 $(CHANGED_WINDOWS) > $(CHANGE_REPORTS)/case_window.txt
	@$(window_drc) --windows $(CHANGE_REPORTS)/case_window.txt --folder $(CHANGE_RESULTS)/window_drc_case --plant \
	  > $(CHANGE_REPORTS)/case_window_drc.txt 2>&1 && { echo "window_drc: passed a planted M2 square"; exit 1; }; \
	  grep -q '^FAULT .*M2\.' $(CHANGE_REPORTS)/case_window_drc.txt \
	    || { tail -n 3 $(CHANGE_REPORTS)/case_window_drc.txt; echo "window_drc: no M2 fault on the planted square"; exit 1; }; \
	  echo "window_drc: fails on a planted M2 square as it must"

.PHONY: gds_compare drc_seeds check_changed_windows check_changed_windows_case

# PICTURE OF THE CHANGED REGION
# The changed cells (spares taken or new cells) in red and the wires of the nets routed again in blue, over the
# base's cells, from the stage's lists.
CHANGE_PICTURE = doc/change-$(PART).png
change_picture: $(CHANGE_RESULTS)/final.def
	@python3 scripts/change_region.py $< --cells $(CHANGE_REPORTS)/changed_cells.txt \
	  --nets $(CHANGE_REPORTS)/nets_rerouted.txt $(SC_LEF) $(ADDITIONAL_LEFS) > $(CHANGE_REPORTS)/change_region.mvg
	@convert mvg:$(CHANGE_REPORTS)/change_region.mvg -resize 800x -colors 16 PNG8:$(CHANGE_PICTURE)
	@echo "change_picture: $(CHANGE_PICTURE) from $<"

.PHONY: change_picture
