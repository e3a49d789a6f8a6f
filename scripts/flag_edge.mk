# FLAG SET AND CLEAR AT ONE EDGE
# The register unit runs from the RTL with its clock and reset unit, as in the vertex count wrap, and the bench
# drives the four flag events and the register port. A write of 1 to each STATUS flag has its clear meet the
# flag's event at one clk_core edge, and the flag must stay set.
FLAG_EDGE_DIR = build/flag_edge
FLAG_EDGE_BENCH = tests/flag_edge_tb.sv
FLAG_EDGE_RTL = rtl/cfl_pkg.sv rtl/cfl_reset_sync.sv rtl/cfl_clock_reset.sv rtl/cfl_regs.sv
FLAG_EDGE_FAULT = tests/faults/flag_clear_wins.patch
FLAG_EDGE_SECONDS = 120

# $(call flag_edge,FOLDER,RTL_FOLDER)
flag_edge = mkdir -p $(1) && start=$$(date +%s); \
  { sed 's/_ASAP7_75t_R\b/_ASAP7_75t_L/g' $(CELL_MODELS)/asap7sc7p5t_INVBUF_RVT_*.v > $(1)/buffers.v \
    && printf '%s\n' $(abspath $(1)/buffers.v $(addprefix $(2)/,$(FLAG_EDGE_RTL)) $(FLAG_EDGE_BENCH)) \
       > $(1)/files.f \
    && timeout $(FLAG_EDGE_SECONDS) $(call netlist_sim,$(1),$(1)/files.f,flag_edge_tb); } \
    > $(1)/check_flag_edge.log 2>&1; \
  status=$$?; \
  grep -E '^(CLEAR|FLAG|FAULT)' $(1)/check_flag_edge.log; \
  echo "check_flag_edge: $$(( $$(date +%s) - start )) s, $(1)/check_flag_edge.log"; \
  if test $$status -eq 0 && grep -qx 'PASS check_flag_edge' $(1)/check_flag_edge.log \
     && test $$(grep -c '^FLAG \(8\|9\|10\|11\) ' $(1)/check_flag_edge.log) -eq 4; then \
    echo 'PASS check_flag_edge'; \
  else echo 'FAIL check_flag_edge'; exit 1; fi

check_flag_edge:
	@$(call flag_edge,$(FLAG_EDGE_DIR)/design,.)

# The case must fail on the four flag lines, each with the clear winning at the clear edge, and on nothing else,
# so a broken run or a lost alignment doesn't count as a catch.
FLAG_EDGE_CASE = $(FLAG_EDGE_DIR)/clear_wins
FLAG_EDGE_CAUGHT = ^FAULT FLAG (8|9|10|11) [a-z ]+: set at the clear edge \(edge [0-9]+\) reads 00000000, expected 00000[1248]00 and the event is lost$$
check_flag_edge_case:
	@rm -rf $(FLAG_EDGE_CASE) && mkdir -p $(FLAG_EDGE_CASE)/source
	@cp -r rtl $(FLAG_EDGE_CASE)/source/
	@patch -s -p1 --fuzz=0 -d $(FLAG_EDGE_CASE)/source < $(FLAG_EDGE_FAULT)
	@( $(call flag_edge,$(FLAG_EDGE_CASE),$(FLAG_EDGE_CASE)/source) ) > $(FLAG_EDGE_CASE).txt 2>&1 \
	  && { cat $(FLAG_EDGE_CASE).txt; echo "check_flag_edge: passed with a clear that wins"; exit 1; }; \
	  grep -E '^(FAULT|check_flag_edge:)' $(FLAG_EDGE_CASE).txt; \
	  if grep '^FAULT' $(FLAG_EDGE_CASE).txt | grep -Evq '$(FLAG_EDGE_CAUGHT)'; then \
	    echo "check_flag_edge: a run broke or lost its alignment with a clear that wins"; exit 1; fi; \
	  caught=$$(grep -E '$(FLAG_EDGE_CAUGHT)' $(FLAG_EDGE_CASE).txt | cut -d ' ' -f 3 | sort -u | wc -l); \
	  if test $$caught -ne 4 || ! grep -qx 'FAIL check_flag_edge' $(FLAG_EDGE_CASE)/check_flag_edge.log; then \
	    echo "check_flag_edge: $$caught of 4 flags failed with a clear that wins"; exit 1; fi; \
	  echo "check_flag_edge: fails with a clear that wins as it must"

.PHONY: check_flag_edge check_flag_edge_case
