# After the tree: planned insertion of the sink groups, then the common repair
source [file dirname [info script]]/clock_balance.tcl
source $::env(FLOW_SCRIPTS)/cts_repair.tcl
