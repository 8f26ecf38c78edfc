# Scheduler floorplan: ownership map and ring order memories, then pins
source $::env(FLOW_SCRIPTS)/macro_row.tcl

# One row along the south edge. The ring order memory faces the first map pair's gap, the two map
# pairs face their own gaps, and the last map bank faces the east logic, so every pin faces logic.
set order [macros_of fakeram7_256x34]
set map [macros_of fakeram7_256x32]
if {[llength $order] != 1 || [llength $map] != 4} {
  error "expected 1 ring order and 4 map memories, found [llength $order] and [llength $map]"
}
place_macro_row [concat $order $map] {MY R0 MY R0 MY} {1 1 0 1 0 1}

source $::env(FLOW_SCRIPTS)/partition_pins.tcl
