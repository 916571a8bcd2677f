# Clock insertion delay, skew and memory clock lead of the slice alone or the flat block, at one corner

source [file dirname [info script]]/check_common.tcl

set scope $::env(CHECK_SCOPE)
set corner $::env(CHECK_CORNER)
file mkdir [file dirname $::env(CHECK_OUT)]
set out [open $::env(CHECK_OUT) w]

# Design, constraints and propagated clocks
set sources [read_design $scope $corner]
dict for {level source} $sources {
  puts $out "parasitics\t$scope\t$level\t$source"
}
set ::clock_tree_built 1
read_sdc $::env(CHECK_SDC)
set_propagated_clock [all_clocks]
sta::worst_slack_cmd max

# Clock arrival at every register and memory
set latency {}
set macros {}
foreach sink [clock_sinks] {
  lassign $sink name pin kind
  set times [clock_latency $pin]
  if { $times eq "" } {
    puts $out "unclocked\t$scope\t$name"
    continue
  }
  if { $kind eq "macro" } {
    lappend macros [get_cells -of_objects $pin]
    continue
  }
  dict set latency [file dirname $name] $times
}

# Registers by group: the slice alone, or the top's own and each slice instance
set groups {}
dict for {name times} $latency {
  if { $scope eq "slice" } {
    set group plr_slice
  } elseif { ![regexp {^(u_slice[0-3])/} $name -> group] } {
    set group top
  }
  dict lappend groups $group $times
  if { $scope eq "flat" } {
    dict lappend groups block $times
  }
}
dict for {group list} $groups {
  set middles [lmap times $list { expr { ([lindex $times 0] + [lindex $times 1]) / 2.0 } }]
  set early [tcl::mathfunc::min {*}[lmap times $list { lindex $times 0 }]]
  set late [tcl::mathfunc::max {*}[lmap times $list { lindex $times 1 }]]
  set mean [expr { [tcl::mathop::+ {*}$middles] / [llength $middles] }]
  puts $out [join [list group $scope $group [llength $list] [format %.2f $early] \
    [format %.2f [tcl::mathfunc::min {*}$middles]] [format %.2f $mean] \
    [format %.2f [tcl::mathfunc::max {*}$middles]] [format %.2f $late]] \t]
}

# Each memory's clock pins against the registers that drive its inputs
# and take its outputs
foreach macro [lsort -unique $macros] {
  set name [string map {\\ {}} [get_full_name $macro]]
  set inputs {}
  set outputs {}
  set clocks {}
  foreach pin [get_pins -of_objects $macro] {
    if { [get_property $pin is_clock] } {
      lappend clocks $pin
    } elseif { [get_property $pin direction] eq "input" } {
      lappend inputs $pin
    } else {
      lappend outputs $pin
    }
  }
  set around {}
  foreach cell [concat \
      [get_fanin -to $inputs -flat -startpoints_only -only_cells] \
      [get_fanout -from $outputs -flat -endpoints_only -only_cells]] {
    set cell_name [string map {\\ {}} [get_full_name $cell]]
    if { [dict exists $latency $cell_name] } {
      dict set around $cell_name [dict get $latency $cell_name]
    }
  }
  set middles [lmap times [dict values $around] { expr { ([lindex $times 0] + [lindex $times 1]) / 2.0 } }]
  set mean none
  if { [llength $middles] } {
    set mean [format %.2f [expr { [tcl::mathop::+ {*}$middles] / [llength $middles] }]]
  }
  foreach pin $clocks {
    set times [clock_latency $pin]
    set middle [format %.2f [expr { ([lindex $times 0] + [lindex $times 1]) / 2.0 }]]
    puts $out [join [list memory $scope $name [get_property $pin lib_pin_name] $middle [llength $middles] $mean] \t]
  }
}

close $out
puts "clock report $scope $corner: figures in $::env(CHECK_OUT)"
