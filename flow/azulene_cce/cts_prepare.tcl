# Before the tree: the common preparation, then the strip's clock trunk
source $::env(FLOW_SCRIPTS)/cts_prepare.tcl
source [file dirname [info script]]/clock_trunk.tcl
