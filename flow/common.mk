# ORFS settings shared by plr_slice and plr_top

export PLATFORM = asap7
export PLR_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
export PLR_FLOW = $(PLR_ROOT)/flow

# Kit macros
PLR_MACRO_LEF = $(PLATFORM_DIR)/lef
PLR_MACRO_LIB = $(PLATFORM_DIR)/lib/NLDM

# Synthesis
export SYNTH_HDL_FRONTEND = slang
export SYNTH_REPEATABLE_BUILD = 1
export ASAP7_USE_VT = LVT SLVT
export CORNER = WC
export DFF_LIB_FILE = $(PLR_MACRO_LIB)/asap7sc7p5t_SEQ_LVT_SS_nldm_220123.lib

# The kit's full-adder cells (FAx1, HAxp5) are too slow for this clock, so
# adders are left to yosys's carry-lookahead map and ABC.
export ADDER_MAP_FILE =
export SYNTH_ARGS = -noabc
export ABC_AREA = 0

# Timing corners for every OpenROAD stage; the typical one serves only the
# slice's timing views
export CORNERS = ss ff
export SS_LIB_FILES = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FF_LIB_FILES = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export TT_LIB_FILES = $(TC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)

# Floorplan
export MACRO_ROWS_HALO_X = 2
export MACRO_ROWS_HALO_Y = 2

# Placement
export GPL_TIMING_DRIVEN = 1
export GPL_ROUTABILITY_DRIVEN = 1
export POST_GLOBAL_PLACE_TCL = $(PLR_FLOW)/scan_stitch.tcl
export POST_DETAIL_PLACE_TCL = $(PLR_FLOW)/place_checks.tcl

# Routing
export MIN_ROUTING_LAYER = M2
export MIN_CLK_ROUTING_LAYER = M4

# Finishing
export GDS_ALLOW_EMPTY = fake.*

# Clock tree, routing and finishing
include $(PLR_FLOW)/closure.mk
