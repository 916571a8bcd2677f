# Utilization of the final slice: standard cells and macros over the core

set limit 52.0
set odb $::env(CHECK_ODB)
if { ![file exists $odb] } {
  puts "FAIL: $odb is missing"
  puts "FAIL utilization: the database could not be read"
  exit 1
}
if { [catch { read_db $odb } error] } {
  puts "FAIL: $error"
  puts "FAIL utilization: the database could not be read"
  exit 1
}
set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]

# Fillers and decaps fill what is left after routing, so they are not counted.
# Taps are, as in the flow's floorplan check.
set core [$block getCoreArea]
set core_area [expr { double([$core dx]) * [$core dy] / $units / $units }]
set cell_area 0.0
set tap_area 0.0
set macro_area 0.0
set skipped 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  set area [expr { double([$master getWidth]) * [$master getHeight] / $units / $units }]
  if { [$master isBlock] } {
    set macro_area [expr { $macro_area + $area }]
  } elseif { [regexp {^(FILLER|DECAP)} $name] } {
    incr skipped
  } elseif { [string match TAPCELL* $name] } {
    set tap_area [expr { $tap_area + $area }]
  } else {
    set cell_area [expr { $cell_area + $area }]
  }
}

set used [expr { $cell_area + $tap_area + $macro_area }]
set utilization [expr { 100.0 * $used / $core_area }]
puts "Utilization of [$block getName] in $odb"
puts [format "  core             %10.1f um2 (%.2f x %.2f um)" $core_area [expr { double([$core dx]) / $units }] [expr { double([$core dy]) / $units }]]
puts [format "  standard cells   %10.1f um2" $cell_area]
puts [format "  taps             %10.1f um2" $tap_area]
puts [format "  macros           %10.1f um2" $macro_area]
puts [format "  utilization      %10.2f %% (limit %.0f %%)" $utilization $limit]
puts "  left out: $skipped fillers and decaps"

if { [$block getName] ne "plr_slice" } {
  puts "FAIL: the database holds [$block getName], not plr_slice"
  puts "FAIL utilization"
  exit 1
}
if { $utilization > $limit } {
  puts [format "FAIL: %.2f %% of the core is used, over %.0f %%" $utilization $limit]
  puts "FAIL utilization"
  exit 1
}
puts "PASS utilization"
