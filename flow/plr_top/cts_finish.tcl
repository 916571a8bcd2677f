# After the top's clock tree: the groups below the trunk are balanced
# against each other and the slices (clock_balance.tcl), and the clock
# gates are kept from the repair that follows. On the first top on the
# trunk, that repair cloned two of the index response crossbar's gates
# after the tree was built; the clones drove their registers with no tree,
# 189.8 ps of slew at TT and about 100 ps early (run record Top closure on
# the clock trunk). The shared step then taps the SRAM clocks, reads the
# constraints again and repairs.
source $::env(PLR_FLOW)/plr_top/clock_balance.tcl
foreach inst [[ord::get_db_block] getInsts] {
  if { [string match ICG* [[$inst getMaster] getName]] } {
    $inst setDoNotTouch 1
  }
}
source $::env(PLR_FLOW)/cts_finish.tcl
