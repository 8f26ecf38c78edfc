# Clock arrival of the port registers and of the partitions' clock pins at one corner

foreach library $env(SPREAD_LIBERTY) {
  read_liberty $library
}
read_db $env(SPREAD_DB)
if {[info exists env(SPREAD_SPEF)] && $env(SPREAD_SPEF) ne ""} {
  read_spef $env(SPREAD_SPEF)
} else {
  source $env(PLATFORM_DIR)/setRC.tcl
  set_wire_rc -clock -layer $env(CLOCK_WIRE_LAYER)
  estimate_parasitics -placement
}
set ::clock_tree_built 1
unset -nocomplain ::env(TIME_SCAN_PATHS)
read_sdc $env(SPREAD_SDC)
set_propagated_clock [all_clocks]

# port registers
# A register that captures from an input port or launches to an output port, through any logic.
proc arrival {pin} {
  expr {([get_property $pin arrival_max_rise] + [get_property $pin arrival_min_rise]) / 2}
}

set registers [dict create]
foreach pin [get_fanout -from [all_inputs -no_clocks] -endpoints_only -flat] {
  set cell [get_cells -of_objects $pin]
  if {[get_property $cell is_sequential] && ![get_property $cell is_macro] && ![string match ICG* [get_property $cell ref_name]]} {
    dict set registers [get_full_name $cell] 1
  }
}
foreach pin [get_fanin -to [all_outputs] -startpoints_only -flat] {
  set cell [get_cells -of_objects $pin]
  if {[get_property $cell is_sequential] && ![get_property $cell is_macro] && ![string match ICG* [get_property $cell ref_name]]} {
    dict set registers [get_full_name $cell] 1
  }
}

set out [open $env(SPREAD_REPORT) w]
foreach clock [lmap clock [all_clocks] {get_full_name $clock}] {
  set times {}
  foreach name [dict keys $registers] {
    foreach pin [get_pins -quiet $name/CLK] {
      if {$clock in [lmap found [get_property $pin clocks] {get_full_name $found}]} {
        lappend times [list [arrival $pin] $name]
      }
    }
  }
  if {![llength $times]} {
    if {$clock eq "clk"} {
      error "no port registers on clk"
    }
    continue
  }
  set mean [expr {[tcl::mathop::+ {*}[lmap entry $times {lindex $entry 0}]] / [llength $times]}]
  set sorted [lsort -real -index 0 $times]
  lassign [lindex $sorted 0] early early_name
  lassign [lindex $sorted end] late late_name
  puts $out [format "%s port registers %d mean %.1f early %.1f (%s) late %.1f (%s) spread %.1f" $clock \
    [llength $times] $mean [expr {$early - $mean}] $early_name [expr {$late - $mean}] $late_name \
    [expr {max($mean - $early, $late - $mean)}]]
}

# partitions' clock pins
foreach cell [get_cells -quiet -filter "ref_name =~ cce_*" *] {
  foreach pin [get_pins -quiet [get_full_name $cell]/clk] {
    puts $out [format "partition pin %s %.1f" [get_full_name $pin] [arrival $pin]]
  }
}
close $out
