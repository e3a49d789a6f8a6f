foreach lib $env(LIB_FILES) {
  read_liberty $lib
}
read_db $env(PLACED_DATABASE)

# Taps and other cells without a function are left out, because the equivalence check has no model of them.
set physical {}
foreach master [concat {*}[lmap lib [[ord::get_db] getLibs] { $lib getMasters }]] {
  if {[$master getType] in {CORE_WELLTAP CORE_SPACER ENDCAP ENDCAP_PRE ENDCAP_POST CORE_ANTENNACELL}} {
    lappend physical [$master getName]
  }
}
write_verilog -remove_cells $physical $env(PLACED_NETLIST)
