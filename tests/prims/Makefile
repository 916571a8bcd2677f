# Simulation of the memory models, clock divider and reset synchronizer

ROOT := $(abspath ../..)
BUILD := $(ROOT)/build/prims

MACROS := $(addprefix $(ROOT)/macros/, fakeram_256x64.sv fakeram7_64x28.sv fakeregfile_128x64.sv fakeregfile_64x64.sv)
RTL := $(addprefix $(ROOT)/rtl/, plr_sram_256x64.sv plr_sram_64x28.sv plr_rf_128x64.sv plr_rf_64x64.sv \
         plr_clock_gate.sv plr_clk_div2.sv plr_reset_sync.sv)
CELLS := $(ROOT)/tb/cells/ICGx1_ASAP7_75t_L.sv
BENCH := $(addprefix $(ROOT)/tests/prims/, prims_tb.sv sram_check.sv rf_check.sv div_check.sv reset_check.sv)
SOURCES := $(BENCH) $(RTL) $(MACROS) $(CELLS)

# MACROS, RTL and CELLS can be given on the command line to run the bench on other models

.PHONY: all verilator icarus clean

all: verilator icarus

# A run passes when it ends normally with PRIMS PASS and no PRIMS ERROR or FAIL
verilator:
	mkdir -p $(BUILD)
	verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -j 4 --top-module prims_tb \
	  --Mdir $(BUILD)/verilator -o prims_tb $(SOURCES) > $(BUILD)/verilator_build.log 2>&1 \
	  || { cat $(BUILD)/verilator_build.log; exit 1; }
	$(BUILD)/verilator/prims_tb +verilator+quiet > $(BUILD)/verilator.log 2>&1; status=$$?; cat $(BUILD)/verilator.log; \
	  test $$status -eq 0 && grep -qx 'PRIMS PASS' $(BUILD)/verilator.log && ! grep -q '^PRIMS \(ERROR\|FAIL\)' $(BUILD)/verilator.log

icarus:
	mkdir -p $(BUILD)
	iverilog -g2012 -s prims_tb -o $(BUILD)/prims_tb.vvp $(SOURCES)
	vvp -n $(BUILD)/prims_tb.vvp > $(BUILD)/icarus.log 2>&1; status=$$?; cat $(BUILD)/icarus.log; \
	  test $$status -eq 0 && grep -qx 'PRIMS PASS' $(BUILD)/icarus.log && ! grep -q '^PRIMS \(ERROR\|FAIL\)' $(BUILD)/icarus.log

clean:
	rm -rf $(BUILD)
