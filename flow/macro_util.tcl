# Macro placement helpers shared by the slice and the top

proc macros_of { master_name } {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if { [[$inst getMaster] getName] == $master_name } {
      lappend found [$inst getName]
    }
  }
  return [lsort -dictionary $found]
}

proc master_size { master_name } {
  set master [[ord::get_db] findMaster $master_name]
  list [ord::dbu_to_microns [$master getWidth]] [ord::dbu_to_microns [$master getHeight]]
}

# place_macro moves a macro until its M4 pins sit on tracks, which puts a
# fakeram's origin on a multiple of the M4 pitch. Rounding down onto that
# grid first keeps a macro that is flush with the north edge inside the core.
proc on_pin_grid { y } {
  expr { floor($y / 0.048 + 1e-6) * 0.048 }
}
