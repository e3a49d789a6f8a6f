foreach lib $env(LIB_FILES) {
  read_liberty $lib
}
read_db $env(CHECK_DATABASE)
read_sdc $env(CHECK_SDC)
source $env(FLOW_HOME)/platforms/asap7/setRC.tcl

# The run stops at a constraint that matches nothing, and its record fails on an illegal cell or macro, a
# supply pin off the grid or a register without a clock. Unconstrained ends are judged by the early
# sign-off, because this check counts the reset synchronizers' first stages, which have only a max delay.
check_run -last {placement power_grid clocked}
