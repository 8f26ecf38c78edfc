# The top's clock trunk on M6 and M7, before global routing (set_net_routing)

# The trunk runs east and west along the north band. Its nets and the feed nets at its taps take
# M6 (east to west) and M7 (north to south), the widest routing layers under the straps, where
# the control nets of the band (M4 to M7) leave most room. Left to the router they ran on M2 to
# M7, with most of their length on M4 and M5. The range is not kept in the database, so it is
# set before each global route, and again by the routed ECO.
set trunk_nets {}
foreach net [[ord::get_db_block] getNets] {
  if {[string match clk_trunk_* [$net getName]] || [string match feed_* [$net getName]]} {
    lappend trunk_nets [$net getName]
  }
}
if {![llength $trunk_nets]} {
  error "clock_layers: no trunk nets"
}
set_net_routing -layers M6-M7 [get_nets $trunk_nets]
puts "clock_layers: [llength $trunk_nets] trunk and feed nets routed on M6 and M7"
