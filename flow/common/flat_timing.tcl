# Flat timing of the assembled design, one mode at one corner

set design $env(FLAT_DESIGN)
set levels $env(FLAT_LEVELS)
set corner $env(FLAT_CORNER)
set mode $env(FLAT_MODE)
set report [open $env(FLAT_REPORT) w]

proc note {text} {
  puts $text
  puts $::report $text
  flush $::report
}

proc fail {text} {
  note "result FAIL: $text"
  close $::report
  exit 1
}

# Every driver must have its parasitics. The only ones let through are drivers of nets with no
# other pin, and tie cells, whose nets carry a constant.
proc check_parasitics {scope} {
  with_output_to_variable annotation {
    report_parasitic_annotation -report_unannotated
  }
  if {![regexp {Found (\d+) unannotated drivers} $annotation -> unannotated] ||
      ![regexp {Found (\d+) partially unannotated drivers} $annotation -> partial]} {
    fail "$scope: the parasitic annotation report cannot be read"
  }
  if {$partial > 0} {
    fail "$scope: $partial drivers have parasitics in part only"
  }

  set listed {}
  set in_list 0
  foreach line [split $annotation \n] {
    if {[regexp {Found \d+ unannotated} $line]} {
      set in_list 1
    } elseif {[string match Found* $line]} {
      set in_list 0
    } elseif {$in_list && [string trim $line] ne ""} {
      lappend listed [string trim $line]
    }
  }
  if {[llength $listed] != $unannotated} {
    fail "$scope: $unannotated drivers have no parasitics, but [llength $listed] are listed"
  }

  set unloaded 0
  set constant 0
  foreach name $listed {
    set driver [get_pins -quiet $name]
    if {[llength $driver]} {
      # An output left open (a full adder's unused carry) has no net, which the timer gives as NULL.
      set net [get_nets -quiet -of_objects $driver]
      if {$net eq "NULL"} {
        set net {}
      }
      set inputs [get_pins -quiet -of_objects [get_cells -of_objects $driver] -filter "direction == input"]
    } else {
      set driver [get_ports -quiet $name]
      set net [get_nets -quiet $name]
      set inputs $driver
    }
    if {![llength $driver]} {
      fail "$scope: driver $name has no parasitics and cannot be found"
    }
    if {![llength $net]} {
      incr unloaded
      continue
    }
    set others [expr {[llength [get_pins -quiet -of_objects $net]] + [llength [get_ports -quiet -of_objects $net]] - 1}]
    if {$others == 0} {
      incr unloaded
    } elseif {![llength $inputs]} {
      incr constant
    } else {
      fail "$scope: driver $name has no parasitics"
    }
  }
  note "parasitics of $scope: every driver annotated but $unloaded without loads and $constant tie cells"
}

note "flat timing of $design, mode $mode, corner $corner"

# inputs
if {![dict exists $levels $design]} {
  fail "no sign-off folder is given for $design"
}
foreach {level folder} $levels {
  foreach file [list $folder/layout/final.v $folder/parasitics/$corner.spef] {
    if {![file readable $file] || [file size $file] == 0} {
      fail "$file of $level is missing or empty"
    }
  }
}
if {![llength $env(FLAT_LIBERTY)]} {
  fail "no Liberty file is given"
}
foreach library $env(FLAT_LIBERTY) {
  if {![file readable $library] || [file size $library] == 0} {
    fail "Liberty file $library is missing or empty"
  }
}
if {![file readable $env(FLAT_SDC)]} {
  fail "constraints $env(FLAT_SDC) are missing"
}

# libraries
foreach library $env(FLAT_LIBERTY) {
  read_liberty $library
}

# partitions alone
# In the assembled design the timer joins a partition's part of a boundary net to the top's part
# and does not report it when it is missing. Each partition is therefore checked alone first.
# A link may consume the netlists read before it, so they are read again for each.
foreach {level folder} $levels {
  if {$level eq $design} continue
  read_verilog $folder/layout/final.v
  link_design $level
  read_spef $folder/parasitics/$corner.spef
  check_parasitics $level
}

# assembled design
foreach {level folder} $levels {
  read_verilog $folder/layout/final.v
}
link_design $design

# A cell or module that the link could not resolve becomes an empty box, which times as
# nothing, so every leaf instance must have a Liberty view.
set leaves 0
set boxes {}
foreach instance [get_cells -hierarchical *] {
  if {[get_property $instance is_hierarchical]} continue
  incr leaves
  if {[get_property $instance liberty_cell] in {"" NULL}} {
    lappend boxes [get_full_name $instance]
  }
}
if {[llength $boxes]} {
  fail "[llength $boxes] instances have no Liberty view, such as [lrange $boxes 0 4]"
}
note "netlists: $leaves leaf cells"

set partitions {}
foreach {level folder} $levels {
  if {$level eq $design} continue
  set instances [get_cells -hierarchical -quiet -filter "ref_name == $level" *]
  if {![llength $instances]} {
    fail "the netlist of $design holds no instance of $level"
  }
  foreach instance $instances {
    set name [get_full_name $instance]
    if {![llength [get_cells -quiet $name/*]]} {
      fail "$name ($level) is empty"
    }
    note "partition $name ($level) from $folder"
    lappend partitions $name $folder
  }
}

# parasitics
read_spef [dict get $levels $design]/parasitics/$corner.spef
foreach {name folder} $partitions {
  read_spef -path $name $folder/parasitics/$corner.spef
}
check_parasitics $design

# constraints
# The functional SDC leaves scan_en free for the flow's repair when TIME_SCAN_PATHS is set.
# Sign-off holds it at 0, and so do we.
unset -nocomplain ::env(TIME_SCAN_PATHS)
set_cmd_units -time ps -capacitance fF
set ::clock_tree_built 1
read_sdc $env(FLAT_SDC)
set_propagated_clock [all_clocks]
set_operating_conditions -analysis_type on_chip_variation
set sta_recovery_removal_checks_enabled 1
set sta_gated_clock_checks_enabled 1

# Registers that no clock reaches, endpoints without a constraint and loops would leave paths
# out of the slack figures.
with_output_to_variable untimed {
  check_setup -no_clock -unconstrained_endpoints -loops
}
if {[string trim $untimed] ne ""} {
  fail "not all is timed: [join [split [string trim $untimed] \n] { }]"
}

# clock arrival by level
# The port budgets count from the mean arrival at every register of the session, here the
# assembled design's, and the top's own run takes the top's registers alone. Where the
# partitions' registers arrive apart from the top's, the two references differ by that much.
set by_level [dict create]
dict for {scene pins} [::clock_arrival::sinks clk] {
  dict for {pin time} $pins {
    set level azulene_cce
    foreach {name folder} $partitions {
      if {[string first "$name/" [get_full_name $pin]] == 0} {
        set level $name
      }
    }
    dict lappend by_level $level $time
    dict lappend by_level all $time
  }
}
if {![dict exists $by_level all]} {
  fail "no register arrival of clk"
}
foreach level [lsort [dict keys $by_level]] {
  set times [dict get $by_level $level]
  note [format "clock arrival of clk at %s, mean of %s: %.1f ps over %d registers" $corner \
    [expr {$level eq "all" ? "every register" : $level}] \
    [expr {[tcl::mathop::+ {*}$times] / [llength $times]}] [llength $times]]
}

# timing
# Setup is signed off at the slow corner and hold at both, and we check both sides at either.
set worst_count 5
set failed {}
foreach {side check} {max setup min hold} {
  set ends [find_timing_paths -path_delay $side -sort_by_slack -group_path_count 100000000 \
    -endpoint_path_count 1 -slack_max 0]
  set slacks {}
  foreach end $ends {
    set slack [get_property $end slack]
    set endpoint [get_full_name [get_property $end endpoint]]
    if {$slack < 0 && (![dict exists $slacks $endpoint] || $slack < [dict get $slacks $endpoint])} {
      dict set slacks $endpoint $slack
    }
  }
  set total 0.0
  foreach slack [dict values $slacks] {
    set total [expr {$total + $slack}]
  }

  set worst_ends [find_timing_paths -path_delay $side -sort_by_slack -group_path_count $worst_count \
    -endpoint_path_count 1]
  if {![llength $worst_ends]} {
    fail "no $check path is timed"
  }
  set worst_ends [lsort -real -index 0 [lmap end $worst_ends {
    list [get_property $end slack] [get_full_name [get_property $end startpoint]] \
      [get_full_name [get_property $end endpoint]]
  }]]
  note [format "%s at %s: worst slack %.1f ps, total negative slack %.1f ps, %d failing endpoints" \
    $check $corner [lindex $worst_ends 0 0] $total [dict size $slacks]]
  foreach path [lrange $worst_ends 0 [expr {$worst_count - 1}]] {
    lassign $path slack start end
    note [format "  %9.1f  %s -> %s" $slack $start $end]
  }
  if {[dict size $slacks]} {
    lappend failed $check
  }
}

if {[llength $failed]} {
  fail "negative slack in [join $failed { and }]"
}
note "result PASS"
close $report
