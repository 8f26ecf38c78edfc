# Timing ECO on the routed database with laypnr's repair_routed_timing

# Setup at the slow corner and hold at the fast one, as after the clock tree.
define_corners {*}$env(CORNERS)
foreach corner $env(CORNERS) {
  set libraries [string toupper $corner]_LIB_FILES
  foreach lib $env($libraries) {
    read_liberty -corner $corner $lib
  }
}
read_db $env(ECO_DB_IN)
source $env(PLATFORM_DIR)/setRC.tcl

# The nets that the ECO reroutes keep the level's global routing settings. The layer adjustments
# come with the database, and the top's control nets get their layers again from its hook.
if {[info exists env(PRE_GLOBAL_ROUTE_TCL)] && $env(PRE_GLOBAL_ROUTE_TCL) ne ""} {
  source $env(PRE_GLOBAL_ROUTE_TCL)
}
set_wire_rc -clock -layer $env(CLOCK_WIRE_LAYER)
set_dont_use $env(DONT_USE_CELLS)

# The scan flops are kept from synthesis and placement repair, which must not pick them, but here
# a register that launches a late path may take a faster threshold or a larger size of its own
# scan flop. No register is copied, so the scan chains stay as stitched.
unset_dont_use [get_lib_cells {*/SDFH*}]

# constraints as sign-off reads them, on the built tree
set ::clock_tree_built 1
read_sdc $env(ECO_SDC)
set_propagated_clock [all_clocks]

# A level's own clock step on the routed database, ahead of the repair
if {[info exists env(ECO_CLOCK_TCL)] && $env(ECO_CLOCK_TCL) ne ""} {
  source $env(ECO_CLOCK_TCL)
}

# scan enable tree
# The functional constraints hold scan_en at 0, which leaves its tree without slews, so the repair
# never saw it, while sign-off's electrical check judges its pins (up to 330 ps at SS at the top,
# against 320). Here scan_en is freed for the slew and load repair, and its paths are set false,
# in this session only: sign-off holds scan_en constant in both modes (0 in func, 1 in shift), so
# it never times them, and at the top they would read 1.2 ns late at the functional period.
unset_case_analysis [get_ports scan_en]
set_false_path -from [get_ports scan_en]

# feedthrough repeaters
# They are kept from repair up to here, since earlier repairs sized them down while the
# feedthroughs still had slack on estimated wires. On extracted wires they may be sized again, and
# no cell is sized down, so a feedthrough that detours round the SRAMs gets a stronger repeater.
# Their nets stay kept, so every feedthrough keeps exactly its two repeaters.
foreach inst [[ord::get_db_block] getInsts] {
  if {[string match feedthrough_repeater_* [$inst getName]]} {
    $inst setDoNotTouch 0
  }
}

# Each round repairs on extracted wires, routes the changed nets and extracts again, and a round
# that loses is undone.
set setup_margin [expr {[info exists env(ECO_SETUP_MARGIN)] ? $env(ECO_SETUP_MARGIN) : 0}]
set slew_margin [expr {[info exists env(SLEW_MARGIN)] ? $env(SLEW_MARGIN) : 0}]
set hold_margin [expr {[info exists env(ECO_HOLD_MARGIN)] ? $env(ECO_HOLD_MARGIN) : $env(ECO_HOLD_MARGIN_DEFAULT)}]

# A level whose hold is repaired here alone may take more rounds than the others. At the top the
# first round stops at the repair's limit of a fifth of the instances in hold buffers.
set rounds [expr {[info exists env(ECO_LEVEL_ROUNDS)] ? $env(ECO_LEVEL_ROUNDS) : $env(ECO_ROUNDS)}]
repair_routed_timing -rounds $rounds -setup_margin $setup_margin -hold_margin $hold_margin \
  -design_args [list -slew_margin $slew_margin] \
  -extract_args [list -ext_model_file $env(RCX_RULES)] \
  -repair_args [list -skip_size_down -copy_registers off] -hold_args [list -skip_size_down] \
  -route_args [list -droute_end_iter 30]

# The repair places its buffers freely, so new cells on the bus end nets go back into their
# columns here, with their nets routed again.
if {[info exists env(BUS_END_COLUMNS)]} {
  source $env(FLOW_SCRIPTS)/bus_end_eco.tcl
}

extract_parasitics -for_timing -ext_model_file $env(RCX_RULES)
report_worst_slack -max
report_worst_slack -min
write_db $env(ECO_DB_OUT)
