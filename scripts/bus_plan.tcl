# Stations, hops, repeaters and routed wire of the long buses in one level's routed database

set level $::env(CHECK_LEVEL)
set odb $::env(CHECK_ODB)
set out $::env(CHECK_OUT)
if { $level ni {top slice} } {
  puts "FAIL bus plan: CHECK_LEVEL is $level, not top or slice"
  exit 1
}
if { ![file exists $odb] } {
  puts "FAIL: $odb is missing"
  puts "FAIL bus plan: the $level database could not be read"
  exit 1
}
if { [catch { read_db $odb } error] } {
  puts "FAIL: $error"
  puts "FAIL bus plan: the $level database could not be read"
  exit 1
}
set block [ord::get_db_block]
set units [expr { double([$block getDbUnitsPerMicron]) }]
if { [$block getName] ne "plr_$level" } {
  puts "FAIL bus plan: $odb holds [$block getName], not plr_$level"
  exit 1
}

# Stations as {label locate classify}. Names are matched without their
# escapes, brackets standing for themselves. A station is placed by the
# cells of its locate patterns, and a hop ends at it when the cell reached
# matches its classify patterns, which default to the same. Synthesis names
# a register after the output it drives, so the edge register's data and
# valid are table_fill_data and return_taken.
if { $level eq "top" } {
  set stations {
    {{fabric port} {port:fab_rsp_*} {}}
    {{west port} {port:ft_in_*} {}}
    {{east port} {port:ft_out_*} {}}
    {{fill edge register} {u_fill_bus/edge_* u_fill_bus/table_fill_data* u_fill_bus/return_taken*} {}}
    {{fill centre station} {u_fill_bus/fill_data* u_fill_bus/slice_fill_* u_fill_bus/bank_fill_valid*} {}}
    {{request crossbar} {u_ireq_xbar/lookup_* u_ireq_xbar/pointer*} {}}
  }
  foreach k {0 1 2 3} {
    lappend stations [list "slice $k" [list u_slice$k] {}]
  }
  foreach b {0 1 2 3} {
    lappend stations [list "bank $b" [list g_bank\[$b\].u_bank/u_*/u_macro] [list g_bank\[$b\].u_bank/*]]
  }
  foreach s {0 1 2 3} {
    lappend stations [list "bank-side register $s" \
      [list u_irsp_xbar/g_slice\[$s\].near_* u_irsp_xbar/bank_side_valid\[$s\]*] {}]
    lappend stations [list "return register $s" \
      [list u_irsp_xbar/g_slice\[$s\].far_* u_irsp_xbar/irsp_valid\[$s\]*] {}]
  }

  # Hops as {bus station pins}: every output of the station's cells, or of
  # its pins that match, starts one
  set hops {
    {fill {fabric port} *}
    {fill {fill edge register} *}
    {fill {fill centre station} *}
    {index {request crossbar} *}
    {feedthrough {west port} *}
    {feedthrough {east port} *}
  }
  foreach k {0 1 2 3} {
    lappend hops [list index "slice $k" {ireq_*}]
    lappend hops [list feedthrough "slice $k" {ft_out_* ft_in_ready}]
  }
  foreach b {0 1 2 3} {
    lappend hops [list index "bank $b" {rd_out*}]
  }
  foreach s {0 1 2 3} {
    lappend hops [list index "bank-side register $s" *]
    lappend hops [list index "return register $s" *]
  }
} else {
  set stations {
    {{fill pins} {port:fill_*} {}}
    {{index request pins} {port:ireq_*} {}}
    {{index return pins} {port:irsp_*} {}}
    {{feedthrough in pins} {port:ft_in_*} {}}
    {{feedthrough out pins} {port:ft_out_*} {}}
    {{fill input register} {u_mreq_arb.fill_held* u_mreq_arb.lfill_data*} {}}
    {{index request register} {u_index_req.ireq_*} {}}
    {{index input register} {u_index_req.answer_*} {}}
    {{feedthrough station} {u_ft_station.*} {}}
  }
  set hops {
    {fill {fill pins} *}
    {index {index request register} *}
    {index {index return pins} *}
    {index {index request pins} ireq_ready}
    {feedthrough {feedthrough in pins} *}
    {feedthrough {feedthrough out pins} ft_out_ready}
    {feedthrough {feedthrough station} *}
  }
}

proc plain { name } {
  return [string map {\\ {}} $name]
}

proc glob_pattern { pattern } {
  return [string map {[ \\[ ] \\]} $pattern]
}

proc matches { name patterns } {
  foreach pattern $patterns {
    if { [string match [glob_pattern $pattern] $name] } {
      return 1
    }
  }
  return 0
}

# Cells and ports of each station
set station_cells {}
set station_ports {}
foreach station $stations {
  lassign $station label locate
  dict set station_cells $label {}
  dict set station_ports $label {}
}
foreach bterm [$block getBTerms] {
  foreach station $stations {
    lassign $station label locate
    foreach pattern $locate {
      if { [string match port:* $pattern] && [string match [string range $pattern 5 end] [$bterm getName]] } {
        dict lappend station_ports $label $bterm
      }
    }
  }
}
set locate_patterns {}
set cell_patterns {}
foreach station $stations {
  lassign $station label locate classify
  set cells [lsearch -all -inline -not $locate port:*]
  if { [llength $cells] } {
    lappend locate_patterns $label $cells
  }
  if { [llength $classify] } {
    lappend cell_patterns $label $classify
  } elseif { [llength $cells] } {
    lappend cell_patterns $label $cells
  }
}
foreach inst [$block getInsts] {
  set name [plain [$inst getName]]
  foreach { label patterns } $locate_patterns {
    if { [matches $name $patterns] } {
      dict lappend station_cells $label $inst
      break
    }
  }
}

# Station of a cell or port that a hop reaches: a listed station, else the
# first level of the cell's hierarchy. A gate clone is known by the name of
# its original.
proc sink_station { kind object } {
  if { $kind eq "port" } {
    foreach { label ports } $::station_ports {
      if { [lsearch -exact $ports $object] >= 0 } {
        return $label
      }
    }
    return "other: port [$object getName]"
  }
  regsub {^clone_\d+_} [plain [$object getName]] {} name
  foreach { label patterns } $::cell_patterns {
    if { [matches $name $patterns] } {
      return $label
    }
  }
  set parts [regexp -all -inline {[^/.]+} $name]
  if { [llength $parts] > 1 } {
    return "other: [lindex $parts 0]"
  }
  return "other: top level of plr_$::level"
}

# Every station must be found, or the patterns have gone stale
set missing {}
foreach station $stations {
  set label [lindex $station 0]
  if { ![llength [dict get $station_cells $label]] && ![llength [dict get $station_ports $label]] } {
    lappend missing $label
  }
}
if { [llength $missing] } {
  puts "FAIL: no cell or port of [join $missing {, }] in $odb"
  puts "FAIL bus plan: stations not found"
  exit 1
}

proc um { value } {
  return [format %.2f [expr { $value / $::units }]]
}

proc centre { box } {
  return [list [expr { ([$box xMin] + [$box xMax]) / 2.0 }] [expr { ([$box yMin] + [$box yMax]) / 2.0 }]]
}

set stream [open $out.tmp w]
puts $stream "level\t$level\t[$block getName]\t$odb"

# Station boxes and the mean of their cells' centres
foreach station $stations {
  set label [lindex $station 0]
  set boxes {}
  foreach inst [dict get $station_cells $label] {
    lappend boxes [$inst getBBox]
  }
  foreach bterm [dict get $station_ports $label] {
    lappend boxes [$bterm getBBox]
  }
  set x0 [set y0 1e12]
  set x1 [set y1 -1e12]
  set sum_x [set sum_y 0.0]
  foreach box $boxes {
    set x0 [expr { min($x0, [$box xMin]) }]
    set y0 [expr { min($y0, [$box yMin]) }]
    set x1 [expr { max($x1, [$box xMax]) }]
    set y1 [expr { max($y1, [$box yMax]) }]
    lassign [centre $box] x y
    set sum_x [expr { $sum_x + $x }]
    set sum_y [expr { $sum_y + $y }]
  }
  set count [llength $boxes]
  puts $stream [join [list station $label $count [um $x0] [um $y0] [um $x1] [um $y1] \
    [um [expr { $sum_x / $count }]] [um [expr { $sum_y / $count }]]] \t]
}

# Slice placements, for the slice's own stations in the top's coordinates
if { $level eq "top" } {
  foreach k {0 1 2 3} {
    set inst [$block findInst u_slice$k]
    set box [$inst getBBox]
    puts $stream [join [list placement u_slice$k [$inst getOrient] [um [$box xMin]] [um [$box yMin]] \
      [um [$box xMax]] [um [$box yMax]]] \t]
  }
}

# Cells that stop a hop: registers, clock gates, memories, slices and ties
proc stops { inst } {
  set master [$inst getMaster]
  return [expr { [$master isSequential] || [$master isBlock] || [string match TIE* [$master getName]] }]
}

# Repeaters are buffers and delay cells. Inverters stay logic, because
# synthesis puts one behind nearly every QN.
proc repeater { inst } {
  return [regexp {^(BUF|HB)} [[$inst getMaster] getName]]
}

# Start points of a hop: the station's output pins, or the input ports of
# a port station
proc hop_starts { label pins } {
  set starts {}
  foreach bterm [dict get $::station_ports $label] {
    if { [$bterm getIoType] eq "INPUT" && [matches [$bterm getName] $pins] && [$bterm getNet] ne "NULL" } {
      lappend starts [list port $bterm [centre [$bterm getBBox]]]
    }
  }
  foreach inst [dict get $::station_cells $label] {
    foreach iterm [$inst getITerms] {
      if { [$iterm isOutputSignal] && [$iterm getNet] ne "NULL"
           && [matches [[$iterm getMTerm] getName] $pins] } {
        lappend starts [list cell $iterm [centre [$iterm getBBox]]]
      }
    }
  }
  return $starts
}

# Walks forward from one start through logic and repeaters to the next
# registers, memories, slices or ports, and returns each end reached as
# {station nets repeaters} with the nets and repeaters on its way. Scan
# inputs and outputs are passed over, since the chains join registers of
# every station to each other.
proc walk { start } {
  lassign $start kind object place
  set net [$object getNet]
  set queue [list [list $net {} {} $place]]
  set seen {}
  set ends {}
  set limit 20000
  while { [llength $queue] } {
    lassign [lindex $queue 0] net nets repeaters from
    set queue [lrange $queue 1 end]
    if { [$net getSigType] in {CLOCK POWER GROUND} } {
      continue
    }
    lappend nets [$net getName]
    foreach bterm [$net getBTerms] {
      if { [$bterm getIoType] eq "OUTPUT" && ![string match scan_* [$bterm getName]] } {
        lappend ends [list [sink_station port $bterm] $nets $repeaters]
      }
    }
    foreach iterm [$net getITerms] {
      if { ![$iterm isInputSignal] } {
        continue
      }
      set inst [$iterm getInst]
      set mterm [$iterm getMTerm]
      if { [$mterm getSigType] eq "CLOCK" || [$mterm getName] in {SI SE} } {
        continue
      }
      if { [stops $inst] } {
        lappend ends [list [sink_station cell $inst] $nets $repeaters]
        continue
      }
      if { [dict exists $seen [$inst getName]] } {
        continue
      }
      dict set seen [$inst getName] 1
      if { [incr limit -1] < 0 } {
        error "the walk from [$object getName] passed 20000 cells"
      }
      set here [centre [$inst getBBox]]
      set passed $repeaters
      if { [repeater $inst] } {
        set spacing [expr { abs([lindex $here 0] - [lindex $from 0]) + abs([lindex $here 1] - [lindex $from 1]) }]
        lappend passed [list [$inst getName] [[$inst getMaster] getName] $spacing]
      }
      foreach output [$inst getITerms] {
        if { [$output isOutputSignal] && [$output getNet] ne "NULL" } {
          lappend queue [list [$output getNet] $nets $passed $here]
        }
      }
    }
  }
  return $ends
}

# Routed length of a net by layer, from its wire's paths
proc net_layers { name } {
  if { [dict exists $::layer_cache $name] } {
    return [dict get $::layer_cache $name]
  }
  set lengths {}
  set wire [[$::block findNet $name] getWire]
  if { $wire ne "NULL" } {
    set paths [odb::dbWirePathItr]
    set path [odb::dbWirePath]
    set shape [odb::dbWirePathShape]
    $paths begin $wire
    while { [$paths getNextPath $path] } {
      set point [$path cget -point]
      set x [$point getX]
      set y [$point getY]
      while { [$paths getNextShape $shape] } {
        set point [$shape cget -point]
        set next_x [$point getX]
        set next_y [$point getY]
        if { ![[$shape cget -shape] isVia] } {
          dict incr lengths [[$shape cget -layer] getName] [expr { abs($next_x - $x) + abs($next_y - $y) }]
        }
        set x $next_x
        set y $next_y
      }
    }
  } else {
    incr ::unrouted
  }
  dict set ::layer_cache $name $lengths
  return $lengths
}

# Hops, summed by bus, start station and end station
set rows {}
set bus_nets {}
foreach hop $hops {
  lassign $hop bus label pins
  set starts [hop_starts $label $pins]
  if { ![llength $starts] } {
    puts "FAIL: $label has no output that matches {$pins}"
    puts "FAIL bus plan: a hop has no start"
    exit 1
  }
  foreach start $starts {
    set bit [[lindex $start 1] getName]
    foreach end [walk $start] {
      lassign $end to nets repeaters
      set key [list $bus $label $to]
      set sinks [expr { [dict exists $rows $key sinks] ? [dict get $rows $key sinks] + 1 : 1 }]
      dict set rows $key sinks $sinks
      dict set rows $key bits $bit 1
      foreach net $nets {
        dict set bus_nets $bus $net 1
      }
      foreach entry $repeaters {
        dict set rows $key repeaters [lindex $entry 0] [lrange $entry 1 2]
      }
      if { ![dict exists $rows $key depth] || [llength $repeaters] > [dict get $rows $key depth] } {
        dict set rows $key depth [llength $repeaters]
      }
    }
  }
}

dict for {key row} $rows {
  lassign $key bus from to
  set types {}
  set spacing 0.0
  set count 0
  if { [dict exists $row repeaters] } {
    dict for {name entry} [dict get $row repeaters] {
      lassign $entry master distance
      dict incr types [regsub {_ASAP7_75t_} $master _]
      set spacing [expr { $spacing + $distance }]
      incr count
    }
  }
  set mean [expr { $count ? [um [expr { $spacing / $count }]] : "none" }]
  set listed {}
  foreach type [lsort [dict keys $types]] {
    lappend listed "$type:[dict get $types $type]"
  }
  puts $stream [join [list hop $bus $from $to [dict size [dict get $row bits]] [dict get $row sinks] $count \
    [dict get $row depth] [join $listed ,] $mean] \t]
}

# Routed wire of each bus by layer
set layer_cache {}
set unrouted 0
dict for {bus nets} $bus_nets {
  set total {}
  foreach net [dict keys $nets] {
    dict for {layer length} [net_layers $net] {
      dict incr total $layer $length
    }
  }
  foreach layer [lsort -dictionary [dict keys $total]] {
    puts $stream [join [list wire $bus $layer [um [dict get $total $layer]]] \t]
  }
}
puts $stream "unrouted\t$unrouted"
puts $stream "end"
close $stream
file rename -force $out.tmp $out
puts "bus plan: [dict size $rows] hops of plr_$level, $unrouted nets without a wire, written to $out"
