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
source $::env(PLR_FLOW)/cts_finish.tcl
