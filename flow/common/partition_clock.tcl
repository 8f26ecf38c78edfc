# Clock gates at the registers they clock

set block [ord::get_db_block]

# clock nets from the constraints
set clock_nets {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    set bterm [$block findBTerm [get_full_name $source]]
    if {$bterm ne "NULL" && [$bterm getNet] ne "NULL"} {
      lappend clock_nets [$bterm getNet]
    }
  }
}
if {![llength $clock_nets]} {
  error "no clock port with a net among the sources of [llength [all_clocks]] clocks"
}

# gate placement
# Placement leaves a gate beside the logic of its enable, which for a group spread over the
# partition can be 50 um from its registers. Each gate goes to the centroid of its registers, so
# that the tree behind it is no longer than the group. The legalizer after the tree finds it a site.
set moved 0
set farthest 0
set farthest_gate ""
foreach clock_net $clock_nets {
  foreach pin [$clock_net getITerms] {
    set gate [$pin getInst]
    if {![string match ICG* [[$gate getMaster] getName]]} {
      continue
    }
    set output ""
    foreach gate_pin [$gate getITerms] {
      if {[$gate_pin isOutputSignal] && [$gate_pin getNet] ne "NULL"} {
        set output [$gate_pin getNet]
      }
    }
    if {$output eq ""} {
      continue
    }
    set count 0
    set sum_x 0
    set sum_y 0
    foreach load [$output getITerms] {
      if {![$load isInputSignal]} {
        continue
      }
      lassign [$load getAvgXY] found x y
      incr count
      incr sum_x $x
      incr sum_y $y
    }
    if {$count == 0} {
      continue
    }
    set box [$gate getBBox]
    set x [expr {$sum_x / $count - [$box dx] / 2}]
    set y [expr {$sum_y / $count - [$box dy] / 2}]
    set distance [expr {abs($x - [$box xMin]) + abs($y - [$box yMin])}]
    if {$distance > $farthest} {
      set farthest $distance
      set farthest_gate [$gate getName]
    }
    $gate setLocation $x $y
    $gate setPlacementStatus PLACED
    incr moved
  }
}
puts [format "Moved %d clock gates to their registers, at most %.1f um (%s)" \
  $moved [ord::dbu_to_microns $farthest] $farthest_gate]
