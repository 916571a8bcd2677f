# Before the clock tree: SRAM clock pins leave the tree

# The tree builder would put the SRAMs on one macro tree with any hardened
# block, balanced by neither. Their clock pins are therefore taken off the
# clock net here and hung on the register tree by cts_finish.tcl, ahead of
# the registers that they talk to.
set block [ord::get_db_block]
set ::plr_sram_clock_pins {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if { ![$master isBlock] || ![string match fake* [$master getName]] } {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if { $net eq "NULL" || [[$iterm getMTerm] getName] ni { clk rclk wclk } } {
      continue
    }
    lappend ::plr_sram_clock_pins [list [$inst getName] [[$iterm getMTerm] getName] [$net getName]]
    $iterm disconnect
  }
}
puts "cts_prepare: [llength $::plr_sram_clock_pins] SRAM clock pins taken off the clock net"

# Clock wires are estimated on M5, where the tree is routed, and not with
# the platform's average signal wire, which has 2.5 times its resistance
set_wire_rc -clock -layer M5
