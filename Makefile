# Hulun-PLR implementation on OpenROAD-flow-scripts
#
# Every stage runs through scripts/run_stage, which redoes it only when the
# content of its inputs has changed, never on file dates.

FLOW_HOME ?= /opt/orfs/flow
BUILD ?= build
PYTHON_EXE ?= /opt/eda/bin/python3
export NUM_CORES ?= 8
export TMPDIR = /tmp

SLICE_DIR = $(BUILD)/plr_slice
TOP_DIR = $(BUILD)/plr_top
RUN_STAGE = scripts/run_stage

# The platform assigns DONT_USE_CELLS itself, so the list must come from the
# command line. DFFHQx4 has no scan twin, and barring it makes yosys map
# every flop to DFFHQN, which the scan swap replaces by SDFH. Unlike the
# platform's list, SDFH stays free so that repair can size the scan flops.
DONT_USE_CELLS = *x1p*_ASAP7* *xp*_ASAP7* ICG* DFFHQx4_ASAP7_75t_*

ORFS = $(MAKE) --no-print-directory -C $(FLOW_HOME) -f $(FLOW_HOME)/Makefile \
  DONT_USE_CELLS='$(DONT_USE_CELLS)'

# Test inputs for the flow scripts themselves can stand in for the RTL and
# SDC, and ORFS_ARGS passes further ORFS settings for a trial run
ifneq ($(PLR_RTL),)
ORFS += PLR_RTL='$(abspath $(PLR_RTL))'
endif
ifneq ($(ORFS_ARGS),)
ORFS += $(ORFS_ARGS)
endif
SLICE_SDC ?= flow/sdc/plr_slice.func.sdc
TOP_SDC ?= flow/sdc/plr_top.func.sdc
SLICE_SHIFT_SDC ?= flow/sdc/plr_slice.shift.sdc
TOP_SHIFT_SDC ?= flow/sdc/plr_top.shift.sdc

SLICE_ORFS = $(ORFS) DESIGN_CONFIG=$(CURDIR)/flow/plr_slice/config.mk \
  PLR_SDC=$(abspath $(SLICE_SDC)) \
  RESULTS_DIR=$(abspath $(SLICE_DIR)) LOG_DIR=$(abspath $(SLICE_DIR))/logs \
  REPORTS_DIR=$(abspath $(SLICE_DIR))/reports OBJECTS_DIR=$(abspath $(SLICE_DIR))/objects

TOP_ORFS = $(ORFS) DESIGN_CONFIG=$(CURDIR)/flow/plr_top/config.mk \
  PLR_SDC=$(abspath $(TOP_SDC)) \
  RESULTS_DIR=$(abspath $(TOP_DIR)) LOG_DIR=$(abspath $(TOP_DIR))/logs \
  REPORTS_DIR=$(abspath $(TOP_DIR))/reports OBJECTS_DIR=$(abspath $(TOP_DIR))/objects

SLICE_VIEWS = $(SLICE_DIR)/views

# The top is built against the slice's released views, committed in
# macros/plr_slice and written there from the slice's build by make
# slice-views, so that the top's placement, tree, routing and ECO rounds
# need not wait for the slice's hours of routing. check-slice-views
# compares them with the views of the slice just built; make signoff fails
# while they differ, and the top is then built again on new views.
SLICE_RELEASE = macros/plr_slice
SLICE_RELEASE_FILES = $(addprefix $(SLICE_RELEASE)/,plr_slice.lef plr_slice_ss.lib plr_slice_tt.lib plr_slice_ff.lib)
TOP_PLACE_ORFS = $(TOP_ORFS) PLR_SLICE_VIEWS=$(abspath $(SLICE_RELEASE))

# Settings that synthesis reads, as ORFS resolves them
SYNTH_SETTINGS = SYNTH_HDL_FRONTEND SYNTH_SLANG_ARGS SYNTH_HIERARCHICAL SYNTH_MINIMUM_KEEP_SIZE \
  SYNTH_BLACKBOXES SYNTH_ARGS ABC_AREA ADDER_MAP_FILE DFF_LIB_FILE LIB_FILES DONT_USE_CELLS \
  ABC_CLOCK_PERIOD_IN_PS ABC_DRIVER_CELL ABC_LOAD_IN_FF TIEHI_CELL_AND_PORT TIELO_CELL_AND_PORT

SLICE_FLOORPLAN_FILES = flow/common.mk flow/plr_slice/config.mk $(wildcard flow/plr_slice/*.tcl) \
  flow/scan_swap.tcl flow/macro_util.tcl flow/pin_util.tcl
TOP_STAGE_FILES = flow/plr_top/scan_stitch.tcl flow/plr_top/cts_prepare.tcl flow/plr_top/clock_trunk.tcl \
  flow/plr_top/clock_balance.tcl flow/plr_top/cts_finish.tcl
TOP_FLOORPLAN_FILES = flow/common.mk flow/plr_top/config.mk \
  $(filter-out $(TOP_STAGE_FILES),$(wildcard flow/plr_top/*.tcl)) \
  flow/scan_swap.tcl flow/macro_util.tcl flow/pin_util.tcl
PLACE_FILES = flow/scan_stitch.tcl flow/place_checks.tcl

.PHONY: pictures model all synth-slice floorplan-slice place-slice abstract-slice \
  synth-top floorplan-top place-top check-floorplan early-slice early-top ci \
  cts-slice route-slice eco-slice trim-slice final-slice gds-slice cts-top route-top eco-top trim-top eco2-top eco3-top final-top gds-top abstract-top \
  handoff signoff bumps clean slice-views check-slice-views

all: handoff

# Slice

# Canonical RTLIL, written afresh each time, is what synthesis is keyed on,
# so an edit to a file that the slice does not use redoes nothing.
synth-slice:
	$(SLICE_ORFS) do-yosys-canonicalize
	$(SLICE_ORFS) $(addprefix print-,$(SYNTH_SETTINGS)) > $(SLICE_DIR)/synth.settings
	$(RUN_STAGE) $(SLICE_DIR)/1_synth.odb \
	  "rm -f $(SLICE_DIR)/clock_period.txt && $(SLICE_ORFS) do-yosys do-1_synth && \
	   cp $(SLICE_DIR)/1_2_yosys.v $(SLICE_DIR)/1_synth.v" \
	  $(SLICE_DIR)/1_1_yosys_canonicalize.rtlil $(SLICE_DIR)/synth.settings $(SLICE_SDC)
	@scripts/cell_count $(SLICE_DIR)

floorplan-slice: synth-slice
	$(RUN_STAGE) $(SLICE_DIR)/2_floorplan.odb "$(SLICE_ORFS) do-floorplan" \
	  $(SLICE_DIR)/1_synth.odb.key $(SLICE_FLOORPLAN_FILES)

place-slice: floorplan-slice
	$(RUN_STAGE) $(SLICE_DIR)/3_place.odb "$(SLICE_ORFS) do-place" \
	  $(SLICE_DIR)/2_floorplan.odb.key $(PLACE_FILES)

# Clock tree, routing and finishing of the slice
CLOSURE_FILES = flow/closure.mk flow/cts_prepare.tcl flow/cts_finish.tcl

cts-slice: place-slice
	$(RUN_STAGE) $(SLICE_DIR)/4_cts.odb "$(SLICE_ORFS) do-cts" \
	  $(SLICE_DIR)/3_place.odb.key $(CLOSURE_FILES) $(SLICE_SDC)

route-slice: cts-slice
	$(RUN_STAGE) $(SLICE_DIR)/5_route.odb "$(SLICE_ORFS) do-route" \
	  $(SLICE_DIR)/4_cts.odb.key flow/closure.mk

# ECO on the routed slice, into a folder of its own from which the slice
# is finished; the final views are then copied up beside the other stages
FINAL_FILES = 6_final.odb 6_final.gds 6_final.def 6_final.v 6_final.sdc 6_final.spef

# flow/eco.tcl writes eco/5_route.odb itself when it added no cells, and
# otherwise eco/5_4_eco_placed.odb, which its route session replays onto the
# routed level, routing only the nets that changed. It runs in three
# sessions before that: setup and slew with both corners, then hold with
# the slow and with the fast corner alone ($(1) is the level's ORFS
# command, $(2) its build folder).
# A register or clock gate farther than PLR_ECO_CLOCK_REACH um from its
# clock driver gets a leaf buffer of its own in the ECO (flow/eco.tcl).
PLR_ECO_CLOCK_REACH = 75
PLR_ECO_DELAY_SETUP = 40
PLR_ECO_DELAY_HOLD = 10
eco_step = $(1) PLR_ECO_DIR=$(abspath $(2))/eco PLR_ECO_STEP=$(3) PLR_ECO_CLOCK_REACH=$(PLR_ECO_CLOCK_REACH) $(4) \
  RUN_SCRIPT=$(CURDIR)/flow/eco.tcl RUN_LOG_NAME_STEM=5_4_eco_$(3) run
# Between setup and hold, hold delay cells on paths short of setup are made
# faster where hold allows (step delays, below)
eco_delays_step = $(call eco_step,$(1),$(2),delays,PLR_ECO_DELAY_SETUP=$(PLR_ECO_DELAY_SETUP) PLR_ECO_DELAY_HOLD=$(PLR_ECO_DELAY_HOLD))
eco_steps = $(call eco_step,$(1),$(2),setup,) && $(call eco_delays_step,$(1),$(2)) && $(call eco_step,$(1),$(2),hold,CORNERS=ss) && \
  $(call eco_step,$(1),$(2),shift,PLR_SDC=$(abspath $(3))) && $(call eco_step,$(1),$(2),last,CORNERS=ff)
# The route session runs again, at most four times, while the detailed
# router stops on pins without access points (DRT-1231); each run frees the
# nets of the pins named so far (flow/eco.tcl, eco_route)
eco_route = for attempt in 1 2 3 4; do \
    if $(call eco_step,$(1),$(2),route,); then break; fi; \
    grep -o 'DRT-1231\] Pin [^ ]* does not' $(2)/logs/5_4_eco_route.log | cut -d' ' -f3 >> $(2)/eco/5_4_eco_free_pins.txt || exit 1; \
    if [ \$$attempt = 4 ]; then exit 1; fi; \
  done

eco-slice: route-slice
	$(RUN_STAGE) $(SLICE_DIR)/eco/5_route.odb \
	  "rm -rf $(SLICE_DIR)/eco && mkdir -p $(SLICE_DIR)/eco/logs $(SLICE_DIR)/eco/reports && \
	   $(call eco_steps,$(SLICE_ORFS),$(SLICE_DIR),$(SLICE_SHIFT_SDC)) && \
	   if [ -f $(SLICE_DIR)/eco/5_4_eco_placed.odb ]; then $(call eco_route,$(SLICE_ORFS),$(SLICE_DIR)); fi" \
	  $(SLICE_DIR)/5_route.odb.key flow/eco.tcl flow/closure.mk $(SLICE_SDC) $(SLICE_SHIFT_SDC)

# After the ECO's new routing, a copy of the level gets one more round of
# threshold swaps for setup, which keeps every wire (flow/eco.tcl, step trim)
trim_step = rm -rf $(2)/trim && cp -a $(2)/eco $(2)/trim && rm -rf $(2)/trim/logs $(2)/trim/reports && \
  mkdir -p $(2)/trim/logs $(2)/trim/reports && \
  $(1) RESULTS_DIR=$(abspath $(2))/trim LOG_DIR=$(abspath $(2))/trim/logs REPORTS_DIR=$(abspath $(2))/trim/reports \
  PLR_ECO_DIR=$(abspath $(2))/trim PLR_ECO_STEP=trim RUN_SCRIPT=$(CURDIR)/flow/eco.tcl RUN_LOG_NAME_STEM=5_5_trim run

trim-slice: eco-slice
	$(RUN_STAGE) $(SLICE_DIR)/trim/5_route.odb "$(call trim_step,$(SLICE_ORFS),$(SLICE_DIR))" \
	  $(SLICE_DIR)/eco/5_route.odb.key flow/eco.tcl flow/closure.mk $(SLICE_SDC)

final-slice: trim-slice
	$(RUN_STAGE) $(SLICE_DIR)/6_final.gds \
	  "$(SLICE_ORFS) RESULTS_DIR=$(abspath $(SLICE_DIR))/trim do-finish do-gds && \
	   cd $(SLICE_DIR)/trim && cp $(FINAL_FILES) .." \
	  $(SLICE_DIR)/trim/5_route.odb.key flow/closure.mk

# The GDS gets back the wire ends that the DEF reader drops (scripts/gds_stubs.py).
# The patch is a stage of its own, so that it can change without a new route.
GDS_STUBS = $(PYTHON_EXE) scripts/gds_stubs.py
TECH_LEF = $(FLOW_HOME)/platforms/asap7/lef/asap7_tech_1x_201209.lef

gds-slice: final-slice
	$(RUN_STAGE) $(SLICE_DIR)/6_final.stubs \
	  "$(GDS_STUBS) $(SLICE_DIR)/6_final.def $(TECH_LEF) $(SLICE_DIR)/objects/klayout.lyt $(SLICE_DIR)/6_final.gds $(SLICE_DIR)/6_final.stubs" \
	  $(SLICE_DIR)/6_final.gds.key scripts/gds_stubs.py

# Views of the routed slice for the top, one corner a session, since a
# session with several corners writes the slow clock-to-output into all.
# They are written from a copy of the final SDC without the clock port's
# driving cell, which write_timing_model would count into every arc.
abstract-slice: gds-slice
	$(RUN_STAGE) $(SLICE_VIEWS)/plr_slice.lef \
	  "rm -rf $(SLICE_VIEWS)/work && mkdir -p $(SLICE_VIEWS)/work && \
	   cp $(SLICE_DIR)/6_final.odb $(SLICE_DIR)/6_final.spef $(SLICE_VIEWS)/work/ && \
	   grep -v '^set_driving_cell .*get_ports {clk}' $(SLICE_DIR)/6_final.sdc > $(SLICE_VIEWS)/work/6_final.sdc && \
	   for corner in ss tt ff; do \
	     $(SLICE_ORFS) RESULTS_DIR=$(abspath $(SLICE_VIEWS))/work ABSTRACT_SOURCE=6_final CORNERS=\$$corner do-generate_abstract && \
	     cp $(SLICE_VIEWS)/work/plr_slice_\$$corner.lib $(SLICE_VIEWS)/ || exit 1; \
	   done && cp $(SLICE_VIEWS)/work/plr_slice.lef $(SLICE_VIEWS)/" \
	  $(SLICE_DIR)/6_final.gds.key

# The slice's views released for the top (see SLICE_RELEASE above):
# slice-views writes them into macros/plr_slice, to be committed, and
# check-slice-views fails while the committed ones are not the views of the
# slice built from the committed RTL and flow
slice-views: abstract-slice
	scripts/slice_views.sh release $(SLICE_VIEWS) $(SLICE_RELEASE)

check-slice-views: abstract-slice
	scripts/slice_views.sh check $(SLICE_VIEWS) $(SLICE_RELEASE)

# Top

synth-top:
	$(TOP_ORFS) do-yosys-canonicalize
	$(TOP_ORFS) $(addprefix print-,$(SYNTH_SETTINGS)) > $(TOP_DIR)/synth.settings
	$(RUN_STAGE) $(TOP_DIR)/1_synth.v \
	  "rm -f $(TOP_DIR)/clock_period.txt && $(TOP_ORFS) do-yosys && \
	   cp $(TOP_DIR)/1_2_yosys.v $(TOP_DIR)/1_synth.v" \
	  $(TOP_DIR)/1_1_yosys_canonicalize.rtlil $(TOP_DIR)/synth.settings $(TOP_SDC)
	@scripts/cell_count $(TOP_DIR)

floorplan-top: synth-top
	$(RUN_STAGE) $(TOP_DIR)/1_synth.odb "$(TOP_PLACE_ORFS) do-1_synth" \
	  $(TOP_DIR)/1_synth.v.key $(SLICE_RELEASE_FILES)
	$(RUN_STAGE) $(TOP_DIR)/2_floorplan.odb "$(TOP_PLACE_ORFS) do-floorplan" \
	  $(TOP_DIR)/1_synth.odb.key $(TOP_FLOORPLAN_FILES)

place-top: floorplan-top
	$(RUN_STAGE) $(TOP_DIR)/3_place.odb "$(TOP_PLACE_ORFS) do-place" \
	  $(TOP_DIR)/2_floorplan.odb.key $(PLACE_FILES) flow/plr_top/scan_stitch.tcl

cts-top: place-top
	$(RUN_STAGE) $(TOP_DIR)/4_cts.odb "$(TOP_PLACE_ORFS) do-cts" \
	  $(TOP_DIR)/3_place.odb.key $(CLOSURE_FILES) flow/plr_top/cts_prepare.tcl flow/plr_top/clock_trunk.tcl \
	  flow/plr_top/clock_balance.tcl flow/plr_top/cts_finish.tcl $(TOP_SDC)

route-top: cts-top
	$(RUN_STAGE) $(TOP_DIR)/5_route.odb "$(TOP_PLACE_ORFS) do-route" \
	  $(TOP_DIR)/4_cts.odb.key flow/closure.mk


eco-top: route-top
	$(RUN_STAGE) $(TOP_DIR)/eco/5_route.odb \
	  "rm -rf $(TOP_DIR)/eco && mkdir -p $(TOP_DIR)/eco/logs $(TOP_DIR)/eco/reports && \
	   $(call eco_steps,$(TOP_PLACE_ORFS),$(TOP_DIR),$(TOP_SHIFT_SDC)) && \
	   if [ -f $(TOP_DIR)/eco/5_4_eco_placed.odb ]; then $(call eco_route,$(TOP_PLACE_ORFS),$(TOP_DIR)); fi" \
	  $(TOP_DIR)/5_route.odb.key flow/eco.tcl flow/closure.mk $(TOP_SDC) $(TOP_SHIFT_SDC)

# The top's GDS is the assembled block, with the routed slice merged in
trim-top: eco-top
	$(RUN_STAGE) $(TOP_DIR)/trim/5_route.odb "$(call trim_step,$(TOP_PLACE_ORFS),$(TOP_DIR))" \
	  $(TOP_DIR)/eco/5_route.odb.key flow/eco.tcl flow/closure.mk $(TOP_SDC)

# A second and a third ECO round at the top, each in a folder of its own.
# The second runs on the trimmed level. Every cell of the first round is
# routed by now, so it reads the first round's leaf clock buffers with
# their wires. Between its setup and hold sessions, flow/eco_balance.tcl
# balances the port registers' clock drivers on the routed parasitics and
# splits leaf clock nets whose register pins read too much slew. Its setup
# session adds no leaf buffers, and its slew repair keeps a margin of 20%
# (SLEW_MARGIN), since the sign-off extraction read 28 pins up to 62 ps
# over the limit that the first round had met in the flow's extraction. On
# the third closure pass's top this round brought port register skew
# within its limit and slew misses from 28 pins to 6, but hold at FF went
# from -14.0 to -26.3 ps, since its hold sessions saw the new clock
# buffers unrouted (run record Fourth closure pass, The second ECO round).
# The third round therefore repairs slew and hold alone, once the second
# round's buffers have their wires; on that trial its sessions read hold
# as the sign-off command had (-13.2 ps at SS, -6.8 ps in shift mode,
# -5.0 ps at FF) and repaired it. The top is finished from the third round.
TOP_ECO2_DIR = $(TOP_DIR)/eco2
TOP_ECO3_DIR = $(TOP_DIR)/eco3
PLR_ECO_PORT_SKEW = 30
PLR_ECO_CLOCK_SLEW = 60
eco_round_orfs = $(TOP_PLACE_ORFS) RESULTS_DIR=$(abspath $(1)) LOG_DIR=$(abspath $(1))/logs \
  REPORTS_DIR=$(abspath $(1))/reports SLEW_MARGIN=20 \
  PLR_ECO_PORT_SKEW=$(PLR_ECO_PORT_SKEW) PLR_ECO_CLOCK_SLEW=$(PLR_ECO_CLOCK_SLEW)
TOP_ECO2_ORFS = $(call eco_round_orfs,$(TOP_ECO2_DIR))
TOP_ECO3_ORFS = $(call eco_round_orfs,$(TOP_ECO3_DIR))
eco_hold_steps = $(call eco_step,$(1),$(2),hold,CORNERS=ss) && $(call eco_step,$(1),$(2),shift,PLR_SDC=$(abspath $(3))) && \
  $(call eco_step,$(1),$(2),last,CORNERS=ff)
eco2_steps = $(call eco_step,$(1),$(2),setup,PLR_ECO_CLOCK_REACH=1000000) && \
  $(1) PLR_ECO_DIR=$(abspath $(2))/eco CORNERS=ss RUN_SCRIPT=$(CURDIR)/flow/eco_balance.tcl \
    RUN_LOG_NAME_STEM=5_4_eco_balance run && \
  $(call eco_hold_steps,$(1),$(2),$(3))
# The first and third rounds also make hold delay cells on paths with less
# than PLR_ECO_DELAY_SETUP ps of setup slack faster, where every path
# through them keeps PLR_ECO_DELAY_HOLD ps of hold slack, the flow's margin
# after the tree (flow/eco.tcl, step delays). On the slice of the fourth
# closure pass, fill_valid reached its clock gate's enable through an
# HB4xp67 and missed setup by 9.0 ps at sign-off; that round had no such
# step (run record Fifth closure pass).
eco3_steps = $(call eco_step,$(1),$(2),setup,PLR_ECO_CLOCK_REACH=1000000) && \
  $(call eco_delays_step,$(1),$(2)) && $(call eco_hold_steps,$(1),$(2),$(3))
# A later round starts from the routed level of the one before ($(1) the
# round's folder, $(2) the routed level that it copies, $(3) its steps,
# $(4) its ORFS command)
eco_round = rm -rf $(1) && mkdir -p $(1)/eco/logs $(1)/eco/reports $(1)/logs $(1)/reports && \
  cp $(2)/5_route.odb $(2)/5_route.sdc $(1)/ && \
  $(call $(3),$(4),$(1),$(TOP_SHIFT_SDC)) && \
  if [ -f $(1)/eco/5_4_eco_placed.odb ]; then $(call eco_route,$(4),$(1)); fi

eco2-top: trim-top
	$(RUN_STAGE) $(TOP_ECO2_DIR)/eco/5_route.odb \
	  "$(call eco_round,$(TOP_ECO2_DIR),$(TOP_DIR)/trim,eco2_steps,$(TOP_ECO2_ORFS))" \
	  $(TOP_DIR)/trim/5_route.odb.key flow/eco.tcl flow/eco_balance.tcl flow/closure.mk $(TOP_SDC) $(TOP_SHIFT_SDC)

eco3-top: eco2-top
	$(RUN_STAGE) $(TOP_ECO3_DIR)/eco/5_route.odb \
	  "$(call eco_round,$(TOP_ECO3_DIR),$(TOP_ECO2_DIR)/eco,eco3_steps,$(TOP_ECO3_ORFS))" \
	  $(TOP_ECO2_DIR)/eco/5_route.odb.key flow/eco.tcl flow/closure.mk $(TOP_SDC) $(TOP_SHIFT_SDC)

final-top: eco3-top gds-slice
	$(RUN_STAGE) $(TOP_DIR)/6_final.gds \
	  "$(TOP_PLACE_ORFS) RESULTS_DIR=$(abspath $(TOP_ECO3_DIR))/eco PLR_SLICE_GDS=$(abspath $(SLICE_DIR))/6_final.gds do-finish do-gds && \
	   cd $(TOP_ECO3_DIR)/eco && cp $(FINAL_FILES) $(abspath $(TOP_DIR))" \
	  $(TOP_ECO3_DIR)/eco/5_route.odb.key flow/closure.mk $(SLICE_DIR)/6_final.gds.key

gds-top: final-top
	$(RUN_STAGE) $(TOP_DIR)/6_final.stubs \
	  "$(GDS_STUBS) $(TOP_DIR)/6_final.def $(TECH_LEF) $(TOP_DIR)/objects/klayout.lyt $(TOP_DIR)/6_final.gds $(TOP_DIR)/6_final.stubs" \
	  $(TOP_DIR)/6_final.gds.key scripts/gds_stubs.py

# Views of the routed top for the chip, written as the slice's are
TOP_VIEWS = $(TOP_DIR)/views

abstract-top: gds-top
	$(RUN_STAGE) $(TOP_VIEWS)/plr_top.lef \
	  "rm -rf $(TOP_VIEWS)/work && mkdir -p $(TOP_VIEWS)/work && \
	   cp $(TOP_DIR)/6_final.odb $(TOP_DIR)/6_final.spef $(TOP_VIEWS)/work/ && \
	   grep -v '^set_driving_cell .*get_ports {clk}' $(TOP_DIR)/6_final.sdc > $(TOP_VIEWS)/work/6_final.sdc && \
	   for corner in ss tt ff; do \
	     $(TOP_PLACE_ORFS) RESULTS_DIR=$(abspath $(TOP_VIEWS))/work ABSTRACT_SOURCE=6_final CORNERS=\$$corner do-generate_abstract && \
	     cp $(TOP_VIEWS)/work/plr_top_\$$corner.lib $(TOP_VIEWS)/ || exit 1; \
	   done && cp $(TOP_VIEWS)/work/plr_top.lef $(TOP_VIEWS)/" \
	  $(TOP_DIR)/6_final.gds.key

# Hand-off views of both levels: GDS, LEF, Liberty, netlist, SPEF and SDC,
# with the sign-off record, each level's sign-off report and the bus plan.
# The top's GDS is the assembled block.
HANDOFF = $(BUILD)/handoff

handoff: abstract-slice abstract-top
	rm -rf $(HANDOFF) && mkdir -p $(HANDOFF)/plr_slice $(HANDOFF)/plr_top
	for level in plr_slice plr_top; do \
	  cp $(BUILD)/$$level/6_final.gds $(HANDOFF)/$$level/$$level.gds && \
	  cp $(BUILD)/$$level/views/$$level.lef $(BUILD)/$$level/views/$${level}_*.lib $(HANDOFF)/$$level/ && \
	  cp $(BUILD)/$$level/6_final.v $(HANDOFF)/$$level/$$level.v && \
	  cp $(BUILD)/$$level/6_final.spef $(HANDOFF)/$$level/$$level.spef && \
	  cp flow/sdc/$$level.func.sdc flow/sdc/$$level.shift.sdc $(HANDOFF)/$$level/ || exit 1; \
	done
	cp runs/signoff.csv doc/bus_plan_tables.rst $(HANDOFF)/
	for level in plr_slice plr_top; do \
	  if [ -f $(BUILD)/signoff/$$level/report.json ]; then \
	    cp $(BUILD)/signoff/$$level/report.json $(HANDOFF)/$$level/$$level.signoff.json; \
	  else echo "handoff: $$level has no sign-off report yet (make signoff writes it)"; fi; \
	done
	ls -l $(HANDOFF) $(HANDOFF)/*

# Every level rebuilt to GDS, with the sign-off command at each level and
# the project's own checks (scripts/signoff_all, which builds the levels
# itself, so that the slice's sign-off runs beside the top's build);
# outside CI, and hours long. The hand-off is written again afterwards, so
# that it holds the sign-off reports and the record that the runs just
# wrote; the status is the sign-off's.
signoff:
	status=0; scripts/signoff_all || status=$$?; \
	  $(MAKE) --no-print-directory handoff && exit $$status

# Supply feed points of the top's bumps for the static drop analysis,
# a generated file that is committed
bumps: floorplan-top
	BUMP_ODB=$(TOP_DIR)/2_floorplan.odb BUMP_TOML=signoff/plr_top.bumps.toml \
	  openroad -no_init -exit scripts/bump_sources.tcl

# Floorplan and scan targets of the placed slice
check-floorplan: place-slice
	CHECK_ODB=$(SLICE_DIR)/3_place.odb CHECK_LIMITS=signoff/plr_slice.limits.toml \
	CHECK_CONFIG="flow/common.mk flow/plr_slice/config.mk" \
	openroad -no_init -exit -threads 4 scripts/check_floorplan.tcl

# Constraints and taps of each level before routing
early-slice: place-slice
	signoff run signoff/plr_slice.toml --early $(SLICE_DIR)/3_place.odb

early-top: synth-top
	signoff run signoff/plr_top.toml --early $(TOP_DIR)/1_synth.v

# Layout pictures for the README, generated by these three scripts: the
# placed levels as boxes, the routed top as boxes, and the routed slice and
# the assembled block from their GDS
pictures:
	mkdir -p $(BUILD)/picture doc/images
	for stage in 3_place 6_final; do \
	  for level in plr_slice plr_top; do \
	    name=$$level.$$( [ $$stage = 3_place ] && echo placed || echo routed_boxes ); \
	    PICTURE_ODB=$(BUILD)/$$level/$$stage.odb PICTURE_BOXES=$(BUILD)/picture/$$name.boxes \
	      openroad -no_init -exit scripts/write_boxes.tcl > $(BUILD)/picture/$$name.log 2>&1 || exit 1; \
	  done; \
	done
	for level in plr_slice plr_top; do \
	  $(PYTHON_EXE) scripts/layout_picture.py $(BUILD)/picture/$$level.placed.boxes doc/images/$$level.placed.png 900 || exit 1; \
	done
	$(PYTHON_EXE) scripts/layout_picture.py $(BUILD)/picture/plr_top.routed_boxes.boxes doc/images/plr_top.routed.png 900
	$(PYTHON_EXE) scripts/layout_picture.py $(BUILD)/picture/plr_slice.routed_boxes.boxes doc/images/plr_slice.routed.png 900
	$(PYTHON_EXE) scripts/gds_picture.py $(TOP_DIR)/6_final.gds doc/images/plr_block.routed.png 1200

# Murphi models of the vertex cache, outside CI
model:
	$(MAKE) -C model/murphi model

# Own sign-off scripts and the scan shift simulation
include scripts/checks.mk
include tests/scan/scan.mk

# What CI runs on every landing
ci:
	scripts/ci.sh


clean:
	rm -rf $(SLICE_DIR) $(TOP_DIR)
