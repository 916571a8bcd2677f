# Lists the die and every placed instance's box in um, for the layout picture
read_db $::env(PICTURE_ODB)
set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]
set out [open $::env(PICTURE_BOXES) w]
set die [$block getDieArea]
puts $out "die [expr {[$die xMin] / double($units)}] [expr {[$die yMin] / double($units)}] [expr {[$die xMax] / double($units)}] [expr {[$die yMax] / double($units)}]"
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set kind [expr {[$master isBlock] ? "macro" : ([$master isCore] ? "cell" : "other")}]
  if {[regexp {TAPCELL|FILLER|DECAP} [$master getName]]} {
    continue
  }
  set box [$inst getBBox]
  puts $out "$kind [expr {[$box xMin] / double($units)}] [expr {[$box yMin] / double($units)}] [expr {[$box xMax] / double($units)}] [expr {[$box yMax] / double($units)}]"
}
close $out
