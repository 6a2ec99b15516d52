# Picture of a stage from its DEF
source [file join [file dirname [info script]] common.tcl]

read_kit_lefs
read_def $build_dir/$::env(STAGE).def

# The supply grid would hide the cells, so only the pins of the pads show.
save_image -resolution $::env(MICRONS_PER_PIXEL) \
  -display_option {Nets/Power false} -display_option {Nets/Ground false} \
  $build_dir/$::env(STAGE).png
