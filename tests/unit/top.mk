# Unit benches of the top-level units: make -f tests/unit/top.mk [target]
#
# The plr_top benches need a plr_slice. SLICE names its sources, by default the slice RTL.

ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../..)
BUILD ?= $(ROOT)/build/top_rtl/unit
RTL ?= $(ROOT)/rtl
SLICE ?= $(filter-out $(addprefix $(RTL)/, $(TOP_FILES) $(PRIM_FILES)), $(wildcard $(RTL)/plr_*.sv))

TOP_FILES := plr_top.sv plr_axi_regs.sv plr_dispatch.sv plr_fab_arb.sv plr_fill_bus.sv plr_ireq_xbar.sv \
  plr_irsp_xbar.sv plr_icache_bank.sv plr_counters.sv plr_link_station.sv
PRIM_FILES := plr_clock_gate.sv plr_clk_div2.sv plr_reset_sync.sv plr_sram_256x64.sv plr_sram_64x28.sv
PRIMS := $(addprefix $(RTL)/, $(PRIM_FILES)) $(ROOT)/macros/fakeram_256x64.sv $(ROOT)/macros/fakeram7_64x28.sv \
  $(ROOT)/tb/cells/ICGx1_ASAP7_75t_L.sv
SLICE_PRIMS := $(ROOT)/macros/fakeregfile_128x64.sv $(ROOT)/macros/fakeregfile_64x64.sv

UNITS := plr_ireq_xbar plr_irsp_xbar plr_icache_bank plr_fill_bus plr_fab_arb plr_dispatch plr_axi_regs

plr_ireq_xbar_RTL := plr_ireq_xbar.sv
plr_irsp_xbar_RTL := plr_irsp_xbar.sv
plr_icache_bank_RTL := plr_ireq_xbar.sv plr_icache_bank.sv plr_irsp_xbar.sv
plr_fill_bus_RTL := plr_fill_bus.sv
plr_fab_arb_RTL := plr_fab_arb.sv plr_link_station.sv
plr_dispatch_RTL := plr_dispatch.sv
plr_axi_regs_RTL := plr_axi_regs.sv

VERILATOR := verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style -j 3

.PHONY: all top top_reset $(UNITS) clean

all: $(UNITS) top top_reset

# A run passes when it ends normally and its last BENCH line is BENCH PASS
define run_bench
	@$(BUILD)/$(1)/sim $(2) > $(BUILD)/$(1)/run$(3).log 2>&1; status=$$?; grep -v '^- ' $(BUILD)/$(1)/run$(3).log; \
	  test $$status -eq 0 && grep '^BENCH ' $(BUILD)/$(1)/run$(3).log | tail -1 | grep -qx 'BENCH PASS'
endef

$(UNITS):
	mkdir -p $(BUILD)/$@
	$(VERILATOR) --top-module $@_tb --Mdir $(BUILD)/$@ -o sim $(ROOT)/tests/unit/$@_tb.sv \
	  $(addprefix $(RTL)/, $($@_RTL)) $(PRIMS) > $(BUILD)/$@/build.log 2>&1 || { cat $(BUILD)/$@/build.log; exit 1; }
	$(call run_bench,$@,,)

top:
	mkdir -p $(BUILD)/plr_top
	$(VERILATOR) --top-module plr_top_tb --Mdir $(BUILD)/plr_top -o sim $(ROOT)/tests/unit/plr_top_tb.sv \
	  $(addprefix $(RTL)/, $(TOP_FILES)) $(PRIMS) $(SLICE) $(SLICE_PRIMS) > $(BUILD)/plr_top/build.log 2>&1 \
	  || { cat $(BUILD)/plr_top/build.log; exit 1; }
	$(call run_bench,plr_top,+phase=0,0)
	$(call run_bench,plr_top,+phase=1,1)

# Four-state run on Icarus
top_reset:
	mkdir -p $(BUILD)/plr_top_reset
	iverilog -g2012 -s plr_top_reset_tb -o $(BUILD)/plr_top_reset/sim.vvp $(ROOT)/tests/unit/plr_top_reset_tb.sv \
	  $(addprefix $(RTL)/, $(TOP_FILES)) $(PRIMS) $(SLICE) $(SLICE_PRIMS) > $(BUILD)/plr_top_reset/build.log 2>&1 \
	  || { cat $(BUILD)/plr_top_reset/build.log; exit 1; }
	@vvp -n $(BUILD)/plr_top_reset/sim.vvp > $(BUILD)/plr_top_reset/run.log 2>&1; status=$$?; \
	  cat $(BUILD)/plr_top_reset/run.log; test $$status -eq 0 && grep '^BENCH ' $(BUILD)/plr_top_reset/run.log | tail -1 | grep -qx 'BENCH PASS'

clean:
	rm -rf $(BUILD)
