# Cell counts of a level's layout by kind

# Clock cells are the tree builder's, the SRAM clock buffers, the top's trunk, feeds and pads, and
# every clock gate. Fill and decap cells are counted apart from the placed cells.

read_db $env(COUNT_DB)
set counts [dict create taps 0 fill 0 hold 0 clock 0 macros 0 logic 0]
set areas [dict create taps 0.0 fill 0.0 hold 0.0 clock 0.0 macros 0.0 logic 0.0]
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  set name [$inst getName]
  if {[$master isBlock]} {
    set kind macros
  } elseif {[string match TAPCELL* [$master getName]]} {
    set kind taps
  } elseif {[regexp {^(FILLER|DECAP)} [$master getName]]} {
    set kind fill
  } elseif {[string match hold* $name]} {
    set kind hold
  } elseif {[regexp {^(clkbuf_|clkload|sram_clock_buffer_|clk_trunk_|feed_|clk_pad)} $name] ||
            [string match ICG* [$master getName]]} {
    set kind clock
  } else {
    set kind logic
  }
  dict incr counts $kind
  dict set areas $kind [expr {[dict get $areas $kind] + [ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
}
set placed [expr {[dict get $counts logic] + [dict get $counts hold] + [dict get $counts clock]}]
set out [open $env(COUNT_REPORT) w]
puts $out [format "%s placed %d logic %d hold %d clock %d taps %d macros %d fill %d" \
  [[ord::get_db_block] getName] $placed [dict get $counts logic] [dict get $counts hold] \
  [dict get $counts clock] [dict get $counts taps] [dict get $counts macros] [dict get $counts fill]]
puts $out [format "%s area (um2) logic %.1f hold %.1f clock %.1f taps %.1f" [[ord::get_db_block] getName] \
  [dict get $areas logic] [dict get $areas hold] [dict get $areas clock] [dict get $areas taps]]
close $out
