# Verilog netlist of a placed level for the scan shift simulation

read_db $env(SCAN_DB)

# Taps and fill carry no logic and have no simulation model.
set physical {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    if {[$master getType] in {CORE_WELLTAP CORE_SPACER CORE_ANTENNACELL ENDCAP ENDCAP_PRE ENDCAP_POST}} {
      lappend physical [$master getName]
    }
  }
}
write_verilog -remove_cells $physical $env(SCAN_NETLIST)
puts "wrote $env(SCAN_NETLIST) without [llength $physical] physical masters"
