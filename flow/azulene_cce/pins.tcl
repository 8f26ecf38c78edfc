# Top pins by interface

set block [ord::get_db_block]
set die [$block getDieArea]
set die_width [ord::dbu_to_microns [$die dx]]

# The ring and host data pins sit at the y of the bus pin that they feed or take, on the same
# layer, so each runs straight into the first or out of the last partition. The w bus reverses the
# lane order at both ends: tx lane k leaves from the scheduler's w_out lane 3-k, and host-in lane
# 3-j enters slice 3's w_in lane j.
proc pin_height {inst pin} {
  set iterm [[[ord::get_db_block] findInst $inst] findITerm $pin]
  return [ord::dbu_to_microns [lindex [$iterm getAvgXY] 2]]
}
proc pin_layer {inst pin} {
  set mterm [[[[ord::get_db_block] findInst $inst] getMaster] findMTerm $pin]
  return [[[lindex [[lindex [$mterm getMPins] 0] getGeometry] 0] getTechLayer] getName]
}

set west [[lindex [macros_of cce_sched] 0] getName]
set east [[lindex [macros_of cce_slice] end] getName]
set lane_width 128
for {set bit 0} {$bit < 512} {incr bit} {
  set lane [expr {$bit / $lane_width}]
  set reversed [expr {(3 - $lane) * $lane_width + $bit % $lane_width}]

  place_pin -pin_name "ring_rx_data\[$bit\]" -layer [pin_layer $west "e_in\[$bit\]"] \
    -location [list 0 [pin_height $west "e_in\[$bit\]"]] -force_to_die_boundary
  place_pin -pin_name "ring_tx_data\[$bit\]" -layer [pin_layer $west "w_out\[$reversed\]"] \
    -location [list 0 [pin_height $west "w_out\[$reversed\]"]] -force_to_die_boundary
  place_pin -pin_name "host_out_tdata\[$bit\]" -layer [pin_layer $east "e_out\[$bit\]"] \
    -location [list $die_width [pin_height $east "e_out\[$bit\]"]] -force_to_die_boundary
  place_pin -pin_name "host_in_tdata\[$reversed\]" -layer [pin_layer $east "w_in\[$bit\]"] \
    -location [list $die_width [pin_height $east "w_in\[$bit\]"]] -force_to_die_boundary
}

# clock pin
# The core clock enters at the middle of the north edge, where the trunk starts that feeds both
# ends of the strip. Left to the pin placer, it sat 194 um from the west end, and the port
# registers of the host column arrived 20 ps before their mean.
set die_height [ord::dbu_to_microns [$die dy]]
place_pin -pin_name clk -layer [lindex $::env(PIN_LAYER_V) 0] -location [list [expr {$die_width / 2}] $die_height] \
  -force_to_die_boundary

# the rest of each interface on its edge
set edges [dict create left {} right {} top {}]
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[$bterm getSigType] in {POWER GROUND} || $name eq "clk" ||
      [regexp {^(ring_rx_data|ring_tx_data|host_out_tdata|host_in_tdata)\[} $name]} {
    continue
  }
  if {[string match ring_* $name]} {
    dict lappend edges left $name
  } elseif {[string match host_* $name]} {
    dict lappend edges right $name
  } else {
    dict lappend edges top $name
  }
}
dict for {edge names} $edges {
  set_io_pin_constraint -pin_names $names -region $edge:*
}
place_pins -hor_layers $::env(PIN_LAYER_H) -ver_layers $::env(PIN_LAYER_V)
