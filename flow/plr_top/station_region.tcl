# The fill bus's centre station in a placement region at the spine's centre
#
# The centre station takes every fill beat from the edge register at the
# spine's west end and drives it to all four slices and the index banks
# (design plan, Bus plan). Left to itself, the placer pulled its 256 data
# registers towards the edge register, spread from x = 30 to 342 um with a
# mean of 179 um, and the hop to slice 3 missed setup by 430.6 ps in flat
# timing (run record Top closure on the clock trunk). The region holds the
# station's registers and clock gate between the banks and the slices,
# PLR_STATION_WIDTH wide and centred between the west edge of slice 0 and
# the east edge of slice 3. Other cells may use it too.

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

set west ""
set east ""
set slice_bottom ""
set macro_top 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if { ![$master isBlock] } {
    continue
  }
  set box [$inst getBBox]
  if { [$master getName] eq "plr_slice" } {
    if { $west eq "" || [$box xMin] < $west } { set west [$box xMin] }
    if { $east eq "" || [$box xMax] > $east } { set east [$box xMax] }
    if { $slice_bottom eq "" || [$box yMin] < $slice_bottom } { set slice_bottom [$box yMin] }
  } else {
    set macro_top [expr { max($macro_top, [$box yMax]) }]
  }
}
if { $west eq "" } {
  error "station_region: no slice is placed"
}

set centre [expr { ($west + $east) / 2 }]
set half [expr { $::env(PLR_STATION_WIDTH) * $dbu / 2 }]
set x0 [expr { $centre - $half }]
set x1 [expr { $centre + $half }]
set y0 [expr { $macro_top + 1 * $dbu }]
set y1 [expr { $slice_bottom - 1 * $dbu }]

set region [odb::dbRegion_create $block fill_centre_station]
odb::dbBox_create $region $x0 $y0 $x1 $y1
set group [odb::dbGroup_create $region fill_centre_station]

set count 0
foreach inst [$block getInsts] {
  if { [regexp {^u_fill_bus/(fill_data|slice_fill_tag|slice_fill_valid|bank_fill_valid)\\?\[|^u_fill_bus/u_centre_gate/} [$inst getName]] } {
    $group addInst $inst
    incr count
  }
}
if { $count != 270 } {
  error "station_region: found $count cells of the fill bus's centre station, not its 256 data, 5 tag and 8 valid registers and its clock gate"
}
puts [format "station_region: %d cells in x %.1f to %.1f um, y %.1f to %.1f um" $count \
  [expr { $x0 / double($dbu) }] [expr { $x1 / double($dbu) }] [expr { $y0 / double($dbu) }] [expr { $y1 / double($dbu) }]]
