# Group insertion again, on global-route wires

# Placement estimates put the groups within a few ps of each other after the tree, but global
# routing showed the ring column's gated trees 16 ps after the port registers' mean and the host
# column's 13 ps before it, as extraction did after detailed routing. The groups are padded again
# here, and the pads' nets routed.
set ::clock_balance_wires global_routing
global_route -start_incremental
source [file dirname [info script]]/clock_balance.tcl
detailed_placement
global_route -end_incremental
estimate_parasitics -global_routing
write_guides $::env(RESULTS_DIR)/route.guide
