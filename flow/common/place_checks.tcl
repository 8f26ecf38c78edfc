# Checks on a placed level: constraints, endpoints, macros, legality and supply

foreach lib $env(LIB_FILES) {
  read_liberty $lib
}
read_db $env(PLACE_CHECK_DB)
set block [ord::get_db_block]
set summary {}
set failed {}

proc record {check faults text} {
  global summary failed
  set verdict [expr {$faults == 0 ? "pass" : "FAIL"}]
  lappend summary [format "%-11s %-4s %s" $check $verdict $text]
  if {$faults != 0} {
    lappend failed $check
  }
}

# constraints
# A pattern that matches nothing is only a warning, so every line that reading the SDC prints is
# counted. Lines that are neither "not found" nor an emptied command are faults of their own, so
# that a new kind of message cannot pass unread.
set sdc_file $env(PLACE_CHECK_SDC)
set sdc_output ""
set sdc_stopped [catch {tee -variable sdc_output [list read_sdc $sdc_file]} sdc_error]
set unmatched 0
set unread 0
foreach line [split $sdc_output "\n"] {
  if {[string trim $line] eq ""} {
    continue
  }
  if {[regexp {^\[WARNING STA-[0-9]+\] .*( not found\.| does nothing)} $line]} {
    incr unmatched
    puts "fault: $line"
  } else {
    incr unread
    puts "fault: unread line from the constraints: $line"
  }
}
if {$sdc_stopped} {
  puts "fault: reading [file tail $sdc_file] stopped: $sdc_error"
}
record constraints [expr {$unmatched + $unread + $sdc_stopped}] \
  "$unmatched unmatched objects, $unread unread messages[expr {$sdc_stopped ? ", stopped" : ""}] in [file tail $sdc_file]"

# endpoints
# Every gap that check_setup finds fails, not only unconstrained endpoints, since an input
# without a delay leaves its paths untimed too.
set setup_output ""
set setup_stopped [catch {tee -variable setup_output {check_setup -verbose}} setup_error]
set unconstrained 0
set gaps 0
set unread 0
foreach line [split $setup_output "\n"] {
  if {[string trim $line] eq "" || [regexp {^\s} $line]} {
    continue
  }
  if {[regexp {^Warning: There (?:is|are) ([0-9]+) (.*)$} $line -> count what]} {
    incr gaps $count
    puts "fault: $line"
    if {[string match "*unconstrained endpoint*" $what]} {
      incr unconstrained $count
    }
  } else {
    incr unread
    puts "fault: unread line from check_setup: $line"
  }
}
if {$setup_stopped} {
  puts "fault: check_setup stopped: $setup_error"
}
record endpoints [expr {$gaps + $unread + $setup_stopped}] \
  "$unconstrained unconstrained endpoints, [expr {$gaps - $unconstrained}] other gaps, $unread unread messages"

# macros
proc on_tracks {coordinate patterns} {
  foreach {origin count step} $patterns {
    set offset [expr {$coordinate - $origin}]
    if {$offset >= 0 && $offset % $step == 0 && $offset / $step < $count} {
      return 1
    }
  }
  return 0
}

# A macro is on the grid when its origin is on the manufacturing grid and every signal pin is
# centred on a track of its layer, across the layer's preferred direction.
set tech [[ord::get_db] getTech]
set manufacturing_grid [expr {[$tech hasManufacturingGrid] ? [$tech getManufacturingGrid] : 1}]
set core [$block getCoreArea]
set macros {}
set macro_faults 0
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set name [$inst getName]
  if {![$inst isPlaced]} {
    puts "fault: macro $name is not placed"
    incr macro_faults
    continue
  }
  lappend macros $inst
  set box [$inst getBBox]
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    puts [format "fault: macro %s at (%.3f %.3f) to (%.3f %.3f) um is outside the core" $name \
      [ord::dbu_to_microns [$box xMin]] [ord::dbu_to_microns [$box yMin]] \
      [ord::dbu_to_microns [$box xMax]] [ord::dbu_to_microns [$box yMax]]]
    incr macro_faults
  }

  lassign [$inst getOrigin] x y
  if {$x % $manufacturing_grid != 0 || $y % $manufacturing_grid != 0} {
    puts "fault: macro $name has its origin off the manufacturing grid"
    incr macro_faults
  }
  set transform [$inst getTransform]
  set pins_off 0
  foreach mterm [[$inst getMaster] getMTerms] {
    if {[$mterm getSigType] in {POWER GROUND}} {
      continue
    }
    foreach mpin [$mterm getMPins] {
      foreach shape [$mpin getGeometry] {
        set layer [$shape getTechLayer]
        set grid [$block findTrackGrid $layer]
        set pin [odb::Rect]
        $pin init [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]
        $transform apply $pin
        set patterns {}
        if {[$layer getDirection] eq "HORIZONTAL"} {
          set centre [expr {([$pin yMin] + [$pin yMax]) / 2}]
          for {set index 0} {$grid ne "NULL" && $index < [$grid getNumGridPatternsY]} {incr index} {
            lappend patterns {*}[$grid getGridPatternY $index]
          }
        } else {
          set centre [expr {([$pin xMin] + [$pin xMax]) / 2}]
          for {set index 0} {$grid ne "NULL" && $index < [$grid getNumGridPatternsX]} {incr index} {
            lappend patterns {*}[$grid getGridPatternX $index]
          }
        }
        if {![on_tracks $centre $patterns]} {
          incr pins_off
        }
      }
    }
  }
  if {$pins_off > 0} {
    puts "fault: macro $name has $pins_off pin shapes off the tracks of their layers"
    incr macro_faults
  }
}

# Macros that only touch, such as a pair placed back to back, do not overlap.
foreach first $macros {
  foreach second [lrange $macros [expr {[lsearch -exact $macros $first] + 1}] end] {
    set a [$first getBBox]
    set b [$second getBBox]
    if {[$a xMin] < [$b xMax] && [$b xMin] < [$a xMax] && [$a yMin] < [$b yMax] && [$b yMin] < [$a yMax]} {
      puts "fault: macros [$first getName] and [$second getName] overlap"
      incr macro_faults
    }
  }
}
record macros $macro_faults "[llength $macros] macros placed, $macro_faults faults"

# placement
set placement_output ""
set placement_stopped [catch {tee -variable placement_output {check_placement -verbose}} placement_error]
foreach line [split $placement_output "\n"] {
  if {[string match {\[WARNING*} $line]} {
    puts "fault: $line"
  }
}
record placement $placement_stopped [expr {$placement_stopped ? "illegal ($placement_error)" : "legal"}]

# supply
set supply_nets {POWER VDD GROUND VSS}
set pins_off 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if {![dict exists $supply_nets $type]} {
      continue
    }
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getName] ne [dict get $supply_nets $type]} {
      if {$pins_off < 20} {
        puts "fault: supply pin [$inst getName]/[[$iterm getMTerm] getName] is on [expr {$net eq "NULL" ? "no net" : [$net getName]}]"
      }
      incr pins_off
    }
  }
}

set grids_open {}
foreach net {VDD VSS} {
  if {[catch {check_power_grid -net $net} connected] || !$connected} {
    puts "fault: check_power_grid -net $net: $connected"
    lappend grids_open $net
  }
}
record supply [expr {$pins_off + [llength $grids_open]}] \
  "$pins_off supply pins off VDD and VSS, unconnected grids: [expr {[llength $grids_open] ? [join $grids_open {, }] : "none"}]"

puts "== place checks"
foreach line $summary {
  puts $line
}
if {[llength $failed] > 0} {
  puts "place checks failed: [join $failed {, }]"
  exit 1
}
puts "place checks passed"
