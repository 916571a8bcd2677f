# ECO on the routed database: setup, slew, capacitance and hold repair with
# extracted parasitics, and a new routing only where cells were added.
#
# It runs in sessions (PLR_ECO_STEP). The first, with both corners, swaps
# thresholds for setup and repairs slew and capacitance. Hold is then
# repaired in a session with the slow corner alone, one in scan shift mode
# with both corners (its SDC holds scan_en and test_mode high, and defines
# no divided clock), and one with the fast corner alone, since with both
# corners loaded a divided clock takes the slow corner's latency up to its
# divider at the fast corner too: at the top, repair then chased clk_axi
# hold misses of -216.5 ps that read +24.4 ps with the fast corner alone
# (run record Top closure on the clock trunk).
# The last session places the new cells. A route session then replays the
# ECO's cells and connections onto a fresh copy of the routed level and
# routes only the nets whose connections changed, so that every other wire
# stays as it was routed. Until the third closure pass every signal net was
# routed again instead: at the top that took 51 minutes, needed 15 extra
# global-routing iterations and moved setup from -289.7 ps to -466.8 ps.
# After the new routing, a fourth session (trim) on a copy of the routed
# level swaps thresholds once more for setup, which keeps every wire, and
# takes back any swap that breaks hold.

source $::env(SCRIPTS_DIR)/load.tcl
set eco_dir $::env(PLR_ECO_DIR)
set step $::env(PLR_ECO_STEP)
set eco_name [file tail $eco_dir]
set ::clock_tree_built 1

# Clock gates are timed as the sign-off command times them. The kit's
# sequential Liberty makes a clock gate's clock arc conditional
# (when "(ENA) + (!ENA * SE)" on its CLK to GCLK timing arcs); the sign-off
# command reads copies without that condition on those arcs, so that a gate
# passes the clock whatever its enable. With
# the kit's files a session timed no check at the AXI registers' data pins
# in shift mode, and the sign-off command read hold there at -45.4 ps on
# the top of the fifth closure pass, which no hold session could see to
# repair (run record Fifth closure pass). Each session therefore reads
# copies of the sequential files, written in the round's folder, with the
# condition taken out of the clock arcs (their power groups keep it); every
# other file is the kit's.
proc eco_gate_views { dir } {
  file mkdir $dir
  set removed 0
  foreach corner $::env(CORNERS) {
    set key "[string toupper $corner]_LIB_FILES"
    set files {}
    foreach file $::env($key) {
      if { ![string match *_SEQ_* [file tail $file]] } {
        lappend files $file
        continue
      }
      set stream [open $file rb]
      set text [read $stream]
      close $stream
      if { [string match *.gz $file] } {
        set text [zlib gunzip $text]
      }
      set count [regsub -all {(timing_type : combinational_(?:rise|fall);)\n[ \t]*when : "\(ENA\) \+ \(!ENA \* SE\)";} \
                   $text {\1} text]
      if { $count == 0 && [string match "*cell (ICG*" $text] } {
        error "eco: $file has clock gates and none of their clock arcs' conditions"
      }
      incr removed $count
      set copy $dir/[file rootname [file tail [string map {.gz {}} $file]]].lib
      set stream [open $copy w]
      puts -nonewline $stream $text
      close $stream
      lappend files $copy
    }
    set ::env($key) $files
  }
  if { $removed == 0 } {
    error "eco: no clock gate condition was found in the sequential Liberty files"
  }
  puts "eco: $removed clock gate arc conditions taken out of the sequential Liberty files"
}
eco_gate_views $eco_dir/liberty
if { $step in { setup trim route } } {
  load_design 5_route.odb 5_route.sdc
} elseif { $step in { hold last delays } } {
  load_design $eco_name/5_4_eco.odb $eco_name/5_4_eco.sdc
} elseif { $step eq "shift" } {
  # Shift mode's constraints alone: on top of functional mode's, clk_axi
  # would stay a divided clock
  file copy -force [lindex $::env(PLR_SDC) 0] $eco_dir/5_4_eco_shift.sdc
  load_design $eco_name/5_4_eco.odb $eco_name/5_4_eco_shift.sdc
} else {
  error "eco: PLR_ECO_STEP is $step, not setup, delays, hold, shift, last, route or trim"
}
set block [ord::get_db_block]
file mkdir $eco_dir

# The flow's own stages bar the platform's and the project's DONT_USE_CELLS
# in each script, and load.tcl does not. Without this, the first ECO's slew
# repair at the top put 109 of its wire repeaters on HB1xp67 delay cells:
# one of them, on the index request wire to slice 3, drove 35 fF with
# 592 ps of slew and cost that path about 300 ps (run record Third
# closure pass).
set_dont_use $::env(DONT_USE_CELLS)

# Extracted parasitics, read for each corner, before the constraints, so
# that the port delays count from the register nearest the mean clock
# arrival with these parasitics, as in the sign-off command's sessions. The
# route session extracts nothing, since it writes the routed database that
# the level keeps.
if { $step ne "route" } {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  set spef $eco_dir/5_4_eco_${step}.spef
  write_spef $spef
  foreach corner $::env(CORNERS) {
    read_spef -corner $corner $spef
  }
}

# Constraints against the built tree, with scan enable and test mode free
# as in the repair after the tree, except in the shift session
foreach sdc $::env(PLR_SDC) {
  read_sdc $sdc
}
set_propagated_clock [all_clocks]
# The hold sessions free scan enable and test mode, so that they repair the
# shift paths too. The sessions that work on setup keep them at 0, as the
# functional constraints hold them: free, the sixth closure pass's first
# round at the top sized up 134 repeaters on the scan path into the AXI
# registers' scan inputs for a setup miss of up to 124.2 ps that only
# exists with scan enable free in functional mode, where it is false, and
# its delays step could make hold delay cells on shift paths faster, which
# the shift session then has to repair again.
if { $step in { hold last route } } {
  unset_case_analysis [get_ports {scan_en test_mode}]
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
} elseif { $step in { hold shift last } } {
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
# Setup by drive strength where the threshold swaps are not enough. On the
# slice of the fourth closure pass every cell on the worst path (ireq_ready
# into u_index_req.pick_slot[0], ten gates) was SLVT after the swaps, and
# the sign-off command read it at -9.8 ps (run record Fifth closure pass).
# Each cell on a path with less than PLR_ECO_SETUP_MARGIN of slack tries the
# next three drive strengths of its function and threshold, up to twice
# its width, and keeps the first that gains the endpoint at least 0.5 ps,
# leaves each pin that drives it no worse than before or than the
# endpoint, and keeps its output's hold slack at PLR_ECO_HOLD_MARGIN or
# what it was. No
# cell is added. The resizer's own setup repair is not used here: on the
# routed slice its first size change (and, before that, its first input pin
# swap) crashed the session with signal 11 in the global router's
# addDirtyNet, which this session never initialises. Port buffers are left
# to the slew repair: the sixth swap in a row on one of them, BUFx16f to
# BUFx24, stopped the session on an assertion in the timing graph's edge
# table.
proc eco_size_masters { } {
  set family [dict create]
  foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
      set name [$master getName]
      if { ![regexp {^(.+)x([0-9p]+f?)_ASAP7_75t_(L|SL|R)$} $name -> base drive vt] } {
        continue
      }
      set barred 0
      foreach pattern $::env(DONT_USE_CELLS) {
        if { [string match $pattern $name] } {
          set barred 1
        }
      }
      if { !$barred && [regexp {^(AND|AO|AOI|NAND|NOR|OR|OA|OAI|INV|BUF|XOR|XNOR|MAJ|A2O1A1|O2A1O1)} $base] } {
        dict lappend family $base,$vt $master
      }
    }
  }
  return $family
}

# Tries each master in turn on a cell and keeps the first for which the
# script accept, run in the caller's scope, is true; otherwise the cell
# gets its own master back. Returns the master kept, or "".
proc eco_first_master { inst masters accept } {
  set original [$inst getMaster]
  foreach master $masters {
    $inst swapMaster $master
    if { [uplevel 1 $accept] } {
      return $master
    }
  }
  $inst swapMaster $original
  return ""
}

# A size change is kept if it gains the endpoint at least 0.5 ps, leaves
# each pin that drives the cell no worse than before or than the endpoint,
# and keeps the cell's output at hold_margin of hold slack or what it had
proc eco_size_accepts { endpoint before drivers before_drivers output before_hold hold_margin } {
  set after [eco_pin_slack $endpoint slack_max]
  if { $after < $before + 0.5 } {
    return 0
  }
  foreach driver $drivers old $before_drivers {
    if { [eco_pin_slack $driver slack_max] < min($old, $after) } {
      return 0
    }
  }
  return [expr { [eco_pin_slack $output slack_min] >= min($before_hold, $hold_margin) }]
}

proc eco_pin_slack { pin kind } {
  set slack [get_property $pin $kind]
  if { $slack eq "" || $slack eq "INF" } {
    return 1e30
  }
  return $slack
}

proc eco_size_rounds { } {
  set family [eco_size_masters]
  set margin $::env(PLR_ECO_SETUP_MARGIN)
  set hold_margin $::env(PLR_ECO_HOLD_MARGIN)
  set tried [dict create]
  set sized 0
  for { set round 1 } { $round <= 3 } { incr round } {
    set round_sized 0
    # The paths are read whole before any cell changes, since a path object
    # is stale once the timing graph has been updated
    set work {}
    foreach path_end [find_timing_paths -path_delay max -group_path_count 300 -endpoint_path_count 1 -slack_max $margin] {
      set names {}
      foreach pin [[$path_end path] pins] {
        set inst [sta::sta_to_db_inst [$pin instance]]
        if { $inst ne "NULL" && [$pin is_driver] } {
          lappend names [$inst getName]
        }
      }
      lappend work [list [get_full_name [[$path_end path] pin]] $names]
    }
    foreach entry $work {
      lassign $entry endpoint_name names
      if { [catch { get_pins $endpoint_name } endpoint] || ![llength $endpoint] } {
        set endpoint [get_ports $endpoint_name]
      }
      foreach name $names {
        set inst [[ord::get_db_block] findInst $name]
        if { $inst eq "NULL" || [$inst isDoNotTouch] || [dict exists $tried $name]
             || [regexp {^(input|output)[0-9]+$} $name]
             || [regexp {^(clkbuf|clkload|delaybuf|sram_clkbuf|clk_)} $name] } {
          continue
        }
        dict set tried $name 1
        set pin ""
        foreach iterm [$inst getITerms] {
          if { [$iterm isOutputSignal] } {
            set pin [get_pins $name/[[$iterm getMTerm] getName]]
          }
        }
        if { $pin eq "" } {
          continue
        }
        set original [$inst getMaster]
        if { ![regexp {^(.+)x([0-9p]+f?)_ASAP7_75t_(L|SL|R)$} [$original getName] -> base drive vt]
             || ![dict exists $family $base,$vt] } {
          continue
        }
        set candidates {}
        foreach master [dict get $family $base,$vt] {
          if { $master ne $original && [$master getWidth] >= [$original getWidth]
               && [$master getWidth] <= 2 * [$original getWidth]
               && [llength [$master getMTerms]] == [llength [$original getMTerms]] } {
            lappend candidates [list [$master getWidth] $master]
          }
        }
        if { ![llength $candidates] } {
          continue
        }
        set drivers {}
        foreach iterm [$inst getITerms] {
          if { [$iterm isInputSignal] && [$iterm getNet] ne "NULL" } {
            foreach other [[$iterm getNet] getITerms] {
              if { [$other isOutputSignal] } {
                lappend drivers [get_pins [[$other getInst] getName]/[[$other getMTerm] getName]]
              }
            }
          }
        }
        set output $pin
        set before [eco_pin_slack $endpoint slack_max]
        # Earlier changes in this round may have met the endpoint already
        if { $before >= $margin } {
          continue
        }
        set before_hold [eco_pin_slack $output slack_min]
        set before_drivers [lmap driver $drivers { eco_pin_slack $driver slack_max }]
        set masters [lmap candidate [lrange [lsort -integer -index 0 $candidates] 0 2] { lindex $candidate 1 }]
        set taken [eco_first_master $inst $masters \
                     { eco_size_accepts $endpoint $before $drivers $before_drivers $output $before_hold $hold_margin }]
        if { $taken eq "" } {
          continue
        }
        incr round_sized
        puts [format "eco: %s %s to %s: endpoint %s %.1f to %.1f ps" $name [$original getName] \
          [$taken getName] $endpoint_name $before [eco_pin_slack $endpoint slack_max]]
      }
    }
    incr sized $round_sized
    puts "eco: sizing round $round sized $round_sized cells"
    if { $round_sized == 0 } {
      break
    }
  }
  puts "eco: $sized cells sized up for setup"
}

# Clock nets that reach far from their driver. At the top the tree builder
# clustered slice 3's return registers beside its pins with registers of
# the same clock gate beside the index banks, 200 um away, and 37 clock pins
# read 181 ps of slew at TT against 60 ps. Registers farther than
# PLR_ECO_CLOCK_REACH (um) from their driver are grouped, each group within
# 30 um of its farthest member and of at most 16, and each group gets a
# BUFx8 at its centroid. SRAMs, slices, clock gates and clock buffers keep
# their drivers, since a new stage ahead of them moves a whole balanced
# branch: a BUFx12 halfway along the 315 um from a region gate to a clone
# of the next one clocked a dispatch slot's registers 150 ps earlier, which
# the balance had matched to that wire, and hold then missed by 190.7 ps at
# SS. The new cells are placed and routed with the others.
proc eco_clock_buffer { master x y load_iterms } {
  set block [ord::get_db_block]
  set name eco_clk_$::eco_clock_count
  incr ::eco_clock_count
  set net [[lindex $load_iterms 0] getNet]
  set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
  set new_net [odb::dbNet_create $block ${name}_clk]
  $new_net setSigType CLOCK
  $inst setLocation [expr { int($x) - [[$inst getMaster] getWidth] / 2 }] [expr { int($y) }]
  $inst setPlacementStatus PLACED
  foreach iterm $load_iterms {
    $iterm disconnect
    $iterm connect $new_net
  }
  [$inst findITerm A] connect $net
  [$inst findITerm Y] connect $new_net
}

proc eco_clock_reach { } {
  set block [ord::get_db_block]
  set unit [$block getDbUnitsPerMicron]
  set reach [expr { $::env(PLR_ECO_CLOCK_REACH) * $unit }]
  set group_reach [expr { 30 * $unit }]
  set ::eco_clock_count 0
  set split_nets 0
  set nets {}
  foreach net [$block getNets] {
    if { [$net getSigType] eq "CLOCK" && ![$net isSpecial] } {
      lappend nets $net
    }
  }
  foreach net $nets {
    set driver ""
    foreach iterm [$net getITerms] {
      if { [$iterm isOutputSignal] } {
        set driver $iterm
      }
    }
    if { $driver eq "" } {
      continue
    }
    lassign [$driver getAvgXY] ok dx dy
    set far {}
    foreach iterm [$net getITerms] {
      if { ![$iterm isInputSignal] } {
        continue
      }
      set master [[$iterm getInst] getMaster]
      if { [$master getType] eq "BLOCK" } {
        continue
      }
      lassign [$iterm getAvgXY] ok x y
      set distance [expr { abs($x - $dx) + abs($y - $dy) }]
      if { [regexp {^(SDF|DFF)} [$master getName]] && $distance > $reach } {
        lappend far [list $iterm $x $y $distance]
      }
    }
    if { [llength $far] } {
      incr split_nets
    }
    while { [llength $far] } {
      set far [lsort -real -decreasing -index 3 $far]
      lassign [lindex $far 0] seed sx sy
      set members {}
      set rest {}
      foreach entry $far {
        lassign $entry iterm x y
        if { abs($x - $sx) + abs($y - $sy) <= $group_reach && [llength $members] < 16 } {
          lappend members $entry
        } else {
          lappend rest $entry
        }
      }
      set far $rest
      set sum_x 0.0
      set sum_y 0.0
      foreach entry $members {
        set sum_x [expr { $sum_x + [lindex $entry 1] }]
        set sum_y [expr { $sum_y + [lindex $entry 2] }]
      }
      eco_clock_buffer BUFx8_ASAP7_75t_L [expr { $sum_x / [llength $members] }] [expr { $sum_y / [llength $members] }] \
        [lmap entry $members { lindex $entry 0 }]
    }
  }
  puts "eco: $::eco_clock_count clock buffers added on $split_nets clock nets that reach over $::env(PLR_ECO_CLOCK_REACH) um"
}
if { $step eq "setup" } {
  eco_clock_reach
  eco_report "after the clock buffers"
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

# The ECO's cells and connections, replayed onto this session's fresh copy
# of the routed level: new cells where the last session placed them, the
# ECO's masters, and every pin and port on the ECO's net. Returns the names
# of the nets whose pins changed or moved.
proc eco_replay { eco_block } {
  set block [ord::get_db_block]
  set db [ord::get_db]
  set touched [dict create]
  set added 0
  set swapped 0
  set moved 0
  foreach net [$eco_block getNets] {
    if { [$block findNet [$net getName]] eq "NULL" } {
      set copy [odb::dbNet_create $block [$net getName]]
      $copy setSigType [$net getSigType]
      dict set touched [$net getName] 1
    }
  }
  foreach inst [$eco_block getInsts] {
    set master [$db findMaster [[$inst getMaster] getName]]
    set copy [$block findInst [$inst getName]]
    if { $copy eq "NULL" } {
      set copy [odb::dbInst_create $block $master [$inst getName]]
      $copy setOrient [$inst getOrient]
      $copy setLocation {*}[$inst getLocation]
      $copy setPlacementStatus PLACED
      incr added
    } else {
      if { [[$copy getMaster] getName] ne [$master getName] } {
        # A threshold twin has the same layout, and its wires stay; a cell
        # sized to another drive strength has other pin shapes, so its nets
        # are routed again
        set same_layout [expr { [regsub {_ASAP7_75t_(L|SL|R)$} [[$copy getMaster] getName] {}]
                                eq [regsub {_ASAP7_75t_(L|SL|R)$} [$master getName] {}] }]
        $copy swapMaster $master
        incr swapped
        if { !$same_layout } {
          foreach iterm [$copy getITerms] {
            if { [$iterm getNet] ne "NULL" && ![[$iterm getNet] isSpecial] } {
              dict set touched [[$iterm getNet] getName] 1
            }
          }
        }
      }
      if { [$copy getLocation] ne [$inst getLocation] || [$copy getOrient] ne [$inst getOrient] } {
        $copy setOrient [$inst getOrient]
        $copy setLocation {*}[$inst getLocation]
        incr moved
        foreach iterm [$copy getITerms] {
          if { [$iterm getNet] ne "NULL" && ![[$iterm getNet] isSpecial] } {
            dict set touched [[$iterm getNet] getName] 1
          }
        }
      }
    }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if { $net ne "NULL" && [$net isSpecial] } {
        continue
      }
      set copy_iterm [$copy findITerm [[$iterm getMTerm] getName]]
      set want [expr { $net eq "NULL" ? "" : [$net getName] }]
      set have_net [$copy_iterm getNet]
      set have [expr { $have_net eq "NULL" ? "" : [$have_net getName] }]
      if { $want ne $have } {
        if { $have ne "" } {
          $copy_iterm disconnect
          dict set touched $have 1
        }
        if { $want ne "" } {
          $copy_iterm connect [$block findNet $want]
          dict set touched $want 1
        }
      }
    }
  }
  foreach bterm [$eco_block getBTerms] {
    set copy [$block findBTerm [$bterm getName]]
    set want [expr { [$bterm getNet] eq "NULL" ? "" : [[$bterm getNet] getName] }]
    set have [expr { [$copy getNet] eq "NULL" ? "" : [[$copy getNet] getName] }]
    if { $want ne $have } {
      $copy disconnect
      $copy connect [$block findNet $want]
      dict set touched $have 1
      dict set touched $want 1
    }
  }
  foreach inst [$block getInsts] {
    if { [$eco_block findInst [$inst getName]] eq "NULL" } {
      error "eco: [$inst getName] is in the routed level and not in the ECO's"
    }
  }
  foreach net [$block getNets] {
    if { ![$net isSpecial] && [$eco_block findNet [$net getName]] eq "NULL" } {
      if { [llength [$net getITerms]] || [llength [$net getBTerms]] } {
        error "eco: [$net getName] has pins in the routed level and is not in the ECO's"
      }
      dict unset touched [$net getName]
      odb::dbNet_destroy $net
    }
  }
  dict unset touched ""
  puts "eco: replayed $added new cells, $swapped masters and $moved moved cells; [dict size $touched] nets touched"
  return [dict keys $touched]
}

# Routes the replayed ECO: only the touched nets lose their wires, global
# routing takes them incrementally, and the detailed router connects them
# among the wires that stay. Fill and supply connections follow, as in the
# flow's own route stage. The session extracts nothing, so it writes the
# routed level directly.
proc eco_route { eco_dir } {
  set block [ord::get_db_block]
  set eco_db [odb::dbDatabase_create]
  odb::read_db $eco_db $eco_dir/5_4_eco_placed.odb
  set eco_block [[$eco_db getChip] getBlock]
  remove_fillers
  global_route -start_incremental
  set touched [eco_replay $eco_block]
  # The detailed router takes up untouched nets beside the new cells too,
  # and can stop on one of them with DRT-1231, a pin without an access
  # point (on the slice, the scan enable of a flop 10 um from the nearest
  # new cell). The Makefile then runs this session again, and the nets of
  # the pins that it named lose their wires as well. A second routing in
  # the same session went from 280 to 7,536 violations in its first pass.
  set free_file $eco_dir/5_4_eco_free_pins.txt
  if { [file exists $free_file] } {
    set stream [open $free_file]
    foreach pin [lsort -unique [split [string trim [read $stream]] \n]] {
      if { ![regexp {^(.*)/([^/]+)$} $pin -> inst_name term_name]
           || [set inst [$block findInst $inst_name]] eq "NULL" } {
        error "eco: $free_file names $pin, which is not a pin of the level"
      }
      set net [[$inst findITerm $term_name] getNet]
      if { $net ne "NULL" } {
        lappend touched [$net getName]
      }
    }
    close $stream
  }
  set destroyed 0
  foreach name $touched {
    set net [$block findNet $name]
    if { $net ne "NULL" && [$net getWire] ne "NULL" } {
      odb::dbWire_destroy [$net getWire]
      incr destroyed
    }
  }
  puts "eco: wires of $destroyed nets destroyed"
  global_connect
  global_route -end_incremental -congestion_report_file $eco_dir/reports/congestion_eco.rpt
  set arguments {}
  append_env_var arguments dbProcessNode -db_process_node 1
  append_env_var arguments OR_SEED -or_seed 1
  append_env_var arguments OR_K -or_k 1
  append_env_var arguments VIA_IN_PIN_MIN_LAYER -via_in_pin_bottom_layer 1
  append_env_var arguments VIA_IN_PIN_MAX_LAYER -via_in_pin_top_layer 1
  append_env_var arguments DISABLE_VIA_GEN -disable_via_gen 0
  append_env_var arguments REPAIR_PDN_VIA_LAYER -repair_pdn_vias 1
  append_env_var arguments DETAILED_ROUTE_END_ITERATION -droute_end_iter 1
  detailed_route -output_drc $eco_dir/reports/5_route_drc.rpt -output_maze $eco_dir/maze.log \
    -verbose 1 -drc_report_iter_step 5 {*}$arguments
  if { ![design_is_routed] } {
    error "eco: the level has unrouted nets after the ECO's routing"
  }
  filler_placement $::env(FILL_CELLS)
  check_placement
  global_connect
  write_db $eco_dir/5_route.odb
  file copy -force $eco_dir/5_4_eco.sdc $eco_dir/5_route.sdc
}

# Slew, capacitance and hold need new cells, and so new wires. Hold is
# repaired to PLR_ECO_HOLD_MARGIN, smaller than the flow's margin after the
# tree, since these are routed parasitics; at zero, the sign-off
# extraction read one endpoint 1 ps short.
if { $step eq "route" } {
  eco_route $eco_dir
} elseif { $step eq "trim" } {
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
} elseif { $step eq "delays" } {
  # Hold delay cells on paths that miss setup. On the clean build of the
  # fourth closure pass, fab_rsp_data[153] reached the fill bus's edge
  # register through two HB4xp67 cells, 254 ps at SS, and missed setup by
  # 71.9 ps, while its hold slack was +93.7 ps at FF and +205.3 ps at SS in
  # both modes: 29 of the 44 input paths that missed setup at SS ran
  # through such cells, placed by the hold repairs after the tree and in
  # the first round, on other parasitics and clock arrivals. Each delay cell
  # on a path of clk with less than PLR_ECO_DELAY_SETUP ps of setup slack
  # takes the fastest of BUFx2 and the smaller delay cells (same threshold
  # voltage) that leaves every path through it PLR_ECO_DELAY_HOLD ps of hold
  # slack at both corners, or keeps its master. The setup bar is wider than
  # the threshold swaps' margin, since the sign-off extraction read these
  # input paths up to about 30 ps worse than this session's; the hold bar
  # keeps the trim safe. A cell whose paths already have that much setup
  # slack, once a cell before it on the path was made faster, is left.
  # Shift mode is not loaded here; its session follows and repairs what it
  # needs.
  set db [ord::get_db]
  set cells {}
  foreach path_end [find_timing_paths -path_delay max -group_path_count 5000 -endpoint_path_count 1 \
                      -slack_max $::env(PLR_ECO_DELAY_SETUP)] {
    set clock [$path_end target_clk]
    if { $clock eq "NULL" || [get_name $clock] ne "clk" } {
      continue
    }
    foreach pin [[$path_end path] pins] {
      set inst [sta::sta_to_db_inst [$pin instance]]
      if { $inst ne "NULL" && [regexp {^HB[1-4]xp67_ASAP7_75t_(L|SL|R)$} [[$inst getMaster] getName]] } {
        dict set cells [$inst getName] $inst
      }
    }
  }
  set order {BUFx2 HB1xp67 HB2xp67 HB3xp67 HB4xp67}
  set trimmed 0
  dict for {name inst} $cells {
    regexp {^(HB[1-4]xp67)_ASAP7_75t_(L|SL|R)$} [[$inst getMaster] getName] -> base vt
    set original [$inst getMaster]
    set output [get_pins $name/Y]
    set before_setup [get_property $output slack_max]
    set before_hold [get_property $output slack_min]
    if { $before_setup >= $::env(PLR_ECO_DELAY_SETUP) } {
      continue
    }
    set masters [lmap faster [lrange $order 0 [expr { [lsearch -exact $order $base] - 1 }]] {
      $db findMaster ${faster}_ASAP7_75t_$vt
    }]
    if { [eco_first_master $inst $masters { expr { [get_property $output slack_min] >= $::env(PLR_ECO_DELAY_HOLD) } }] eq "" } {
      continue
    }
    incr trimmed
    puts [format "eco: %s %s to %s: setup %.1f to %.1f ps, hold %.1f to %.1f ps" $name [$original getName] \
      [[$inst getMaster] getName] $before_setup [get_property $output slack_max] $before_hold [get_property $output slack_min]]
  }
  puts "eco: $trimmed of [dict size $cells] delay cells on paths short of setup made faster"
  eco_report "after the delay cells"
  write_db $eco_dir/5_4_eco.odb
} elseif { $step eq "setup" } {
  # The extracted parasitics have no entry for a net that repair creates,
  # so each new wire segment reads as ideal, and the repair sized its
  # repeaters as if they drove nothing: HB1xp67, and BUFx2 once the delay
  # cells were barred. On the placement estimate instead, it saw 9 of the
  # 255 slew misses that the routed wires have. Repair therefore reads the
  # routed parasitics, with the buffers below BUFx6f barred, the smallest
  # that the flow's own repair put on the top's long wires.
  #
  eco_size_rounds
  eco_report "after setup sizing"
  set small_buffers [get_lib_cells {*/BUFx2_ASAP7_75t_* */BUFx3_ASAP7_75t_* */BUFx4_ASAP7_75t_* */BUFx4f_ASAP7_75t_* */BUFx5_ASAP7_75t_*}]
  set_dont_use $small_buffers
  repair_design_helper
  unset_dont_use $small_buffers
  eco_report "after threshold swaps and slew repair"
  write_db $eco_dir/5_4_eco.odb
  file copy -force $::env(RESULTS_DIR)/5_route.sdc $eco_dir/5_4_eco.sdc
} else {
  unset_dont_use [get_lib_cells {*/HB1xp67_ASAP7_75t_* */HB2xp67_ASAP7_75t_* */HB3xp67_ASAP7_75t_* */HB4xp67_ASAP7_75t_*}]
  repair_timing -hold -hold_margin $::env(PLR_ECO_HOLD_MARGIN) -verbose
  if { $step in { hold shift } } {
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

    # New cells are placed with every other cell fixed, and the route session
    # takes the placed level from here. This session's wires are not kept,
    # since extraction rewrote them.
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
      eco_report "before routing, with the old parasitics"
      write_db $eco_dir/5_4_eco_placed.odb
    } else {
      eco_report after
      eco_write_unextracted $::env(RESULTS_DIR)/5_route.odb $eco_dir/5_route.odb
      file copy -force $eco_dir/5_4_eco.sdc $eco_dir/5_route.sdc
    }
  }
}
