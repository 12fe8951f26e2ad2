# Layout picture

foreach lef $::env(PICTURE_LEFS) {
  read_lef $lef
}
read_def $::env(PICTURE_DEF)

# Show cells and macros, without the supply straps
set resolution 0.12
if {[info exists ::env(PICTURE_RESOLUTION)]} {
  set resolution $::env(PICTURE_RESOLUTION)
}

# Draw the die alone, so that a point of the layout maps to a pixel by the resolution
set die [[ord::get_db_block] getDieArea]
set dbu [[ord::get_db_block] getDbUnitsPerMicron]
set area [lmap value [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]] {expr {double($value) / $dbu}}]
save_image -resolution $resolution -area $area -display_option {Nets/Power false} -display_option {Nets/Ground false} $::env(PICTURE_PNG)
