# Control nets of the top on the bus plan's run layers, before global routing (set_net_routing)

# The control nets run in the north band between the columns and the partitions' north pins. The
# bus plan puts their runs of over 12 um on M4 and M6 (horizontal) and M5 and M7 (vertical). Layer
# adjustments alone left 307 to 385 horizontal runs on M2, and M2 at 30% of its tracks in the band
# 331: laypnr's global router takes the layer nearest the band's cells where it has room. At no
# point does the band carry more than about 310 horizontal nets, against about 380 tracks on M4 and
# M6 at the stock adjustment, so each control net gets the layers M4 to M7 of its own, and the
# band's other nets keep all of M2 for their short connections. Ways into pins may leave the
# range, and nets behind buffers that repair adds take the range over.
#
# A control net is one on a partition pin other than a bus lane, the clock, the reset or scan, and
# the nets behind it through repeaters (one signal input, one signal output), as the bus plan's
# check finds them. The range is not kept in the database, so it is set here, before each global
# route, and again by the routed ECO.
set block [ord::get_db_block]

proc control_pin {name} {
  if {$name in {clk rst_n} || [string match scan_* $name]} {
    return 0
  }
  # the lanes of the four strip buses, on the west and east edges
  return [expr {![regexp {^[ew]_(in|out)\[[0-9]+\]$} $name]}]
}

proc control_repeater {inst} {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    return 0
  }
  set inputs 0
  set outputs 0
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] in {POWER GROUND}} {
      continue
    }
    switch [$mterm getIoType] {
      INPUT { incr inputs }
      OUTPUT { incr outputs }
      default { return 0 }
    }
  }
  return [expr {$inputs == 1 && $outputs == 1}]
}

set control_found [dict create]
set frontier {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    set mterm [$iterm getMTerm]
    if {$net eq "NULL" || [$mterm getSigType] in {POWER GROUND CLOCK}} {
      continue
    }
    if {[control_pin [$mterm getName]]} {
      lappend frontier $net
    }
  }
}
while {[llength $frontier]} {
  set net [lindex $frontier end]
  set frontier [lrange $frontier 0 end-1]
  set name [$net getName]
  if {[dict exists $control_found $name] || [$net getSigType] in {POWER GROUND CLOCK}} {
    continue
  }
  dict set control_found $name 1
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {![control_repeater $inst]} {
      continue
    }
    foreach other [$inst getITerms] {
      set following [$other getNet]
      if {$following ne "NULL" && ![dict exists $control_found [$following getName]]} {
        lappend frontier $following
      }
    }
  }
}
set control_nets [dict keys $control_found]
if {[llength $control_nets] < 1000} {
  error "control_layers: only [llength $control_nets] control nets found"
}
set_net_routing -layers M4-M7 [get_nets $control_nets]
puts "control_layers: [llength $control_nets] control nets routed on M4 to M7"
