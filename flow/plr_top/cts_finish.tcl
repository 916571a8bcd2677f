# After the top's clock tree: the groups below the trunk are balanced
# against each other and the slices (clock_balance.tcl); the shared step
# then taps the SRAM clocks, reads the constraints again and repairs.
# Repair clones no gates at the top (SKIP_GATE_CLONING): on the first top on
# the trunk it cloned two of the index response crossbar's clock gates after
# the tree was built, and the clones drove their registers with no tree, at
# 189.8 ps of slew at TT and about 100 ps early (run record Top closure on
# the clock trunk). Marking the gates as not to be touched instead stopped
# repair on RSZ-3006, since it could not buffer their enable nets.
foreach inst $::trunk_fixed {
  $inst setPlacementStatus PLACED
}
source $::env(PLR_FLOW)/plr_top/clock_balance.tcl

# The shared step's repair runs with both corners loaded, and there the
# generated clock clk_axi takes the slow corner's delays up to its clock gate
# at the fast corner too. Its registers then read captured about 250 ps late
# at FF, and every path from clk into them a hold miss of that size that
# the sign-off command, with one corner loaded, does not find: on the
# seventh closure pass's tree, u_axi_regs/axi_rdata[20] read about -252 ps
# in the two-corner session and +19.3 ps with FF alone (run record Seventh
# closure pass). Repair therefore leaves hold from clk to clk_axi alone
# here; the exception holds only for this repair, and the ECO's hold
# sessions, each with one corner loaded, repair those paths against their
# true clock arrivals. Paths from clk_axi to clk, whose launch reads late,
# seem longer here than they are, so they are repaired in those sessions
# too, and setup is untouched.
rename repair_timing_helper plr_repair_timing_both_corners
proc repair_timing_helper { args } {
  set_false_path -hold -from [get_clocks clk] -to [get_clocks clk_axi]
  plr_repair_timing_both_corners {*}$args
  unset_path_exceptions -hold -from [get_clocks clk] -to [get_clocks clk_axi]
  puts "cts_finish: hold from clk to clk_axi left to the ECO's one-corner sessions"
}
source $::env(PLR_FLOW)/cts_finish.tcl
