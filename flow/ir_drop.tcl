source $::env(SCRIPTS_DIR)/load.tcl
foreach lib $::env(IR_LIB_FILES) {
  read_liberty $lib
}
read_db $::env(RESULTS_DIR)/8_detail_place.odb
read_sdc $::env(SDC_FILE)
source $::env(PLATFORM_DIR)/setRC.tcl

# STATIC DROP ESTIMATE
# Typical corner, every net toggling at IR_ACTIVITY per clock period and each SRAM at its budget of power. The
# supplies are fed over all their M9 straps, as the block's pins are fed from above.
set_power_activity -global -activity $::env(IR_ACTIVITY)
set_power_activity -input -activity $::env(IR_ACTIVITY)
report_power
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set_pdnsim_inst_power -inst [$inst getName] -power $::env(IR_MACRO_POWER)
  }
}
set_pdnsim_net_voltage -net VDD -voltage $::env(IR_SUPPLY)
set_pdnsim_net_voltage -net VSS -voltage 0
foreach net {VDD VSS} {
  analyze_power_grid -net $net -source_type FULL -voltage_file $::env(REPORTS_DIR)/ir_$net.csv
}
