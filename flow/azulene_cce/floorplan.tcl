# Top floorplan: partitions in a strip, then pins
source $::env(FLOW_SCRIPTS)/macro_row.tcl

set block [ord::get_db_block]
set core [$block getCoreArea]
set channel [ord::microns_to_dbu $::env(TOP_CHANNEL)]

# partitions
# West to east after the ring column: the scheduler, then slices 0 to 3, each a channel from the
# last. All stand upright (R0), so bus bit i leaves one partition at the y where it enters the next.
set sched [macros_of cce_sched]
set slices [macros_of cce_slice]
if {[llength $sched] != 1 || [llength $slices] != 4} {
  error "expected 1 scheduler and 4 slices, found [llength $sched] and [llength $slices]"
}
set x [expr {[$core xMin] + [ord::microns_to_dbu $::env(TOP_RING_COLUMN)] + $channel}]
set y $::env(TOP_PARTITION_Y)
foreach partition [concat $sched $slices] {
  place_macro -macro_name [$partition getName] -location [list [ord::dbu_to_microns $x] $y] -orientation R0
  $partition setPlacementStatus FIRM
  lassign [$partition getLocation] placed_x placed_y
  puts [format "%s at %.3f %.3f um" [$partition getName] [ord::dbu_to_microns $placed_x] [ord::dbu_to_microns $placed_y]]
  set x [expr {$placed_x + [[$partition getMaster] getWidth] + $channel}]
}

# The host column takes what is left of the strip, and must hold its registers.
set host_column [ord::dbu_to_microns [expr {[$core xMax] - $x}]]
puts [format "host column %.2f um" $host_column]
if {$host_column < $::env(TOP_HOST_COLUMN)} {
  error [format "the partitions leave %.2f um for the host column, under %s um" $host_column $::env(TOP_HOST_COLUMN)]
}

# channel nets
# A net that only joins two partitions runs straight across a channel. Channels have no rows, so
# a repeater on it would be legalized far away: such nets are kept as they are.
set partitions [concat $sched $slices]
set kept 0
foreach net [$block getNets] {
  set terms [$net getITerms]
  if {[llength $terms] < 2 || [llength [$net getBTerms]] > 0} {
    continue
  }
  set inside 1
  foreach term $terms {
    if {[$term getInst] ni $partitions} {
      set inside 0
      break
    }
  }
  if {$inside} {
    $net setDoNotTouch 1
    incr kept
  }
}
puts "$kept channel nets kept without repeaters"

source [file dirname [info script]]/pins.tcl
