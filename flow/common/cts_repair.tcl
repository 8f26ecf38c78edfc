# SRAM clock pins on the register tree, then port budgets and repair on the built tree

set block [ord::get_db_block]

# Ungated tree buffers: the tree's cells that drive register or clock gate clock pins and reach
# the clock port through buffers and inverters alone. A buffer behind a clock gate must not clock
# an SRAM.
proc input_net {inst} {
  foreach pin [$inst getITerms] {
    if {[$pin isInputSignal] && [$pin getNet] ne "NULL"} {
      return [$pin getNet]
    }
  }
  return "NULL"
}

proc ungated {net} {
  while {$net ne "NULL"} {
    if {[llength [$net getBTerms]] > 0} {
      return 1
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "" || ![regexp {^(BUF|CKINV|INV)} [[$driver getMaster] getName]]} {
      return 0
    }
    set net [input_net $driver]
  }
  return 0
}

set register_buffers {}
set sink_pins [all_registers -edge_triggered -clock_pins]
foreach inst [$block getInsts] {
  if {[string match ICG* [[$inst getMaster] getName]]} {
    lappend sink_pins [get_pins [$inst getName]/CLK]
  }
}
foreach pin $sink_pins {
  set net [[sta::sta_to_db_pin $pin] getNet]
  if {$net eq "NULL"} {
    continue
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal] && [regexp {^(BUF|CKINV|INV)} [[[$iterm getInst] getMaster] getName]]} {
      dict set register_buffers [$iterm getInst] 1
    }
  }
}
# The root is left out. An SRAM buffer on the clock port's net loaded the port's driver, which
# slowed the whole tree by about 10 ps at SS and clocked that SRAM over 100 ps early.
set register_buffers [lmap buffer [dict keys $register_buffers] {
  set net [input_net $buffer]
  expr {[ungated $net] && [llength [$net getBTerms]] == 0 ? $buffer : [continue]}
}]
if {[llength $register_buffers] == 0} {
  error "the clock tree has no ungated buffers at its sinks"
}

# Each SRAM clock pin gets a buffer of its own, fed from the same net as the nearest ungated tree
# buffer, so the SRAM is clocked with the clock gates and registers around it. The SRAM clock pin
# is a large load (25 fF), so the buffer is a strong one, and two SRAMs share a net only when
# every net has one already, since four strong buffers on one leaf net gave 92 ps of slew at TT.
# The LVT tree of the slice has as few as three ungated leaf nets for its four SRAMs.
set index 0
set used_nets {}
foreach entry $::sram_clock_pins {
  lassign $entry iterm clock_net
  lassign [$iterm getAvgXY] found pin_x pin_y
  set nearest ""
  set distance 0
  set least_used [tcl::mathfunc::min {*}[lmap buffer $register_buffers {
    llength [lsearch -all -exact $used_nets [[input_net $buffer] getName]]
  }]]
  foreach buffer $register_buffers {
    if {[llength [lsearch -all -exact $used_nets [[input_net $buffer] getName]]] > $least_used} {
      continue
    }
    lassign [$buffer getLocation] x y
    set d [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
    if {$nearest eq "" || $d < $distance} {
      set nearest $buffer
      set distance $d
    }
  }
  set input_net [input_net $nearest]
  lappend used_nets [$input_net getName]
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $::env(SRAM_CLOCK_BUFFER)] "sram_clock_buffer_$index"]
  set net [odb::dbNet_create $block "sram_clock_$index"]
  $net setSigType CLOCK
  foreach pin [$buffer getITerms] {
    if {[$pin isInputSignal]} {
      $pin connect $input_net
    } elseif {[$pin isOutputSignal]} {
      $pin connect $net
    }
  }
  $iterm connect $net
  $buffer setLocation $pin_x $pin_y
  $buffer setPlacementStatus PLACED
  puts [format "%s/%s on %s, beside %s at %.1f um" [[$iterm getInst] getName] [[$iterm getMTerm] getName] \
    [$buffer getName] [$nearest getName] [ord::dbu_to_microns $distance]]
  incr index
}
global_connect

# Port budgets count from the mean clock arrival at the port registers, so the constraints are
# read again on the built tree.
set ::clock_tree_built 1
read_sdc $::env(CONSTRAINTS_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

repair_timing_helper {*}[expr {[info exists ::env(CTS_REPAIR_ARGS)] ? $::env(CTS_REPAIR_ARGS) : ""}]
detailed_placement
check_placement -verbose

# The feedthrough repeaters and the bus end cells, locked for the legalizer, are free again for
# the routed ECO, which may size them.
foreach inst [$block getInsts] {
  if {[string match feedthrough_repeater_* [$inst getName]]} {
    $inst setPlacementStatus PLACED
  }
}
if {[info exists ::bus_end_cells]} {
  foreach inst $::bus_end_cells {
    $inst setPlacementStatus PLACED
  }
}
estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min
