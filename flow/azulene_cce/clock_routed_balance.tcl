# Group insertion once more, on extracted wires, ahead of the routed ECO's timing repair

# After detailed routing the gated trees in the two columns still differed by up to 18 ps from the
# global-route estimate. Pads that this pass adds are placed, and only their nets are routed.
set ::clock_balance_wires extraction
source $::env(FASTROUTE_TCL)
global_route -start_incremental
source [file dirname [info script]]/clock_balance.tcl
detailed_placement
global_route -end_incremental
detailed_route -droute_end_iter 30 -verbose 1 -output_drc $::env(REPORTS_DIR)/5_2_clock_drc.rpt
