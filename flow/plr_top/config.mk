# ORFS configuration of the top level

include $(dir $(lastword $(MAKEFILE_LIST)))../common.mk

export DESIGN_NAME = plr_top
export DESIGN_NICKNAME = plr_top
PLR_RTL ?= $(wildcard $(PLR_ROOT)/rtl/*.sv)
PLR_SDC ?= $(PLR_FLOW)/sdc/plr_top.func.sdc
export VERILOG_FILES = $(PLR_RTL)
export SDC_FILE = $(PLR_SDC)
export PLR_SDC

# The slices are hardened on their own and enter as abstracts
export SYNTH_BLACKBOXES = plr_slice

# The hierarchy is kept, down to the smallest module, because the top's
# constraints name the divider's clock-gate pin by its hierarchical path
export SYNTH_HIERARCHICAL = 1
export SYNTH_MINIMUM_KEEP_SIZE = 0

export ADDITIONAL_LEFS = $(PLR_MACRO_LEF)/fakeram_256x64.lef \
                         $(PLR_MACRO_LEF)/fakeram7_64x28.lef
export ADDITIONAL_LIBS = $(PLR_MACRO_LIB)/fakeram_256x64.lib \
                         $(PLR_MACRO_LIB)/fakeram7_64x28.lib

# The slice's register files are unused here, but slang elaborates every
# module of the RTL, the slice's own wrappers too, and needs them as cells
export ADDITIONAL_LIBS += $(PLR_MACRO_LIB)/fakeregfile_128x64.lib \
                          $(PLR_MACRO_LIB)/fakeregfile_64x64.lib

# Slice views, from the slice's own build
ifneq ($(PLR_SLICE_VIEWS),)
export ADDITIONAL_LEFS += $(PLR_SLICE_VIEWS)/plr_slice.lef
export SS_LIB_FILES += $(PLR_SLICE_VIEWS)/plr_slice_ss.lib
export FF_LIB_FILES += $(PLR_SLICE_VIEWS)/plr_slice_ff.lib
export TT_LIB_FILES += $(PLR_SLICE_VIEWS)/plr_slice_tt.lib
endif

# The routed slice's GDS, merged into the top's, so that the top's GDS is
# the assembled block
ifneq ($(PLR_SLICE_GDS),)
export ADDITIONAL_GDS = $(PLR_SLICE_GDS)
endif

# Floorplan
export PLR_SPINE_HEIGHT = 80
export PLR_CHANNEL = 10
export PLR_SIDE_MARGIN = 10
export PLR_NORTH_MARGIN = 8
export PRE_FLOORPLAN_TCL = $(PLR_FLOW)/plr_top/outline.tcl
export POST_FLOORPLAN_TCL = $(PLR_FLOW)/scan_swap.tcl
export MACRO_PLACEMENT_TCL = $(PLR_FLOW)/plr_top/macros.tcl
export PDN_TCL = $(PLR_FLOW)/plr_top/pdn.tcl
export POST_PDN_TCL = $(PLR_FLOW)/plr_top/post_pdn.tcl
export PLR_STATION_WIDTH = 60
# The detailed placement improver moved 10 of the centre station's registers
# out of their region (DPL-0008), so the top goes without it
export ENABLE_DPO = 0

# Parasitics with resistance on the supply layers
export LAYER_PARASITICS_FILE = $(PLR_FLOW)/plr_top/set_rc.tcl

# Routing: signals up to M7, which alone crosses the slices; M8 and M9 carry
# only the supply
export MAX_ROUTING_LAYER = M7

# Placement: the placer's congestion estimate (about 1.3 at its worst 0.5%)
# kept its routability loop from converging, so the top is placed for
# density and timing alone, and global routing judges the congestion
export GPL_ROUTABILITY_DRIVEN = 0

# Scan: the slices' chains as the RTL joins them, then the top's own flops
export POST_GLOBAL_PLACE_TCL = $(PLR_FLOW)/plr_top/scan_stitch.tcl

# Clock tree: our own trunk to the slices and to a root for each group of
# the top's registers, and the tree builder below those roots
export PRE_CTS_TCL = $(PLR_FLOW)/plr_top/cts_prepare.tcl
export PLR_TRUNK_BUFFER = BUFx16f_ASAP7_75t_L
export PLR_TRUNK_SEGMENT = 120
export PLR_TRUNK_DEPTH = 6
export PLR_REGISTERS_STAGES = 6
export PLR_GATES_STAGES = 3

# Repair after global routing stays off (flow/closure.mk). Its first stall,
# on the first pass's slice, came from the unbuffered scan enable net, which
# the tree stage now buffers; on the rebuilt slice it ended in 9 seconds. At
# the top it then spent over 1,000 iterations and 2,000 buffers on hold misses
# of clk_axi registers (-216.5 ps at axi_rdata[5]) that exist only with both
# corners loaded: the generated clock takes the slow corner's latency up to
# its divider at the fast corner too. With the fast corner alone the same path
# has +24.4 ps.

# The top's trees are shallow, so its SRAMs tap one stage above their
# nearest leaf's input
export PLR_SRAM_TAP_STAGES = 1

# After the tree, clock_balance.tcl brings every gate's tree, each region's
# register tree and the slices to the latest group's mean arrival at SS, one
# BUFx4 (about 25 ps there) at a time (design plan, Clocks)
export POST_CTS_TCL = $(PLR_FLOW)/plr_top/cts_finish.tcl
export PLR_BALANCE_BUFFER = BUFx4_ASAP7_75t_L
export PLR_BALANCE_STEP = 25
export PLR_BALANCE_ROUNDS = 12
export PLR_BALANCE_LEAF = 16
export PLR_BALANCE_SPREAD = 120
export SKIP_GATE_CLONING = 1
