# Slice pins

set block [ord::get_db_block]
set die [$block getDieArea]
set ::slice_width [ord::dbu_to_microns [$die xMax]]
set ::slice_height [ord::dbu_to_microns [$die yMax]]
set record_height [ord::dbu_to_microns [[[ord::get_db] findMaster fakeram_256x64] getHeight]]

source $::env(PLR_FLOW)/pin_util.tcl

# Spreads pins over a stretch of the north or south edge, clear of the
# straps; place_pin snaps each to the nearest track
proc place_along_edge { names edge layer from to } {
  set y [expr { $edge == "north" ? $::slice_height : 0.0 }]
  set straps [strap_intervals $layer x]
  set pitch [expr { ($to - $from) / [llength $names] }]
  while { [lindex [free_positions [llength $names] $from $pitch $straps] end] > $to } {
    set pitch [expr { $pitch * 0.98 }]
  }
  foreach name $names x [free_positions [llength $names] $from $pitch $straps] {
    place_pin -pin_name $name -layer $layer -location [list $x $y] -force_to_die_boundary
  }
}

# Places each west pin and its east partner at one height, clear of the straps
proc place_across { west_names layer bottom pitch } {
  set straps [strap_intervals $layer y]
  foreach name $west_names y [free_positions [llength $west_names] $bottom $pitch $straps] {
    place_pin -pin_name $name -layer $layer -location [list 0.0 $y] -force_to_die_boundary
    place_pin -pin_name [string map {ft_in_ ft_out_ scan_in scan_out} $name] -layer $layer \
      -location [list $::slice_width $y] -force_to_die_boundary
  }
}

suppress_message PPL 70

# South edge, facing the spine: tile jobs and fabric requests towards the
# spine's west end, fills and index links towards its centre
set w $::slice_width
place_along_edge [port_names job_*] south M5 [expr { 0.04 * $w }] [expr { 0.14 * $w }]
place_along_edge [port_names mreq_*] south M5 [expr { 0.14 * $w }] [expr { 0.20 * $w }]
place_along_edge [port_names fill_*] south M5 [expr { 0.24 * $w }] [expr { 0.54 * $w }]
# Clock, reset and test controls come from the spine too. The clock enters
# near the middle of the edge, so that the slice's own tree starts central.
place_along_edge [port_names clk rst_n test_mode scan_en] south M5 [expr { 0.555 * $w }] [expr { 0.575 * $w }]
place_along_edge [port_names ireq_* irsp_*] south M5 [expr { 0.60 * $w }] [expr { 0.74 * $w }]
place_along_edge [port_names stat_*] south M5 [expr { 0.76 * $w }] [expr { 0.78 * $w }]

# North edge, to the raster pipe
place_along_edge [port_names rast_*] north M5 [expr { 0.06 * $w }] [expr { 0.94 * $w }]

# Feedthrough west to east, alternately on M4 and M6, centred between the
# south edge and the record SRAMs so that the M4 pins stay clear of them
set feedthrough [port_names ft_in_*]
set on_m4 {}
set on_m6 {}
foreach name $feedthrough {
  if { [llength $on_m4] <= [llength $on_m6] } {
    lappend on_m4 $name
  } else {
    lappend on_m6 $name
  }
}
set m4_pitch 0.240
set m6_pitch 0.256
set centre [expr { ($::slice_height - $record_height) / 2.0 }]
place_across $on_m4 M4 [expr { $centre - [llength $on_m4] * $m4_pitch / 2.0 }] $m4_pitch
place_across $on_m6 M6 [expr { $centre - [llength $on_m6] * $m6_pitch / 2.0 }] $m6_pitch

# Scan chains enter at the west and leave at the east, just below the
# feedthrough, so that the chain crosses each channel like the attribute bus
place_across [port_names scan_in*] M4 [expr { $centre - [llength $on_m4] * $m4_pitch / 2.0 - 4.0 }] $m4_pitch

unsuppress_message PPL 70
