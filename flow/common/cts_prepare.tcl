# Clock tree preparation: clock wire values and SRAM clock pins

# The tree runs on M5 and M6, so it is estimated on M5 rather than at the platform's mean clock wire.
set_wire_rc -clock -layer $::env(CLOCK_WIRE_LAYER)

# The SRAM clock pins come off the clock before the tree is built, or the tree builder would give
# the SRAMs a tree of their own, apart from the registers. cts_repair.tcl hangs them on the
# register tree afterwards.
set ::sram_clock_pins {}
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock] || ![string match $::env(CTS_DETACHED_MACROS) [$master getName]]} {
    continue
  }
  foreach pin [get_pins -of_objects [get_cells [$inst getName]] -filter "is_clock==1"] {
    set iterm [$inst findITerm [lindex [split [get_full_name $pin] /] end]]
    lappend ::sram_clock_pins [list $iterm [$iterm getNet]]
    $iterm disconnect
  }
}
puts "Took [llength $::sram_clock_pins] SRAM clock pins off the clock"

# clock gate size and threshold
# The clock gate wrapper instantiates an RVT ICGx1, which put 10 to 20 ps at SS on every gated
# branch. Each gate is swapped for CTS_CLOCK_GATE, a cell of the same function, before the tree.
set gate_master [[ord::get_db] findMaster $::env(CTS_CLOCK_GATE)]
set gates 0
foreach inst [[ord::get_db_block] getInsts] {
  if {[string match ICG* [[$inst getMaster] getName]] && [$inst getMaster] ne $gate_master} {
    $inst swapMaster $gate_master
    incr gates
  }
}
puts "Swapped $gates clock gates to $::env(CTS_CLOCK_GATE)"

# feedthrough repeaters
# A bus bit that only passes through is a bare wire from pin to pin after synthesis. Each gets
# FEEDTHROUGH_REPEATERS repeaters, evenly spaced at a quarter and three quarters of the way for two,
# which also puts a buffer at both of its ports. With two, the wire from the last repeater of one
# partition to the first of the next is half a partition wide: one repeater left a whole partition
# width between them, and 375 ps of slew at the next partition's pin at SS. The repeaters and
# their nets are kept from repair, which had taken one of the two out of most feedthroughs and,
# once the feedthroughs had slack at placement, sized the rest down to BUFx2 (157 ps across the
# scheduler after routing, against its 151 ps share). The timing ECO on the routed database may
# size the repeaters up.
#
# Each repeater goes to the free site nearest its planned point and is locked there until the
# timing repair after the tree has placed the rest. Left to the legalizer, 16 of the slice's
# repeaters in its dense upper half were pushed up to 24 um, next to their input pins.
set block [ord::get_db_block]
set master [[ord::get_db] findMaster $::env(FEEDTHROUGH_BUFFER)]
set count $::env(FEEDTHROUGH_REPEATERS)
set repeater_width [$master getWidth]

# rows and the fixed cells in them
set rows {}
foreach row [$block getRows] {
  set box [$row getBBox]
  lappend rows [list [$box yMin] [$box yMax] [$box xMin] [$box xMax] [[$row getSite] getWidth] [$row getOrient]]
}
set taken [dict create]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] || [$inst getPlacementStatus] ni {FIXED FIRM LOCKED COVER}} {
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

proc free_at {taken row_bottom left right} {
  if {![dict exists $taken $row_bottom]} {
    return 1
  }
  foreach span [dict get $taken $row_bottom] {
    if {$left < [lindex $span 1] && $right > [lindex $span 0]} {
      return 0
    }
  }
  return 1
}

# The nearest free site to x y in the rows within 20 rows of y, between low and high, as {cost x row}
proc nearest_site {rows taken width x y {low {}} {high {}}} {
  set best {}
  foreach row $rows {
    lassign $row row_bottom row_top row_left row_right site
    set dy [expr {abs(($row_bottom + $row_top) / 2 - $y)}]
    if {$dy > 20 * ($row_top - $row_bottom) || $row_right - $row_left < $width} {
      continue
    }
    set start [expr {$row_left + round(double($x - $width / 2 - $row_left) / $site) * $site}]
    set last [expr {$row_right - $width}]
    if {$low ne "" && $low > $row_left} {
      set row_left [expr {$row_left + int(ceil(double($low - $row_left) / $site)) * $site}]
    }
    if {$high ne ""} {
      set last [expr {min($last, $high - $width)}]
    }
    for {set step 0} {$step < 2000} {incr step} {
      set found 0
      foreach left [list [expr {$start + $step * $site}] [expr {$start - $step * $site}]] {
        if {$left < $row_left || $left > $last} {
          continue
        }
        set cost [expr {abs($left + $width / 2 - $x) + $dy}]
        if {[llength $best] && $cost >= [lindex $best 0]} {
          set found 1
          break
        }
        if {[free_at $taken $row_bottom $left [expr {$left + $width}]]} {
          set best [list $cost $left $row]
          set found 1
          break
        }
      }
      if {$found} {
        break
      }
    }
  }
  return $best
}

set feedthroughs 0
set repeaters 0
set worst_offset 0
foreach net [$block getNets] {
  if {[llength [$net getITerms]] != 0 || [llength [$net getBTerms]] != 2} {
    continue
  }
  set input ""
  set output ""
  foreach bterm [$net getBTerms] {
    switch [$bterm getIoType] {
      INPUT { set input $bterm }
      OUTPUT { set output $bterm }
    }
  }
  if {$input eq "" || $output eq ""} {
    continue
  }
  set from [$input getBBox]
  set to [$output getBBox]
  $output disconnect
  set driving $net
  for {set index 0} {$index < $count} {incr index} {
    set share [expr {($index + 0.5) / $count}]
    set repeater [odb::dbInst_create $block $master "feedthrough_repeater_$repeaters"]
    set driven [odb::dbNet_create $block "feedthrough_$repeaters"]
    [$repeater findITerm A] connect $driving
    [$repeater findITerm Y] connect $driven
    set x [expr {round([$from xCenter] + $share * ([$to xCenter] - [$from xCenter]))}]
    set y [expr {round([$from yCenter] + $share * ([$to yCenter] - [$from yCenter]))}]
    set site [nearest_site $rows $taken $repeater_width $x $y]
    if {![llength $site]} {
      error "no free site for [$repeater getName] near [ord::dbu_to_microns $x] [ord::dbu_to_microns $y] um"
    }
    lassign $site cost left row
    lassign $row row_bottom row_top row_left row_right row_site orient
    $repeater setOrient $orient
    $repeater setLocation $left $row_bottom
    $repeater setPlacementStatus LOCKED
    dict lappend taken $row_bottom [list $left [expr {$left + $repeater_width}]]
    set worst_offset [expr {max($worst_offset, $cost)}]
    $repeater setDoNotTouch 1
    $driving setDoNotTouch 1
    set driving $driven
    incr repeaters
  }
  $output connect $driving
  $driving setDoNotTouch 1
  incr feedthroughs
}
puts [format "Put %d repeaters on %d feedthroughs, at most %.2f um from their planned points" \
  $repeaters $feedthroughs [ord::dbu_to_microns $worst_offset]]

# bus end cells
# The cells on the bus bits at either end of the strip belong in the ring and host columns. A
# cell that the legalizer left east of the scheduler's west edge (or west of the last slice's east
# edge), in the north band, moves to the nearest free site on the column's side of that edge.
if {[info exists ::env(BUS_END_COLUMNS)]} {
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
  set ::bus_end_cells {}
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
        if {$side eq "west" ? [$box xMax] <= $edge : [$box xMin] >= $edge} {
          continue
        }
        set site [nearest_site $rows $taken [$box dx] [$box xCenter] [$box yCenter] \
          {*}[expr {$side eq "west" ? [list {} $edge] : [list $edge {}]}]]
        if {![llength $site]} {
          error "no free site in the $side column for [$inst getName]"
        }
        lassign $site cost left row
        $inst setOrient [lindex $row 5]
        $inst setLocation $left [lindex $row 0]
        $inst setPlacementStatus LOCKED
        dict lappend taken [lindex $row 0] [list $left [expr {$left + [$box dx]}]]
        lappend ::bus_end_cells $inst
        puts [format "%s moved %.2f um into the %s column" [$inst getName] [ord::dbu_to_microns $cost] $side]
      }
    }
  }
  puts "[llength $::bus_end_cells] bus end cells moved into their columns"
}

# partition clock gates
if {[info exists ::env(PARTITION_CLOCK_TCL)]} {
  source $::env(PARTITION_CLOCK_TCL)
}
