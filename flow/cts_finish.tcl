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

# Each SRAM clock pin gets a buffer of its own, whose
# input joins the tree PLR_SRAM_TAP_STAGES buffers above the input of the
# leaf buffer nearest to the pin. The SRAM is then clocked ahead of the
# registers around it, which gives its inputs hold margin that would
# otherwise cost about five delay cells an input. The buffer is a BUFx12,
# since a BUFx4 took 57 ps at SS into the SRAM's 25 fF clock pin. Hung on the leaf input
# nets themselves, the pins loaded one such net with 150 fF and were
# clocked up to 116 ps late.
proc plr_driver { net } {
  foreach iterm [$net getITerms] {
    if { [$iterm isOutputSignal] } {
      return [$iterm getInst]
    }
  }
  return ""
}

proc plr_input_net { inst } {
  foreach iterm [$inst getITerms] {
    if { [$iterm isInputSignal] && [$iterm getNet] ne "NULL" } {
      return [$iterm getNet]
    }
  }
  return ""
}

# The buffer stands a quarter of the way from the tap net's driver towards
# the SRAM pin, and so drives the long wire itself. Placed at the pin, the
# record SRAMs' buffers took 60 to 90 um of input wire from the tap net and
# were clocked up to 15.9 ps after their registers at FF, and the legalizer
# put them in the short rows between the macros, where their supply current
# made the slice's worst static drop (0.544% on VSS). A site inside a macro
# or within 5 um of one steps back towards the driver.
proc plr_in_macro { x y } {
  set margin [expr { 5 * [[ord::get_db_block] getDbUnitsPerMicron] }]
  foreach inst [[ord::get_db_block] getInsts] {
    if { ![[$inst getMaster] isBlock] } {
      continue
    }
    set box [$inst getBBox]
    if { $x > [$box xMin] - $margin && $x < [$box xMax] + $margin
         && $y > [$box yMin] - $margin && $y < [$box yMax] + $margin } {
      return 1
    }
  }
  return 0
}

proc plr_sram_buffer_site { tap_net x y } {
  set driver [plr_driver $tap_net]
  if { $driver eq "" } {
    return [list $x $y]
  }
  lassign [$driver getLocation] dx dy
  foreach share { 0.25 0.2 0.15 0.1 0.05 0 } {
    set sx [expr { round($dx + $share * ($x - $dx)) }]
    set sy [expr { round($dy + $share * ($y - $dy)) }]
    if { ![plr_in_macro $sx $sy] } {
      return [list $sx $sy]
    }
  }
  return [list $dx $dy]
}

set tap_master [[ord::get_db] findMaster BUFx12_ASAP7_75t_L]
set tap_index 0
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
  # Up the tree from the leaf's input net by PLR_SRAM_TAP_STAGES buffers,
  # stopping at the root
  set tap_net [lindex $best 1]
  for { set stage 0 } { $stage < $::env(PLR_SRAM_TAP_STAGES) } { incr stage } {
    set parent [plr_driver $tap_net]
    if { $parent eq "" || [plr_input_net $parent] eq "" } {
      break
    }
    set tap_net [plr_input_net $parent]
  }
  set buffer [odb::dbInst_create $block $tap_master sram_clkbuf_$tap_index]
  set net [odb::dbNet_create $block sram_clk_$tap_index]
  $net setSigType CLOCK
  [$buffer findITerm A] connect $tap_net
  [$buffer findITerm Y] connect $net
  $iterm connect $net
  lassign [plr_sram_buffer_site $tap_net $x $y] bx by
  $buffer setLocation $bx $by
  $buffer setPlacementStatus PLACED
  incr tap_index
  puts [format "cts_finish: %s/%s buffered by %s on %s, nearest leaf %s %.1f um away, buffer %.1f um from the pin" \
    $inst_name $pin_name [$buffer getName] [$tap_net getName] [[lindex $best 0] getName] \
    [expr { $best_distance / double([$block getDbUnitsPerMicron]) }] \
    [expr { (abs($bx - $x) + abs($by - $y)) / double([$block getDbUnitsPerMicron]) }]]
}
# The new buffers take the supply of every other cell
global_connect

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
