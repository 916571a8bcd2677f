# ECO on the routed database: setup, slew, capacitance and hold repair with
# extracted parasitics, and a new routing only where cells were added.
#
# It runs in three sessions (PLR_ECO_STEP). The first, with both corners,
# swaps thresholds for setup and repairs slew and capacitance. Hold is then
# repaired in a session with the slow corner alone and one with the fast
# corner alone, since with both corners loaded a divided clock takes the
# slow corner's latency up to its divider at the fast corner too: at the
# top, repair then chased clk_axi hold misses of -216.5 ps that read +24.4 ps
# with the fast corner alone (run record Top closure on the clock trunk).
# The last session places the new cells and hands the level to the route
# stage. After that new routing, a fourth session (trim) on a copy of the
# routed level swaps thresholds once more for setup, which keeps every wire,
# and takes back any swap that breaks hold: on the slice, the new routing
# moved one input path from +0.9 ps to -36.3 ps.

source $::env(SCRIPTS_DIR)/load.tcl
set eco_dir $::env(PLR_ECO_DIR)
set step $::env(PLR_ECO_STEP)
set eco_name [file tail $eco_dir]
if { $step in { setup trim } } {
  load_design 5_route.odb 5_route.sdc
} elseif { $step in { hold last } } {
  load_design $eco_name/5_4_eco.odb $eco_name/5_4_eco.sdc
} else {
  error "eco: PLR_ECO_STEP is $step, not setup, hold, last or trim"
}
set block [ord::get_db_block]
file mkdir $eco_dir

# Constraints against the built tree, with scan enable and test mode free
# as in the repair after the tree
set ::clock_tree_built 1
foreach sdc $::env(PLR_SDC) {
  read_sdc $sdc
}
set_propagated_clock [all_clocks]
unset_case_analysis [get_ports {scan_en test_mode}]

# Extracted parasitics, read for each corner
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
set spef $eco_dir/5_4_eco_${step}.spef
write_spef $spef
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $spef
}

proc eco_report { when } {
  puts "eco $when: setup WNS [format %.1f [sta::time_sta_ui [sta::worst_slack_cmd max]]] ps,\
    TNS [format %.1f [sta::time_sta_ui [sta::total_negative_slack_cmd max]]] ps,\
    hold WNS [format %.1f [sta::time_sta_ui [sta::worst_slack_cmd min]]] ps"
  report_check_types -max_slew -max_capacitance -violators
}
eco_report "$step ($::env(CORNERS)), before"

# Extraction rewrites the routed wires of the database that it reads, and a
# level written after it had thousands of minimum-area and corner-spacing
# markers at the sign-off command's routing check, which its routing before
# had passed. A routed level is therefore written from a fresh copy of the
# routed database on disk, with this session's masters applied by name.
proc eco_write_unextracted { source target } {
  set fresh [odb::dbDatabase_create]
  odb::read_db $fresh $source
  set fresh_block [[$fresh getChip] getBlock]
  set changed 0
  foreach inst [[ord::get_db_block] getInsts] {
    set copy [$fresh_block findInst [$inst getName]]
    if { $copy eq "NULL" } {
      error "eco: [$inst getName] is not in $source"
    }
    set master [[$inst getMaster] getName]
    if { [[$copy getMaster] getName] ne $master } {
      $copy swapMaster [$fresh findMaster $master]
      incr changed
    }
  }
  if { [$fresh_block getInsts] ne "" && [llength [$fresh_block getInsts]] != [llength [[ord::get_db_block] getInsts]] } {
    error "eco: $source has [llength [$fresh_block getInsts]] cells, this session [llength [[ord::get_db_block] getInsts]]"
  }
  odb::write_db $fresh $target.tmp
  file rename -force $target.tmp $target
  puts "eco: $target written from $source with $changed masters changed"
}

# Masters before the repair, to find what it added or resized, kept in a
# file for the last session
set masters_file $eco_dir/5_4_eco_masters.txt
set masters {}
if { $step eq "setup" } {
  set stream [open $masters_file w]
  foreach inst [$block getInsts] {
    puts $stream [list [$inst getName] [[$inst getMaster] getName]]
    dict set masters [$inst getName] [[$inst getMaster] getName]
  }
  close $stream
} elseif { $step ne "trim" } {
  set stream [open $masters_file]
  foreach line [split [read $stream] \n] {
    if { $line ne "" } {
      dict set masters {*}$line
    }
  }
  close $stream
}

# Setup first by threshold voltage alone. An LVT cell on a path with less
# than PLR_ECO_SETUP_MARGIN of slack takes its SLVT twin, which has the same
# layout, so its wires stay. The margin covers the difference between the
# flow's extraction and the sign-off command's, which read the slice's
# input paths up to 10 ps worse after the first ECO (run record Slice
# closure on the frozen outline).
proc eco_vt_round { } {
  set db [ord::get_db]
  set swapped 0
  foreach path_end [find_timing_paths -path_delay max -group_path_count 2000 -endpoint_path_count 1 -slack_max $::env(PLR_ECO_SETUP_MARGIN)] {
    foreach pin [[$path_end path] pins] {
      set inst [sta::sta_to_db_inst [$pin instance]]
      if { $inst eq "NULL" || [$inst isDoNotTouch] } {
        continue
      }
      set name [[$inst getMaster] getName]
      if { ![regexp {^(.*)_ASAP7_75t_L$} $name -> base]
           || [regexp {^(clkbuf|clkload|delaybuf|sram_clkbuf)} [$inst getName]] } {
        continue
      }
      set twin [$db findMaster ${base}_ASAP7_75t_SL]
      if { $twin ne "NULL" } {
        $inst swapMaster $twin
        lappend ::eco_swapped $inst
        incr swapped
      }
    }
  }
  return $swapped
}
set ::eco_swapped {}
if { $step in { setup trim } } {
  for { set round 1 } { $round <= 5 } { incr round } {
    set swapped [eco_vt_round]
    puts "eco: threshold round $round swapped $swapped cells"
    if { $swapped == 0 } {
      break
    }
  }
}

# Slew, capacitance and hold need new cells, and so new wires. Hold is
# repaired to PLR_ECO_HOLD_MARGIN, smaller than the flow's margin after the
# tree, since these are routed parasitics; at zero, the sign-off
# extraction read one endpoint 1 ps short.
if { $step eq "trim" } {
  # A swapped cell on a path that now misses hold takes its LVT master back
  set swapped {}
  foreach inst $::eco_swapped {
    dict set swapped $inst 1
  }
  set restored 0
  foreach path_end [find_timing_paths -path_delay min -group_path_count 2000 -endpoint_path_count 1 -slack_max 0] {
    foreach pin [[$path_end path] pins] {
      set inst [sta::sta_to_db_inst [$pin instance]]
      if { $inst ne "NULL" && [dict exists $swapped $inst]
           && [regexp {^(.*)_ASAP7_75t_SL$} [[$inst getMaster] getName] -> base] } {
        $inst swapMaster [[ord::get_db] findMaster ${base}_ASAP7_75t_L]
        incr restored
      }
    }
  }
  puts "eco: [llength $::eco_swapped] threshold swaps, $restored taken back for hold"
  eco_report "after the trim"
  eco_write_unextracted $::env(RESULTS_DIR)/5_route.odb $::env(RESULTS_DIR)/5_route.odb
} elseif { $step eq "setup" } {
  repair_design_helper
  eco_report "after threshold swaps and slew repair"
  write_db $eco_dir/5_4_eco.odb
  file copy -force $::env(RESULTS_DIR)/5_route.sdc $eco_dir/5_4_eco.sdc
} else {
  unset_dont_use [get_lib_cells {*/HB1xp67_ASAP7_75t_* */HB2xp67_ASAP7_75t_* */HB3xp67_ASAP7_75t_* */HB4xp67_ASAP7_75t_*}]
  repair_timing -hold -hold_margin $::env(PLR_ECO_HOLD_MARGIN) -verbose
  if { $step eq "hold" } {
    eco_report "after hold repair ($::env(CORNERS))"
    write_db $eco_dir/5_4_eco.odb
  } else {
    set changed {}
    foreach inst [$block getInsts] {
      set name [$inst getName]
      if { ![dict exists $masters $name] } {
        lappend changed $inst
      } elseif { [dict get $masters $name] ne [[$inst getMaster] getName]
                 && [[$inst getMaster] getWidth] != [[[ord::get_db] findMaster [dict get $masters $name]] getWidth] } {
        lappend changed $inst
      }
    }
    puts "eco: [llength $changed] cells added or resized to another width"

    # A change that needs wires is routed again by the flow's own route stage in
    # a fresh session, since a detailed routing run inside this session left
    # thousands of design-rule markers that the router itself had not reported.
    # New cells are placed with every other cell fixed, and every signal net
    # loses its wires.
    if { [llength $changed] } {
      remove_fillers
      set moving {}
      foreach inst $changed {
        dict set moving $inst 1
      }
      foreach inst [$block getInsts] {
        if { [$inst getPlacementStatus] eq "PLACED" && ![dict exists $moving $inst] } {
          $inst setPlacementStatus LOCKED
        }
      }
      detailed_placement
      foreach inst [$block getInsts] {
        if { [$inst getPlacementStatus] eq "LOCKED" } {
          $inst setPlacementStatus PLACED
        }
      }
      check_placement -verbose
      foreach net [$block getNets] {
        if { ![$net isSpecial] && [$net getWire] ne "NULL" } {
          odb::dbWire_destroy [$net getWire]
        }
      }
      eco_report "before routing, with the old parasitics"
      write_db $eco_dir/4_cts.odb
      file copy -force $eco_dir/5_4_eco.sdc $eco_dir/4_cts.sdc
    } else {
      eco_report after
      eco_write_unextracted $::env(RESULTS_DIR)/5_route.odb $eco_dir/5_route.odb
      file copy -force $eco_dir/5_4_eco.sdc $eco_dir/5_route.sdc
    }
  }
}
