# Macros in a row along the south edge of the core

# The macros are placed west to east with the given orientations. The core width left over is
# divided among the gaps before, between and after them in proportion to the given weights, so a
# pair whose pins face each other gets a logic gap, and a pair placed back to back gets none.
proc place_macro_row {macros orientations weights} {
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  set used 0
  foreach macro $macros {
    incr used [[$macro getMaster] getWidth]
  }
  set free [expr {[$core dx] - $used}]
  set share [expr {$free / double([tcl::mathop::+ {*}$weights])}]

  set x [expr {[$core xMin] + [lindex $weights 0] * $share}]
  foreach macro $macros orientation $orientations weight [lrange $weights 1 end] {
    place_macro -macro_name [$macro getName] \
      -location [list [ord::dbu_to_microns [expr {round($x)}]] [ord::dbu_to_microns [$core yMin]]] \
      -orientation $orientation
    $macro setPlacementStatus FIRM
    set x [expr {$x + [[$macro getMaster] getWidth] + $weight * $share}]
    puts [format "%s %s at x %.2f um" [$macro getName] $orientation \
      [ord::dbu_to_microns [lindex [$macro getLocation] 0]]]
  }
  puts [format "gap unit %.2f um" [ord::dbu_to_microns [expr {round($share)}]]]
}

proc macros_of {master_name} {
  set block [ord::get_db_block]
  set names {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $master_name} {
      lappend names [$inst getName]
    }
  }
  return [lmap name [lsort -dictionary $names] {$block findInst $name}]
}
