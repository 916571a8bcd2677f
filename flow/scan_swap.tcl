# Scan flop swap
#
# SDFH has the D, CLK and QN pins of DFFHQN and the same function while SE
# is low, so each DFFHQN is replaced in place by the SDFH of its drive and Vt.
# The reset synchronizers' flops (DFFASRHQN) have no scan twin and stay.

set block [ord::get_db_block]
set db [ord::get_db]
set scan_enable [[$block findBTerm scan_en] getNet]

set swapped 0
foreach cell [get_cells -hier -filter "ref_name =~ DFFHQNx*"] {
  set inst [sta::sta_to_db_inst $cell]
  set name [$inst getName]
  regexp {^DFFHQNx(\d)_(\S+)$} [[$inst getMaster] getName] -> drive flavour
  set scan_master [$db findMaster SDFHx${drive}_$flavour]

  set location [$inst getLocation]
  set orient [$inst getOrient]
  set status [$inst getPlacementStatus]
  set nets {}
  foreach iterm [$inst getITerms] {
    if { [$iterm getNet] != "NULL" && [$iterm getSigType] ni {POWER GROUND} } {
      lappend nets [[$iterm getMTerm] getName] [$iterm getNet]
    }
  }

  odb::dbInst_destroy $inst
  set inst [odb::dbInst_create $block $scan_master $name]
  foreach { pin net } $nets {
    [$inst findITerm $pin] connect $net
  }
  [$inst findITerm SE] connect $scan_enable
  $inst setOrient $orient
  $inst setLocation {*}$location
  $inst setPlacementStatus $status
  incr swapped
}

set left [llength [get_cells -hier -filter "ref_name =~ DFF* && ref_name !~ DFFASRHQN*"]]
if { $left > 0 } {
  utl::error FLW 901 "$left flops have no scan twin"
}
utl::report "Scan swap: $swapped flops to SDFH,\
  [llength [get_cells -hier -filter "ref_name =~ DFFASRHQN*"]] synchronizer flops kept"
