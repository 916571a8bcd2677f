# Latency bench on Verilator and four-state reset bench on Icarus, both on plr_top
#
# make -C tests/latency latency | fillwait | fourstate | selftest

ROOT := $(abspath ../..)
BUILD ?= $(ROOT)/build/latency
HERE := $(ROOT)/tests/latency

# Several seeds, since only some of them bring the bank draw to a fill that stays open while the four
# slices keep its bank busy in every cycle
SEEDS ?= $(shell seq 1 24)

# The fill-wait run is directed, so one seed covers it
FILL_WAIT_SEEDS ?= 1

RTL ?= $(wildcard $(ROOT)/rtl/plr_*.sv)
MACROS := $(wildcard $(ROOT)/macros/*.sv)
CELLS := $(ROOT)/tb/cells/ICGx1_ASAP7_75t_L.sv
AGENTS := $(ROOT)/model/plr_model_pkg.sv $(addprefix $(ROOT)/tb/, plr_log_pkg.sv plr_random_pkg.sv plr_axi_pkg.sv \
  plr_scene_pkg.sv plr_fabric_model.sv plr_axi_master.sv plr_rast_sink.sv plr_ft_agent.sv)

VERILATOR := verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -j 4

.PHONY: all latency latency-build fillwait fourstate selftest latency-selftest fourstate-selftest clean

all: latency fillwait fourstate

# Bench built in $(1) with the Verilator options $(2)
define latency_build
	mkdir -p $(1)
	$(VERILATOR) $(2) --top-module plr_latency_tb --Mdir $(1) -o sim $(AGENTS) $(HERE)/plr_latency_tb.sv \
	  $(RTL) $(MACROS) $(CELLS) > $(1)/build.log 2>&1 || { cat $(1)/build.log; exit 1; }
endef

# Run of the bench in $(1) with the plusargs $(2) into $(1)/$(3).log, which passes only when it ends
# normally with LATENCY PASS as its last LATENCY line
define latency_run
	$(1)/sim $(2) +verilator+quiet > $(1)/$(3).log 2>&1; code=$$?; grep -v '^NOTE\|^- ' $(1)/$(3).log; \
	  test $$code -eq 0 && grep '^LATENCY ' $(1)/$(3).log | tail -1 | grep -qx 'LATENCY PASS'
endef

latency-build:
	$(call latency_build,$(BUILD)/latency,)

latency: latency-build
	@failed=""; for seed in $(SEEDS); do echo "latency: seed $$seed"; \
	  { $(call latency_run,$(BUILD)/latency,+seed=$$seed,seed$$seed); } || failed="$$failed $$seed"; done; \
	  test -z "$$failed" || { echo "latency: failed with seed$$failed"; exit 1; }

fillwait: latency-build
	@failed=""; for seed in $(FILL_WAIT_SEEDS); do echo "fillwait: seed $$seed"; \
	  { $(call latency_run,$(BUILD)/latency,+seed=$$seed +fill_wait,fill_wait$$seed); } || failed="$$failed $$seed"; done; \
	  test -z "$$failed" || { echo "fillwait: failed with seed$$failed"; exit 1; }

fourstate:
	@$(HERE)/fourstate.sh $(BUILD)/fourstate "$(RTL)" "$(MACROS) $(CELLS)"

# Each check must fail on a bad input: the latency bench expecting fills in n+3 or run without the
# shared-row draw, the fill-wait run with both wait bounds at 50, one cycle below the wait that it
# reaches, and the four-state bench on a copy of the RTL whose write response flag lost its reset
selftest: latency-selftest fourstate-selftest

latency-selftest: latency-build
	$(call latency_build,$(BUILD)/latency_fill3,-GFILL_CYCLES=3)
	@if { $(call latency_run,$(BUILD)/latency_fill3,+seed=1,run); } > /dev/null; then \
	  echo "SELFTEST FAIL: the latency bench passed while expecting fills in n+3"; exit 1; fi
	@grep -m 3 '^ERROR' $(BUILD)/latency_fill3/run.log; grep '^LATENCY' $(BUILD)/latency_fill3/run.log
	@echo "SELFTEST PASS: the latency bench failed while expecting fills in n+3"
	@if { $(call latency_run,$(BUILD)/latency,+seed=1 +no_shared_row,no_shared_row); } > /dev/null; then \
	  echo "SELFTEST FAIL: the latency bench passed without the shared-row draw"; exit 1; fi
	@grep '^CASE.*_one_row.* 0$$\|^ERROR\|^LATENCY' $(BUILD)/latency/no_shared_row.log
	@echo "SELFTEST PASS: the latency bench failed without the shared-row draw"
	$(call latency_build,$(BUILD)/latency_wait50,-GLONE_WAIT_BOUND=50 -GFILL_WAIT_BOUND=50)
	@if { $(call latency_run,$(BUILD)/latency_wait50,+seed=1 +fill_wait,run); } > /dev/null; then \
	  echo "SELFTEST FAIL: the fill-wait run passed with its wait bounds at 50"; exit 1; fi
	@for text in 'with one request on the line, over 50$$' 'after its second beat, over 50$$'; do \
	  grep -q "^ERROR.*$$text" $(BUILD)/latency_wait50/run.log || \
	  { echo "SELFTEST FAIL: the fill-wait run failed, but not on the bound of its line '$$text'"; exit 1; }; done
	@grep -m 3 '^ERROR' $(BUILD)/latency_wait50/run.log; grep '^LATENCY' $(BUILD)/latency_wait50/run.log
	@echo "SELFTEST PASS: the fill-wait run failed with its wait bounds at 50"

fourstate-selftest:
	rm -rf $(BUILD)/lost_reset
	python3 $(HERE)/unroll_arrays.py $(BUILD)/lost_reset $(RTL) 2> /dev/null
	sed -i -f $(HERE)/lost_reset.sed $(BUILD)/lost_reset/plr_axi_regs.sv
	@! cmp -s $(ROOT)/rtl/plr_axi_regs.sv $(BUILD)/lost_reset/plr_axi_regs.sv || { echo "SELFTEST FAIL: no reset removed"; exit 1; }
	@if $(HERE)/fourstate.sh $(BUILD)/fourstate_lost_reset "$$(echo $(BUILD)/lost_reset/*.sv)" "$(MACROS) $(CELLS)" \
	  > $(BUILD)/lost_reset/run.log 2>&1; then \
	  cat $(BUILD)/lost_reset/run.log; echo "SELFTEST FAIL: the four-state bench passed with a lost reset"; exit 1; \
	elif ! grep -q '^ERROR.*axi_bvalid' $(BUILD)/lost_reset/run.log; then \
	  cat $(BUILD)/lost_reset/run.log; echo "SELFTEST FAIL: the four-state bench failed, but not on axi_bvalid"; exit 1; \
	fi
	@grep '^ERROR\|^FOURSTATE' $(BUILD)/lost_reset/run.log | head -8
	@echo "SELFTEST PASS: the four-state bench failed with a lost reset"

clean:
	rm -rf $(BUILD)
