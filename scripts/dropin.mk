# DROP-IN CHECK
# The committed hand-off views in a chip-side top of kit flops: one session reads the LEF alone, and one for each
# corner times the top with that corner's Liberty view. The views are not prerequisites, so a missing one fails
# the check like a crash or a missing PASS line.
DROPIN_DIR = build/dropin/$(PART)
DROPIN_LEF = $(HANDOFF_VIEW_DIR)/cfl.lef
DROPIN_LIB_SS = $(HANDOFF_VIEW_DIR)/cfl_ss.lib
DROPIN_LIB_FF = $(HANDOFF_VIEW_DIR)/cfl_ff.lib
DROPIN_FLOP = DFFHQNx1_ASAP7_75t_L
# The part's die as frozen at its RTL freeze, in um.
DROPIN_OUTLINE_cfl = 202.986 157.680
DROPIN_OUTLINE_cfl8 = 223.020 173.340
DROPIN_OUTLINE = $(DROPIN_OUTLINE_$(PART))
DROPIN_CELL_LIB_SS = $(strip $(foreach lib,$(LIB_FILES),$(if $(findstring _SEQ_LVT_,$(lib)),$(lib))))
DROPIN_CELL_LIB_FF = $(strip $(foreach lib,$(FAST_LIB_FILES),$(if $(findstring _SEQ_LVT_,$(lib)),$(lib))))

# The neighbours' clock arrival at SS, and how much later than that they are clocked.
DROPIN_ARRIVALS = $(INSERTION_TARGETS)
DROPIN_LATE = 0

# Bits that the interface leaves without effect, so the views have no arc on them: address bits [1:0], write
# data above bit 27, which no register holds, and bit 0 of both responses, which are OKAY or SLVERR only.
DROPIN_UNUSED = s_axi_awaddr[0] s_axi_awaddr[1] s_axi_araddr[0] s_axi_araddr[1] \
  s_axi_wdata[28] s_axi_wdata[29] s_axi_wdata[30] s_axi_wdata[31] s_axi_bresp[0] s_axi_rresp[0]

# $(call dropin_session,REPORT,CORNER,LEF,LATE[,PERIOD])
dropin_session = mkdir -p $(DROPIN_DIR) && { CORE_PERIOD=$(or $(5),$(CORE_PERIOD)) DROPIN_CORNER=$(2) DROPIN_LEF=$(3) DROPIN_LATE=$(4) \
  DROPIN_LIB="$(DROPIN_LIB_$(2))" DROPIN_CELL_LIB="$(DROPIN_CELL_LIB_$(2))" DROPIN_SS_LIB=$(DROPIN_LIB_SS) \
  DROPIN_FLOP=$(DROPIN_FLOP) DROPIN_OUTLINE="$(DROPIN_OUTLINE)" DROPIN_ARRIVALS="$(DROPIN_ARRIVALS)" DROPIN_UNUSED="$(DROPIN_UNUSED)" \
  DROPIN_DIR=$(DROPIN_DIR) $(OPENROAD) scripts/dropin_check.tcl > $(DROPIN_DIR)/$(1).txt 2>&1; status=$$?; \
  grep -E '^(FAULT|FAIL|PASS)|^[a-z_-]+:' $(DROPIN_DIR)/$(1).txt; \
  test $$status -eq 0 && grep -q '^PASS' $(DROPIN_DIR)/$(1).txt; }

# The LEF once, then each corner at the period of each grade.
check_dropin:
	@failed=0; \
	$(call dropin_session,dropin_layout,layout,$(DROPIN_LEF),$(DROPIN_LATE)) || failed=$$((failed + 1)); \
	$(foreach period,$(GRADE_PERIODS),$(foreach corner,SS FF, \
	  $(call dropin_session,dropin_$(corner)_$(period),$(corner),$(DROPIN_LEF),$(DROPIN_LATE),$(period)) || failed=$$((failed + 1));)) \
	if test $$failed -eq 0; then echo 'PASS check_dropin'; else echo "FAIL check_dropin: $$failed of $(words x $(GRADE_PERIODS) $(GRADE_PERIODS)) sessions"; exit 1; fi

# BAD CASES
# A LEF with vtx_valid moved to the west edge, made from the committed one, and the neighbours clocked 50 ps
# late. Each must fail with its named fault.
DROPIN_CASES_DIR = $(DROPIN_DIR)/cases
DROPIN_MOVED_LEF = $(DROPIN_CASES_DIR)/cfl_vtx_valid_west.lef

# $(call dropin_case,CASE,CORNERS,LEF,LATE,FAULT)
dropin_case = mkdir -p $(DROPIN_CASES_DIR) && failed=0; \
  $(foreach corner,$(2), \
    ( $(call dropin_session,cases/$(1)_$(corner),$(corner),$(3),$(4)) ) > /dev/null || failed=$$((failed + 1));) \
  test $$failed -gt 0 || { echo "check_dropin: passed $(1)"; exit 1; }; \
  grep -h '^FAULT' $(foreach corner,$(2),$(DROPIN_CASES_DIR)/$(1)_$(corner).txt) | head -n 4; \
  grep -Eqh '^FAULT .*$(5)' $(foreach corner,$(2),$(DROPIN_CASES_DIR)/$(1)_$(corner).txt) \
    || { echo "check_dropin: no fault '$(5)' on $(1)"; exit 1; }; \
  echo "check_dropin: fails on $(1) as it must"

check_dropin_cases:
	@mkdir -p $(DROPIN_CASES_DIR)
	@python3 tests/dropin_case.py $(DROPIN_LEF) $(DROPIN_MOVED_LEF) vtx_valid
	@$(call dropin_case,pin_moved,layout,$(DROPIN_MOVED_LEF),0,pin vtx_valid on the west edge)
	@$(call dropin_case,neighbours_late,SS FF,$(DROPIN_LEF),50,hold slack -)

.PHONY: check_dropin check_dropin_cases

# LEF AGAINST RELEASE 1.2
# The chip top swaps its instances without a change of its own, so the built LEF must equal release 1.2's but
# for the generator's first line. The case moves vtx_valid to the west edge and must fail on that pin.
LEF_REFERENCE = handoff/release-1.2/cfl.lef
check_lef: $(VIEWS_DIR)/cfl.lef
	@python3 scripts/lef_check.py $< $(LEF_REFERENCE)

check_lef_case:
	@mkdir -p $(DROPIN_CASES_DIR)
	@python3 tests/dropin_case.py $(LEF_REFERENCE) $(DROPIN_CASES_DIR)/lef_vtx_valid_west.lef vtx_valid
	@python3 scripts/lef_check.py $(DROPIN_CASES_DIR)/lef_vtx_valid_west.lef $(LEF_REFERENCE) \
	  > $(DROPIN_CASES_DIR)/lef_check.txt 2>&1 && { echo "check_lef: passed a moved pin"; exit 1; }; \
	  grep -E '^FAULT' $(DROPIN_CASES_DIR)/lef_check.txt | head -n 2; \
	  grep -q '^FAULT .* in PIN vtx_valid:' $(DROPIN_CASES_DIR)/lef_check.txt \
	    || { echo "check_lef: no fault on pin vtx_valid"; exit 1; }; \
	  echo "check_lef: fails on a moved pin as it must"

.PHONY: check_lef check_lef_case

# PIN ORDER AGAINST THE SIX-CONTEXT PART
# The eight-context part's outline is its own, but every pin keeps the six-context part's edge, layer and order
# along the edge. The case moves vtx_valid to the west edge and must fail on that pin.
PIN_ORDER_REFERENCE = handoff/cfl.lef
check_pin_order: $(VIEWS_DIR)/cfl.lef
	@python3 scripts/pin_order.py $< $(PIN_ORDER_REFERENCE)

check_pin_order_case:
	@mkdir -p $(DROPIN_CASES_DIR)
	@python3 tests/dropin_case.py $(DROPIN_LEF) $(DROPIN_CASES_DIR)/pin_order_vtx_valid_west.lef vtx_valid
	@python3 scripts/pin_order.py $(DROPIN_CASES_DIR)/pin_order_vtx_valid_west.lef $(PIN_ORDER_REFERENCE) \
	  > $(DROPIN_CASES_DIR)/pin_order.txt 2>&1 && { echo "check_pin_order: passed a moved pin"; exit 1; }; \
	  grep -E '^FAULT' $(DROPIN_CASES_DIR)/pin_order.txt | head -n 2; \
	  grep -q '^FAULT pin vtx_valid on the west edge, on the east edge' $(DROPIN_CASES_DIR)/pin_order.txt \
	    || { echo "check_pin_order: no fault on pin vtx_valid"; exit 1; }; \
	  echo "check_pin_order: fails on a moved pin as it must"

.PHONY: check_pin_order check_pin_order_case
