# Timing and clock tree of a stage at one corner

foreach lib $env(REPORT_LIBERTY) {
  read_liberty $lib
}
read_db $env(REPORT_DB)
source $env(PLATFORM_DIR)/setRC.tcl
set_wire_rc -clock -layer $env(CLOCK_WIRE_LAYER)
switch $env(REPORT_PARASITICS) {
  placement {
    estimate_parasitics -placement
  }
  global_route {
    estimate_parasitics -global_routing
  }
  extraction {
    extract_parasitics -for_timing -ext_model_file $env(RCX_RULES)
  }
}

# The constraints as sign-off reads them, on the built tree.
set ::clock_tree_built 1
read_sdc $env(REPORT_SDC)
set_propagated_clock [all_clocks]

puts "== timing at $env(REPORT_CORNER)"
report_worst_slack -max
report_tns -max
report_worst_slack -min
report_tns -min
report_checks -path_delay max -group_path_count 5 -format end
report_checks -path_delay min -group_path_count 5 -format end

puts "== clock tree at $env(REPORT_CORNER)"
report_clock_skew -setup
report_clock_skew -hold
report_clock_latency

# Slew at every clock pin of the tree: its cells and the register and SRAM clock pins.
set worst 0
set worst_pin ""
set pins 0
foreach pin [get_pins -hierarchical * -filter "is_clock==1 && direction==input"] {
  incr pins
  set slew [get_property $pin slew_max]
  if {$slew > $worst} {
    set worst $slew
    set worst_pin [get_full_name $pin]
  }
}
puts [format "clock pin slew %.1f at %s, worst of %d clock pins" $worst $worst_pin $pins]
