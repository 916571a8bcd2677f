# Slice outline from the synthesized area

set block [ord::get_db_block]
set db [ord::get_db]

proc master_area { master } {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  expr { double([$master getWidth]) * [$master getHeight] / $dbu / $dbu }
}

set macro_area 0.0
set cell_area 0.0
set scan_growth 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if { [$master isBlock] } {
    set macro_area [expr { $macro_area + [master_area $master] }]
    continue
  }
  set cell_area [expr { $cell_area + [master_area $master] }]
  if { [regexp {^DFFHQNx(\d)_(ASAP7_75t_\w+)$} [$master getName] -> drive flavour] } {
    set scan_master [$db findMaster SDFHx${drive}_$flavour]
    set scan_growth [expr { $scan_growth + [master_area $scan_master] - [master_area $master] }]
  }
}

set planned_cells [expr { ($cell_area + $scan_growth) * (1.0 + $::env(PLR_CELL_GROWTH) / 100.0) }]
set core_area [expr { ($planned_cells + $macro_area) / ($::env(PLR_UTILIZATION) / 100.0) }]

# The core keeps two rows from the die edge, so that the outer rails and
# their vias stay inside the die. The die has the aspect ratio, and the
# core height solves aspect * (height + 2 margin) - 2 margin = area / height.
set margin 0.54
set aspect $::env(PLR_ASPECT)
set linear [expr { 2.0 * $margin * ($aspect - 1.0) }]
set core_height [expr { (sqrt($linear * $linear + 4.0 * $aspect * $core_area) - $linear) / (2.0 * $aspect) }]

# Die height in row pairs, width in 0.432 um steps (8 sites, 9 M5 tracks)
set die_height [expr { 0.54 * ceil(($core_height + 2 * $margin) / 0.54) }]
set die_width [expr { 0.432 * round($aspect * $die_height / 0.432) }]

# The outline derived at RTL freeze (design plan, Outline at RTL freeze) is
# held fixed: PLR_DIE_SIZE gives the die, and the derivation above is only
# reported against it
if { [info exists ::env(PLR_DIE_SIZE)] && $::env(PLR_DIE_SIZE) ne "" } {
  utl::report "Slice die from the netlist would be [format %.3f $die_width] x [format %.3f $die_height] um"
  lassign $::env(PLR_DIE_SIZE) die_width die_height
}

utl::report "Slice cells [format %.1f $cell_area] um2, scan swap adds [format %.1f $scan_growth],\
  macros [format %.1f $macro_area]"
utl::report "Slice die [format %.3f $die_width] x [format %.3f $die_height] um"

set ::env(DIE_AREA) "0 0 $die_width $die_height"
set ::env(CORE_AREA) "$margin $margin [expr { $die_width - $margin }] [expr { $die_height - $margin }]"
