# Top clock balance after the tree builder: the trees below each clock
# gate, each region's register tree and the four slices' registers are
# brought to one insertion delay by clock buffers ahead of their roots.
#
# The builder balances each net that it is given on its own, and not the
# nets against each other. On the first routed top this spread the top's
# registers over 312 ps at SS: a clock gate with eight registers had no
# buffer below it and clocked them at 747 ps, while gates whose registers
# lie along the whole spine clocked theirs at up to 1,030 ps (run record
# Top closure on the clock trunk). Here each group's mean register arrival
# is measured at the slow corner with placement parasitics, the latest
# group that is not a stray (see below) sets the target, and every earlier
# group gets one buffer ahead of its root in each round until it is within
# half a buffer's delay of the target. A slice's registers arrive at its clock pin's arrival plus the
# insertion delay of its timing model (max_clock_tree_path at SS).
#
# PLR_BALANCE_BUFFER is the buffer, PLR_BALANCE_STEP its delay in ps at SS
# in this use (driving one gate, tree root or slice pin a few microns
# away), and PLR_BALANCE_ROUNDS the limit on rounds.

set block [ord::get_db_block]
set ::balance_master [[ord::get_db] findMaster $::env(PLR_BALANCE_BUFFER)]
set ::balance_buffers {}
set ::balance_count 0

set ::clock_tree_built 1
foreach sdc $::env(PLR_SDC) {
  read_sdc $sdc
}
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# Insertion delay of the slice's timing model at SS, in ps
proc balance_slice_insertion { } {
  set file $::env(PLR_SLICE_VIEWS)/plr_slice_ss.lib
  set stream [open $file]
  set text [read $stream]
  close $stream
  if { ![regexp {time_unit\s*:\s*"1ps"} $text] } {
    error "clock_balance: $file does not count time in ps"
  }
  set pattern {timing_type\s*:\s*max_clock_tree_path;\s*cell_rise\s*\(scalar\)\s*\{\s*values\s*\("([-0-9.eE+]+)"\)}
  set found [regexp -all -inline $pattern $text]
  if { [llength $found] != 2 } {
    error "clock_balance: $file has [expr { [llength $found] / 2 }] rising max_clock_tree_path arcs, not one"
  }
  return [lindex $found 1]
}
set ::balance_slice_delay [balance_slice_insertion]

proc balance_is_buffer { inst } {
  regexp {^(BUF|INV|CKINV|HB)} [[$inst getMaster] getName]
}

proc balance_is_register { inst } {
  regexp {^(SDF|DFF)} [[$inst getMaster] getName]
}

proc balance_buffer { master x y } {
  set block [ord::get_db_block]
  set name clk_balance_$::balance_count
  incr ::balance_count
  set inst [odb::dbInst_create $block $master $name]
  set net [odb::dbNet_create $block ${name}_clk]
  $net setSigType CLOCK
  [$inst findITerm Y] connect $net
  $inst setLocation [expr { int($x) }] [expr { int($y) }]
  $inst setPlacementStatus PLACED
  lappend ::balance_buffers $inst
  return $inst
}

# Register clock pins below a net, through buffers and not through gates
proc balance_registers { net } {
  set found {}
  set nets [list $net]
  while { [llength $nets] } {
    set current [lindex $nets 0]
    set nets [lrange $nets 1 end]
    foreach iterm [$current getITerms] {
      if { ![$iterm isInputSignal] } {
        continue
      }
      set inst [$iterm getInst]
      if { [balance_is_register $inst] } {
        lappend found $iterm
      } elseif { [balance_is_buffer $inst] } {
        foreach out [$inst getITerms] {
          if { [$out isOutputSignal] && [$out getNet] ne "NULL" } {
            lappend nets [$out getNet]
          }
        }
      }
    }
  }
  return $found
}

# Latest rising arrival (ps) of a pin, which with both corners loaded is
# the slow corner's
proc balance_arrival { pin } {
  set path [sta::vertex_worst_arrival_path_rf [lindex [$pin vertices] 0] rise max]
  if { $path eq "NULL" } {
    error "clock_balance: no clock arrives at [get_full_name $pin]"
  }
  return [sta::time_sta_ui [$path arrival]]
}

# A clock gate that the tree builder cloned can be left with no tree: on a
# placement trial, two clones of the dispatch slots' gates drove 102
# registers each straight from an ICGx1 and clocked them at about 1,160 ps
# at SS, 300 ps after the rest. Such a gate's registers are cut into runs
# of at most PLR_BALANCE_LEAF by x, and each run gets a BUFx8 at its
# centroid, driven by the gate.
proc balance_direct_registers { net } {
  set found {}
  foreach iterm [$net getITerms] {
    if { [$iterm isInputSignal] && [balance_is_register [$iterm getInst]] } {
      lappend found $iterm
    }
  }
  return $found
}

set ::balance_leaf_master [[ord::get_db] findMaster BUFx8_ASAP7_75t_L]
foreach inst [$block getInsts] {
  if { ![string match ICG* [[$inst getMaster] getName]] } {
    continue
  }
  set gated [[$inst findITerm GCLK] getNet]
  if { $gated eq "NULL" } {
    continue
  }
  set direct [balance_direct_registers $gated]
  if { [llength $direct] <= $::env(PLR_BALANCE_LEAF) } {
    continue
  }
  set sorted [lsort -integer -index 1 [lmap iterm $direct { list $iterm [lindex [[$iterm getInst] getLocation] 0] }]]
  set runs [expr { int(ceil([llength $sorted] / double($::env(PLR_BALANCE_LEAF)))) }]
  set size [expr { int(ceil([llength $sorted] / double($runs))) }]
  for { set run 0 } { $run < $runs } { incr run } {
    set members [lrange $sorted [expr { $run * $size }] [expr { ($run + 1) * $size - 1 }]]
    set sum_x 0.0
    set sum_y 0.0
    foreach member $members {
      lassign [[[lindex $member 0] getInst] getLocation] x y
      set sum_x [expr { $sum_x + $x }]
      set sum_y [expr { $sum_y + $y }]
    }
    set leaf [balance_buffer $::balance_leaf_master [expr { $sum_x / [llength $members] }] [expr { $sum_y / [llength $members] }]]
    set leaf_net [[$leaf findITerm Y] getNet]
    foreach member $members {
      set iterm [lindex $member 0]
      $iterm disconnect
      $iterm connect $leaf_net
    }
    [$leaf findITerm A] connect $gated
  }
  puts "clock_balance: [$inst getName] drove [llength $direct] registers with no tree; $runs leaf buffers added"
}

# Groups: {name kind root registers}. A gate's root is its clock pin, a
# region's the net of its last register stage, a slice's its clock pin.
set ::balance_groups {}
foreach inst [$block getInsts] {
  if { [string match ICG* [[$inst getMaster] getName]] } {
    set gated [[$inst findITerm GCLK] getNet]
    if { $gated eq "NULL" } {
      continue
    }
    set registers [balance_registers $gated]
    if { [llength $registers] } {
      lappend ::balance_groups [list [$inst getName] gate [$inst findITerm CLK] $registers]
    }
  }
}
foreach net [$block getNets] {
  if { [regexp "^clk_region\\d+_registers_$::env(PLR_REGISTERS_STAGES)_clk\$" [$net getName]] } {
    lappend ::balance_groups [list [$net getName] region $net [balance_registers $net]]
  }
}
set ::balance_slices {}
foreach inst [$block getInsts] {
  if { [[$inst getMaster] getName] eq "plr_slice" } {
    lappend ::balance_slices [$inst findITerm clk]
  }
}
if { [llength $::balance_slices] != 4 } {
  error "clock_balance: expected four slices, found [llength $::balance_slices]"
}

# Timing pins of the register clock pins, by their database pins
set ::balance_pins {}
foreach pin [all_registers -clock_pins] {
  dict set ::balance_pins [sta::sta_to_db_pin $pin] $pin
}
foreach iterm $::balance_slices {
  dict set ::balance_pins $iterm [get_pins [[$iterm getInst] getName]/clk]
}

# Mean register arrival of every group, and of the slices together
proc balance_measure { } {
  # The worst slack makes the timer find every arrival
  sta::worst_slack_cmd max
  set means {}
  foreach group $::balance_groups {
    lassign $group name kind root registers
    set sum 0.0
    foreach iterm $registers {
      set sum [expr { $sum + [balance_arrival [dict get $::balance_pins $iterm]] }]
    }
    dict set means $name [expr { $sum / [llength $registers] }]
  }
  set sum 0.0
  foreach iterm $::balance_slices {
    set sum [expr { $sum + [balance_arrival [dict get $::balance_pins $iterm]] }]
  }
  dict set means slices [expr { $sum / 4 + $::balance_slice_delay }]
  return $means
}

# One buffer between a pin and the net that clocks it
proc balance_pin { iterm master } {
  set input [$iterm getNet]
  lassign [[$iterm getInst] getLocation] x y
  set buffer [balance_buffer $master $x $y]
  $iterm disconnect
  $iterm connect [[$buffer findITerm Y] getNet]
  [$buffer findITerm A] connect $input
}

# One buffer between a net's driver and all of its loads
proc balance_net { net } {
  set driver ""
  set loads {}
  foreach iterm [$net getITerms] {
    if { [$iterm isOutputSignal] } {
      set driver [$iterm getInst]
    } elseif { [$iterm isInputSignal] } {
      lappend loads $iterm
    }
  }
  lassign [$driver getLocation] x y
  set buffer [balance_buffer $::balance_master $x $y]
  set output [[$buffer findITerm Y] getNet]
  foreach iterm $loads {
    $iterm disconnect
    $iterm connect $output
  }
  [$buffer findITerm A] connect $net
}

# The target is the latest group mean that lies within PLR_BALANCE_SPREAD
# of the median group; a group later than that is reported and left, so
# that one stray tree does not delay all the others
set means [balance_measure]
set sorted_means [lsort -real [dict values $means]]
set median [lindex $sorted_means [expr { [llength $sorted_means] / 2 }]]
set target $median
dict for {name mean} $means {
  if { $mean <= $median + $::env(PLR_BALANCE_SPREAD) && $mean > $target } {
    set target $mean
  } elseif { $mean > $median + $::env(PLR_BALANCE_SPREAD) } {
    puts [format "clock_balance: %s is late, %.1f ps against the median group's %.1f ps" $name $mean $median]
  }
}
puts [format "clock_balance: slice model insertion %.1f ps, target %.1f ps at SS" $::balance_slice_delay $target]
set step $::env(PLR_BALANCE_STEP)
dict for {name mean} $means {
  dict set added $name 0
  dict set first $name $mean
}
for { set round 1 } { $round <= $::env(PLR_BALANCE_ROUNDS) } { incr round } {
  set inserted 0
  foreach group $::balance_groups {
    lassign $group name kind root registers
    if { $target - [dict get $means $name] > $step / 2.0 } {
      if { $kind eq "gate" } {
        balance_pin $root $::balance_master
      } else {
        balance_net $root
      }
      dict incr added $name
      incr inserted
    }
  }
  if { $target - [dict get $means slices] > $step / 2.0 } {
    foreach iterm $::balance_slices {
      balance_pin $iterm $::balance_master
    }
    dict incr added slices
    incr inserted
  }
  if { !$inserted } {
    break
  }
  estimate_parasitics -placement
  set means [balance_measure]
  puts "clock_balance: round $round added $inserted buffers or slice sets"
}

puts "clock_balance: group, registers, mean arrival before and after (ps at SS), buffers added"
foreach group [concat $::balance_groups [list [list slices slice {} $::balance_slices]]] {
  lassign $group name kind root registers
  puts [format "clock_balance:   %-60s %5d %8.1f %8.1f %3d" $name [llength $registers] \
    [dict get $first $name] [dict get $means $name] [dict get $added $name]]
}
set values [dict values $means]
puts [format "clock_balance: %d buffers; group means from %.1f to %.1f ps against %.1f to %.1f before" \
  [llength $::balance_buffers] [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values] \
  [tcl::mathfunc::min {*}[dict values $first]] [tcl::mathfunc::max {*}[dict values $first]]]

# Supplies first, since global_connect skips cells that may not be touched
global_connect
foreach inst $::balance_buffers {
  $inst setDoNotTouch 1
}
