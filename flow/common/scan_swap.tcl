# Scan flop swap after the floorplan

# Each plain flop is replaced by the scan flop of the same drive and threshold, with its connections.
# The scan input is left open until the chains are stitched after the first global placement.
# Flops with an asynchronous reset (the reset synchronizers) have no scan twin and stay plain.
set block [ord::get_db_block]
set db [ord::get_db]
set scan_enable [[$block findBTerm scan_en] getNet]

set swapped 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![regexp {^DFF([HL])QNx([123])_(ASAP7_75t_.*)$} [$master getName] -> edge drive suffix]} {
    continue
  }
  set scan_master [$db findMaster SDF${edge}x${drive}_$suffix]
  set name [$inst getName]
  set scan_flop [odb::dbInst_create $block $scan_master "${name}_scan"]

  foreach pin {CLK D QN} {
    set net [[$inst findITerm $pin] getNet]
    if {$net ne "NULL"} {
      [$scan_flop findITerm $pin] connect $net
    }
  }
  [$scan_flop findITerm SE] connect $scan_enable

  odb::dbInst_destroy $inst
  $scan_flop rename $name
  incr swapped
}

puts "Swapped $swapped flops for scan flops"
