# Planned insertion of the strip's sink groups

# The trunk gives every tap about the same insertion, but the groups below the taps differ: a
# partition pin takes the partition's own tree on top of the tap, a clock gate's registers the
# gate and its tree, and the ungated registers a tree of their own. Each group is brought to one
# target arrival at SS by a chain of pad buffers at its root: a common chain at each feed buffer,
# then one at each gate and partition pin for the rest. A partition counts with the mean
# insertion that its own layout measured, so that its registers arrive with the top's.
#
# The balance runs after the tree on placement estimates, after global routing on its wires
# (clock_rebalance.tcl) and in the routed ECO on extracted wires (clock_routed_balance.tcl). The
# first sets the target at the latest group. A later one keeps the target at the latest group
# that has no pad to give up, takes pads out of groups that have come out late, and times a new
# pad's own net without wire. Each pass measures every group again after its pads, up to three
# rounds, until all are within CLOCK_BALANCE_TOLERANCE.
set block [ord::get_db_block]
if {![info exists ::clock_balance_wires]} {
  set ::clock_balance_wires placement
}
proc clock_wires {} {
  switch $::clock_balance_wires {
    placement { estimate_parasitics -placement }
    global_routing { estimate_parasitics -global_routing }
    extraction { extract_parasitics -for_timing -ext_model_file $::env(RCX_RULES) }
  }
}
clock_wires
set tolerance $::env(CLOCK_BALANCE_TOLERANCE)

# partitions' own insertion at SS
set insertion [dict create]
foreach file $::env(PARTITION_INSERTION_FILES) {
  set channel [open $file]
  lassign [string trim [read $channel]] master corner value
  close $channel
  if {$corner ne "slow" || ![string is double -strict $value]} {
    error "unreadable insertion in $file"
  }
  dict set insertion $master $value
}

proc clock_arrival {pin} {
  get_property [get_pins $pin] arrival_max_rise
}

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return ""
}

# the feed buffer that a net's tree hangs from
proc feed_of {net} {
  while {[set driver [driver_of $net]] ne ""} {
    if {[string match feed_* [$driver getName]]} {
      return [$driver getName]
    }
    set input [expr {[string match ICG* [[$driver getMaster] getName]] ? "CLK" : "A"}]
    set net [[$driver findITerm $input] getNet]
  }
  return ""
}

proc clock_of_feed {feed} {
  if {$feed eq ""} {
    return clk
  }
  regsub {^feed_(.*)_(gates|registers)_[0-9]+$} $feed {\1} clock
  return $clock
}

# register clock pins behind a net, through the tree's buffers and inverters
proc registers_below {net} {
  set found {}
  set frontier [list $net]
  while {[llength $frontier]} {
    set net [lindex $frontier end]
    set frontier [lrange $frontier 0 end-1]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [$inst getMaster]
      if {[regexp {^(BUF|CKINV|INV)} [$master getName]]} {
        lappend frontier [[$inst findITerm Y] getNet]
      } elseif {![string match ICG* [$master getName]] && ![$master isBlock]} {
        lappend found "[$inst getName]/[[$iterm getMTerm] getName]"
      }
    }
  }
  return $found
}

proc group_arrival {group} {
  lassign $group name root registers offset
  if {![llength $registers]} {
    return [expr {[clock_arrival $root] + $offset}]
  }
  set total 0.0
  foreach pin $registers {
    set total [expr {$total + [clock_arrival $pin]}]
  }
  return [expr {$total / [llength $registers] + $offset}]
}

# the pad buffer that drives a root pin, if any
proc pad_before {root} {
  set driver [driver_of [[sta::sta_to_db_pin [get_pins $root]] getNet]]
  if {$driver ne "" && [string match clk_pad* [$driver getName]]} {
    return $driver
  }
  return ""
}

# Takes out the pad in front of a root pin, which then hangs on the pad's input net. In the
# routed ECO that net loses its wire, to be routed again. A trimmed pad is dont_touch, so that
# the repairs keep it, and is released here first.
proc remove_pad {root} {
  set pad [pad_before $root]
  set pin [sta::sta_to_db_pin [get_pins $root]]
  set input [[$pad findITerm A] getNet]
  set output [[$pad findITerm Y] getNet]
  set kept [[$pin getInst] isDoNotTouch]
  [$pin getInst] setDoNotTouch 0
  $pin disconnect
  $pin connect $input
  [$pin getInst] setDoNotTouch $kept
  $pad setDoNotTouch 0
  odb::dbInst_destroy $pad
  odb::dbNet_destroy $output
  if {$::clock_balance_wires eq "extraction" && [$input getWire] ne "NULL"} {
    odb::dbWire_destroy [$input getWire]
  }
  incr ::clock_pads -1
  if {$::clock_balance_wires eq "placement"} {
    estimate_parasitics -placement
  }
}

# Moves a root pin's arrival by change ps: later by a chain of pads, or earlier by taking pads
# out. The probe is the fed cell's output, which also sees the slower edge that a pad gives it.
# A pad is 12 to 29 ps at SS, so the last one takes the size and threshold of CLOCK_PAD_TRIM that
# comes nearest, and is taken out again where none comes nearer than no pad.
set ::clock_pads 0
proc shift {root change probe} {
  set block [ord::get_db_block]
  set start [clock_arrival $probe]
  if {$change <= 0} {
    while {[pad_before $root] ne "" && [clock_arrival $probe] - $start - $change > 10.0} {
      remove_pad $root
    }
    return [expr {[clock_arrival $probe] - $start}]
  }

  set pin [sta::sta_to_db_pin [get_pins $root]]
  lassign [$pin getAvgXY] found x y
  set kept [[$pin getInst] isDoNotTouch]
  [$pin getInst] setDoNotTouch 0
  set step 20.0
  set last ""
  while {$change - ([clock_arrival $probe] - $start) > $step / 2.0} {
    set before [clock_arrival $probe]
    set buffer [insert_buffer -buffer_cell $::env(CLOCK_PAD_BUFFER) -load_pins [list $root] \
      -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] \
      -buffer_name clk_pad -net_name clk_pad_net]
    set last [$block findInst [get_full_name $buffer]]
    incr ::clock_pads
    if {$::clock_balance_wires eq "placement"} {
      estimate_parasitics -placement
    }
    set step [expr {max(5.0, [clock_arrival $probe] - $before)}]
  }
  if {$last ne ""} {
    set before [expr {[clock_arrival $probe] - $start - $step}]
    set best ""
    foreach name $::env(CLOCK_PAD_TRIM) {
      $last swapMaster [[ord::get_db] findMaster $name]
      if {$::clock_balance_wires eq "placement"} {
        estimate_parasitics -placement
      }
      set error [expr {abs($change - ([clock_arrival $probe] - $start))}]
      if {$best eq "" || $error < [lindex $best 1]} {
        set best [list $name $error]
      }
    }
    $last swapMaster [[ord::get_db] findMaster [lindex $best 0]]
    $last setDoNotTouch 1
    if {$::clock_balance_wires eq "placement"} {
      estimate_parasitics -placement
    }
    if {abs($change - $before) < [lindex $best 1]} {
      remove_pad $root
    }
  }
  [$pin getInst] setDoNotTouch $kept
  return [expr {[clock_arrival $probe] - $start}]
}

# groups as {name root registers offset feed}
# cfg_clk, whose paths to clk are bounded apart and whose ports have 2.5 ns, is balanced after
# the tree only.
set groups {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  set master [$inst getMaster]
  if {[$master isBlock]} {
    if {![dict exists $insertion [$master getName]]} {
      error "no measured insertion for [$master getName]"
    }
    set group [list $name $name/clk {} [dict get $insertion [$master getName]] [feed_of [[$inst findITerm clk] getNet]]]
  } elseif {[string match ICG* [$master getName]]} {
    set registers [registers_below [[$inst findITerm GCLK] getNet]]
    if {![llength $registers]} {
      continue
    }
    set group [list $name $name/CLK $registers 0 [feed_of [[$inst findITerm CLK] getNet]]]
  } elseif {[string match feed_*_registers_* $name]} {
    set group [list $name $name/A [registers_below [[$inst findITerm Y] getNet]] 0 $name]
  } else {
    continue
  }
  if {$::clock_balance_wires eq "placement" || [clock_of_feed [lindex $group 4]] eq "clk"} {
    lappend groups $group
  }
}

proc probe_of {root} {
  switch -glob $root {
    */CLK { return "[string range $root 0 end-3]GCLK" }
    feed_*/A { return "[string range $root 0 end-1]Y" }
    default { return $root }
  }
}

# targets
# After the tree the target is the latest group. Later, it is the latest group whose root has no
# pad to give up, or the latest group if every root has one.
set target [dict create]
foreach group $groups {
  lassign $group name root registers offset feed
  set clock [clock_of_feed $feed]
  set arrival [group_arrival $group]
  puts [format "group %s (%s, %d registers) from %.1f ps" $name $clock [llength $registers] $arrival]
  set fixed [expr {$::clock_balance_wires eq "placement" || ([pad_before $root] eq "" &&
    ($feed eq "" || $feed eq $name || [pad_before $feed/A] eq ""))}]
  dict lappend candidates $clock [list $arrival $fixed]
}
dict for {clock entries} $candidates {
  set fixed [lmap entry $entries {expr {[lindex $entry 1] ? [lindex $entry 0] : [continue]}}]
  if {![llength $fixed]} {
    set fixed [lmap entry $entries {lindex $entry 0}]
  }
  dict set target $clock [tcl::mathfunc::max {*}$fixed]
  puts [format "%s: target %.1f ps" $clock [dict get $target $clock]]
}

# rounds
for {set round 1} {$round <= 3} {incr round} {
  # common shifts at the feeds
  set needs [dict create]
  foreach group $groups {
    lassign $group name root registers offset feed
    if {$feed ne "" && $feed ne $name} {
      dict lappend needs $feed [expr {[dict get $target [clock_of_feed $feed]] - [group_arrival $group]}]
    }
  }
  dict for {feed list} $needs {
    set least [tcl::mathfunc::min {*}$list]
    set most [tcl::mathfunc::max {*}$list]
    set change [expr {$least > $tolerance ? $least : ($most < -$tolerance ? $most : 0)}]
    if {$change != 0} {
      set moved [shift $feed/A $change $feed/Y]
      puts [format "round %d: %s moved %.1f ps for %.1f ps" $round $feed $moved $change]
    }
  }

  # the rest at each gate, partition pin and register feed
  set worst 0
  foreach group $groups {
    lassign $group name root registers offset feed
    set need [expr {[dict get $target [clock_of_feed $feed]] - [group_arrival $group]}]
    if {abs($need) > $tolerance} {
      shift $root $need [probe_of $root]
    }
  }
  foreach group $groups {
    lassign $group name root registers offset feed
    set worst [expr {max($worst, abs([dict get $target [clock_of_feed $feed]] - [group_arrival $group]))}]
  }
  puts [format "round %d: worst group %.1f ps from its target, %d pads" $round $worst $::clock_pads]
  if {$worst <= $tolerance} {
    break
  }
}

set spread [dict create]
foreach group $groups {
  lassign $group name root registers offset feed
  set arrival [group_arrival $group]
  puts [format "group %s (%s, %d registers) at %.1f ps" $name [clock_of_feed $feed] [llength $registers] $arrival]
  dict lappend spread [clock_of_feed $feed] $arrival
}
dict for {clock times} $spread {
  puts [format "%s: groups from %.1f to %.1f ps" $clock [tcl::mathfunc::min {*}$times] [tcl::mathfunc::max {*}$times]]
}
