# Top power grid up to M9, joining the slices' M6 supply pins from M7

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# The top's M6 straps line up with the slices', so that the feedthrough's M6
# wires cross the channels between straps as they do inside the slices.
# Both grids start with a VSS strap, whose centre sets the offset.
set slice [[ord::get_db_block] findInst u_slice0]
set centres {}
foreach mpin [[[$slice getMaster] findMTerm VSS] getMPins] {
  foreach box [$mpin getGeometry] {
    if { [[$box getTechLayer] getName] == "M6" } {
      lappend centres [expr { ([$box yMin] + [$box yMax]) / 2 }]
    }
  }
}
set slice_y [lindex [$slice getLocation] 1]
set core_y [[[ord::get_db_block] getCoreArea] yMin]
set first_strap [expr { $slice_y + [lindex [lsort -integer $centres] 0] - $core_y }]
set m6_offset [expr { fmod([ord::dbu_to_microns $first_strap], 5.4) }]

# Rails and straps
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset $m6_offset
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.48 -pitch 10.8 -offset 2.0
# M8 and M9 carry only the supply, so their straps are as wide as the kit
# allows (2 um), at two pairs every 10.8 um
add_pdn_stripe -grid core -layer M8 -width 2.0 -spacing 0.7 -pitch 5.4 -offset 2.0
add_pdn_stripe -grid core -layer M9 -width 2.0 -spacing 0.7 -pitch 5.4 -offset 2.0
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
# pdngen spaces V6 and V8 cuts closer than the kit's rules allow
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# Slices: M7 straps four times as dense as the core's join their M6 supply
# pins to M8. Each slice draws about 90 mW, which the sign-off analysis
# puts into the grid near the slice's centre.
define_pdn_grid -name slices -macro -voltage_domains CORE -cells plr_slice
add_pdn_stripe -grid slices -layer M7 -width 0.544 -spacing 0.48 -pitch 2.7 -offset 2.0
add_pdn_connect -grid slices -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid slices -layers {M7 M8}

# SRAMs: their M4 supply bars join M5 straps at 1.08 um above them, and
# those join M6
define_pdn_grid -name srams -macro -voltage_domains CORE -halo {2 2 2 2} \
  -cells {fakeram_256x64 fakeram7_64x28}
add_pdn_stripe -grid srams -layer M5 -width 0.12 -spacing 0.072 -pitch 1.08 -offset 0.3
add_pdn_connect -grid srams -layers {M4 M5}
add_pdn_connect -grid srams -layers {M5 M6}
