# Abstract views of a partition, one corner a session

# A session holds one corner only: with several loaded, every view takes the slow corner's
# clock-to-output, which hides hold at the top.
foreach lib $env(ABSTRACT_LIBERTY) {
  read_liberty $lib
}
read_db $env(ABSTRACT_DB)
source $env(PLATFORM_DIR)/setRC.tcl
if {$env(ABSTRACT_PARASITICS) eq "extraction"} {
  extract_parasitics -for_timing -ext_model_file $env(RCX_RULES)
} else {
  estimate_parasitics -placement
}
read_sdc $env(ABSTRACT_SDC)

# The model carries no source latency, which the top's own clock tree supplies.
set_clock_latency -source 0 [all_clocks]
write_timing_model -library_name $env(DESIGN_NAME)_$env(ABSTRACT_CORNER) -cell_name $env(DESIGN_NAME) \
  $env(ABSTRACT_DIR)/$env(DESIGN_NAME)_$env(ABSTRACT_CORNER).lib
if {$env(ABSTRACT_CORNER) eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $env(ABSTRACT_DIR)/$env(DESIGN_NAME).lef
}

# mean insertion at the registers
# The top balances its own register groups to the partition's registers, through the partition's
# mean late clock arrival at its registers at this corner, as the top measures its own.
set ::clock_tree_built 1
set_propagated_clock [all_clocks]
set total 0.0
set registers 0
foreach pin [all_registers -edge_triggered -clock_pins] {
  if {[get_property [get_cells -of_objects $pin] is_macro]} {
    continue
  }
  set total [expr {$total + [get_property $pin arrival_max_rise]}]
  incr registers
}
if {$registers == 0} {
  error "no register clock pins in $env(DESIGN_NAME)"
}
set channel [open $env(ABSTRACT_DIR)/$env(DESIGN_NAME)_$env(ABSTRACT_CORNER)_insertion.txt w]
puts $channel [format "%s %s %.1f" $env(DESIGN_NAME) $env(ABSTRACT_CORNER) [expr {$total / $registers}]]
close $channel
