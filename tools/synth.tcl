set top $env(SYNTH_TOP)
set out $env(SYNTH_OUT)
file mkdir $out/reports

# LIBRARIES
# The order of SYNTH_LIBERTY matters: the first file sets the units and the SRAMs' views in ns come last.
foreach lib $env(SYNTH_LIBERTY) {
  read_liberty $lib
}

# Scan flops are put in by the flow, which swaps each flop for its scan twin, so flops without one are
# barred. The small xp cells are barred as in the kit's own flow settings, and clock gates are only
# instantiated.
set_dont_use {
  *x1p*_ASAP7* *xp*_ASAP7*
  DFFHQx4_* DFFLQx4_* DFFASRHQNx1_* DHLx* DLLx*
  SDF* ICG*
}

# RTL
set_thread_count $env(SYNTH_THREADS)
set defines {}
foreach define $env(SYNTH_DEFINES) {
  lappend defines -define $define
}
read_rtl -top $top {*}$defines {*}$env(SYNTH_FILES)

# Registers keep their names and are neither joined nor inverted, so sign-off can pair them with the RTL.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# CONSTRAINTS
read_sdc -read_dir /opt/signoff $env(SYNTH_SDC)

# SYNTHESIS
synthesize -stages $out/stages

# REPORTS
report_results > $out/reports/synth_results.txt
report_cell_usage > $out/reports/synth_cells.txt
report_estimate -path_count 20 > $out/reports/synth_estimate.txt
report_checks -path_count 50 -group_path_count 10 > $out/reports/synth_paths.txt
report_checks -slack_max 0 -path_count 100000 -format end > $out/reports/synth_failing.txt
report_wns > $out/reports/synth_wns.txt
report_tns > $out/reports/synth_tns.txt
report_self_check > $out/reports/synth_self_check.txt

write_netlist $out/synth.v
