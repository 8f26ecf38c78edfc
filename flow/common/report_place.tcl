# Placed timing, area and threshold mix at the slow corner

foreach lib $env(LIB_FILES) {
  read_liberty $lib
}
read_db $env(RESULTS_DIR)/3_place.odb
read_sdc $env(REPORT_SDC)
source $env(PLATFORM_DIR)/setRC.tcl
estimate_parasitics -placement

puts "== timing"
report_worst_slack -max
report_tns
report_checks -path_delay max -group_count 10 -endpoint_count 1 -format end
report_checks -path_delay max -fields {fanout cap slew} -digits 1

# named paths of this level, each a label with the cells where they start and end
foreach {label from to} $env(REPORT_PATHS) {
  puts "== $label"
  report_checks -path_delay max -from [get_cells $from] -to [get_cells $to] -fields {fanout cap} -digits 1
}

puts "== area"
report_design_area

# Each threshold's share of the standard cells, taps and fillers included.
set block [ord::get_db_block]
set counts [dict create L 0 R 0 SL 0]
set cells 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    continue
  }
  incr cells
  if {[regexp {_ASAP7_75t_(SL|L|R)$} [$master getName] -> flavour]} {
    dict incr counts $flavour
  }
}
puts "== thresholds"
dict for {flavour count} $counts {
  puts [format "%-3s %7d cells %5.1f%%" $flavour $count [expr {100.0 * $count / $cells}]]
}
puts [format "all %7d cells" $cells]
