# Top scan chains: the slices first, as the RTL joins them, then the top's
# own flops ahead of the scan_out ports

# The shared stitch threads each chain from scan_in through the top's flops
# into u_slice0. Moving the top's part behind u_slice3 gives every slice
# scan input back its RTL driver, so that only the scan_out ports, which
# the sign-off configuration lists as inserted, change their drivers.
source $::env(PLR_FLOW)/scan_stitch.tcl

set block [ord::get_db_block]

proc port_driver_touch { name flag } {
  foreach iterm [[[[ord::get_db_block] findBTerm $name] getNet] getITerms] {
    if { [$iterm isOutputSignal] } {
      [$iterm getInst] setDoNotTouch $flag
    }
  }
}

proc drive_port_free { name net } {
  port_driver_touch $name 0
  drive_port $name $net
  port_driver_touch $name 0
}

set first_slice [$block findInst u_slice0]
set last_slice [$block findInst u_slice3]

for { set chain 0 } { $chain < $chains } { incr chain } {
  set slice_in [$first_slice findITerm "scan_in\[$chain\]"]
  set top_head [$slice_in getNet]
  set top_tail [output_net [$last_slice findITerm "scan_out\[$chain\]"]]
  set port_net [port_input_net "scan_in\[$chain\]"]
  if { $top_head eq $port_net } {
    continue
  }

  # The chain's top part starts at the first flop that the port net feeds
  set first_flop ""
  foreach iterm [$port_net getITerms] {
    if { [[$iterm getMTerm] getName] eq "SI" } {
      set first_flop $iterm
    }
  }
  if { $first_flop eq "" } {
    error "scan chain $chain: no flop on the net of scan_in\[$chain\]"
  }

  # scan_in to u_slice0, u_slice3 to the first top flop, the last top flop
  # to scan_out
  link $port_net $slice_in
  link $top_tail $first_flop
  set scan_out_net [[$block findBTerm "scan_out\[$chain\]"] getNet]
  foreach iterm [$scan_out_net getITerms] {
    if { [$iterm isOutputSignal] && [string match BUF* [[[$iterm getInst] getMaster] getName]] } {
      set scan_out_net [[[$iterm getInst] findITerm A] getNet]
    }
  }
  if { $scan_out_net ne $top_tail } {
    error "scan chain $chain: scan_out\[$chain\] is not driven by u_slice3"
  }
  # The shared stitch marks the port's buffer as not to be touched, which
  # would stop its input from moving here. At the top the mark is also
  # taken off after the move: the last top flop of a chain drives logic as
  # well, and placement's repair stopped on RSZ-3006 when it could not
  # buffer that net ahead of the marked buffer. The top's scan_out buffers
  # kept their place through repair without the mark on the first pass.
  drive_port_free "scan_out\[$chain\]" $top_head
}

utl::report "Scan chains of the top: u_slice0 to u_slice3, then the top's own flops"
