# Floorplan and scan targets of a placed level
#
#   CHECK_ODB=build/plr_slice/3_place.odb CHECK_LIMITS=signoff/plr_slice.limits.toml \
#   CHECK_CONFIG="flow/common.mk flow/plr_slice/config.mk" \
#   openroad -no_init -exit scripts/check_floorplan.tcl

set failures 0

proc fail { message } {
  global failures
  puts "FAIL: $message"
  incr failures
}

proc pass { message } {
  puts "ok:   $message"
}

proc expect { condition message } {
  if { [uplevel 1 [list expr $condition]] } {
    pass $message
  } else {
    fail $message
  }
}

# Settings of the flow, as the ORFS configuration files assign them, the
# last assignment winning
proc setting { name } {
  global config_text
  set values [regexp -all -inline -line "^export $name\\s*=\\s*(.*)\$" $config_text]
  if { [llength $values] == 0 } {
    fail "$name is not set in $::env(CHECK_CONFIG)"
    return 0
  }
  string trim [lindex $values end]
}

proc limit { table key } {
  global limits_text
  if { ![regexp "\\\[$table\\\]\[^\\\[\]*\\n$key\\s*=\\s*\"(\[^\"\]*)\"" $limits_text -> value] } {
    fail "$key is not set under \[$table\] in $::env(CHECK_LIMITS)"
    return ""
  }
  return $value
}

foreach name { CHECK_ODB CHECK_CONFIG CHECK_LIMITS } {
  if { ![info exists ::env($name)] } {
    puts "FAIL: $name is not given"
    exit 1
  }
  foreach file $::env($name) {
    if { ![file exists $file] } {
      puts "FAIL: $file does not exist"
      exit 1
    }
  }
}
set config_text ""
foreach file $::env(CHECK_CONFIG) {
  append config_text [read [open $file]] "\n"
}
set limits_text [read [open $::env(CHECK_LIMITS)]]

read_db $::env(CHECK_ODB)
set block [ord::get_db_block]
set design [$block getName]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set core [$block getCoreArea]

proc um { value } {
  format %.3f [expr { double($value) / $::dbu }]
}

proc layer_number { name } {
  [[[ord::get_db] getTech] findLayer $name] getRoutingLevel
}

# Buffers that repair may put on a scan net
proc is_buffer { inst } {
  string match {BUF*} [[$inst getMaster] getName]
}

# ------------------------------------------------------------------------
# Outline and utilization

set core_area [expr { double([$core dx]) * [$core dy] }]
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr { double([$master getWidth]) * [$master getHeight] }]
  if { [$master isBlock] } {
    set macro_area [expr { $macro_area + $area }]
  } elseif { ![string match {FILLER*} [$master getName]] && ![string match {DECAP*} [$master getName]] } {
    set cell_area [expr { $cell_area + $area }]
  }
}
set utilization [expr { 100.0 * ($cell_area + $macro_area) / $core_area }]

if { $design == "plr_slice" } {
  set target [setting PLR_UTILIZATION]
  set aspect [expr { double([$die dx]) / [$die dy] }]
  expect { abs($aspect - 1.5) < 0.02 } \
    "outline [um [$die dx]] x [um [$die dy]] um is 3:2 with the long side horizontal ([format %.3f $aspect])"
  expect { $target == 52 } "the floorplan is sized for 52% utilization (PLR_UTILIZATION = $target)"
  expect { $utilization <= 52.0 } "placed utilization [format %.1f $utilization]% is within 52%"
}

# ------------------------------------------------------------------------
# Routing layers

set top_layer [limit routing top_layer]
set supply_layer [limit routing top_supply_layer]
expect { [setting MAX_ROUTING_LAYER] == $top_layer } \
  "MAX_ROUTING_LAYER is the specification's top layer $top_layer"

set high_pins 0
set supply_layers {}
foreach bterm [$block getBTerms] {
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      set layer [[$box getTechLayer] getName]
      if { [$bterm getSigType] in { POWER GROUND } } {
        if { $layer ni $supply_layers } {
          lappend supply_layers $layer
        }
      } elseif { [layer_number $layer] > [layer_number $top_layer] } {
        incr high_pins
      }
    }
  }
}
expect { $high_pins == 0 } "no signal pin lies above $top_layer ($high_pins do)"
expect { $supply_layers == [list $supply_layer] } "supply pins are on $supply_layer only ($supply_layers)"

# ------------------------------------------------------------------------
# Pin sides

# Edge of a pin's first box, and its layer
proc pin_side { bterm } {
  set box [lindex [[lindex [$bterm getBPins] 0] getBoxes] 0]
  set die [[ord::get_db_block] getDieArea]
  set layer [[$box getTechLayer] getName]
  if { [$box yMin] == [$die yMin] } {
    return [list south $layer]
  } elseif { [$box yMax] == [$die yMax] } {
    return [list north $layer]
  } elseif { [$box xMin] == [$die xMin] } {
    return [list west $layer]
  } elseif { [$box xMax] == [$die xMax] } {
    return [list east $layer]
  }
  return [list inside $layer]
}

proc check_side { pattern side layers } {
  set wrong {}
  set count 0
  foreach bterm [[ord::get_db_block] getBTerms] {
    if { ![string match $pattern [$bterm getName]] || [llength [$bterm getBPins]] == 0 } {
      continue
    }
    incr count
    lassign [pin_side $bterm] pin_edge pin_layer
    if { $pin_edge != $side || $pin_layer ni $layers } {
      lappend wrong "[$bterm getName] ($pin_edge $pin_layer)"
    }
  }
  expect { $count > 0 && [llength $wrong] == 0 } \
    "$count pins $pattern on the $side edge on [join $layers /][expr { [llength $wrong] ? ": [lrange $wrong 0 4]" : "" }]"
}

proc pin_height { name } {
  set bterm [[ord::get_db_block] findBTerm $name]
  set box [lindex [[lindex [$bterm getBPins] 0] getBoxes] 0]
  list [expr { ([$box yMin] + [$box yMax]) / 2 }] [[$box getTechLayer] getName]
}

if { $design == "plr_slice" } {
  foreach pattern { fill_* ireq_* irsp_* job_* mreq_* stat_* } {
    check_side $pattern south { M5 }
  }
  check_side rast_* north { M5 }
  check_side ft_in_* west { M4 M6 }
  check_side ft_out_* east { M4 M6 }
  check_side scan_in* west { M4 }
  check_side scan_out* east { M4 }

  set uneven {}
  foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if { [string match ft_in_* $name] || [string match scan_in* $name] } {
      set partner [string map { ft_in_ ft_out_ scan_in scan_out } $name]
      if { [pin_height $name] != [pin_height $partner] } {
        lappend uneven $name
      }
    }
  }
  expect { [llength $uneven] == 0 } \
    "each west feedthrough and scan pin faces its east partner at one height and layer[expr { [llength $uneven] ? ": [lrange $uneven 0 4]" : "" }]"
}

# ------------------------------------------------------------------------
# Macros: orientation, placement and keep-outs

proc macros_of { master_name } {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if { [[$inst getMaster] getName] == $master_name } {
      lappend found $inst
    }
  }
  return $found
}

if { $design == "plr_slice" } {
  set records [macros_of fakeram_256x64]
  set mirrored {}
  set upright {}
  set off_edge {}
  foreach record $records {
    if { [$record getOrient] == "MY" } {
      lappend mirrored $record
    } elseif { [$record getOrient] == "R0" } {
      lappend upright $record
    }
    if { [$core yMax] - [[$record getBBox] yMax] > 0.05 * $dbu } {
      lappend off_edge [$record getName]
    }
  }
  expect { [llength $records] == 8 && [llength $mirrored] == 4 && [llength $upright] == 4 } \
    "8 record SRAMs, 4 in MY and 4 in R0 ([llength $mirrored] MY, [llength $upright] R0)"
  expect { [llength $off_edge] == 0 } "record SRAMs are flush with the north edge of the core $off_edge"

  # Each MY SRAM's pins face an R0 SRAM's pins across a shared channel
  set unpaired 0
  foreach left $mirrored {
    set partner ""
    foreach right $upright {
      set gap [expr { [[$right getBBox] xMin] - [[$left getBBox] xMax] }]
      if { $gap > 0 && $gap < 20 * $dbu && [[$right getBBox] yMin] == [[$left getBBox] yMin] } {
        set partner $right
        set channel [list [[$left getBBox] xMax] [[$left getBBox] yMin] [[$right getBBox] xMin] [[$left getBBox] yMax]]
      }
    }
    if { $partner == "" } {
      incr unpaired
      continue
    }
    set covered 0
    foreach blockage [$block getBlockages] {
      set box [$blockage getBBox]
      if { [$blockage isSoft] && [$box xMin] <= [lindex $channel 0] && [$box xMax] >= [lindex $channel 2]
           && [$box yMin] <= [lindex $channel 1] && [$box yMax] >= [lindex $channel 3] } {
        set covered 1
      }
    }
    if { !$covered } {
      fail "no soft blockage covers the channel of [$left getName]"
    }
  }
  expect { $unpaired == 0 } "record SRAMs stand in facing pairs that share a pin channel ($unpaired unpaired)"

  set north_half {}
  foreach master { fakeregfile_64x64 fakeregfile_128x64 } {
    foreach inst [macros_of $master] {
      if { [[$inst getBBox] yMax] > ([$core yMin] + [$core yMax]) / 2 } {
        lappend north_half [$inst getName]
      }
    }
  }
  expect { [llength [macros_of fakeregfile_64x64]] == 4 && [llength [macros_of fakeregfile_128x64]] == 1
           && [llength $north_half] == 0 } \
    "tag register files and list buffer lie in the south half $north_half"
}

# No standard cell inside a macro's halo
set halo_x [expr { round([setting MACRO_ROWS_HALO_X] * $dbu) }]
set halo_y [expr { round([setting MACRO_ROWS_HALO_Y] * $dbu) }]
set macros {}
foreach inst [$block getInsts] {
  if { [[$inst getMaster] isBlock] } {
    lappend macros [$inst getBBox]
  }
}
set intruders {}
foreach inst [$block getInsts] {
  if { [[$inst getMaster] isBlock] || [$inst getPlacementStatus] == "NONE" } {
    continue
  }
  set box [$inst getBBox]
  foreach macro $macros {
    if { [$box xMax] > [$macro xMin] - $halo_x && [$box xMin] < [$macro xMax] + $halo_x
         && [$box yMax] > [$macro yMin] - $halo_y && [$box yMin] < [$macro yMax] + $halo_y } {
      lappend intruders [$inst getName]
      break
    }
  }
}
expect { [llength $intruders] == 0 } \
  "no cell lies within the macros' [setting MACRO_ROWS_HALO_X] um keep-out ([llength $intruders] do: [lrange $intruders 0 2])"

# ------------------------------------------------------------------------
# Scan chains

# Scan inputs reached from a net through buffers: flop SI pins, the scan
# output ports and the scan inputs of hardened blocks
proc scan_sinks { net } {
  set sinks {}
  foreach bterm [$net getBTerms] {
    if { [$bterm getIoType] == "OUTPUT" && [string match scan_out* [$bterm getName]] } {
      lappend sinks $bterm
    }
  }
  foreach iterm [$net getITerms] {
    if { ![$iterm isInputSignal] } {
      continue
    }
    set inst [$iterm getInst]
    set pin [[$iterm getMTerm] getName]
    if { $pin == "SI" || ([[$inst getMaster] isBlock] && [string match scan_in* $pin]) } {
      lappend sinks $iterm
    } elseif { [is_buffer $inst] } {
      set out [[$inst findITerm Y] getNet]
      if { $out != "NULL" } {
        lappend sinks {*}[scan_sinks $out]
      }
    }
  }
  return $sinks
}

# The port or pin that drives a net, behind any buffers
proc source_of { net } {
  foreach bterm [$net getBTerms] {
    if { [$bterm getIoType] == "INPUT" } {
      return [$bterm getName]
    }
  }
  foreach iterm [$net getITerms] {
    if { [$iterm isOutputSignal] } {
      set inst [$iterm getInst]
      if { [is_buffer $inst] } {
        return [source_of [[$inst findITerm A] getNet]]
      }
      return "[$inst getName]/[[$iterm getMTerm] getName]"
    }
  }
  return ""
}

set scan_flops {}
foreach inst [$block getInsts] {
  if { [string match SDFH* [[$inst getMaster] getName]] } {
    dict set scan_flops [$inst getName] 0
  }
}
set chains 0
set lengths {}
set broken {}
for { set i 0 } { $i < 8 } { incr i } {
  set bterm [$block findBTerm "scan_in\[$i\]"]
  if { $bterm == "NULL" || [$bterm getNet] == "NULL" } {
    lappend broken "scan_in\[$i\] is missing"
    continue
  }
  set net [$bterm getNet]
  set length 0
  set blocks {}
  while 1 {
    set sinks [scan_sinks $net]
    if { [llength $sinks] != 1 } {
      lappend broken "chain $i splits or ends after $length flops ([llength $sinks] scan loads)"
      break
    }
    set sink [lindex $sinks 0]
    if { [string match *dbBTerm* $sink] } {
      if { [$sink getName] != "scan_out\[$i\]" } {
        lappend broken "chain $i ends at [$sink getName]"
      }
      break
    }
    set inst [$sink getInst]
    if { [[$inst getMaster] isBlock] } {
      lappend blocks [$inst getName]
      set net [[$inst findITerm "scan_out\[$i\]"] getNet]
    } else {
      if { [dict get $scan_flops [$inst getName]] } {
        lappend broken "chain $i passes [$inst getName] twice"
        break
      }
      dict set scan_flops [$inst getName] 1
      incr length
      set net [[$inst findITerm QN] getNet]
    }
    if { $net == "NULL" } {
      lappend broken "chain $i stops at [$inst getName]"
      break
    }
  }
  incr chains
  lappend lengths $length
  if { $design == "plr_top" && $blocks != {u_slice0 u_slice1 u_slice2 u_slice3} } {
    lappend broken "chain $i threads the slices as {$blocks}"
  }
}
set missed [llength [lsearch -all [dict values $scan_flops] 0]]
expect { $chains == 8 && [llength $broken] == 0 } \
  "8 scan chains from scan_in\[i\] to scan_out\[i\] ([llength $broken] faults: [lrange $broken 0 2])"
expect { $missed == 0 } "every scan flop is on a chain ([dict size $scan_flops] flops, $missed missed)"
expect { [llength $lengths] == 8 && [tcl::mathfunc::max {*}$lengths] - [tcl::mathfunc::min {*}$lengths] <= 1 } \
  "chain lengths are balanced ($lengths)"

set plain_flops {}
foreach inst [$block getInsts] {
  set name [[$inst getMaster] getName]
  if { [string match DFF* $name] && ![string match DFFASRHQN* $name] } {
    lappend plain_flops [$inst getName]
  }
}
expect { [llength $plain_flops] == 0 } \
  "every flop outside the reset synchronizers is a scan flop ([llength $plain_flops] are not)"

set wrong_enable 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if { [string match SDFH* $master] && [source_of [[$inst findITerm SE] getNet]] != "scan_en" } {
    incr wrong_enable
  }
}
expect { $wrong_enable == 0 } "every scan flop's SE comes from scan_en ($wrong_enable do not)"

set gates 0
set wrong_gates {}
foreach inst [$block getInsts] {
  if { [string match ICG* [[$inst getMaster] getName]] } {
    incr gates
    set net [[$inst findITerm SE] getNet]
    if { $net == "NULL" || [source_of $net] != "test_mode" } {
      lappend wrong_gates [$inst getName]
    }
  }
}
expect { [llength $wrong_gates] == 0 } \
  "every clock gate's SE comes from test_mode ($gates gates, [llength $wrong_gates] wrong: [lrange $wrong_gates 0 2])"

# ------------------------------------------------------------------------

if { $failures > 0 } {
  puts "check_floorplan: $failures failed"
  exit 1
}
puts "check_floorplan: all passed"
