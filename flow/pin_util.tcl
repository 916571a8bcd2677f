# Pin placement helpers shared by the slice and the top

# Supply straps on a layer, as intervals along the edge, widened by 80 nm so
# that no pin lands on or beside one
proc strap_intervals { layer direction } {
  set intervals {}
  foreach net [list [[ord::get_db_block] findNet VDD] [[ord::get_db_block] findNet VSS]] {
    foreach swire [$net getSWires] {
      foreach wire [$swire getWires] {
        if { [$wire isVia] || [[$wire getTechLayer] getName] != $layer } {
          continue
        }
        if { $direction == "x" } {
          lappend intervals [list [expr { [ord::dbu_to_microns [$wire xMin]] - 0.08 }] \
            [expr { [ord::dbu_to_microns [$wire xMax]] + 0.08 }]]
        } else {
          lappend intervals [list [expr { [ord::dbu_to_microns [$wire yMin]] - 0.08 }] \
            [expr { [ord::dbu_to_microns [$wire yMax]] + 0.08 }]]
        }
      }
    }
  }
  return $intervals
}

proc clear_of { position intervals } {
  foreach interval $intervals {
    if { $position > [lindex $interval 0] && $position < [lindex $interval 1] } {
      return 0
    }
  }
  return 1
}

# Positions from a start at a given pitch, skipping the straps
proc free_positions { count start pitch intervals } {
  set positions {}
  set position $start
  while { [llength $positions] < $count } {
    if { [clear_of $position $intervals] } {
      lappend positions $position
    }
    set position [expr { $position + $pitch }]
  }
  return $positions
}

proc port_names { args } {
  set names {}
  foreach port [get_ports $args] {
    lappend names [get_full_name $port]
  }
  return [lsort -dictionary $names]
}
