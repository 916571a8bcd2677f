# Top pins

set block [ord::get_db_block]
set die [$block getDieArea]
set ::die_width [ord::dbu_to_microns [$die xMax]]
set ::die_height [ord::dbu_to_microns [$die yMax]]

source $::env(PLR_FLOW)/pin_util.tcl

# Places a top port straight across the die edge from a slice pin, on its layer
proc place_beside { port slice pin edge } {
  set iterm [[[ord::get_db_block] findInst $slice] findITerm $pin]
  set box [$iterm getBBox]
  set layer [[[lindex [[lindex [[$iterm getMTerm] getMPins] 0] getGeometry] 0] getTechLayer] getName]
  switch $edge {
    north { set location [list [ord::dbu_to_microns [expr { ([$box xMin] + [$box xMax]) / 2 }]] $::die_height] }
    west { set location [list 0.0 [ord::dbu_to_microns [expr { ([$box yMin] + [$box yMax]) / 2 }]]] }
    east { set location [list $::die_width [ord::dbu_to_microns [expr { ([$box yMin] + [$box yMax]) / 2 }]]] }
  }
  place_pin -pin_name $port -layer $layer -location $location -force_to_die_boundary
}

suppress_message PPL 70

# Raster pipes on the north edge, each port above its slice's pin
for { set k 0 } { $k < 4 } { incr k } {
  foreach port [port_names rast${k}_*] {
    place_beside $port u_slice$k [string map [list rast${k}_ rast_] $port] north
  }
}

# Feedthrough at the slice row, level with the first and last slice's pins
foreach port [port_names ft_in_*] {
  place_beside $port u_slice0 $port west
}
foreach port [port_names ft_out_*] {
  place_beside $port u_slice3 $port east
}

# Fabric, AXI4-Lite, clock, reset and scan at the spine's west end, from the
# south edge upwards, alternately on M4 and M6 and clear of the M6 straps
set spine_ports [concat \
  [port_names fab_rsp_*] [port_names fab_req_*] \
  [port_names clk clk_axi_en rst_n rst_axi_n test_mode scan_en scan_in* scan_out*] \
  [port_names axi_* irq]]
set on_m4 {}
set on_m6 {}
foreach port $spine_ports {
  if { [llength $on_m4] <= [llength $on_m6] } {
    lappend on_m4 $port
  } else {
    lappend on_m6 $port
  }
}
set pitch [expr { ($::env(PLR_SPINE_HEIGHT) - 4.0) / [llength $on_m4] }]
foreach port $on_m4 y [free_positions [llength $on_m4] 2.0 $pitch {}] {
  place_pin -pin_name $port -layer M4 -location [list 0.0 $y] -force_to_die_boundary
}
set straps [strap_intervals M6 y]
while { [lindex [free_positions [llength $on_m6] 2.0 $pitch $straps] end] > $::env(PLR_SPINE_HEIGHT) - 2.0 } {
  set pitch [expr { $pitch * 0.98 }]
}
foreach port $on_m6 y [free_positions [llength $on_m6] 2.0 $pitch $straps] {
  place_pin -pin_name $port -layer M6 -location [list 0.0 $y] -force_to_die_boundary
}

unsuppress_message PPL 70
