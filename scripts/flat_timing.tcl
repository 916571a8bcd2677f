# Flat timing of plr_top with its slices as netlists, for one mode and corner

source [file dirname [info script]]/check_common.tcl

set mode $::env(CHECK_MODE)
set corner $::env(CHECK_CORNER)
set out $::env(CHECK_OUT)
set dev [expr { [info exists ::env(CHECKS_DEV)] && $::env(CHECKS_DEV) eq "1" }]
file mkdir $out
set figures [open $out/figures.tsv w]

proc figure { name value } {
  puts $::figures "$name\t$value"
  puts [format "%-40s %s" $name $value]
}

# Design and parasitics
set sources [read_design flat $corner]
set instances {u_slice0 u_slice1 u_slice2 u_slice3}
figure parasitics_top [dict get $sources top]
figure parasitics_slice [dict get $sources slice]

# Loaded drivers without parasitics
sta::with_output_to_variable text { report_parasitic_annotation -report_unannotated }
set bare {}
foreach line [split $text \n] {
  set name [string trim $line]
  if { $name eq "" || [string match Found* $name] } {
    continue
  }
  set pin [get_pins -quiet $name]
  if { $pin ne "" } {
    set net [get_nets -quiet -of_objects $pin]
  } elseif { [get_ports -quiet $name] ne "" } {
    set net [get_nets -quiet $name]
  } else {
    error "report_parasitic_annotation named $name, which is neither a pin nor a port"
  }
  if { $net ne "" && [llength [get_pins -quiet -of_objects $net]] > 1 } {
    lappend bare $name
  }
}
figure unannotated_loaded_drivers [llength $bare]
if { [llength $bare] } {
  puts "Loaded drivers without parasitics (first ten): [lrange $bare 0 9]"
}

# Constraints. The development inputs have no clock tree, so their clocks
# stay ideal and the port delays count from the clock edge.
set ::clock_tree_built [expr { !$dev }]
read_sdc $::env(CHECK_TOP_SDC)
if { !$dev } {
  set_propagated_clock [all_clocks]
}
figure clocks [expr { $dev ? "ideal, no clock tree in the development inputs" : "propagated" }]

# Whole design
figure setup_wns_ps [format %.1f [sta::time_sta_ui [sta::worst_slack_cmd max]]]
figure setup_tns_ps [format %.1f [sta::time_sta_ui [sta::total_negative_slack_cmd max]]]
figure hold_wns_ps [format %.1f [sta::time_sta_ui [sta::worst_slack_cmd min]]]
figure hold_tns_ps [format %.1f [sta::time_sta_ui [sta::total_negative_slack_cmd min]]]
report_checks -path_delay max -group_path_count 20 -format end > $out/setup_ends.rpt
report_checks -path_delay min -group_path_count 20 -format end > $out/hold_ends.rpt
report_checks -path_delay max -group_path_count 3 -format full_clock_expanded \
  -fields {slew cap fanout input_pins} -digits 1 > $out/setup_paths.rpt
report_checks -path_delay min -group_path_count 3 -format full_clock_expanded \
  -fields {slew cap fanout input_pins} -digits 1 > $out/hold_paths.rpt

# Worst slack and path of a group of paths
proc stage_slack { name side args } {
  set ends [find_timing_paths -path_delay $side -group_path_count 1 -endpoint_path_count 1 {*}$args]
  set worst ""
  foreach end $ends {
    set slack [get_property $end slack]
    if { $worst eq "" || $slack < $worst } {
      set worst $slack
      set chosen $end
    }
  }
  if { $worst eq "" } {
    return none
  }
  set stream [open $::out/$name.$side.rpt w]
  puts $stream "[get_full_name [get_property $chosen startpoint]] -> [get_full_name [get_property $chosen endpoint]]"
  close $stream
  report_checks -path_delay $side -group_path_count 1 -format full_clock_expanded \
    -fields {slew cap fanout input_pins} -digits 1 {*}$args >> $::out/$name.$side.rpt
  return [format %.1f $worst]
}

# Slice pins by pattern
proc slice_pins { instance patterns } {
  set pins {}
  foreach pattern $patterns {
    set found [get_pins -quiet $instance/$pattern]
    if { $found eq "" } {
      error "no pin of $instance matches $pattern"
    }
    lappend pins {*}$found
  }
  return $pins
}

# Paths across a slice boundary
set boundary {}
foreach instance $instances {
  foreach pin [get_pins $instance/*] {
    if { [get_property $pin lib_pin_name] ne "clk" } {
      lappend boundary $pin
    }
  }
}
figure crossing_setup_ps [stage_slack crossing max -through $boundary]
figure crossing_hold_ps [stage_slack crossing min -through $boundary]

# Registers and memories by name, without the escapes of a flat netlist.
# Brackets in a pattern stand for themselves.
set register_names {}
foreach cell [all_registers -cells] {
  lappend register_names [string map {\\ {}} [get_full_name $cell]] $cell
}

proc registers { patterns } {
  set found {}
  foreach {name cell} $::register_names {
    foreach pattern $patterns {
      if { [string match [string map {[ \\[ ] \\]} $pattern] $name] } {
        lappend found $cell
        break
      }
    }
  }
  if { ![llength $found] } {
    error "no register matches $patterns"
  }
  return $found
}

# Registers that no clock reaches
set latencies {}
set unclocked {}
foreach sink [clock_sinks] {
  lassign $sink name pin kind
  set latency [clock_latency $pin]
  if { $latency eq "" } {
    lappend unclocked $name
  } elseif { $kind eq "register" } {
    dict set latencies $name $latency
  }
}
figure unclocked_registers [llength $unclocked]
if { [llength $unclocked] } {
  puts "Registers without a clock (first ten): [lrange $unclocked 0 9]"
}

# Hold inside each slice
foreach instance $instances {
  set cells [registers [list $instance/*]]
  figure inside_${instance}_hold_ps [stage_slack inside_$instance min -from $cells -to $cells]
}

# Bus stages
if { $mode eq "func" } {
  set edge_registers [registers {u_fill_bus/edge_*}]
  set centre_registers [registers {u_fill_bus/fill_data* u_fill_bus/slice_fill_* u_fill_bus/bank_fill_*}]
  set index_srams [registers {g_bank[*].u_bank/u_data_*/u_macro g_bank[*].u_bank/u_tags/u_macro}]
  set bank_registers [registers {g_bank[*].u_bank/*}]
  set return_registers [registers {u_irsp_xbar/*}]

  set stages [list fill_edge_to_centre [list -from $edge_registers -to $centre_registers]]
  foreach instance $instances {
    lappend stages fill_centre_to_$instance [list -through [slice_pins $instance {fill_*}]]
  }
  foreach instance $instances {
    lappend stages index_request_$instance [list -through [slice_pins $instance {ireq_*}]]
  }
  lappend stages index_sram_read [list -from $index_srams]
  lappend stages index_result_to_crossbar [list -from $bank_registers -to $return_registers]
  foreach instance $instances {
    lappend stages index_return_to_$instance [list -through [slice_pins $instance {irsp_*}]]
  }
  lappend stages feedthrough_west_to_u_slice0 [list -through [slice_pins u_slice0 {ft_in_*}]]
  foreach from {0 1 2} {
    set to [expr { $from + 1 }]
    lappend stages feedthrough_u_slice${from}_to_u_slice$to [list -through [slice_pins u_slice$from {ft_out_*}]]
  }
  lappend stages feedthrough_u_slice3_to_east [list -through [slice_pins u_slice3 {ft_out_*}]]

  foreach {name options} $stages {
    figure stage_${name}_setup_ps [stage_slack stage_$name max {*}$options]
    figure stage_${name}_hold_ps [stage_slack stage_$name min {*}$options]
  }
}

# Slice pins for the port budgets. A hierarchical pin has no timing node, so
# we take the arrival at the port buffer behind an input and the required
# time at the port buffer in front of an output. The buffers sit at the pins,
# and the short wire between counts to the outside.
if { $mode eq "func" } {
  sta::find_requireds
  set ports [open $out/ports.tsv w]
  puts $ports "instance\tport\tdirection\tarrival_max\tarrival_min\trequired_max\trequired_min"

  # Mean clock arrival at each slice's registers. With ideal clocks the timer
  # launches at 0, although a clock pin still shows the unbuffered net's delay.
  set means {}
  dict for {name latency} $latencies {
    if { [regexp {^(u_slice[0-3])/} $name -> instance] } {
      if { $dev } {
        set latency {0 0}
      }
      dict lappend means $instance [expr { ([lindex $latency 0] + [lindex $latency 1]) / 2.0 }]
    }
  }
  foreach instance $instances {
    set values [dict get $means $instance]
    set mean [expr { [tcl::mathop::+ {*}$values] / [llength $values] }]
    figure mean_clock_arrival_${instance}_ps [format %.2f $mean]
    puts $ports "$instance\tmean_clock_arrival\t[llength $values]\t[format %.2f $mean]\t\t\t"
  }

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

  foreach instance $instances {
    foreach pin [get_pins $instance/*] {
      set port [get_property $pin lib_pin_name]
      set direction [get_property $pin direction]
      if { $port eq "clk" } {
        continue
      }
      set net [get_nets -quiet $instance/$port]
      if { $net eq "" } {
        puts $ports "$instance\t$port\t$direction\tnone\tnone\tnone\tnone"
        continue
      }
      set leaves {}
      foreach leaf [get_pins -quiet -of_objects $net] {
        if { ![get_property $leaf is_hierarchical] && [get_property $leaf direction] eq $direction } {
          lappend leaves $leaf
        }
      }
      set row [list $instance $port $direction]
      if { $direction eq "input" && ![llength $leaves] } {
        lappend row none none none none
      } elseif { $direction eq "input" } {
        set late none
        set early none
        foreach leaf $leaves {
          set vertex [lindex [$leaf vertices] 0]
          set value [time_or_none [sta::vertex_worst_arrival_path $vertex max] arrival]
          if { $value ne "none" && ($late eq "none" || $value > $late) } {
            set late $value
          }
          set value [time_or_none [sta::vertex_worst_arrival_path $vertex min] arrival]
          if { $value ne "none" && ($early eq "none" || $value < $early) } {
            set early $value
          }
        }
        lappend row $late $early none none
      } else {
        if { [llength $leaves] != 1 } {
          error "$instance/$port has [llength $leaves] drivers inside the slice"
        }
        set vertex [lindex [[lindex $leaves 0] vertices] end]
        lappend row none none \
          [time_or_none [sta::vertex_worst_slack_path $vertex max] required] \
          [time_or_none [sta::vertex_worst_slack_path $vertex min] required]
      }
      puts $ports [join $row \t]
    }
  }
  close $ports
}

close $figures
puts "flat timing $mode $corner: figures in $out"
