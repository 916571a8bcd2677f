# Inputs and clock measures shared by the timing checks

# The kit's clock gates hold conditions on their CLK to GCLK fall arcs. When
# test_mode holds the gates open in shift mode, the timer drops the plain arc
# in favour of the conditional ones, and no rising edge reaches the gated
# registers. We read a copy of the sequential Liberty without the conditions.
proc mended_gates { file } {
  set stream [open $file]
  set text [read $stream]
  close $stream
  set count [regsub -all {(timing_type : combinational_fall;\s*)when : "[^"]*";} $text {\1} text]
  if { !$count } {
    error "$file has no conditional clock gate arc to mend"
  }
  file mkdir $::env(CHECK_LIBERTY)
  set copy $::env(CHECK_LIBERTY)/[file tail $file]
  set stream [open $copy.[pid] w]
  puts -nonewline $stream $text
  close $stream
  file rename -force $copy.[pid] $copy
  return $copy
}

# Liberty files of one corner (SS, TT or FF), read where the platform keeps them
proc corner_libs { corner } {
  set dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
  set files {}
  foreach vt { LVT SLVT } {
    lappend files \
      $dir/asap7sc7p5t_AO_${vt}_${corner}_nldm_211120.lib.gz \
      $dir/asap7sc7p5t_INVBUF_${vt}_${corner}_nldm_220122.lib.gz \
      $dir/asap7sc7p5t_OA_${vt}_${corner}_nldm_211120.lib.gz \
      [mended_gates $dir/asap7sc7p5t_SEQ_${vt}_${corner}_nldm_220123.lib] \
      $dir/asap7sc7p5t_SIMPLE_${vt}_${corner}_nldm_211120.lib.gz
  }

  # The memory views are typical only, so every corner reads the same files
  foreach macro { fakeram_256x64 fakeram7_64x28 fakeregfile_128x64 fakeregfile_64x64 } {
    lappend files $dir/$macro.lib
  }

  foreach file $files {
    if { ![file exists $file] } {
      error "Liberty file $file is missing"
    }
  }
  return $files
}

# Netlist and parasitics of one level (SLICE or TOP) at one corner, from
# CHECK_<LEVEL>_ODB, _NETLIST, _SPEF and _SIGNOFF. The sign-off command's own
# extraction is preferred, but only when its run read the same database, and
# it then comes with the netlist that the sign-off command wrote beside it.
proc level_files { level corner } {
  set odb $::env(CHECK_${level}_ODB)
  set signoff $::env(CHECK_${level}_SIGNOFF)
  set spef $signoff/parasitics/$corner.spef
  set netlist $signoff/layout/final.v
  if { [file exists $spef] && [file exists $netlist] && [file exists $odb]
       && [file exists $signoff/report.json] } {
    set hash [lindex [exec sha256sum $odb] 0]
    set report [read [set stream [open $signoff/report.json]]]
    close $stream
    if { [string first "\"$hash\"" $report] >= 0 } {
      return [dict create netlist $netlist spef $spef source "sign-off extraction, $spef"]
    }
  }

  set netlist $::env(CHECK_${level}_NETLIST)
  set spef $::env(CHECK_${level}_SPEF)
  foreach file [list $netlist $spef] {
    if { ![file exists $file] } {
      error "[string tolower $level] at $corner: $file is missing, and $signoff has no extraction of $odb"
    }
  }
  if { [info exists ::env(CHECKS_DEV)] && $::env(CHECKS_DEV) eq "1" } {
    set source "placement estimate for development, $spef"
  } else {
    set source "flow extraction, $spef"
  }
  return [dict create netlist $netlist spef $spef source $source]
}

# Clock arrival at a register's clock pin, as {early late} in ps, from the
# rising edge. Registers are positive-edge, so the falling edge's arrival
# half a period later is never wanted here.
proc clock_latency { pin } {
  set vertex [lindex [$pin vertices] 0]
  set times {}
  foreach side { min max } {
    set path [sta::vertex_worst_arrival_path_rf $vertex rise $side]
    if { $path eq "NULL" } {
      return {}
    }
    lappend times [sta::time_sta_ui [$path arrival]]
  }
  return $times
}

# Clock pins of every register and memory, as {name pin kind}. Clock gates
# are not registers here, and memories (kind macro) are kept apart.
proc clock_sinks { } {
  set sinks {}
  foreach pin [all_registers -clock_pins] {
    set cell [get_cells -of_objects $pin]
    set kind register
    if { [string match fake* [get_property $cell ref_name]] } {
      set kind macro
    }
    lappend sinks [list [string map {\\ {}} [get_full_name $pin]] $pin $kind]
  }
  return $sinks
}

# Links plr_slice alone (scope slice) or plr_top with four slice netlists
# (scope flat) and reads the parasitics. Returns the parasitics' sources.
proc read_design { scope corner } {
  set slice [level_files SLICE $corner]
  set netlists [list [dict get $slice netlist]]
  set top_name plr_slice
  if { $scope eq "flat" } {
    set top [level_files TOP $corner]
    set netlists [linsert $netlists 0 [dict get $top netlist]]
    set top_name plr_top
  }
  foreach lib [corner_libs $corner] {
    read_liberty $lib
  }
  foreach netlist $netlists {
    read_verilog $netlist
  }
  link_design $top_name

  if { $scope eq "slice" } {
    read_spef [dict get $slice spef]
    return [dict create slice [dict get $slice source]]
  }
  set instances [lsort [lmap cell [get_cells -filter "ref_name == plr_slice" *] { get_full_name $cell }]]
  if { $instances ne {u_slice0 u_slice1 u_slice2 u_slice3} } {
    error "plr_top holds the slice instances {$instances}, not u_slice0 to u_slice3"
  }
  read_spef [dict get $top spef]
  foreach instance $instances {
    read_spef -path $instance [dict get $slice spef]
  }
  return [dict create top [dict get $top source] slice [dict get $slice source]]
}
