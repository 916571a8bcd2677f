# Before the top's clock tree: SRAM clock pins off, then the trunk
source $::env(PLR_FLOW)/cts_prepare.tcl
source $::env(PLR_FLOW)/plr_top/clock_trunk.tcl
