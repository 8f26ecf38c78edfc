# Picture of a placed or routed level
foreach lef $env(PICTURE_LEFS) {
  read_lef $lef
}
read_def $env(PICTURE_DEF)

# About 20 pixels a micron, within the largest image that can be written, or the given width.
set die_width [ord::dbu_to_microns [[[ord::get_db_block] getDieArea] dx]]
set resolution [expr {max(0.05, $die_width / 7000.0)}]
if {[info exists env(PICTURE_WIDTH)]} {
  set resolution [expr {$die_width / double($env(PICTURE_WIDTH))}]
}

# The supply straps would hide the cells, so they are left out.
save_image -resolution $resolution -display_option {Nets/Power false} -display_option {Nets/Ground false} \
  -display_option {Misc/Instances/Names false} $env(PICTURE_PNG)
