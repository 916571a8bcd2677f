# Second ECO round, between its setup and hold sessions: the clock tree
# again, now on routed and extracted parasitics, with the slow corner alone.
#
# The tree is balanced after it is built (flow/plr_top/clock_balance.tcl),
# on placement parasitics. On the routed top of the third closure pass the
# sign-off extraction put the fill bus's edge registers, which take the
# fabric's returns, 59.0 ps before the registers' mean at SS, against a port
# register skew of 46.9 ps, and 17 register clock pins at 93.4 ps of slew
# at TT against 60 ps, all behind two BUFx8 leaf buffers of the index return
# crossbar (run record Fourth closure pass).
#
# Two repairs, both on the clock nets that the routed level already has:
# - A leaf buffer or clock gate whose port registers arrive, on average,
#   more than PLR_ECO_PORT_SKEW ps before the mean of all registers of the
#   main clock gets a buffer (PLR_BALANCE_BUFFER) ahead of its clock input,
#   one a round, as the balance after the tree does, until its port
#   registers lie within that window, at most four, and none that would put
#   them more than half the window after the mean. Port registers are those
#   that an input port reaches or that reach an output port, scan, test and
#   reset ports aside, as the sign-off command's port skew counts them.
# - A leaf clock net whose register clock pins read more than
#   PLR_ECO_CLOCK_SLEW ps of slew at SS is cut in two, and the half farther
#   from its buffer moves to a copy of that buffer (below).
# The new buffers are placed and routed by the round's last and route
# sessions, and its hold sessions repair hold around the moved arrivals;
# since they see the new buffers unrouted, a third round repairs hold again
# once they have their wires (Makefile, eco3-top).
# On the third closure pass's top the first repair brought port register
# skew from 59.0 to 38.0 ps at SS. Upsizing the leaf buffers instead of
# cutting their nets did not cure clock pin slew (89.0 ps at TT, 29 pins),
# since the resistance of the long leaf wires sets it, and hold at FF went
# from -14.0 to -26.3 ps (run record Fourth closure pass).

source $::env(SCRIPTS_DIR)/load.tcl
set eco_dir $::env(PLR_ECO_DIR)
set eco_name [file tail $eco_dir]
set ::clock_tree_built 1
load_design $eco_name/5_4_eco.odb $eco_name/5_4_eco.sdc
set block [ord::get_db_block]
set_dont_use $::env(DONT_USE_CELLS)
foreach sdc $::env(PLR_SDC) {
  read_sdc $sdc
}
set_propagated_clock [all_clocks]
if { $::env(CORNERS) ne "ss" } {
  error "eco_balance: runs with the slow corner alone, not CORNERS = $::env(CORNERS)"
}
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
set spef $eco_dir/5_4_eco_balance.spef
write_spef $spef
read_spef -corner ss $spef

proc balance_is_register { inst } {
  regexp {^(SDF|DFF)} [[$inst getMaster] getName]
}

# Mid-point of a pin's early and late rising clock arrival at SS, in ps, as
# the sign-off command's port budgets count it
proc balance_mid_arrival { pin } {
  set vertex [lindex [$pin vertices] 0]
  set late [sta::vertex_worst_arrival_path_rf $vertex rise max]
  set early [sta::vertex_worst_arrival_path_rf $vertex rise min]
  if { $late eq "NULL" || $early eq "NULL" } {
    error "eco_balance: no clock arrives at [get_full_name $pin]"
  }
  return [expr { ([sta::time_sta_ui [$late arrival]] + [sta::time_sta_ui [$early arrival]]) / 2.0 }]
}

proc balance_pin_of { iterm } {
  get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
}

# Registers of the main clock, and the port registers among them
set outside_ports {}
foreach port [all_inputs] {
  if { ![regexp {^(clk|clk_axi_en|scan_en|test_mode|scan_in.*|rst_n|rst_axi_n)$} [get_full_name $port]] } {
    lappend outside_ports $port
  }
}
set port_cells {}
foreach inst [concat [get_fanout -from $outside_ports -endpoints_only -only_cells] \
                [get_fanin -to [all_outputs] -startpoints_only -only_cells]] {
  # The database escapes the brackets of flattened names, and the timer
  # does not, so cells are kept by their database names; the slices'
  # timing models and the memories have none to balance
  set db_inst [sta::sta_to_db_inst $inst]
  if { $db_inst ne "NULL" } {
    dict set port_cells [$db_inst getName] 1
  }
}

# Registers of the main clock: those of a generated clock (the AXI clock
# behind its divider gate) have a port skew of their own
set ::generated_registers {}
foreach clock [all_clocks] {
  if { [get_property $clock is_generated] } {
    foreach pin [all_registers -clock_pins -clock $clock] {
      dict set ::generated_registers [[sta::sta_to_db_inst [$pin instance]] getName] 1
    }
  }
}

proc balance_main_registers { } {
  set pins {}
  foreach pin [all_registers -clock_pins] {
    set inst [sta::sta_to_db_inst [$pin instance]]
    if { [balance_is_register $inst] && ![dict exists $::generated_registers [$inst getName]] } {
      lappend pins $pin
    }
  }
  return $pins
}

proc balance_mean { pins } {
  set sum 0.0
  foreach pin $pins {
    set sum [expr { $sum + [balance_mid_arrival $pin] }]
  }
  return [expr { $sum / [llength $pins] }]
}

sta::worst_slack_cmd max
set registers [balance_main_registers]
set mean [balance_mean $registers]

# Port registers of the main clock, grouped by the cell that drives their
# clock pins: a leaf buffer, or a clock gate that drives them directly
set groups {}
foreach pin $registers {
  set inst [sta::sta_to_db_inst [$pin instance]]
  if { ![dict exists $port_cells [$inst getName]] } {
    continue
  }
  set driver ""
  foreach iterm [[[sta::sta_to_db_pin $pin] getNet] getITerms] {
    if { [$iterm isOutputSignal] } {
      set driver [$iterm getInst]
    }
  }
  if { $driver ne "" } {
    dict lappend groups [$driver getName] $pin
  }
}
puts [format "eco_balance: %d registers of clk (%d of generated clocks aside), mean arrival %.1f ps at SS; %d port registers behind %d clock drivers" \
  [llength $registers] [dict size $::generated_registers] $mean [llength [concat {*}[dict values $groups]]] [dict size $groups]]

set window $::env(PLR_ECO_PORT_SKEW)
set master [[ord::get_db] findMaster $::env(PLR_BALANCE_BUFFER)]
set count 0
dict for {name pins} $groups {
  set driver [$block findInst $name]
  set input [$driver findITerm [expr { [string match ICG* [[$driver getMaster] getName]] ? "CLK" : "A" }]]
  if { $input eq "NULL" || [$input getNet] eq "NULL" } {
    error "eco_balance: $name has no clock input to balance ahead of"
  }
  set before [balance_mean $pins]
  if { $before > $mean + $window } {
    puts [format "eco_balance:   %-55s %3d port registers, mean %.1f ps, late and left" $name [llength $pins] $before]
    continue
  }
  set added 0
  while { $added < 4 && [balance_mean $pins] < $mean - $window } {
    # One buffer ahead of the driver's clock input, beside the driver
    set upstream [$input getNet]
    lassign [$driver getLocation] x y
    set buffer [odb::dbInst_create $block $master eco_balance_$count]
    set net [odb::dbNet_create $block eco_balance_${count}_clk]
    $net setSigType CLOCK
    incr count
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    $input disconnect
    $input connect $net
    [$buffer findITerm A] connect $upstream
    [$buffer findITerm Y] connect $net
    sta::worst_slack_cmd max
    if { [balance_mean $pins] > $mean + $window / 2.0 } {
      # Later than the mean by more than half the window: taken out again
      $input disconnect
      $input connect $upstream
      odb::dbInst_destroy $buffer
      odb::dbNet_destroy $net
      sta::worst_slack_cmd max
      break
    }
    incr added
  }
  if { $before < $mean - $window } {
    puts [format "eco_balance:   %-55s %3d port registers, mean %.1f ps, %.1f ps after %d buffers" \
      $name [llength $pins] $before [balance_mean $pins] $added]
  }
}
sta::worst_slack_cmd max
puts [format "eco_balance: %d balance buffers; mean arrival of clk's registers %.1f ps" $count [balance_mean $registers]]

# Leaf nets whose register clock pins read too much slew are split. On the
# clean build of the fourth closure pass, 27 register clock pins read up to
# 233.1 ps at TT against 60 ps, all on leaf nets that run 100 um and more:
# the index return crossbar's leaf behind clkbuf_3_4_0 drives registers
# from x = 553 to 628 um and, 145 um away, one of the first round's reach
# buffers. A stronger driver does not cure this, since the wire's
# resistance sets the slew (a trial of upsizing left 89.0 ps at TT). The
# net's loads are cut in two at the median along the axis on which they
# spread most; the half farther from the driver moves to a copy of the
# driver, placed at that half's centroid and fed from the driver's own
# input net. The moved loads keep the same number of stages, so their
# arrival moves by the difference in wire delay alone, and the hold
# sessions that follow repair hold around it. Register pins of all clocks
# count, as the sign-off command's clock slew counts them. One cut a net
# in a round.
set limit $::env(PLR_ECO_CLOCK_SLEW)
proc balance_hot_leaves { limit } {
  set hot {}
  foreach pin [all_registers -clock_pins] {
    set inst [sta::sta_to_db_inst [$pin instance]]
    if { $inst eq "NULL" || ![balance_is_register $inst] } {
      continue
    }
    set slew [get_property $pin slew_max]
    if { $slew <= $limit } {
      continue
    }
    set net [[sta::sta_to_db_pin $pin] getNet]
    set name [$net getName]
    if { ![dict exists $hot $name] || [dict get $hot $name] < $slew } {
      dict set hot $name $slew
    }
  }
  return $hot
}

proc balance_split_leaf { net count } {
  set block [ord::get_db_block]
  set driver ""
  set loads {}
  foreach iterm [$net getITerms] {
    if { [$iterm isOutputSignal] } {
      set driver [$iterm getInst]
    } else {
      lappend loads $iterm
    }
  }
  if { $driver eq "" || ![string match BUF* [[$driver getMaster] getName]] || [llength $loads] < 2 } {
    return ""
  }
  set xs [lmap iterm $loads { lindex [[$iterm getInst] getLocation] 0 }]
  set ys [lmap iterm $loads { lindex [[$iterm getInst] getLocation] 1 }]
  set spread_x [expr { [tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] }]
  set spread_y [expr { [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] }]
  set axis [expr { $spread_x >= $spread_y ? 0 : 1 }]
  set sorted [lsort -integer -index 1 [lmap iterm $loads { list $iterm [lindex [[$iterm getInst] getLocation] $axis] }]]
  set half [expr { [llength $sorted] / 2 }]
  set low [lrange $sorted 0 [expr { $half - 1 }]]
  set high [lrange $sorted $half end]
  set at [lindex [$driver getLocation] $axis]
  set low_mid [lindex $low [expr { [llength $low] / 2 }] 1]
  set high_mid [lindex $high [expr { [llength $high] / 2 }] 1]
  set moved [expr { abs($high_mid - $at) >= abs($low_mid - $at) ? $high : $low }]
  set sum_x 0
  set sum_y 0
  foreach pair $moved {
    lassign [[[lindex $pair 0] getInst] getLocation] x y
    incr sum_x $x
    incr sum_y $y
  }
  set name eco_split_$count
  set copy [odb::dbInst_create $block [$driver getMaster] $name]
  set new_net [odb::dbNet_create $block ${name}_clk]
  $new_net setSigType CLOCK
  $copy setLocation [expr { $sum_x / [llength $moved] }] [expr { $sum_y / [llength $moved] }]
  $copy setPlacementStatus PLACED
  foreach pair $moved {
    set iterm [lindex $pair 0]
    $iterm disconnect
    $iterm connect $new_net
  }
  [$copy findITerm A] connect [[$driver findITerm A] getNet]
  [$copy findITerm Y] connect $new_net
  return [format "%s (%s, %d loads), %d of them moved" [$driver getName] [[$driver getMaster] getName] [llength $loads] [llength $moved]]
}

set split_count 0
sta::worst_slack_cmd max
set hot [balance_hot_leaves $limit]
puts "eco_balance: [dict size $hot] leaf nets with register clock pins over $limit ps at SS"
dict for {name slew} $hot {
  set what [balance_split_leaf [$block findNet $name] $split_count]
  if { $what eq "" } {
    puts [format "eco_balance:   %s, %.1f ps, left: not a buffer's net of two or more loads" $name $slew]
    continue
  }
  puts [format "eco_balance:   %s, %.1f ps: eco_split_%d beside %s" $name $slew $split_count $what]
  incr split_count
}
# The split nets are judged after routing: until then the old net's
# extracted wire still runs to the loads that left it, and the new net
# has none.
puts "eco_balance: $split_count leaf nets split"
global_connect
write_db $eco_dir/5_4_eco.odb
