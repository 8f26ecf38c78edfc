# Before global routing of the top, and again in the routed ECO

# control nets on the bus plan's run layers, the clock trunk on its own
source $::env(CONTROL_LAYERS_TCL)
source $::env(CLOCK_LAYERS_TCL)

# port nets
# The setup repair after global routing had moved logic onto two host inputs, past their port
# buffers, which sign-off's electrical check fails. The nets on the data ports are kept from here
# on, so later repairs work behind the port buffers. The clocks and scan_en, whose trees are
# repaired, stay free.
foreach bterm [[ord::get_db_block] getBTerms] {
  set net [$bterm getNet]
  if {[$net getSigType] eq "SIGNAL" && [$bterm getName] ni {clk cfg_clk scan_en}} {
    $net setDoNotTouch 1
  }
}
