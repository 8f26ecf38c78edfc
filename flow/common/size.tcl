# Partition outline from the measured cell area

read_db $env(RESULTS_DIR)/1_synth.odb
set block [ord::get_db_block]
set db [ord::get_db]

# measured areas
# Plain flops are counted at the size of the scan flop that replaces them after the floorplan.
set cell_area 0.0
set scan_growth 0.0
set macro_area 0.0
set flop_count 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    continue
  }
  set cell_area [expr {$cell_area + $area}]
  if {[regexp {^DFF([HL])QNx([123])_(ASAP7_75t_.*)$} [$master getName] -> edge drive suffix]} {
    set scan_master [$db findMaster SDF${edge}x${drive}_$suffix]
    set scan_area [expr {[ord::dbu_to_microns [$scan_master getWidth]] * [ord::dbu_to_microns [$scan_master getHeight]]}]
    set scan_growth [expr {$scan_growth + $scan_area - $area}]
    incr flop_count
  }
}

# core and die
set utilization $env(PARTITION_UTILIZATION)
set allowance $env(PARTITION_ALLOWANCE)
set die_height $env(PARTITION_HEIGHT)
set margin_x $env(PARTITION_MARGIN_X)
set margin_y $env(PARTITION_MARGIN_Y)
set site [[lindex [$db getLibs] 0] findSite $env(PLACE_SITE)]
set site_width [ord::dbu_to_microns [$site getWidth]]
set row_height [ord::dbu_to_microns [$site getHeight]]

set rows [expr {int(($die_height - 2 * $margin_y) / $row_height)}]
set core_height [expr {$rows * $row_height}]
set placed_area [expr {($cell_area + $scan_growth) * (1.0 + $allowance) + $macro_area}]
set sites [expr {int(ceil($placed_area / $utilization / $core_height / $site_width))}]
set core_width [expr {$sites * $site_width}]
set die_width [expr {$core_width + 2 * $margin_x}]

set report [open $env(REPORTS_DIR)/size.txt w]
puts $report [format "cell area %.1f um2, %d flops, scan growth %.1f um2, macros %.1f um2" \
  $cell_area $flop_count $scan_growth $macro_area]
puts $report [format "allowance %.1f%%, utilization %.0f%%: core %.3f x %.3f um, die %.3f x %.3f um" \
  [expr {$allowance * 100}] [expr {$utilization * 100}] $core_width $core_height $die_width $die_height]
close $report

set outline [open $env(SIZE_FILE) w]
puts $outline [format "DIE_AREA = 0 0 %.3f %.3f" $die_width $die_height]
puts $outline [format "CORE_AREA = %.3f %.3f %.3f %.3f" $margin_x $margin_y \
  [expr {$margin_x + $core_width}] [expr {$margin_y + $core_height}]]
close $outline
