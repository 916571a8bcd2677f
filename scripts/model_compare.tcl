# Pin times of one placed slice, on the slice's timing model or flat, at one corner

source [file dirname [info script]]/check_common.tcl

set scope $::env(CHECK_SCOPE)
set corner $::env(CHECK_CORNER)
set instance $::env(CHECK_INSTANCE)
if { [info exists ::env(CHECKS_DEV)] && $::env(CHECKS_DEV) eq "1" } {
  error "the slice model is written from the routed slice, and the development inputs have no clock tree to set against it"
}
file mkdir [file dirname $::env(CHECK_OUT)]
set out [open $::env(CHECK_OUT) w]

# Clock insertion of the model, {min max} in ps from the clock pin's
# rising-edge clock tree path arcs. The timer applies them in no check, so
# we read them from the Liberty text.
proc model_insertion { file } {
  set stream [open $file]
  set text [read $stream]
  close $stream
  set times {}
  foreach side { min max } {
    set pattern {timing_type\s*:\s*SIDE_clock_tree_path;\s*cell_rise\s*\(scalar\)\s*\{\s*values\s*\("([-0-9.eE+]+)"\)}
    set found [regexp -all -inline [string map [list SIDE $side] $pattern] $text]
    if { [llength $found] != 2 } {
      error "$file has [expr { [llength $found] / 2 }] rising ${side}_clock_tree_path arcs, not one"
    }
    lappend times [lindex $found 1]
  }
  return $times
}

# Design on the model: the top's netlist and parasitics with the slice as a Liberty cell
if { $scope eq "model" } {
  set top [level_files TOP $corner]
  set model $::env(CHECK_SLICE_VIEWS)/plr_slice_[string tolower $corner].lib
  if { ![file exists $model] } {
    error "slice model at $corner: $model is missing"
  }
  set insertion [model_insertion $model]
  foreach lib [concat [corner_libs $corner] [list $model]] {
    read_liberty $lib
  }
  read_verilog [dict get $top netlist]
  link_design plr_top
  read_spef [dict get $top spef]
  puts $out "parasitics\ttop\t[dict get $top source]"
  puts $out "model\t$model"
} elseif { $scope eq "flat" } {
  dict for {level source} [read_design flat $corner] {
    puts $out "parasitics\t$level\t$source"
  }
} else {
  error "CHECK_SCOPE is $scope, not model or flat"
}

set cell [get_cells -quiet $instance]
if { $cell eq "" || [get_property $cell ref_name] ne "plr_slice" } {
  error "plr_top holds no plr_slice instance $instance"
}

# Constraints and propagated clocks
set ::clock_tree_built 1
read_sdc $::env(CHECK_TOP_SDC)
set_propagated_clock [all_clocks]
sta::find_requireds

proc time_or_none { path field } {
  if { $path eq "NULL" } {
    return none
  }
  set value [sta::time_sta_ui [$path $field]]
  if { abs($value) > 1e6 } {
    return none
  }
  return [format %.2f $value]
}

# Late and early arrival and setup and hold required time over a set of
# leaf pins, taking the latest late arrival, the earliest early arrival and
# the tightest required times
proc pin_times { pins } {
  lassign {none none none none} late early setup hold
  foreach pin $pins {
    set vertex [lindex [$pin vertices] end]
    set value [time_or_none [sta::vertex_worst_arrival_path $vertex max] arrival]
    if { $value ne "none" && ($late eq "none" || $value > $late) } {
      set late $value
    }
    set value [time_or_none [sta::vertex_worst_arrival_path $vertex min] arrival]
    if { $value ne "none" && ($early eq "none" || $value < $early) } {
      set early $value
    }
    set value [time_or_none [sta::vertex_worst_slack_path $vertex max] required]
    if { $value ne "none" && ($setup eq "none" || $value < $setup) } {
      set setup $value
    }
    set value [time_or_none [sta::vertex_worst_slack_path $vertex min] required]
    if { $value ne "none" && ($hold eq "none" || $value > $hold) } {
      set hold $value
    }
  }
  return [list $late $early $setup $hold]
}

# Leaf pins inside the flat slice that stand for one of its pins: the loads
# of an input's net, or the driver of an output's net. The port buffers sit
# at the pins, so the short wire between is left to the outside as in the
# flat timing's port budgets.
proc inner_pins { port direction } {
  set net [get_nets -quiet $::instance/$port]
  if { $net eq "" } {
    return {}
  }
  set leaves {}
  foreach leaf [get_pins -quiet -of_objects $net] {
    if { ![get_property $leaf is_hierarchical] && [get_property $leaf direction] eq $direction } {
      lappend leaves $leaf
    }
  }
  return $leaves
}

# Times at every pin of the slice but its clock
puts $out "pin\tport\tdirection\tarrival_max\tarrival_min\trequired_max\trequired_min\tleaves"
set count 0
foreach pin [get_pins $instance/*] {
  set port [get_property $pin lib_pin_name]
  set direction [get_property $pin direction]
  if { $port eq "clk" } {
    continue
  }
  if { $scope eq "model" } {
    set leaves [list $pin]
  } else {
    set leaves [inner_pins $port $direction]
  }
  puts $out [join [concat pin $port $direction [pin_times $leaves] [llength $leaves]] \t]
  incr count
}

# Rising clock at the slice's clock pin (for the flat slice, at the loads of
# its clock net) and at its registers and memories, as early and late
# arrival in ps
if { $scope eq "model" } {
  set clock_pins [get_pins $instance/clk]
} else {
  set clock_pins [inner_pins clk input]
}
set early {}
set late {}
foreach pin $clock_pins {
  lassign [clock_latency $pin] pin_early pin_late
  if { $pin_early eq "" } {
    error "no clock reaches [get_full_name $pin]"
  }
  lappend early $pin_early
  lappend late $pin_late
}
if { ![llength $early] } {
  error "$instance/clk has no load inside the slice"
}
set pin_early [tcl::mathfunc::min {*}$early]
set pin_late [tcl::mathfunc::max {*}$late]
puts $out [join [list clock pin [llength $clock_pins] [format %.2f $pin_early] [format %.2f $pin_late]] \t]

if { $scope eq "model" } {
  lassign $insertion tree_min tree_max
  puts $out [join [list clock tree 1 $tree_min $tree_max] \t]
  puts $out [join [list clock sinks 1 [format %.2f [expr { $pin_early + $tree_min }]] \
    [format %.2f [expr { $pin_late + $tree_max }]]] \t]
} else {
  set sinks {}
  foreach sink [clock_sinks] {
    lassign $sink name pin kind
    if { [string first $instance/ $name] != 0 } {
      continue
    }
    set times [clock_latency $pin]
    if { $times eq "" } {
      error "no clock reaches $name"
    }
    dict lappend sinks $kind $times
    dict lappend sinks sinks $times
  }
  foreach kind { register macro sinks } {
    if { ![dict exists $sinks $kind] } {
      error "$instance has no clocked $kind"
    }
    set list [dict get $sinks $kind]
    set earliest [tcl::mathfunc::min {*}[lmap times $list { lindex $times 0 }]]
    set latest [tcl::mathfunc::max {*}[lmap times $list { lindex $times 1 }]]
    puts $out [join [list clock $kind [llength $list] [format %.2f $earliest] [format %.2f $latest]] \t]
  }
}

puts $out "end\t$count"
close $out
puts "model compare $scope $corner: $count pins of $instance in $::env(CHECK_OUT)"
