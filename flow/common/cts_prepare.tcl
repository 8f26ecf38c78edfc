# Clock tree preparation: clock wire values and SRAM clock pins

# The tree runs on M5 and M6, so it is estimated on M5 rather than at the platform's mean clock wire.
set_wire_rc -clock -layer $::env(CLOCK_WIRE_LAYER)

# The SRAM clock pins come off the clock before the tree is built, or the tree builder would give
# the SRAMs a tree of their own, apart from the registers. cts_repair.tcl hangs them on the
# register tree afterwards.
set ::sram_clock_pins {}
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock] || ![string match $::env(CTS_DETACHED_MACROS) [$master getName]]} {
    continue
  }
  foreach pin [get_pins -of_objects [get_cells [$inst getName]] -filter "is_clock==1"] {
    set iterm [$inst findITerm [lindex [split [get_full_name $pin] /] end]]
    lappend ::sram_clock_pins [list $iterm [$iterm getNet]]
    $iterm disconnect
  }
}
puts "Took [llength $::sram_clock_pins] SRAM clock pins off the clock"

# feedthrough repeaters
# A bus bit that only passes through is a bare wire from pin to pin after synthesis. Each gets one
# repeater halfway between its pins, which also puts a buffer at both of its ports.
set block [ord::get_db_block]
set master [[ord::get_db] findMaster $::env(FEEDTHROUGH_BUFFER)]
set repeaters 0
foreach net [$block getNets] {
  if {[llength [$net getITerms]] != 0 || [llength [$net getBTerms]] != 2} {
    continue
  }
  set input ""
  set output ""
  foreach bterm [$net getBTerms] {
    switch [$bterm getIoType] {
      INPUT { set input $bterm }
      OUTPUT { set output $bterm }
    }
  }
  if {$input eq "" || $output eq ""} {
    continue
  }
  set repeater [odb::dbInst_create $block $master "feedthrough_repeater_$repeaters"]
  set driven [odb::dbNet_create $block "feedthrough_$repeaters"]
  $output connect $driven
  [$repeater findITerm A] connect $net
  [$repeater findITerm Y] connect $driven
  set from [$input getBBox]
  set to [$output getBBox]
  $repeater setLocation [expr {([$from xCenter] + [$to xCenter]) / 2}] [expr {([$from yCenter] + [$to yCenter]) / 2}]
  $repeater setPlacementStatus PLACED
  incr repeaters
}
puts "Put a repeater on $repeaters feedthroughs"
