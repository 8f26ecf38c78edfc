# Scan chain stitching by location, after a first global placement

set block [ord::get_db_block]

# first placement
# The pins are fixed at the floorplan, so the stage itself places nothing yet.
set placed 0
foreach inst [$block getInsts] {
  if {[$inst isPlaced]} {
    incr placed
  }
}
if {$placed < [llength [$block getInsts]] / 2} {
  global_placement -skip_io -density $::env(PLACE_DENSITY)
}

# Scan flops are put in the order of a Hilbert curve over tiles of the die, then cut into chains
# of equal length, so that each chain covers one compact region and its hops stay short whatever
# the shape of the region that holds the flops.
proc hilbert_index {x y size} {
  set index 0
  for {set half [expr {$size / 2}]} {$half > 0} {set half [expr {$half / 2}]} {
    set right [expr {($x & $half) > 0}]
    set upper [expr {($y & $half) > 0}]
    incr index [expr {$half * $half * ((3 * $right) ^ $upper)}]
    if {!$upper} {
      if {$right} {
        set x [expr {$size - 1 - $x}]
        set y [expr {$size - 1 - $y}]
      }
      lassign [list $y $x] x y
    }
  }
  return $index
}

proc scan_order {flops tile} {
  set die [[ord::get_db_block] getDieArea]
  set size 1
  while {$size * $tile < max([$die dx], [$die dy])} {
    set size [expr {$size * 2}]
  }
  set keyed {}
  foreach flop $flops {
    lassign [$flop getLocation] x y
    lappend keyed [list [hilbert_index [expr {$x / $tile}] [expr {$y / $tile}] $size] $flop]
  }
  return [lmap entry [lsort -integer -index 0 $keyed] {lindex $entry 1}]
}

# The port's constant driver goes, and anything behind it that drove only this net.
proc free_output_net {net} {
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} {
      continue
    }
    set driver [$iterm getInst]
    if {![regexp {^(TIE|BUF|INV)} [[$driver getMaster] getName]]} {
      error "[$net getName] is driven by [$driver getName], not by a constant"
    }
    set inputs {}
    foreach pin [$driver getITerms] {
      if {[$pin isInputSignal] && [$pin getNet] ne "NULL"} {
        lappend inputs [$pin getNet]
      }
    }
    odb::dbInst_destroy $driver
    foreach input $inputs {
      if {[llength [$input getITerms]] == 1 && [llength [$input getBTerms]] == 0} {
        free_output_net $input
        odb::dbNet_destroy $input
      }
    }
  }
}

set tile [ord::microns_to_dbu $::env(SCAN_TILE)]
set buffer_master [[ord::get_db] findMaster $::env(SCAN_PORT_BUFFER)]
set scan_flops {}
foreach inst [$block getInsts] {
  if {[string match SDF* [[$inst getMaster] getName]]} {
    lappend scan_flops $inst
  }
}
set stitched 0

foreach {clock chain_count first_chain} $::env(SCAN_CHAINS) {
  set flops {}
  foreach register [all_registers -clock [get_clocks $clock] -edge_triggered] {
    set inst [sta::sta_to_db_inst $register]
    if {[string match SDF* [[$inst getMaster] getName]]} {
      lappend flops $inst
    }
  }
  set flops [scan_order $flops $tile]
  set total [llength $flops]

  for {set chain 0} {$chain < $chain_count} {incr chain} {
    set index [expr {$first_chain + $chain}]
    set begin [expr {$total * $chain / $chain_count}]
    set end [expr {$total * ($chain + 1) / $chain_count - 1}]
    set members [lrange $flops $begin $end]

    # A chain never ends on a synchronizer's first stage, whose output would then reach a port unsynchronized.
    set last [expr {[llength $members] - 1}]
    foreach pattern $::env(SCAN_END_EXCLUDE) {
      if {[string match $pattern [[lindex $members $last] getName]]} {
        set members [concat [lrange $members 0 [expr {$last - 2}]] \
          [list [lindex $members $last] [lindex $members [expr {$last - 1}]]]]
        break
      }
    }

    set net [[$block findBTerm "scan_in\[$index\]"] getNet]
    foreach flop $members {
      [$flop findITerm SI] connect $net
      set output [$flop findITerm QN]
      set net [$output getNet]
      if {$net eq "NULL"} {
        set net [odb::dbNet_create $block "[$flop getName]_scan_q"]
        $output connect $net
      }
    }

    # The port buffer starts at the last flop, because the pins are placed again after this step
    # and an unplaced driver would draw the scan output to the middle of its edge.
    set port_net [[$block findBTerm "scan_out\[$index\]"] getNet]
    free_output_net $port_net
    set buffer [odb::dbInst_create $block $buffer_master "scan_out_buffer_$index"]
    $buffer setLocation {*}[[lindex $members end] getLocation]
    $buffer setPlacementStatus PLACED
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $port_net

    puts "Scan chain $index on $clock: [llength $members] flops"
    incr stitched [llength $members]
  }
}

if {$stitched != [llength $scan_flops]} {
  error "Stitched $stitched of [llength $scan_flops] scan flops; the rest have no chain"
}
