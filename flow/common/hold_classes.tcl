# Hold buffer chains of a routed level by class, and the hold that their paths need without them

set report_file $env(HOLD_REPORT)
set eco_margin $env(HOLD_ECO_MARGIN)
set expected [expr {[info exists env(HOLD_EXPECTED)] ? $env(HOLD_EXPECTED) : 1}]

proc fail {text} {
  puts "hold classes FAIL: $text"
  exit 1
}

# inputs
foreach file [concat [list $env(HOLD_DB) $env(HOLD_SPEF) $env(HOLD_SDC)] $env(HOLD_LIBERTY)] {
  if {![file readable $file] || [file size $file] == 0} {
    fail "$file is missing or empty"
  }
}
if {![llength $env(HOLD_LIBERTY)]} {
  fail "no Liberty file is given"
}
if {![string is double -strict $eco_margin]} {
  fail "the ECO hold margin '$eco_margin' is not a number"
}

# timing session at one corner
foreach library $env(HOLD_LIBERTY) {
  read_liberty $library
}
read_db $env(HOLD_DB)
set design [[ord::get_db_block] getName]

# hold buffers
set holds {}
foreach cell [get_cells -quiet hold*] {
  dict set holds [get_full_name $cell] $cell
}
puts "$design: [dict size $holds] hold buffers"
if {[dict size $holds] < $expected} {
  fail "$design has [dict size $holds] instances named hold*, at least $expected expected"
}

read_spef $env(HOLD_SPEF)

# Sign-off holds scan_en at 0 in this mode, and so do we.
unset -nocomplain ::env(TIME_SCAN_PATHS)
set_cmd_units -time ps -capacitance fF
set ::clock_tree_built 1
read_sdc $env(HOLD_SDC)
set_propagated_clock [all_clocks]
set_operating_conditions -analysis_type on_chip_variation

proc input_pin {cell} {
  get_pins -quiet -of_objects $cell -filter "direction == input"
}

proc output_pin {cell} {
  get_pins -quiet -of_objects $cell -filter "direction == output"
}

# The pin or port that drives the net on a pin, or nothing.
proc driver {pin} {
  set net [get_nets -quiet -of_objects $pin]
  if {$net eq "" || $net eq "NULL"} {
    return {}
  }
  set drivers [get_pins -quiet -of_objects $net -filter "direction == output"]
  if {[llength $drivers]} {
    return [lindex $drivers 0]
  }
  return [lindex [get_ports -quiet -of_objects $net -filter "direction == input"] 0]
}

proc loads {pin} {
  set net [get_nets -quiet -of_objects $pin]
  if {$net eq "" || $net eq "NULL"} {
    return {}
  }
  concat [get_pins -quiet -of_objects $net -filter "direction == input"] \
    [get_ports -quiet -of_objects $net -filter "direction == output"]
}

proc is_port {object} {
  expr {[get_property $object is_port] == 1}
}

proc hold_of {pin} {
  if {$pin eq "" || [is_port $pin]} {
    return ""
  }
  set name [get_full_name [get_property $pin instance]]
  if {[dict exists $::holds $name]} {
    return $name
  }
  return ""
}

# chains
# A chain starts at a hold buffer that no hold buffer drives and takes every hold buffer below it.
# Its length is the longest run of buffers from its head to a load.
set chain_of {}
set chains {}
dict for {name cell} $holds {
  if {[hold_of [driver [input_pin $cell]]] ne ""} continue
  set id [dict size $chains]
  set members {}
  set length 0
  set front [list $name 1]
  while {[llength $front]} {
    set next {}
    foreach {member depth} $front {
      dict set chain_of $member $id
      lappend members $member
      set length [expr {max($length, $depth)}]
      foreach load [loads [output_pin [dict get $holds $member]]] {
        set below [hold_of $load]
        if {$below ne "" && ![dict exists $chain_of $below]} {
          lappend next $below [expr {$depth + 1}]
        }
      }
    }
    set front $next
  }
  dict set chains $id [dict create head $name members $members length $length]
}
if {[dict size $chain_of] != [dict size $holds]} {
  fail "[expr {[dict size $holds] - [dict size $chain_of]}] hold buffers belong to no chain, so they form a loop"
}
puts "$design: [dict size $chains] chains"

# Origin of a chain: back from its head through buffers, inverters and other hold buffers.
proc origin {pin} {
  for {set step 0} {$step < 100} {incr step} {
    set source [driver $pin]
    if {$source eq ""} {
      return [list undriven [get_full_name $pin]]
    }
    if {[is_port $source]} {
      return [list port [get_full_name $source]]
    }
    set cell [get_property $source instance]
    set name [get_full_name $cell]
    set master [get_property $cell ref_name]
    set inputs [input_pin $cell]
    if {([dict exists $::holds $name] || [regexp {^(BUF|INV|HB|CKINV)} $master]) && [llength $inputs] == 1} {
      set pin $inputs
      continue
    }
    if {[get_property $cell is_memory]} {
      return [list sram $name]
    }
    if {[get_property $cell is_macro]} {
      return [list partition [get_full_name $source]]
    }
    if {[get_property $cell is_clock_gate]} {
      return [list clock_gate $name]
    }
    if {[get_property $cell is_sequential]} {
      return [list register $name]
    }
    return [list logic $name]
  }
  return [list loop [get_full_name $pin]]
}

# Kind of a path's startpoint, a port or an instance.
proc start_kind {name} {
  if {[llength [get_ports -quiet $name]]} {
    return port
  }
  set cell [get_cells -quiet $name]
  if {![llength $cell]} {
    return logic
  }
  if {[get_property $cell is_memory]} {
    return sram
  }
  if {[get_property $cell is_macro]} {
    return partition
  }
  if {[get_property $cell is_sequential]} {
    return register
  }
  return logic
}

proc end_kind {pin} {
  if {[is_port $pin]} {
    return output_port
  }
  set cell [get_property $pin instance]
  set port [get_property $pin name]
  if {[get_property $cell is_memory]} {
    return sram_pin
  }
  if {[get_property $cell is_macro]} {
    return partition_input
  }
  if {[get_property $cell is_clock_gate]} {
    return clock_gate_enable
  }
  if {[get_property $cell is_sequential]} {
    switch -- $port {
      D {return register_d}
      SI {return register_si}
      default {return register_other}
    }
  }
  return other
}

# Classes follow the level's port groups (specification, Timing budgets).
proc port_group {design port} {
  if {[regexp {^scan_|^test_mode$} $port]} {
    return "scan and test inputs"
  }
  if {[regexp {^rst_n$|^cfg_rst_n$} $port]} {
    return "reset inputs"
  }
  switch -- $design {
    azulene_cce {
      if {[string match ring_rx_data* $port]} {return "ring_rx_data inputs"}
      if {[string match ring_rx_crc* $port]} {return "ring_rx_crc inputs"}
      if {[string match ring_* $port]} {return "other ring inputs"}
      if {[string match host_* $port]} {return "host inputs"}
      if {[string match cfg_* $port]} {return "register ring inputs"}
    }
    cce_slice {
      if {[regexp {^[ew]_in\[(\d+)\]$} $port -> bit]} {
        return [expr {$bit < 128 ? "inputs (own lanes)" : "inputs (feedthrough)"}]
      }
      return "inputs (commands)"
    }
    cce_sched {
      if {[regexp {^[ew]_in\[} $port]} {
        return "inputs (feedthrough)"
      }
      return "inputs (handshakes)"
    }
  }
  return "other inputs"
}

proc chain_class {design kind source end endpoint} {
  if {$kind eq "port"} {
    return [port_group $design $source]
  }
  if {$end eq "output_port"} {
    if {$design eq "azulene_cce"} {
      if {[string match ring_* $endpoint]} {return "ring outputs"}
      if {[string match host_* $endpoint]} {return "host outputs"}
      return "other outputs"
    }
    return "output ports"
  }
  if {$design eq "azulene_cce"} {
    if {$kind eq "partition"} {return "partition outputs"}
    if {$kind eq "register" && [string match u_chunker.port_data* $source]} {return "chunker port data"}
    return "other top logic"
  }
  if {$kind eq "sram" || $end eq "sram_pin"} {return "SRAM pins"}
  if {$end eq "clock_gate_enable"} {return "clock-gate enable"}
  if {$kind eq "register" && [string match register_* $end]} {return "register to register"}
  return "other logic"
}

# Split of one hold check, read from the path report.
# Launch is the clock pin of the starting register, or the reference of an input delay. The
# chain's own delay is its cells' arcs on this path, and the wires that its cells drive are
# given apart.
set number {-?\d+\.\d+}
proc split_path {text id} {
  set values [dict create]
  set lines [split $text \n]
  set header_end [lsearch -regexp $lines {^-+$}]
  if {![regexp -line {^Startpoint: (\S+)} $text -> start] || ![regexp -line {^Endpoint: (\S+)} $text -> end] \
      || $header_end < 0} {
    return [dict create status "unparsed:header" startpoint "" endpoint ""]
  }
  dict set values startpoint $start
  dict set values endpoint $end

  # launch and data path
  set rows {}
  set section arrival
  set required_rows {}
  foreach line [lrange $lines $header_end+1 end] {
    if {[regexp "^\\s*($::number)\\s+data arrival time" $line -> time]} {
      if {$section eq "arrival"} {
        dict set values arrival $time
        set section required
      }
      continue
    }
    if {[regexp "^\\s*($::number)\\s+data required time" $line -> time]} {
      if {$section eq "required"} {
        dict set values required $time
        set section done
      }
      continue
    }
    if {[regexp "^\\s*($::number)\\s+slack" $line -> time]} {
      dict set values slack $time
      continue
    }
    if {![regexp "^\\s*($::number)\\s+($::number)\\s+(?:\[\\^v\]\\s+)?(.+?)\\s*$" $line -> delay time description]} {
      continue
    }
    if {$section eq "arrival"} {
      lappend rows [list $delay $time $description]
    } elseif {$section eq "required"} {
      lappend required_rows [list $delay $time $description]
    }
  }

  set first ""
  for {set row 0} {$row < [llength $rows]} {incr row} {
    lassign [lindex $rows $row] delay time description
    if {$description eq "input external delay"} {
      dict set values launch [format %.3f [expr {$time - $delay}]]
      set first [expr {$row + 1}]
      break
    }
    if {[regexp {^(\S+)/[^/\s]+ \(} $description -> instance] && $instance eq $start} {
      dict set values launch $time
      set first [expr {$row + 1}]
      break
    }
  }

  set own 0.0
  set wires 0.0
  set other 0.0
  set on_path 0
  set previous ""
  set after_own 0
  if {$first ne ""} {
    foreach item [lrange $rows $first end] {
      lassign $item delay time description
      set instance ""
      regexp {^(\S+)/[^/\s]+ \(} $description -> instance
      if {$after_own && $instance ne $previous} {
        set wires [expr {$wires + $delay}]
      }
      set after_own 0
      if {$instance ne "" && $instance eq $previous && [dict exists $::chain_of $instance]} {
        if {[dict get $::chain_of $instance] == $id} {
          set own [expr {$own + $delay}]
          set after_own 1
          incr on_path
        } else {
          set other [expr {$other + $delay}]
        }
      }
      set previous $instance
    }
  }
  # A macro or a partition is named as the endpoint, so its pin is taken from the last row.
  if {[regexp {^(\S+) \(} [lindex $rows end 2] -> end_pin]} {
    dict set values endpoint $end_pin
  }
  dict set values chain_cells [format %.3f $own]
  dict set values chain_wires [format %.3f $wires]
  dict set values other_holds [format %.3f $other]
  dict set values on_path $on_path

  # capture and check terms
  set terms {
    "clock uncertainty" uncertainty
    "clock reconvergence pessimism" crpr
    "library hold time" hold_term
    "output external delay" hold_term
  }
  set in_terms 0
  foreach item $required_rows {
    lassign $item delay time description
    if {[dict exists $terms $description]} {
      set in_terms 1
      dict set values [dict get $terms $description] $delay
    } elseif {$in_terms} {
      dict set values status "unparsed:$description"
      return $values
    } else {
      dict set values capture $time
    }
  }

  set missing {}
  foreach key {launch capture hold_term uncertainty crpr arrival required slack} {
    if {![dict exists $values $key]} {
      lappend missing $key
    }
  }
  if {[llength $missing]} {
    dict set values status "unparsed:[join $missing +]"
    return $values
  }
  if {$on_path == 0} {
    dict set values status "unparsed:chain_not_on_path"
    return $values
  }

  # The terms must add up to the reported required time and slack.
  lassign [lmap key {capture uncertainty crpr hold_term required arrival slack} {dict get $values $key}] \
    capture uncertainty crpr hold_term required arrival slack
  if {abs($capture + $uncertainty + $crpr + $hold_term - $required) > 0.005 ||
      abs($arrival - $required - $slack) > 0.005} {
    dict set values status "unparsed:terms_do_not_add_up"
    return $values
  }
  dict set values status ok
  return $values
}

# one hold path a chain, the worst through its head
set columns {chain head buffers length origin_kind origin class end_kind startpoint endpoint
  launch capture clock_difference hold_term uncertainty crpr eco_margin arrival required slack
  chain_cells chain_wires other_holds on_path own_delay need status}
set out [open $report_file w]
puts $out [join [concat level $columns] ,]

set unparsed 0
set untimed 0
set start_time [clock milliseconds]
dict for {id chain} $chains {
  set head [dict get $chain head]
  set head_input [input_pin [dict get $holds $head]]
  lassign [origin $head_input] kind source
  with_output_to_variable text {
    report_checks -path_delay min -through $head_input -format full_clock_expanded -fields input_pin \
      -digits 3 -no_line_splits
  }
  if {![regexp -line {^Startpoint: } $text]} {
    set values [dict create status untimed end_kind none endpoint "" startpoint ""]
    incr untimed
  } else {
    set values [split_path $text $id]
    set endpoint [dict get $values endpoint]
    set end_pin [get_ports -quiet $endpoint]
    if {![llength $end_pin]} {
      set end_pin [get_pins -quiet $endpoint]
    }
    if {[llength $end_pin]} {
      dict set values end_kind [end_kind $end_pin]
    } else {
      dict set values end_kind unparsed
      dict set values status "unparsed:endpoint"
    }
  }

  # A chain behind a gate is classed by the startpoint of its hold path.
  set class_kind $kind
  set class_source $source
  if {$kind eq "logic" && [dict get $values startpoint] ne ""} {
    set class_source [dict get $values startpoint]
    set class_kind [start_kind $class_source]
  }
  dict set values class [chain_class $design $class_kind $class_source [dict get $values end_kind] \
    [dict get $values endpoint]]

  if {[dict get $values status] eq "ok"} {
    lassign [lmap key {launch capture arrival chain_cells hold_term uncertainty crpr} {dict get $values $key}] \
      launch capture arrival chain_cells hold_term uncertainty crpr
    set difference [expr {$capture - $launch}]
    set own_delay [expr {$arrival - $launch - $chain_cells}]
    dict set values clock_difference [format %.3f $difference]
    dict set values own_delay [format %.3f $own_delay]
    dict set values need [format %.3f [expr {$difference + $hold_term + $uncertainty + $crpr + $eco_margin - $own_delay}]]
  } elseif {[dict get $values status] ne "untimed"} {
    incr unparsed
  }

  dict set values chain $id
  dict set values head $head
  dict set values buffers [llength [dict get $chain members]]
  dict set values length [dict get $chain length]
  dict set values origin_kind $kind
  dict set values origin $source
  dict set values eco_margin $eco_margin
  set row [list $design]
  foreach column $columns {
    if {[dict exists $values $column]} {
      set field [dict get $values $column]
      if {[string first , $field] >= 0} {
        set field "\"[string map {\" \"\"} $field]\""
      }
      lappend row $field
    } elseif {[dict get $values status] eq "untimed"} {
      lappend row ""
    } else {
      lappend row unparsed
    }
  }
  puts $out [join $row ,]
}
close $out
puts [format "%s: %d chains timed in %.1f s, %d without a hold path, %d unparsed" $design \
  [dict size $chains] [expr {([clock milliseconds] - $start_time) / 1000.0}] $untimed $unparsed]
if {$unparsed} {
  fail "$unparsed chains have a hold path that could not be split, see $report_file"
}
puts "hold classes PASS: $report_file"
