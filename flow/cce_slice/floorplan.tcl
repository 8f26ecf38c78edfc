# Slice floorplan: chunk buffer banks, then pins
source $::env(FLOW_SCRIPTS)/macro_row.tcl

# The four banks sit in a row along the south edge, mirrored in pairs so that the pins of a pair
# face one logic gap between them, which also holds their hold buffers. Banks 0 and 3 stand
# against the core's edges and banks 1 and 2 back to back, so all spare width goes to the two
# gaps, because a gap much under 18 um keeps no rows beside the halos.
set banks [macros_of fakeram_256x128]
if {[llength $banks] != 4} {
  error "expected 4 chunk buffer banks, found [llength $banks]"
}
place_macro_row $banks {MY R0 MY R0} {0 1 0 1 0}

source $::env(FLOW_SCRIPTS)/partition_pins.tcl
