# Top outline from the slice abstract: four slices in a row above the spine

set slice [[ord::get_db] findMaster plr_slice]
set slice_width [ord::dbu_to_microns [$slice getWidth]]
set slice_height [ord::dbu_to_microns [$slice getHeight]]

set width [expr { 4 * $slice_width + 3 * $::env(PLR_CHANNEL) + 2 * $::env(PLR_SIDE_MARGIN) }]
set height [expr { $::env(PLR_SPINE_HEIGHT) + $slice_height + $::env(PLR_NORTH_MARGIN) }]
set width [expr { 0.432 * ceil($width / 0.432) }]
set height [expr { 0.54 * ceil($height / 0.54) }]

set margin 0.54
utl::report "Top core [format %.3f $width] x [format %.3f $height] um,\
  slice [format %.3f $slice_width] x [format %.3f $slice_height] um"

set ::env(CORE_AREA) "$margin $margin [expr { $margin + $width }] [expr { $margin + $height }]"
set ::env(DIE_AREA) "0 0 [expr { 2 * $margin + $width }] [expr { 2 * $margin + $height }]"
