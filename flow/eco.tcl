# ECO on the routed database: slew, capacitance, setup and hold repair with
# extracted parasitics, then incremental placement and routing

source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_route.odb 5_route.sdc
set block [ord::get_db_block]
set eco_dir $::env(PLR_ECO_DIR)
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
write_spef $eco_dir/5_4_eco_before.spef
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $eco_dir/5_4_eco_before.spef
}

proc eco_report { when } {
  puts "eco $when: setup WNS [format %.1f [sta::worst_slack_cmd max]] ps,\
    TNS [format %.1f [sta::total_negative_slack_cmd max]] ps,\
    hold WNS [format %.1f [sta::worst_slack_cmd min]] ps"
  report_check_types -max_slew -max_capacitance -violators
}
eco_report before

# Masters before the repair, to find what it added or resized
set masters {}
foreach inst [$block getInsts] {
  dict set masters [$inst getName] [[$inst getMaster] getName]
}

# Repair, with fillers out of the way and the global routes of changed
# nets kept up to date
remove_fillers
if { [env_var_exists_and_non_empty FASTROUTE_TCL] } {
  source $::env(FASTROUTE_TCL)
}
global_route -start_incremental
repair_design_helper
repair_timing_helper -setup
unset_dont_use [get_lib_cells {*/HB1xp67_ASAP7_75t_* */HB2xp67_ASAP7_75t_* */HB3xp67_ASAP7_75t_* */HB4xp67_ASAP7_75t_*}]
repair_timing_helper -hold

# Only new and resized cells may move
set changed {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if { [dict exists $masters $name] && [dict get $masters $name] eq [[$inst getMaster] getName] } {
    if { [$inst getPlacementStatus] eq "PLACED" } {
      $inst setPlacementStatus LOCKED
    }
  } elseif { ![[$inst getMaster] isFiller] } {
    lappend changed $inst
  }
}
puts "eco: [llength $changed] cells added or resized"
detailed_placement
foreach inst [$block getInsts] {
  if { [$inst getPlacementStatus] eq "LOCKED" } {
    $inst setPlacementStatus PLACED
  }
}
check_placement -verbose

# Nets on the changed cells lose their wires and are routed again
set rerouted 0
foreach inst $changed {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if { $net eq "NULL" || [$net isSpecial] } {
      continue
    }
    set wire [$net getWire]
    if { $wire ne "NULL" } {
      odb::dbWire_destroy $wire
      incr rerouted
    }
  }
}
puts "eco: wires of $rerouted nets removed"
global_route -end_incremental
set_propagated_clock [all_clocks]
detailed_route -output_drc $::env(REPORTS_DIR)/5_4_eco_drc.rpt -verbose 1

# Fill and supplies
filler_placement $::env(FILL_CELLS)
global_connect
check_placement

# Timing after the ECO, with the new wires extracted
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $eco_dir/5_4_eco_after.spef
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $eco_dir/5_4_eco_after.spef
}
eco_report after

write_db $eco_dir/5_route.odb
file copy -force $::env(RESULTS_DIR)/5_route.sdc $eco_dir/5_route.sdc
