# Placement gates: an unconstrained endpoint, a constraint that matches
# nothing, an illegal macro or an unconnected supply stops the stage

set block [ord::get_db_block]
set faults {}

# Port and repair buffers added since the power grid join the supply nets
global_connect

# Unconstrained endpoints
utl::redirectStringBegin
check_setup -verbose -unconstrained_endpoints
set report [utl::redirectStringEnd]
if { [regexp {There (?:are|is) (\d+) unconstrained endpoint} $report -> count] } {
  lappend faults "$count unconstrained endpoints"
  puts $report
}

# Constraints that match nothing, seen when the committed SDC is read again
# on the placed netlist; the flow's own copy has dropped such patterns
utl::redirectStringBegin
foreach sdc $::env(PLR_SDC) {
  read_sdc $sdc
}
set report [utl::redirectStringEnd]
foreach line [split $report "\n"] {
  if { [string match {*WARNING*not found*} $line] || [string match {*WARNING*matched no*} $line] } {
    lappend faults $line
  }
}

# Macros inside the core, on the manufacturing grid, fixed and apart
set core [$block getCoreArea]
set grid [[[ord::get_db] getTech] getManufacturingGrid]
set macros {}
foreach inst [$block getInsts] {
  if { ![[$inst getMaster] isBlock] } {
    continue
  }
  set box [$inst getBBox]
  set name [$inst getName]
  if { [$box xMin] < [$core xMin] || [$box yMin] < [$core yMin]
       || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax] } {
    lappend faults "$name lies outside the core"
  }
  if { [$box xMin] % $grid || [$box yMin] % $grid } {
    lappend faults "$name is off the manufacturing grid"
  }
  if { [$inst getPlacementStatus] ni { FIRM LOCKED COVER } } {
    lappend faults "$name is not fixed ([$inst getPlacementStatus])"
  }
  foreach other $macros {
    if { [$box xMin] < [$other xMax] && [$other xMin] < [$box xMax]
         && [$box yMin] < [$other yMax] && [$other yMin] < [$box yMax] } {
      lappend faults "$name overlaps another macro"
    }
  }
  lappend macros $box
}
if { [catch { check_placement } message] } {
  lappend faults "check_placement: $message"
}

# Supplies: every supply pin on a net, and each supply net one connected grid
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if { [$iterm getSigType] in { POWER GROUND } && [$iterm getNet] == "NULL" } {
      lappend faults "[$inst getName]/[[$iterm getMTerm] getName] is not connected"
    }
  }
}
foreach net { VDD VSS } {
  if { [catch { check_power_grid -net $net } message] } {
    lappend faults "$net: $message"
  }
}

if { [llength $faults] > 0 } {
  foreach fault [lrange $faults 0 49] {
    puts "place check: $fault"
  }
  utl::error FLW 902 "[llength $faults] placement checks failed"
}
utl::report "Placement checks passed"
