# After the clock tree: SRAM clock taps, constraints against the built tree, repair

set block [ord::get_db_block]

# Clock buffers and inverters of the tree, from the root net down, stopping at
# clock gates and registers
proc plr_tree_buffers { root } {
  set found {}
  set nets [list $root]
  while { [llength $nets] } {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if { ![$iterm isInputSignal] || ![regexp {^(BUF|INV|CKINV)} [[$inst getMaster] getName]] } {
        continue
      }
      foreach out [$inst getITerms] {
        if { [$out isOutputSignal] && [$out getNet] ne "NULL" } {
          lappend found [list $inst $net [$out getNet]]
          lappend nets [$out getNet]
        }
      }
    }
  }
  return $found
}

# A leaf buffer drives register clock pins. Buffers that feed only clock
# gates sit on the tree builder's separate, earlier tree and are no leaves.
proc plr_drives_registers { net } {
  foreach iterm [$net getITerms] {
    if { [$iterm isInputSignal] && [regexp {^(SDF|DFF)} [[[$iterm getInst] getMaster] getName]] } {
      return 1
    }
  }
  return 0
}

set root [[$block findBTerm clk] getNet]
set buffers [plr_tree_buffers $root]
set leaves {}
foreach entry $buffers {
  if { [plr_drives_registers [lindex $entry 2]] } {
    lappend leaves $entry
  }
}
puts "cts_finish: [llength $buffers] tree buffers, [llength $leaves] leaves"

# Each SRAM clock pin joins the input net of the leaf buffer nearest to it,
# so that the SRAM is clocked one buffer stage, about 40 ps, ahead of the
# registers around it. This gives its inputs hold margin that would
# otherwise cost about five delay cells an input.
foreach pin $::plr_sram_clock_pins {
  lassign $pin inst_name pin_name
  set iterm [[$block findInst $inst_name] findITerm $pin_name]
  set box [$iterm getBBox]
  set x [expr { ([$box xMin] + [$box xMax]) / 2 }]
  set y [expr { ([$box yMin] + [$box yMax]) / 2 }]
  set best ""
  set best_distance 0
  foreach entry $leaves {
    lassign [[lindex $entry 0] getLocation] bx by
    set distance [expr { abs($bx - $x) + abs($by - $y) }]
    if { $best eq "" || $distance < $best_distance } {
      set best $entry
      set best_distance $distance
    }
  }
  set net [lindex $best 1]
  $iterm connect $net
  puts [format "cts_finish: %s/%s on %s, %.1f um from leaf %s" $inst_name $pin_name [$net getName] \
    [expr { $best_distance / double([$block getDbUnitsPerMicron]) }] [[lindex $best 0] getName]]
}

# The port budgets count from the built tree's mean register arrival, so
# the committed SDC is read again now that the tree exists
set ::clock_tree_built 1
foreach sdc $::env(PLR_SDC) {
  read_sdc $sdc
}
set_propagated_clock [all_clocks]

# From here on the flow leaves scan enable and test mode free, so that
# hold repair also sees the shift paths, which sign-off times in its own
# mode with both held by case analysis
unset_case_analysis [get_ports {scan_en test_mode}]
estimate_parasitics -placement

# Placement's repair saw scan enable and test mode as constants and left
# their nets unbuffered (67 ns of slew at the routed slice's scan flops)
repair_design_helper

# Hold repair may use the kit's delay cells, which the platform's list of
# barred cells (*xp*) would otherwise keep from it
unset_dont_use [get_lib_cells {*/HB1xp67_ASAP7_75t_* */HB2xp67_ASAP7_75t_* */HB3xp67_ASAP7_75t_* */HB4xp67_ASAP7_75t_*}]

repair_timing_helper
detailed_placement
check_placement -verbose
report_clock_skew
report_worst_slack -max
report_worst_slack -min
report_tns
