# Picture of a placed level
foreach lef $env(PICTURE_LEFS) {
  read_lef $lef
}
read_def $env(PICTURE_DEF)

# About 20 pixels a micron, within the largest image that can be written.
set die_width [ord::dbu_to_microns [[[ord::get_db_block] getDieArea] dx]]
set resolution [expr {max(0.05, $die_width / 7000.0)}]

# The supply straps would hide the cells, so they are left out.
save_image -resolution $resolution -display_option {Nets/Power false} -display_option {Nets/Ground false} \
  -display_option {Misc/Instances/Names false} $env(PICTURE_PNG)
