# ORFS configuration of the slice

include $(dir $(lastword $(MAKEFILE_LIST)))../common.mk

export DESIGN_NAME = plr_slice
export DESIGN_NICKNAME = plr_slice
PLR_RTL ?= $(wildcard $(PLR_ROOT)/rtl/*.sv)
PLR_SDC ?= $(PLR_FLOW)/sdc/plr_slice.func.sdc
export VERILOG_FILES = $(PLR_RTL)
export SDC_FILE = $(PLR_SDC)
export PLR_SDC

# Flattened, the slice placed with less negative slack and fewer cells than
# with its hierarchy kept, and its constraints name only ports and library
# cells. Instance names keep their module path, joined by dots.
export SYNTH_HIERARCHICAL = 0

export ADDITIONAL_LEFS = $(PLR_MACRO_LEF)/fakeram_256x64.lef \
                         $(PLR_MACRO_LEF)/fakeregfile_128x64.lef \
                         $(PLR_MACRO_LEF)/fakeregfile_64x64.lef
export ADDITIONAL_LIBS = $(PLR_MACRO_LIB)/fakeram_256x64.lib \
                         $(PLR_MACRO_LIB)/fakeregfile_128x64.lib \
                         $(PLR_MACRO_LIB)/fakeregfile_64x64.lib

# Floorplan
export PLR_UTILIZATION = 52
export PLR_ASPECT = 1.5
# Taps, clock tree, hold and repair buffers, in percent of the scan netlist's cell area
export PLR_CELL_GROWTH = 20
# The die derived at RTL freeze is 193.806 x 129.60 um (design plan, Outline
# at RTL freeze). Its width is taken down to 193.680 um, a whole number of
# the 0.432 um steps (8 sites, 9 M5 tracks) in which the outline is drawn,
# for 25,101 um2.
export PLR_DIE_SIZE = 193.680 129.600
export PRE_FLOORPLAN_TCL = $(PLR_FLOW)/plr_slice/outline.tcl
export POST_FLOORPLAN_TCL = $(PLR_FLOW)/scan_swap.tcl
export MACRO_PLACEMENT_TCL = $(PLR_FLOW)/plr_slice/macros.tcl
export PDN_TCL = $(PLR_FLOW)/plr_slice/pdn.tcl
export POST_PDN_TCL = $(PLR_FLOW)/plr_slice/pins.tcl

# Routing
export MAX_ROUTING_LAYER = M6
