# SPARE CELLS
# The spare clusters of a placed or routed layout: their cells and masters, their share of the placed cell area,
# the reach from every site, the clocks of the spare flops and the ties of the spare gates. The part's file sets
# the register slave's corner. A metal-only change names the spares that it used in SPARE_CHANGE_MAP.
export SPARE_REACH_LIMIT ?= 25
export SPARE_AREA_MIN_PCT ?= 1
export SPARE_AREA_MAX_PCT ?= 2
export SPARE_CORNER
export SPARE_CHANGE_MAP

check_spares: $(LAYOUT_DEF)
	@$(call layout_check,spare_check,$<)

# The same layout held to a reach of 10 um must fail on the reach, and with the corner moved to the die's
# north-east corner it must fail on the clocks of the flops of the real corner.
SPARE_MOVED_CORNER = $(shell echo $(SPARE_CORNER) $(CORE_WIDTH) $(CORE_HEIGHT) $(CORE_MARGIN) | awk '{ width = $$5 + 2 * $$7; \
  height = $$6 + 2 * $$7; printf "%.3f %.3f %.3f %.3f", width - $$3, height - $$4, width - $$1, height - $$2 }')

check_spares_case: $(LAYOUT_DEF)
	@mkdir -p $(CHECK_REPORTS_DIR)
	@SPARE_REACH_LIMIT=10 LAYOUT_DEF=$< $(OPENROAD) scripts/spare_check.tcl > $(CHECK_REPORTS_DIR)/case_spare_reach.txt 2>&1 \
	  && { echo "spare_check: passed a reach limit of 10 um"; exit 1; }; \
	  grep -q '^FAULT site .* from the nearest spare cluster, over 10 um' $(CHECK_REPORTS_DIR)/case_spare_reach.txt \
	    || { echo "spare_check: no fault on the reach"; exit 1; }; \
	  echo "spare_check: fails on a reach limit of 10 um as it must"
	@SPARE_CORNER="$(SPARE_MOVED_CORNER)" LAYOUT_DEF=$< $(OPENROAD) scripts/spare_check.tcl \
	  > $(CHECK_REPORTS_DIR)/case_spare_corner.txt 2>&1 \
	  && { echo "spare_check: passed the corner at $(SPARE_MOVED_CORNER) um"; exit 1; }; \
	  grep -q '^FAULT spare_[0-9]*_flop_1 outside the corner runs on clk_cfg, not clk_core' $(CHECK_REPORTS_DIR)/case_spare_corner.txt \
	    || { echo "spare_check: no fault on the clocks of the corner"; exit 1; }; \
	  echo "spare_check: fails on the corner at $(SPARE_MOVED_CORNER) um as it must"

.PHONY: check_spares check_spares_case
