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
set partitions [concat $sched $slices]

# The columns share the width that the partitions and channels leave, in proportion to their
# planned widths, since both hold the port registers of a 512-bit interface.
set ring_column [ord::microns_to_dbu $::env(TOP_RING_COLUMN)]
set host_column [ord::microns_to_dbu $::env(TOP_HOST_COLUMN)]
set strip [expr {$ring_column + $host_column + [llength $partitions] * $channel + $channel}]
foreach partition $partitions {
  incr strip [[$partition getMaster] getWidth]
}
set spare [expr {[$core dx] - $strip}]
puts [format "partitions, channels and planned columns %.2f um, spare %.2f um" \
  [ord::dbu_to_microns $strip] [ord::dbu_to_microns $spare]]
if {$spare < 0} {
  error [format "the strip needs %.2f um, the core is %.2f um wide" [ord::dbu_to_microns $strip] [ord::dbu_to_microns [$core dx]]]
}
set ring_column [expr {$ring_column + $spare * $ring_column / ($ring_column + $host_column)}]

set x [expr {[$core xMin] + $ring_column + $channel}]
set y $::env(TOP_PARTITION_Y)
foreach partition $partitions {
  place_macro -macro_name [$partition getName] -location [list [ord::dbu_to_microns $x] $y] -orientation R0
  $partition setPlacementStatus FIRM
  lassign [$partition getLocation] placed_x placed_y
  puts [format "%s at %.3f %.3f um" [$partition getName] [ord::dbu_to_microns $placed_x] [ord::dbu_to_microns $placed_y]]
  set x [expr {$placed_x + [[$partition getMaster] getWidth] + $channel}]
}
puts [format "ring column %.2f um, host column %.2f um" [ord::dbu_to_microns $ring_column] \
  [ord::dbu_to_microns [expr {[$core xMax] - $x}]]]

# channel nets
# A net that only joins two partitions runs straight across a channel. Channels have no rows, so
# a repeater on it would be legalized far away: such nets are kept as they are.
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
