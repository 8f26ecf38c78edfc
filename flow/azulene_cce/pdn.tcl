# Top power grid: M1 to M9, joining the partitions' M6 straps with M7

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# standard cell grid
# Rails and M5/M6 straps serve the columns and the north band. M7 runs over the whole strip,
# partitions included, and M8 and M9 carry the supply to it.
define_pdn_grid -name core -voltage_domains CORE
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
# The strap pitches come from the drop analysis in the specification's power plan: with M7
# straps 10.8 um apart and 1.6 um straps on M8 and M9 21.6 um apart for each rail, the top
# dropped 3.0% on VDD and 3.4% on VSS at the slices. M8 and M9 straps are at most 2 um wide, so
# the rails take more straps rather than wider ones.
# The M7 offset keeps the straps as far as it can from the partitions' clock pins, whose wires come
# down through the gcells at the partitions' north edges. A strap over a partition's clock pin left
# that gcell with one free track and overflowed it in global routing. The straps of both rails
# stand 2.7 um apart, so the offset is taken on that period from the pins' places. The die's west
# and east edges are kept clear the same way: a VDD strap at 631.72 um covered the host pins' way in
# on M5 and M6, and its vias to M6 stood 0.05 um from 39 of their vias.
set clock_pins [list 0 [ord::dbu_to_microns [[[ord::get_db_block] getDieArea] xMax]]]
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] getName] in {cce_slice cce_sched}} {
    set box [[$inst findITerm clk] getBBox]
    lappend clock_pins [ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]]
  }
}
set strap_offset 0
set strap_clearance -1
for {set step 0} {$step < 270} {incr step} {
  set offset [expr {0.3 + $step * 0.01}]
  set clearance 2.7
  foreach x $clock_pins {
    set gap [expr {fmod($x - $offset + 27.0, 2.7)}]
    set clearance [expr {min($clearance, $gap, 2.7 - $gap)}]
  }
  if {$clearance > $strap_clearance} {
    set strap_offset $offset
    set strap_clearance $clearance
  }
}
puts [format "M7 straps at offset %.2f um, %.2f um from the nearest partition clock pin or die edge" $strap_offset $strap_clearance]
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 2.156 -pitch 5.4 -offset $strap_offset
add_pdn_stripe -grid core -layer M8 -width 2.0 -spacing 3.4 -pitch 10.8 -offset 2.4
add_pdn_stripe -grid core -layer M9 -width 2.0 -spacing 3.4 -pitch 10.8 -offset 2.4
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# Vias between the M6 and M7 straps, and between M8 and M9, are spread to the deck's cut spacing.
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch {0.078 0.078}
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch {0.114 0.114}

# partitions
# The halo keeps the core grid out of the 6 um channels between partitions. Its M5 and M6 straps
# there sat beside the partitions' bus pins and left 290 routing violations at three channels.
define_pdn_grid -name partitions -voltage_domains CORE -macro -cells {cce_slice cce_sched} \
  -halo {3 0 3 0}
add_pdn_connect -grid partitions -layers {M6 M7} -cut_pitch {0.078 0.078}
