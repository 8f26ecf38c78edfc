# Netlist of a placed level for the equivalence check, and a copy without the scan outputs

foreach lib $env(LIB_FILES) {
  read_liberty $lib
}
read_db $env(EQUIV_DB)

# Taps and other cells without a Liberty view carry no logic.
set physical {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    if {[get_lib_cells -quiet */[$master getName]] eq {}} {
      lappend physical [$master getName]
    }
  }
}
write_verilog -remove_cells $physical $env(EQUIV_NETLIST)

# The chains are stitched after synthesis, so the RTL ties the scan outputs off and they are left
# out of both sides. The ports go from this session's copy only, never from the database.
set block [ord::get_db_block]
set removed 0
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  foreach port $env(EQUIV_SCAN_OUTPUTS) {
    if {$name eq $port || [string match "$port\\\[*\\\]" $name]} {
      odb::dbBTerm_destroy $bterm
      incr removed
      break
    }
  }
}
if {$removed == 0} {
  error "no scan output matches $env(EQUIV_SCAN_OUTPUTS)"
}
puts "left out $removed scan output bits"
write_verilog -remove_cells $physical $env(EQUIV_COPY)
