# Slice macros

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set left [ord::dbu_to_microns [$core xMin]]
set bottom [ord::dbu_to_microns [$core yMin]]
set width [ord::dbu_to_microns [$core dx]]
set top [ord::dbu_to_microns [$core yMax]]

source $::env(PLR_FLOW)/macro_util.tcl

# Record SRAMs in four facing pairs along the north edge, each bank's two
# SRAMs mirrored about the pin channel they share, backs abutted and the
# outer two flush with the west and east edges
lassign [master_size fakeram_256x64] record_width record_height
set records [macros_of fakeram_256x64]
set channel [expr { ($width - 8 * $record_width) / 4.0 }]
set record_y [on_pin_grid [expr { $top - $record_height }]]
for { set bank 0 } { $bank < 4 } { incr bank } {
  set x [expr { $left + $bank * (2 * $record_width + $channel) }]
  place_macro -macro_name [lindex $records [expr { 2 * $bank }]] \
    -location [list $x $record_y] -orientation MY
  place_macro -macro_name [lindex $records [expr { 2 * $bank + 1 }]] \
    -location [list [expr { $x + $record_width + $channel }] $record_y] -orientation R0
  create_blockage -soft -region [list [expr { $x + $record_width }] $record_y \
    [expr { $x + $record_width + $channel }] $top]
}

# Tag register files in two facing pairs at the south half's centre, above a
# band that holds the fill and index input registers
lassign [master_size fakeregfile_64x64] tag_width tag_height
set tags [macros_of fakeregfile_64x64]
set tag_channel 10.0
set south_y [on_pin_grid [expr { $bottom + 10.0 }]]
set pair 0
foreach centre [list [expr { $left + 0.42 * $width }] [expr { $left + 0.68 * $width }]] {
  set x [expr { $centre - $tag_width - $tag_channel / 2.0 }]
  place_macro -macro_name [lindex $tags [expr { 2 * $pair }]] \
    -location [list $x $south_y] -orientation MY
  place_macro -macro_name [lindex $tags [expr { 2 * $pair + 1 }]] \
    -location [list [expr { $x + $tag_width + $tag_channel }] $south_y] -orientation R0
  create_blockage -soft -region [list [expr { $x + $tag_width }] $south_y \
    [expr { $x + $tag_width + $tag_channel }] [expr { $south_y + $tag_height }]]
  incr pair
}

# List buffer in the south-west, its pins facing east to the list fetch
set list_buffer [macros_of fakeregfile_128x64]
place_macro -macro_name [lindex $list_buffer 0] \
  -location [list [expr { $left + 0.12 * $width }] $south_y] -orientation MY
