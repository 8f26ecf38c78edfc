# Clock trunk of the strip, built before the tree builder takes the leaves

# clk enters at the middle of the north edge. A balanced binary trunk of buffers runs east and
# west along the north band, so that its taps, spread evenly over the strip, all lie the same
# number of stages and the same length of wire from the pin. Each tap drives two feed buffers,
# one for the top's clock gates and one for its ungated registers, and the tree builder builds
# only the trees below the feeds and the gates (clock_tree_synthesis -clk_nets). A partition pin
# hangs on the trunk output that suits its own insertion. clock_balance.tcl then delays each
# group to one planned insertion.
set block [ord::get_db_block]
set core [$block getCoreArea]
set trunk_master [[ord::get_db] findMaster $::env(CLOCK_TRUNK_BUFFER)]
set feed_master [[ord::get_db] findMaster $::env(CLOCK_FEED_BUFFER)]
set levels $::env(CLOCK_TRUNK_LEVELS)
set spacing [ord::microns_to_dbu $::env(CLOCK_TRUNK_SPACING)]

# north band
set band_bottom [$core yMin]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set band_bottom [expr {max($band_bottom, [[$inst getBBox] yMax])}]
  }
}
set trunk_y [expr {($band_bottom + [$core yMax]) / 2}]
set centre [expr {([$core xMin] + [$core xMax]) / 2}]
set port_box [[lindex [[$block findBTerm clk] getBPins] 0] getBBox]
puts [format "clock trunk at y %.2f um, pin %.2f um from the strip's centre" [ord::dbu_to_microns $trunk_y] \
  [ord::dbu_to_microns [expr {abs([$port_box xCenter] - $centre)}]]]

# free sites
set rows {}
foreach row [$block getRows] {
  set box [$row getBBox]
  lappend rows [list [$box yMin] [$box yMax] [$box xMin] [$box xMax] [[$row getSite] getWidth] [$row getOrient]]
}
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

proc place_clock_cell {inst x y} {
  upvar rows rows taken taken
  set width [[$inst getMaster] getWidth]
  set site [nearest_site $rows $taken $width $x $y]
  if {![llength $site]} {
    error "no free site for [$inst getName] near [ord::dbu_to_microns $x] [ord::dbu_to_microns $y] um"
  }
  lassign $site cost left row
  $inst setOrient [lindex $row 5]
  $inst setLocation $left [lindex $row 0]
  $inst setPlacementStatus LOCKED
  dict lappend taken [lindex $row 0] [list $left [expr {$left + $width}]]
  return $cost
}

# The trunk and feed nets keep twice the spacing of their layers from their neighbours. A wider
# rule came out at the layers' least width, which the router keeps on M2 to M7.
create_ndr -name clock_trunk -spacing *2

# A net takes its buffer's name with _net after it. Sign-off's timer left nets unannotated that
# share their name with an instance, so that the trunk read 12 ps a stage at FF against 28.
proc clock_buffer {master name input x y} {
  upvar rows rows taken taken block block
  set inst [odb::dbInst_create $block $master $name]
  set output [odb::dbNet_create $block ${name}_net]
  $output setSigType CLOCK
  assign_ndr -ndr clock_trunk -net ${name}_net
  [$inst findITerm A] connect $input
  [$inst findITerm Y] connect $output
  place_clock_cell $inst $x $y
  $inst setDoNotTouch 1
  return $output
}

set clock_net [[$block findBTerm clk] getNet]

# trunk
# Each node drives two children a quarter of its span to either side. A run longer than the
# spacing gets evenly spaced repeaters, so every tap sees the same stages and wire.
set root [clock_buffer $trunk_master clk_trunk_root $clock_net $centre $trunk_y]
set nodes [list [list $root $centre 0]]
set all_nodes $nodes
set span [expr {[$core dx] / 2}]
set repeaters 0
for {set level 1} {$level <= $levels} {incr level} {
  set span [expr {$span / 2}]
  set next {}
  foreach node $nodes {
    lassign $node net x stage
    foreach side {-1 1} {
      set child_x [expr {$x + $side * $span}]
      set segments [expr {max(1, int(ceil(double($span) / $spacing)))}]
      set driving $net
      for {set segment 1} {$segment < $segments} {incr segment} {
        set repeater_x [expr {$x + $side * $span * $segment / $segments}]
        set driving [clock_buffer $trunk_master clk_trunk_repeater_$repeaters $driving $repeater_x $trunk_y]
        lappend all_nodes [list $driving $repeater_x [expr {$stage + $segment}]]
        incr repeaters
      }
      set index [llength $next]
      lappend next [list [clock_buffer $trunk_master clk_trunk_${level}_$index $driving $child_x $trunk_y] \
        $child_x [expr {$stage + $segments}]]
    }
  }
  set nodes $next
  set all_nodes [concat $all_nodes $nodes]
}
puts [format "clock trunk: %d taps %.1f um apart, %d repeaters" [llength $nodes] \
  [ord::dbu_to_microns [expr {2 * $span}]] $repeaters]

proc nearest_tap {nodes x} {
  set best 0
  for {set index 1} {$index < [llength $nodes]} {incr index} {
    if {abs([lindex $nodes $index 1] - $x) < abs([lindex $nodes $best 1] - $x)} {
      set best $index
    }
  }
  return $best
}

# clock gates
# A gate whose registers lie under more than one tap is copied, one copy a tap, and each copy
# takes the registers under its tap. Every gate then moves to the middle of its registers, from
# wherever placement left it along its enable's logic, so that each gated tree is no wider than a
# tap's share of the strip.
set gates_copied 0
foreach inst [$block getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]]} {
    continue
  }
  set gated [[$inst findITerm GCLK] getNet]
  set by_tap [dict create]
  foreach load [$gated getITerms] {
    if {[$load getInst] ne $inst} {
      lassign [$load getAvgXY] found x y
      dict lappend by_tap [nearest_tap $nodes $x] $load
    }
  }
  if {[dict size $by_tap] < 2} {
    continue
  }
  set largest [lindex [lsort -integer -decreasing -stride 2 -index 1 \
    [concat {*}[lmap {tap loads} $by_tap {list $tap [llength $loads]}]]] 0]
  dict for {tap loads} $by_tap {
    if {$tap == $largest} {
      continue
    }
    set part tap$tap
    set copy [odb::dbInst_create $block [$inst getMaster] "[$inst getName]_$part"]
    foreach pin [$inst getITerms] {
      set name [[$pin getMTerm] getName]
      if {[$pin isInputSignal] && [$pin getNet] ne "NULL"} {
        [$copy findITerm $name] connect [$pin getNet]
      }
    }
    foreach pin [$inst getITerms] {
      if {[$pin isInputSignal] && [[$copy findITerm [[$pin getMTerm] getName]] getNet] ne [$pin getNet]} {
        error "copy [$copy getName] differs from its gate at [[$pin getMTerm] getName]"
      }
    }
    set output [odb::dbNet_create $block "[$gated getName]_$part"]
    $output setSigType CLOCK
    [$copy findITerm GCLK] connect $output
    foreach load $loads {
      $load disconnect
      $load connect $output
    }
    lassign [[lindex $loads 0] getAvgXY] found x y
    place_clock_cell $copy $x $y
    $copy setPlacementStatus PLACED
    incr gates_copied
  }
}
puts "$gates_copied clock gate copies, one for each further tap of a gate's registers"

set gates_moved 0
foreach inst [$block getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]]} {
    continue
  }
  set xs 0
  set ys 0
  set loads 0
  foreach load [[[$inst findITerm GCLK] getNet] getITerms] {
    if {[$load getInst] ne $inst} {
      lassign [[$load getInst] getLocation] load_x load_y
      incr xs $load_x
      incr ys $load_y
      incr loads
    }
  }
  if {!$loads} {
    continue
  }
  set box [$inst getBBox]
  foreach row $rows {
    lassign $row row_bottom row_top
    if {[$box yMin] < $row_top && [$box yMax] > $row_bottom} {
      set spans [dict get $taken $row_bottom]
      set at [lsearch -exact $spans [list [$box xMin] [$box xMax]]]
      dict set taken $row_bottom [lreplace $spans $at $at]
    }
  }
  place_clock_cell $inst [expr {$xs / $loads}] [expr {$ys / $loads}]
  $inst setPlacementStatus PLACED
  incr gates_moved
}
puts "$gates_moved clock gates moved to the middle of their registers"

# partition pins
# A partition's registers come a whole partition tree after its pin, so the pin takes the trunk
# output within CLOCK_TAP_REACH that brings them nearest the others. The trunk outputs are ranked
# by stage, at CLOCK_TRUNK_STAGE ps a stage at SS, plus the partition's own insertion. The
# partition that can come no earlier than the rest sets the aim, and every other takes the
# output that comes nearest to it, the later one of two as near, which leaves its pads few.
set insertion [dict create]
foreach file $::env(PARTITION_INSERTION_FILES) {
  set channel [open $file]
  lassign [string trim [read $channel]] master corner value
  close $channel
  dict set insertion $master $value
}
set reach [ord::microns_to_dbu $::env(CLOCK_TAP_REACH)]
set stage_delay $::env(CLOCK_TRUNK_STAGE)
set partition_pins {}
foreach sink [$clock_net getITerms] {
  if {[[[$sink getInst] getMaster] isBlock]} {
    lassign [$sink getAvgXY] found x y
    set reachable [lmap node $all_nodes {expr {abs([lindex $node 1] - $x) <= $reach ? $node : [continue]}}]
    if {![llength $reachable]} {
      error "no trunk output within reach of [[$sink getInst] getName]"
    }
    set own [dict get $insertion [[[$sink getInst] getMaster] getName]]
    lappend partition_pins [list $sink $reachable $own]
  }
}
set aim 0
foreach entry $partition_pins {
  lassign $entry sink reachable own
  set earliest [tcl::mathfunc::min {*}[lmap node $reachable {lindex $node 2}]]
  set aim [expr {max($aim, $earliest * $stage_delay + $own)}]
}
foreach entry $partition_pins {
  lassign $entry sink reachable own
  set chosen ""
  foreach node $reachable {
    set miss [expr {abs([lindex $node 2] * $stage_delay + $own - $aim)}]
    if {$chosen eq "" || $miss < $chosen_miss || ($miss == $chosen_miss && [lindex $node 2] > [lindex $chosen 2])} {
      set chosen $node
      set chosen_miss $miss
    }
  }
  lassign $chosen net node_x stage
  lassign [$sink getAvgXY] found x y
  $sink disconnect
  $sink connect $net
  puts [format "%s on %s, stage %d, %.1f um away" [[$sink getInst] getName] [$net getName] $stage \
    [ord::dbu_to_microns [expr {abs($node_x - $x)}]]]
}

# sinks onto the taps
# The gates and the ungated registers get a feed buffer each at their tap.
set on_tap [dict create]
foreach sink [$clock_net getITerms] {
  if {[$sink getInst] eq [$block findInst clk_trunk_root]} {
    continue
  }
  set master [[$sink getInst] getMaster]
  lassign [$sink getAvgXY] found x y
  set kind [expr {[string match ICG* [$master getName]] ? "gates" : "registers"}]
  dict lappend on_tap [nearest_tap $nodes $x] [list $kind $sink]
}

set clock_nets {}
proc feed_sinks {clock tap entries tap_net x y} {
  upvar rows rows taken taken block block feed_master feed_master clock_nets clock_nets
  foreach kind {gates registers} {
    set pins [lmap entry $entries {expr {[lindex $entry 0] eq $kind ? [lindex $entry 1] : [continue]}}]
    if {![llength $pins]} {
      continue
    }
    set net [clock_buffer $feed_master feed_${clock}_${kind}_$tap $tap_net $x $y]
    lappend clock_nets [$net getName]
    foreach pin $pins {
      $pin disconnect
      $pin connect $net
    }
    puts [format "%s tap %d at %.1f um: %d %s" $clock $tap [ord::dbu_to_microns $x] [llength $pins] $kind]
  }
}
dict for {tap entries} $on_tap {
  lassign [lindex $nodes $tap] tap_net tap_x
  feed_sinks clk $tap $entries $tap_net $tap_x $trunk_y
}

# cfg_clk
# Its few sinks lie together in the band. They take the same two feeds, beside the port.
set cfg_net [[$block findBTerm cfg_clk] getNet]
set entries {}
foreach sink [$cfg_net getITerms] {
  lappend entries [list [expr {[string match ICG* [[[$sink getInst] getMaster] getName]] ? "gates" : "registers"}] $sink]
}
set cfg_box [[lindex [[$block findBTerm cfg_clk] getBPins] 0] getBBox]
feed_sinks cfg_clk 0 $entries $cfg_net [$cfg_box xCenter] $trunk_y

# trees below the feeds and gates
# The tree builder builds only the listed nets, and every clock gate's output is listed.
foreach inst [$block getInsts] {
  if {[string match ICG* [[$inst getMaster] getName]]} {
    set gated [[$inst findITerm GCLK] getNet]
    if {$gated ne "NULL" && [llength [$gated getITerms]] > 1} {
      lappend clock_nets [$gated getName]
    }
  }
}
set ::env(CTS_ARGS) "$::env(CTS_ARGS) -clk_nets {$clock_nets}"
puts "tree builder on [llength $clock_nets] nets"
