# Own sign-off scripts

CHECKS_DIR = $(BUILD)/checks
CHECKS_PYTHON ?= $(PYTHON_EXE)

# Final databases, netlists and parasitics. The sign-off command's own
# extraction under CHECK_*_SIGNOFF is used instead of the flow's when it was
# made from the same database.
CHECK_SLICE_ODB ?= $(SLICE_DIR)/6_final.odb
CHECK_SLICE_NETLIST ?= $(SLICE_DIR)/6_final.v
CHECK_SLICE_SPEF ?= $(SLICE_DIR)/6_final.spef
CHECK_SLICE_SIGNOFF ?= $(BUILD)/signoff/plr_slice
CHECK_TOP_ODB ?= $(TOP_DIR)/6_final.odb
CHECK_TOP_NETLIST ?= $(TOP_DIR)/6_final.v
CHECK_TOP_SPEF ?= $(TOP_DIR)/6_final.spef
CHECK_TOP_SIGNOFF ?= $(BUILD)/signoff/plr_top

# CHECKS_DEV=1 runs on the placed development copies, with netlists written
# from them and placement estimates for parasitics. Nothing it gives counts,
# and without it a missing SPEF fails.
ifeq ($(CHECKS_DEV),1)
CHECKS_DEV_INPUTS = $(BUILD)/dev_inputs
CHECKS_DEV_DIR = $(CHECKS_DIR)/dev
CHECK_SLICE_ODB = $(CHECKS_DEV_INPUTS)/slice/3_place.odb
CHECK_SLICE_NETLIST = $(CHECKS_DEV_DIR)/plr_slice.v
CHECK_SLICE_SPEF = $(CHECKS_DEV_DIR)/plr_slice.spef
CHECK_TOP_ODB = $(CHECKS_DEV_INPUTS)/top/3_place.odb
CHECK_TOP_NETLIST = $(CHECKS_DEV_DIR)/plr_top.v
CHECK_TOP_SPEF = $(CHECKS_DEV_DIR)/plr_top.spef
CHECKS_NEEDS = $(CHECK_SLICE_SPEF) $(CHECK_TOP_SPEF)

$(CHECKS_DEV_DIR)/plr_slice.spef: $(CHECKS_DEV_INPUTS)/slice/3_place.odb scripts/dev_inputs.tcl
	@mkdir -p $(@D)
	FLOW_HOME=$(FLOW_HOME) CHECK_LIBERTY=$(CHECKS_DIR)/liberty DEV_ODB=$< DEV_SDC=$(CHECKS_DEV_INPUTS)/slice/3_place.sdc \
	  DEV_NETLIST=$(CHECKS_DEV_DIR)/plr_slice.v DEV_SPEF=$@ \
	  openroad -no_init -no_splash -exit -threads 1 scripts/dev_inputs.tcl > $(CHECKS_DEV_DIR)/plr_slice.log 2>&1

$(CHECKS_DEV_DIR)/plr_top.spef: $(CHECKS_DEV_INPUTS)/top/3_place.odb scripts/dev_inputs.tcl
	@mkdir -p $(@D)
	FLOW_HOME=$(FLOW_HOME) CHECK_LIBERTY=$(CHECKS_DIR)/liberty DEV_ODB=$< DEV_SDC=$(CHECKS_DEV_INPUTS)/top/3_place.sdc \
	  DEV_NETLIST=$(CHECKS_DEV_DIR)/plr_top.v DEV_SPEF=$@ \
	  openroad -no_init -no_splash -exit -threads 1 scripts/dev_inputs.tcl > $(CHECKS_DEV_DIR)/plr_top.log 2>&1

$(CHECK_SLICE_NETLIST): $(CHECK_SLICE_SPEF)
$(CHECK_TOP_NETLIST): $(CHECK_TOP_SPEF)
endif

CHECKS_ENV = env FLOW_HOME=$(FLOW_HOME) CHECKS_DEV=$(CHECKS_DEV) CHECK_LIBERTY=$(CHECKS_DIR)/liberty \
  CHECK_SLICE_ODB=$(CHECK_SLICE_ODB) CHECK_SLICE_NETLIST=$(CHECK_SLICE_NETLIST) \
  CHECK_SLICE_SPEF=$(CHECK_SLICE_SPEF) CHECK_SLICE_SIGNOFF=$(CHECK_SLICE_SIGNOFF) \
  CHECK_TOP_ODB=$(CHECK_TOP_ODB) CHECK_TOP_NETLIST=$(CHECK_TOP_NETLIST) \
  CHECK_TOP_SPEF=$(CHECK_TOP_SPEF) CHECK_TOP_SIGNOFF=$(CHECK_TOP_SIGNOFF)

.PHONY: checks flat-timing port-budgets clock-report slvt-share ir-sum utilization checks-selftest checks-force \
  cell-classes bus-plan model-compare reset-fanout reset-fanout-netlist

checks: flat-timing port-budgets clock-report slvt-share ir-sum utilization reset-fanout-netlist

# Sessions always run again, since their inputs lie outside make's view.
# Each session is one single-threaded process, so make -j3 runs three.
checks-force:

# Flat timing, one sta session for each mode and corner
CHECKS_FLAT = $(CHECKS_DIR)/flat

$(CHECKS_FLAT)/%/figures.tsv: scripts/flat_timing.tcl scripts/check_common.tcl $(CHECKS_NEEDS) checks-force
	@mkdir -p $(@D)
	$(CHECKS_ENV) CHECK_MODE=$(word 1,$(subst _, ,$*)) CHECK_CORNER=$(word 2,$(subst _, ,$*)) CHECK_OUT=$(@D) \
	  CHECK_TOP_SDC=flow/sdc/plr_top.$(word 1,$(subst _, ,$*)).sdc \
	  sta -no_splash -exit -threads 1 scripts/flat_timing.tcl > $(@D)/session.log 2>&1 || \
	  { rm -f $@; tail -n 5 $(@D)/session.log; echo "FAIL flat timing: the $* session stopped, see $(@D)/session.log"; exit 1; }

flat-timing: $(foreach session,func_SS func_FF shift_SS shift_FF,$(CHECKS_FLAT)/$(session)/figures.tsv)
	set -o pipefail; $(CHECKS_PYTHON) scripts/flat_summary.py $(CHECKS_FLAT) $(CHECK_SLICE_SIGNOFF)/report.json \
	  | tee $(CHECKS_FLAT)/summary.txt

# Port budgets of the slice in its four places, from the functional sessions
port-budgets: $(CHECKS_FLAT)/func_SS/figures.tsv $(CHECKS_FLAT)/func_FF/figures.tsv
	set -o pipefail; $(CHECKS_PYTHON) scripts/port_budgets.py $(CHECKS_FLAT) flow/sdc/plr_slice.func.sdc \
	  | tee $(CHECKS_DIR)/port_budgets.txt

# Clock trees of the slice alone and of the flat block
CHECKS_CLOCK = $(CHECKS_DIR)/clock

$(CHECKS_CLOCK)/slice_%.tsv: scripts/clock_report.tcl scripts/check_common.tcl $(CHECKS_NEEDS) checks-force
	@mkdir -p $(@D)
	$(CHECKS_ENV) CHECK_SCOPE=slice CHECK_CORNER=$* CHECK_OUT=$@ CHECK_SDC=flow/sdc/plr_slice.func.sdc \
	  sta -no_splash -exit -threads 1 scripts/clock_report.tcl > $(@D)/slice_$*.log 2>&1 || \
	  { rm -f $@; tail -n 5 $(@D)/slice_$*.log; echo "FAIL clock report: the slice $* session stopped"; exit 1; }

$(CHECKS_CLOCK)/flat_%.tsv: scripts/clock_report.tcl scripts/check_common.tcl $(CHECKS_NEEDS) checks-force
	@mkdir -p $(@D)
	$(CHECKS_ENV) CHECK_SCOPE=flat CHECK_CORNER=$* CHECK_OUT=$@ CHECK_SDC=flow/sdc/plr_top.func.sdc \
	  sta -no_splash -exit -threads 1 scripts/clock_report.tcl > $(@D)/flat_$*.log 2>&1 || \
	  { rm -f $@; tail -n 5 $(@D)/flat_$*.log; echo "FAIL clock report: the flat $* session stopped"; exit 1; }

clock-report: $(foreach session,slice_SS slice_FF flat_SS flat_FF,$(CHECKS_CLOCK)/$(session).tsv)
	set -o pipefail; $(CHECKS_PYTHON) scripts/clock_summary.py $(CHECKS_CLOCK) | tee $(CHECKS_CLOCK)/summary.txt

# Threshold voltages in the final netlists
slvt-share: $(CHECKS_NEEDS)
	@mkdir -p $(CHECKS_DIR)
	set -o pipefail; $(CHECKS_PYTHON) scripts/slvt_share.py $(CHECK_SLICE_NETLIST) $(CHECK_TOP_NETLIST) \
	  | tee $(CHECKS_DIR)/slvt_share.txt

# Static IR drop of both levels' sign-off runs, added per rail
ir-sum:
	@mkdir -p $(CHECKS_DIR)
	set -o pipefail; $(CHECKS_PYTHON) scripts/ir_sum.py $(CHECK_SLICE_SIGNOFF)/report.json $(CHECK_TOP_SIGNOFF)/report.json \
	  | tee $(CHECKS_DIR)/ir_sum.txt

# Utilization of the final slice
utilization:
	@mkdir -p $(CHECKS_DIR)
	set -o pipefail; CHECK_ODB=$(CHECK_SLICE_ODB) openroad -no_init -no_splash -exit scripts/utilization.tcl \
	  | tee $(CHECKS_DIR)/utilization.txt

# Instances and standard-cell area by class at every stage database of each
# level. Each database is read in a session of its own.
CELL_CLASS_LEVELS ?= $(SLICE_DIR) $(TOP_DIR)

cell-classes:
	@mkdir -p $(CHECKS_DIR)/cell_classes
	@status=0; for level in $(CELL_CLASS_LEVELS); do \
	  openroad -python -exit -no_splash scripts/cell_classes.py $$level $(CHECKS_DIR)/cell_classes/$$(basename $$level).rst \
	    || status=1; \
	done; exit $$status

# Stations, hops, repeaters and routed wire of the fill, index and
# feedthrough buses, with each stage's slack from the flat timing sessions
# already run (BUS_PLAN_FLAT=none leaves the slack out)
BUS_PLAN_DIR = $(CHECKS_DIR)/bus_plan
BUS_PLAN_FLAT ?= $(CHECKS_FLAT)

$(BUS_PLAN_DIR)/%.tsv: scripts/bus_plan.tcl checks-force
	@mkdir -p $(@D)
	CHECK_LEVEL=$* CHECK_ODB=$(if $(filter top,$*),$(CHECK_TOP_ODB),$(CHECK_SLICE_ODB)) CHECK_OUT=$@ \
	  openroad -no_init -no_splash -exit -threads 1 scripts/bus_plan.tcl > $(@D)/$*.log 2>&1 || \
	  { rm -f $@; tail -n 5 $(@D)/$*.log; echo "FAIL bus plan: the $* session stopped, see $(@D)/$*.log"; exit 1; }

bus-plan: $(BUS_PLAN_DIR)/top.tsv $(BUS_PLAN_DIR)/slice.tsv
	set -o pipefail; $(CHECKS_PYTHON) scripts/bus_plan.py $^ $(BUS_PLAN_FLAT) | tee $(BUS_PLAN_DIR)/bus_plan.rst

# Pin times of u_slice1 on the slice's timing model against the flat
# netlists, one sta session for each side and corner
CHECKS_MODEL = $(CHECKS_DIR)/model
CHECK_SLICE_VIEWS ?= $(SLICE_DIR)/views

$(CHECKS_MODEL)/%.tsv: scripts/model_compare.tcl scripts/check_common.tcl $(CHECKS_NEEDS) checks-force
	@mkdir -p $(@D)
	$(CHECKS_ENV) CHECK_SCOPE=$(word 1,$(subst _, ,$*)) CHECK_CORNER=$(word 2,$(subst _, ,$*)) CHECK_OUT=$@ \
	  CHECK_INSTANCE=u_slice1 CHECK_SLICE_VIEWS=$(CHECK_SLICE_VIEWS) CHECK_TOP_SDC=flow/sdc/plr_top.func.sdc \
	  sta -no_splash -exit -threads 1 scripts/model_compare.tcl > $(@D)/$*.log 2>&1 || \
	  { rm -f $@; tail -n 5 $(@D)/$*.log; echo "FAIL model compare: the $* session stopped, see $(@D)/$*.log"; exit 1; }

model-compare: $(foreach session,model_SS model_FF flat_SS flat_FF,$(CHECKS_MODEL)/$(session).tsv)
	set -o pipefail; $(CHECKS_PYTHON) scripts/model_compare.py $(CHECKS_MODEL) | tee $(CHECKS_MODEL)/model_compare.rst

# Outputs of the top's reset synchronizers, which may reach their distribution
# registers and output ports only. It reads the RTL, so it needs no flow run.
reset-fanout:
	@mkdir -p $(CHECKS_DIR)/reset_fanout
	set -o pipefail; $(CHECKS_PYTHON) scripts/reset_fanout.py designs/plr_top.json $(CHECKS_DIR)/reset_fanout \
	  | tee $(CHECKS_DIR)/reset_fanout/summary.txt

# The same rule on a gate netlist of the top, the final one unless named
RESET_FANOUT_NETLIST ?= $(CHECK_TOP_NETLIST)
reset-fanout-netlist:
	@mkdir -p $(CHECKS_DIR)/reset_fanout_netlist
	set -o pipefail; FLOW_HOME=$(FLOW_HOME) $(CHECKS_PYTHON) scripts/reset_fanout.py designs/plr_top.json \
	  $(CHECKS_DIR)/reset_fanout_netlist --netlist $(RESET_FANOUT_NETLIST) | tee $(CHECKS_DIR)/reset_fanout_netlist/summary.txt

# Every check is run on a bad input under tests/cases/checks and must fail
# there, with the reason given
CHECKS_CASES = tests/cases/checks
CHECKS_SELFTEST = $(CHECKS_DIR)/selftest
CHECKS_SMALL = FLOW_HOME=$(FLOW_HOME) CHECK_LIBERTY=$(CHECKS_SELFTEST)/liberty CHECKS_DEV=0 \
  CHECK_SLICE_ODB=none CHECK_SLICE_SIGNOFF=none CHECK_TOP_ODB=none CHECK_TOP_SIGNOFF=none \
  CHECK_SLICE_NETLIST=$(CHECKS_CASES)/small/plr_slice.v CHECK_SLICE_SPEF=$(CHECKS_CASES)/small/plr_slice.spef \
  CHECK_TOP_NETLIST=$(CHECKS_CASES)/small/plr_top.v CHECK_TOP_SPEF=$(CHECKS_CASES)/small/plr_top.spef

# $(call checks_fails,name,command,expected text)
define checks_fails
	@if $(2) > $(CHECKS_SELFTEST)/$(1).log 2>&1; then \
	  echo "selftest $(1): passed a bad input"; exit 1; fi; \
	if ! grep -q '$(3)' $(CHECKS_SELFTEST)/$(1).log; then \
	  echo "selftest $(1): failed without '$(3)'"; tail -n 5 $(CHECKS_SELFTEST)/$(1).log; exit 1; fi; \
	echo "selftest $(1): fails as expected ($$(grep -m1 '$(3)' $(CHECKS_SELFTEST)/$(1).log))"
endef

checks-selftest:
	@rm -rf $(CHECKS_SELFTEST) && mkdir -p $(CHECKS_SELFTEST)
	$(call checks_fails,flat_timing_no_spef,env $(CHECKS_SMALL) CHECK_SLICE_SPEF=$(CHECKS_CASES)/small/absent.spef \
	  CHECK_MODE=func CHECK_CORNER=SS CHECK_OUT=$(CHECKS_SELFTEST)/flat CHECK_TOP_SDC=$(CHECKS_CASES)/small/clock.sdc \
	  sta -no_splash -exit scripts/flat_timing.tcl,absent.spef is missing)
	$(call checks_fails,flat_summary_hold,$(CHECKS_PYTHON) scripts/flat_summary.py $(CHECKS_CASES)/flat_hold,FAIL: hold WNS at func FF)
	$(call checks_fails,port_budgets_over,$(CHECKS_PYTHON) scripts/port_budgets.py $(CHECKS_CASES)/ports_over \
	  flow/sdc/plr_slice.func.sdc,u_slice3 spine_inputs setup at SS: 1 port over)
	$(call checks_fails,port_budgets_exception,$(CHECKS_PYTHON) scripts/port_budgets.py $(CHECKS_CASES)/ports_over \
	  $(CHECKS_CASES)/sdc_exception/plr_slice.func.sdc,uses set_false_path)
	@for session in slice_SS slice_FF flat_SS flat_FF; do \
	  env $(CHECKS_SMALL) CHECK_SCOPE=$${session%_*} CHECK_CORNER=$${session#*_} CHECK_SDC=$(CHECKS_CASES)/small/clock.sdc \
	    CHECK_OUT=$(CHECKS_SELFTEST)/clock/$$session.tsv sta -no_splash -exit scripts/clock_report.tcl \
	    > $(CHECKS_SELFTEST)/clock_$$session.log 2>&1 || exit 1; \
	done
	$(call checks_fails,clock_late_memory,$(CHECKS_PYTHON) scripts/clock_summary.py $(CHECKS_SELFTEST)/clock,u_memory/clk is clocked)
	$(call checks_fails,slvt_over,$(CHECKS_PYTHON) scripts/slvt_share.py $(CHECKS_CASES)/small/plr_slice.v \
	  $(CHECKS_CASES)/small/plr_top.v,FAIL: block: SLVT is)
	$(call checks_fails,ir_over,$(CHECKS_PYTHON) scripts/ir_sum.py $(CHECKS_CASES)/ir_over/plr_slice/report.json \
	  $(CHECKS_CASES)/ir_over/plr_top/report.json,FAIL: VDD: the block)
	$(call checks_fails,ir_missing,$(CHECKS_PYTHON) scripts/ir_sum.py $(CHECKS_CASES)/ir_missing/plr_slice/report.json \
	  $(CHECKS_CASES)/ir_missing/plr_top/report.json,ir_drop_pct or ir_drop_mv is missing)
	@FLOW_HOME=$(FLOW_HOME) CHECK_ODB=$(CHECKS_SELFTEST)/over.odb openroad -no_init -no_splash -exit \
	  $(CHECKS_CASES)/utilization_over/to_odb.tcl \
	  > $(CHECKS_SELFTEST)/utilization_odb.log 2>&1
	$(call checks_fails,utilization_over,env CHECK_ODB=$(CHECKS_SELFTEST)/over.odb openroad -no_init -no_splash -exit \
	  scripts/utilization.tcl,of the core is used, over 52 %)
	@mkdir -p $(CHECKS_SELFTEST)/cell_classes/plr_slice $(CHECKS_SELFTEST)/cell_classes/empty
	@FLOW_HOME=$(FLOW_HOME) CHECK_ODB=$(CHECKS_SELFTEST)/cell_classes/plr_slice/1_synth.odb openroad -no_init -no_splash -exit \
	  $(CHECKS_CASES)/cell_classes/to_odb.tcl > $(CHECKS_SELFTEST)/cell_classes_odb.log 2>&1
	@echo "not a database" > $(CHECKS_SELFTEST)/cell_classes/plr_slice/2_floorplan.odb
	$(call checks_fails,cell_classes_unreadable,openroad -python -exit -no_splash scripts/cell_classes.py \
	  $(CHECKS_SELFTEST)/cell_classes/plr_slice $(CHECKS_SELFTEST)/cell_classes/plr_slice.rst,2_floorplan.odb could not be read)
	@grep -q '^other: mystery\* matches no class' $(CHECKS_SELFTEST)/cell_classes_unreadable.log || \
	  { echo "selftest cell_classes_other: the unmatched cell mystery_7 is not listed"; exit 1; }
	@echo "selftest cell_classes_other: the unmatched cell is listed by its prefix"
	$(call checks_fails,cell_classes_empty,openroad -python -exit -no_splash scripts/cell_classes.py \
	  $(CHECKS_SELFTEST)/cell_classes/empty $(CHECKS_SELFTEST)/cell_classes/empty.rst,holds no stage database)
	$(call checks_fails,bus_plan_no_stations,env CHECK_LEVEL=slice CHECK_ODB=$(CHECKS_SELFTEST)/cell_classes/plr_slice/1_synth.odb \
	  CHECK_OUT=$(CHECKS_SELFTEST)/bus_plan_slice.tsv openroad -no_init -no_splash -exit scripts/bus_plan.tcl,no cell or port of fill pins)
	$(call checks_fails,bus_plan_truncated,$(CHECKS_PYTHON) scripts/bus_plan.py $(CHECKS_CASES)/bus_plan/truncated.tsv \
	  $(CHECKS_CASES)/bus_plan/truncated.tsv none,does not end with its end line)
	$(call checks_fails,model_compare_no_tree,env $(CHECKS_SMALL) CHECK_SCOPE=model CHECK_CORNER=SS CHECK_INSTANCE=u_slice1 \
	  CHECK_SLICE_VIEWS=$(CHECKS_CASES)/model_compare CHECK_TOP_SDC=$(CHECKS_CASES)/small/clock.sdc \
	  CHECK_OUT=$(CHECKS_SELFTEST)/model/model_SS.tsv sta -no_splash -exit scripts/model_compare.tcl,has 0 rising min_clock_tree_path arcs)
	$(call checks_fails,model_compare_no_model,env $(CHECKS_SMALL) CHECK_SCOPE=model CHECK_CORNER=FF CHECK_INSTANCE=u_slice1 \
	  CHECK_SLICE_VIEWS=$(CHECKS_CASES)/model_compare CHECK_TOP_SDC=$(CHECKS_CASES)/small/clock.sdc \
	  CHECK_OUT=$(CHECKS_SELFTEST)/model/model_FF.tsv sta -no_splash -exit scripts/model_compare.tcl,plr_slice_ff.lib is missing)
	$(call checks_fails,model_compare_stopped,$(CHECKS_PYTHON) scripts/model_compare.py \
	  $(CHECKS_CASES)/model_compare/sessions,flat_FF.tsv does not end with its end line)
	@mkdir -p $(CHECKS_SELFTEST)/reset_fanout/no_register $(CHECKS_SELFTEST)/reset_fanout/broken
	@sed -f $(CHECKS_CASES)/reset_fanout/no_register.sed rtl/plr_top.sv > $(CHECKS_SELFTEST)/reset_fanout/no_register/plr_top.sv
	$(call checks_fails,reset_fanout_no_register,$(CHECKS_PYTHON) scripts/reset_fanout.py designs/plr_top.json \
	  $(CHECKS_SELFTEST)/reset_fanout/no_register --replace $(CHECKS_SELFTEST)/reset_fanout/no_register/plr_top.sv,u_axi_reset_sync reaches)
	$(call checks_fails,reset_fanout_no_sync,$(CHECKS_PYTHON) scripts/reset_fanout.py designs/plr_top.json \
	  $(CHECKS_SELFTEST)/reset_fanout/no_register --sync u_reset_sync u_clk_reset_sync,u_clk_reset_sync not found)
	@head -n 40 rtl/plr_axi_regs.sv > $(CHECKS_SELFTEST)/reset_fanout/broken/plr_axi_regs.sv
	$(call checks_fails,reset_fanout_unreadable,$(CHECKS_PYTHON) scripts/reset_fanout.py designs/plr_top.json \
	  $(CHECKS_SELFTEST)/reset_fanout/broken --replace $(CHECKS_SELFTEST)/reset_fanout/broken/plr_axi_regs.sv,yosys stopped)
	$(call checks_fails,reset_fanout_gates,env FLOW_HOME=$(FLOW_HOME) $(CHECKS_PYTHON) scripts/reset_fanout.py designs/plr_top.json \
	  $(CHECKS_SELFTEST)/reset_fanout/gates --netlist $(CHECKS_CASES)/reset_fanout/gates_unregistered.v --sync u_axi_reset_sync,u_axi_regs.start_q)
	@mkdir -p $(CHECKS_SELFTEST)/slice_views
	@scripts/slice_views.sh release $(CHECKS_CASES)/slice_views/views $(CHECKS_SELFTEST)/slice_views/release > /dev/null
	@scripts/slice_views.sh check $(CHECKS_CASES)/slice_views/views $(CHECKS_SELFTEST)/slice_views/release > /dev/null || \
	  { echo "selftest slice_views_same: the released copy of the same views failed"; exit 1; }
	@sed -i 's/capacitance : 0.5/capacitance : 0.6/' $(CHECKS_SELFTEST)/slice_views/release/plr_slice_ff.lib
	$(call checks_fails,slice_views_changed,scripts/slice_views.sh check $(CHECKS_CASES)/slice_views/views \
	  $(CHECKS_SELFTEST)/slice_views/release,FAIL plr_slice_ff.lib differs)
	@sed -i 1d $(CHECKS_SELFTEST)/slice_views/release/plr_slice.lef
	$(call checks_fails,slice_views_unmarked,scripts/slice_views.sh check $(CHECKS_CASES)/slice_views/views \
	  $(CHECKS_SELFTEST)/slice_views/release,does not begin with the release line)
	@echo "PASS checks selftest: every check failed on its bad input"
