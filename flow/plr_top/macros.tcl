# Top macros

set block [ord::get_db_block]
set core [$block getCoreArea]
set left [ord::dbu_to_microns [$core xMin]]
set bottom [ord::dbu_to_microns [$core yMin]]
set width [ord::dbu_to_microns [$core dx]]

source $::env(PLR_FLOW)/macro_util.tcl

# Slices in a row in R0 above the spine; the channels between them carry
# only top-level wires
lassign [master_size plr_slice] slice_width slice_height
set x [expr { $left + $::env(PLR_SIDE_MARGIN) }]
set slice_y [expr { $bottom + $::env(PLR_SPINE_HEIGHT) }]
foreach slice [macros_of plr_slice] {
  place_macro -macro_name $slice -location [list $x $slice_y] -orientation R0
  set x [expr { $x + $slice_width + $::env(PLR_CHANNEL) }]
}

# Index banks side by side at the spine's centre, upright against the south
# edge so that the band above them stays free for the east-west buses. Each
# bank's data SRAMs face each other across their pin channel, and its tag
# SRAM faces the back of the second across a narrower one.
lassign [master_size fakeram_256x64] data_width data_height
lassign [master_size fakeram7_64x28] tag_width tag_height
# Both channels leave 6 um between the 2 um halos, more than the M5 strap
# pitch of 5.4 um plus a strap pair, so that a VDD and a VSS strap always
# cross a channel and join the rails of its short rows
set data_channel 10.0
set tag_channel 10.0
set bank_width [expr { 2 * $data_width + $data_channel + $tag_channel + $tag_width }]
set data [macros_of fakeram_256x64]
set tags [macros_of fakeram7_64x28]
set south_y [on_pin_grid $bottom]
if { $south_y < $bottom } {
  set south_y [expr { $south_y + 0.048 }]
}
for { set bank 0 } { $bank < 4 } { incr bank } {
  set x [expr { $left + $width / 2.0 + ($bank - 2) * $bank_width }]
  place_macro -macro_name [lindex $data [expr { 2 * $bank }]] \
    -location [list $x $south_y] -orientation MY
  place_macro -macro_name [lindex $data [expr { 2 * $bank + 1 }]] \
    -location [list [expr { $x + $data_width + $data_channel }] $south_y] -orientation R0
  set tag_x [expr { $x + 2 * $data_width + $data_channel + $tag_channel }]
  place_macro -macro_name [lindex $tags $bank] -location [list $tag_x $south_y] -orientation R0
  create_blockage -soft -region [list [expr { $x + $data_width }] $south_y \
    [expr { $x + $data_width + $data_channel }] [expr { $south_y + $data_height }]]
  create_blockage -soft -region [list [expr { $tag_x - $tag_channel }] $south_y \
    $tag_x [expr { $south_y + $tag_height }]]
}
