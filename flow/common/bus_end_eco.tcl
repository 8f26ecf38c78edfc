# Bus end cells after the routed timing ECO

# The routed ECO places each new buffer next to the pins that it serves, so a hold buffer on a bus
# end net can land just past the scheduler's west edge (or the last slice's east edge), outside
# the column that the bus plan gives it. Such a cell moves to the nearest free site on the
# column's side of that edge, and only its nets are routed again.
set block [ord::get_db_block]

# rows, and the sites that placed cells take
set rows {}
foreach row [$block getRows] {
  set box [$row getBBox]
  lappend rows [list [$box yMin] [$box yMax] [$box xMin] [$box xMax] [[$row getSite] getWidth] [$row getOrient]]
}
set taken [dict create]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] || ![$inst isPlaced]} {
    continue
  }
  set box [$inst getBBox]
  foreach row $rows {
    lassign $row row_bottom row_top
    if {[$box yMin] < $row_top && [$box yMax] > $row_bottom} {
      dict lappend taken $row_bottom [list [$box xMin] [$box xMax]]
    }
  }
}

# cells over a partition's edge
set strays {}
foreach {name side buses} $::env(BUS_END_COLUMNS) {
  set partition [$block findInst $name]
  set edge [expr {$side eq "west" ? [[$partition getBBox] xMin] : [[$partition getBBox] xMax]}]
  foreach pin [$partition getITerms] {
    if {[lindex [split [[$pin getMTerm] getName] {[}] 0] ni [split $buses ,] || [$pin getNet] eq "NULL"} {
      continue
    }
    foreach other [[$pin getNet] getITerms] {
      set inst [$other getInst]
      if {[[$inst getMaster] isBlock]} {
        continue
      }
      set box [$inst getBBox]
      if {$side eq "west" ? [$box xMax] > $edge : [$box xMin] < $edge} {
        lappend strays [list $inst $side $edge]
      }
    }
  }
}
puts "[llength $strays] bus end cells outside their columns after the routed ECO"

if {[llength $strays]} {
  source $::env(FASTROUTE_TCL)
  global_route -start_incremental

  set moved_nets {}
  foreach stray $strays {
    lassign $stray inst side edge
    set box [$inst getBBox]
    set width [$box dx]
    foreach row_bottom [dict keys $taken] {
      dict set taken $row_bottom [lsearch -all -inline -exact -not [dict get $taken $row_bottom] \
        [list [$box xMin] [$box xMax]]]
    }

    # The nearest free site in each row is the first one met going away from the edge.
    set best {}
    foreach row $rows {
      lassign $row row_bottom row_top row_left row_right site_width
      if {abs(($row_bottom + $row_top) / 2 - [$box yCenter]) > 20 * ($row_top - $row_bottom)} {
        continue
      }
      if {$side eq "west"} {
        set first [expr {(min($row_right, $edge) - $width - $row_left) / $site_width}]
        set last 0
        set step -1
      } else {
        set first [expr {max(0, ($edge - $row_left + $site_width - 1) / $site_width)}]
        set last [expr {($row_right - $width - $row_left) / $site_width}]
        set step 1
      }
      for {set index $first} {$step * ($last - $index) >= 0} {incr index $step} {
        set left [expr {$row_left + $index * $site_width}]
        set right [expr {$left + $width}]
        set free 1
        if {[dict exists $taken $row_bottom]} {
          foreach span [dict get $taken $row_bottom] {
            if {$left < [lindex $span 1] && $right > [lindex $span 0]} {
              set free 0
              break
            }
          }
        }
        if {$free} {
          set cost [expr {abs($left + $width / 2 - [$box xCenter]) + abs(($row_bottom + $row_top) / 2 - [$box yCenter])}]
          if {![llength $best] || $cost < [lindex $best 0]} {
            set best [list $cost $left $row]
          }
          break
        }
      }
    }
    if {![llength $best]} {
      error "no free site in the $side column for [$inst getName]"
    }
    lassign $best cost left row
    $inst setOrient [lindex $row 5]
    $inst setLocation $left [lindex $row 0]
    dict lappend taken [lindex $row 0] [list $left [expr {$left + $width}]]
    puts [format "%s moved %.2f um into the %s column" [$inst getName] [ord::dbu_to_microns $cost] $side]
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND} && [lsearch -exact $moved_nets $net] < 0} {
        lappend moved_nets $net
      }
    }
  }

  foreach net $moved_nets {
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  global_route -end_incremental
  detailed_route -droute_end_iter 30 -verbose 1 -output_drc $::env(REPORTS_DIR)/5_2_bus_end_drc.rpt
}
