# Scan chain stitching by location
#
# Each of the eight chains runs from scan_in[i] to scan_out[i]. The flops are
# cut into eight bands by height and each band is threaded west to east, so
# the chains differ in length by one flop at most. SDFH shifts its inverted
# SI into QN, so every flop inverts the shifted data. At the top, a chain
# threads the top's own flops and then u_slice0 to u_slice3 in order.

set block [ord::get_db_block]
set chains 8

proc centre { inst } {
  set box [$inst getBBox]
  list [expr { ([$box xMin] + [$box xMax]) / 2 }] [expr { ([$box yMin] + [$box yMax]) / 2 }]
}

proc by_x { a b } {
  expr { [lindex [centre $a] 0] - [lindex [centre $b] 0] }
}

proc by_y { a b } {
  expr { [lindex [centre $a] 1] - [lindex [centre $b] 1] }
}

# Cuts a list, sorted by height, into bands of the given sizes
proc bands { insts sizes } {
  set insts [lsort -command by_y $insts]
  set result {}
  set first 0
  foreach size $sizes {
    lappend result [lrange $insts $first [expr { $first + $size - 1 }]]
    incr first $size
  }
  return $result
}

# Sizes that split a count as evenly as possible
proc even_sizes { count parts } {
  set sizes {}
  for { set i 0 } { $i < $parts } { incr i } {
    lappend sizes [expr { ($i + 1) * $count / $parts - $i * $count / $parts }]
  }
  return $sizes
}

proc output_net { iterm } {
  set net [$iterm getNet]
  if { $net == "NULL" } {
    set inst [$iterm getInst]
    set net [odb::dbNet_create [ord::get_db_block] "[$inst getName]_[[$iterm getMTerm] getName]_scan"]
    $iterm connect $net
  }
  return $net
}

proc link { net iterm } {
  if { [$iterm getNet] != "NULL" } {
    $iterm disconnect
  }
  $iterm connect $net
}

# The net that an input port drives, behind its port buffer if it has one
proc port_input_net { name } {
  set net [[[ord::get_db_block] findBTerm $name] getNet]
  set loads [$net getITerms]
  if { [llength $loads] == 1 && [string match BUF* [[[[lindex $loads 0] getInst] getMaster] getName]] } {
    set buffer [[lindex $loads 0] getInst]
    set net [[$buffer findITerm Y] getNet]
  }
  return $net
}

# Drives an output port from a net, through its port buffer if it has one,
# and removes the tie cell that held it low
proc drive_port { name net } {
  set bterm [[ord::get_db_block] findBTerm $name]
  set old_net [$bterm getNet]
  set target $bterm
  foreach iterm [$old_net getITerms] {
    if { [$iterm isOutputSignal] && [string match BUF* [[[$iterm getInst] getMaster] getName]] } {
      set target [[$iterm getInst] findITerm A]
      set old_net [$target getNet]
    }
  }
  if { $target == $bterm } {
    # The synthesized buffers of the tied scan_out ports are gone by the
    # time of the stitch, so the chain's end gets a port buffer here
    set block [ord::get_db_block]
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster BUFx2_ASAP7_75t_L] \
      "[string map {\[ _ \] {}} $name]_buffer"]
    set port_net [odb::dbNet_create $block "[$buffer getName]_out"]
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $port_net
    $bterm disconnect
    $bterm connect $port_net
    set core [$block getCoreArea]
    set pin [[lindex [$bterm getBPins] 0] getBBox]
    $buffer setLocation [expr { min(max([$pin xMin], [$core xMin]), [$core xMax] - [[$buffer getMaster] getWidth]) }] \
      [expr { min(max([$pin yMin], [$core yMin]), [$core yMax] - [[$buffer getMaster] getHeight]) }]
    $buffer setPlacementStatus PLACED
    global_connect
  } else {
    link $net $target
  }

  # The port's driver stays a buffer: repair may otherwise remove it, and
  # the sign-off command wants a buffer between every port and its logic
  foreach iterm [[$bterm getNet] getITerms] {
    if { [$iterm isOutputSignal] } {
      [$iterm getInst] setDoNotTouch 1
    }
  }
  if { [llength [$old_net getBTerms]] == 0 && [llength [$old_net getITerms]] == 1 } {
    set tie [[lindex [$old_net getITerms] 0] getInst]
    if { [string match TIE* [[$tie getMaster] getName]] } {
      odb::dbInst_destroy $tie
      odb::dbNet_destroy $old_net
    }
  }
}

# Threads one chain through a list of flops from an input net, returning the
# net of the last flop's output
proc thread { net flops } {
  foreach flop $flops {
    link $net [$flop findITerm SI]
    set net [output_net [$flop findITerm QN]]
  }
  return $net
}

set flops {}
foreach cell [get_cells -hier -filter "ref_name =~ SDFH*"] {
  lappend flops [sta::sta_to_db_inst $cell]
}
set slices {}
foreach inst [$block getInsts] {
  if { [[$inst getMaster] getName] == "plr_slice" } {
    lappend slices $inst
  }
}
proc by_name { a b } {
  string compare [$a getName] [$b getName]
}
set slices [lsort -command by_name $slices]

# The top's clk_axi flops lead each chain from the ports at the spine's west
# end. In shift mode clk_axi is clk through the held-open divider gate, so a
# chain carries both clocks on the same edge without a lockup latch. Its one
# step from a clk_axi flop to a clk flop is an ordinary shift hold path, with
# the gate's delay as skew.
set axi_flops {}
if { [llength $slices] > 0 && [llength [get_clocks -quiet clk_axi]] > 0 } {
  foreach cell [all_registers -clock clk_axi -cells] {
    set inst [sta::sta_to_db_inst $cell]
    if { [string match SDFH* [[$inst getMaster] getName]] } {
      lappend axi_flops $inst
    }
  }
  set clk_flops {}
  foreach flop $flops {
    if { $flop ni $axi_flops } {
      lappend clk_flops $flop
    }
  }
  set flops $clk_flops
}

# Each chain takes its share of the clk_axi flops, and the clk flops then
# even out the chains' lengths
set axi_sizes [even_sizes [llength $axi_flops] $chains]
set clk_sizes {}
foreach total [even_sizes [expr { [llength $axi_flops] + [llength $flops] }] $chains] axi_size $axi_sizes {
  lappend clk_sizes [expr { $total - $axi_size }]
}

set lengths {}
set chain 0
foreach band [bands $flops $clk_sizes] axi_band [bands $axi_flops $axi_sizes] {
  set order [lsort -command by_x $axi_band]
  set band [lsort -command by_x $band]
  if { [llength $slices] > 0 } {
    # Out along the spine and back, so that the chain ends near u_slice0
    set out {}
    set back {}
    foreach { even odd } $band {
      lappend out $even
      if { $odd != "" } {
        set back [linsert $back 0 $odd]
      }
    }
    lappend order {*}$out {*}$back
  } else {
    lappend order {*}$band
  }
  set net [thread [port_input_net "scan_in\[$chain\]"] $order]
  foreach slice $slices {
    link $net [$slice findITerm "scan_in\[$chain\]"]
    set net [output_net [$slice findITerm "scan_out\[$chain\]"]]
  }
  drive_port "scan_out\[$chain\]" $net
  lappend lengths [llength $order]
  incr chain
}

utl::report "Scan chains of the [$block getName] flops: $lengths"
