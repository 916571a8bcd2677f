# ORFS settings from the clock tree to the GDS, shared by plr_slice and plr_top.
# They are kept apart from common.mk so that a change here redoes only the
# stages from the clock tree on.

# Clock tree: LVT buffers, with the SRAM clock pins taken off before the
# tree is built and tapped ahead of their registers after it
export CTS_BUF_LIST = BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L
export PRE_CTS_TCL = $(PLR_FLOW)/cts_prepare.tcl
export POST_CTS_TCL = $(PLR_FLOW)/cts_finish.tcl

# An SRAM's own clock buffer hangs two stages above its nearest leaf
# buffer's input, which clocks it one stage, about 45 ps at SS, ahead of
# its registers (design plan, Clocks)
export PLR_SRAM_TAP_STAGES = 2

# Timing is repaired in POST_CTS_TCL, once the SDC has been read again
# against the built tree, and not by the stage itself
export SKIP_CTS_REPAIR_TIMING = 1

# Flat timing reads hold inside a block 4 to 6 ps worse than the block
# alone, so repair keeps a margin of 10 ps (in the SDC's unit, ps)
export HOLD_SLACK_MARGIN = 10

# The ECO on the routed database swaps thresholds on paths with less than
# 10 ps of setup slack and repairs hold to 4 ps (both in ps), since the
# sign-off extraction reads a few picoseconds worse than the flow's
export PLR_ECO_SETUP_MARGIN = 10
export PLR_ECO_HOLD_MARGIN = 4

# Global routing. Repair after global routing is skipped: on the slice,
# repair_design re-routed the net globally after every repeater it placed,
# and one net had held it for over 30 minutes when it was stopped. Timing
# is repaired after the tree and judged on the routed database.
export SKIP_INCREMENTAL_REPAIR = 1

# The kit's technology LEF has no antenna rules and no diode cell, so
# antenna repair has nothing to do, and its check after global routing ran
# for over six minutes on the slice before it was stopped
export SKIP_ANTENNA_REPAIR_PRE_GRT = 1
export SKIP_ANTENNA_REPAIR = 1
export SKIP_ANTENNA_REPAIR_POST_DRT = 1
