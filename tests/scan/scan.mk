# Scan shift simulation of both levels

SCAN_DIR = $(BUILD)/scan
SCAN_THREADS ?= 2
SCAN_SLICE_NETLIST ?= $(SLICE_DIR)/6_final.v
SCAN_TOP_NETLIST ?= $(TOP_DIR)/6_final.v
SCAN_SHIFT = $(PYTHON_EXE) tests/scan/scan_shift.py --threads $(SCAN_THREADS)

.PHONY: scan-shift scan-shift-slice scan-shift-top scan-shift-selftest scan-netlists-placed scan-shift-placed

scan-shift-slice:
	$(SCAN_SHIFT) --top plr_slice --work $(SCAN_DIR)/slice $(SCAN_SLICE_NETLIST)

scan-shift-top:
	$(SCAN_SHIFT) --top plr_top --block plr_slice=$(SCAN_SLICE_NETLIST) --work $(SCAN_DIR)/top $(SCAN_TOP_NETLIST)

# One level after the other, so that the run keeps to its threads, and the
# top is run even when the slice fails
scan-shift:
	@status=0; \
	$(MAKE) --no-print-directory scan-shift-slice || status=1; \
	$(MAKE) --no-print-directory scan-shift-top || status=1; \
	exit $$status

# Netlists of the placed levels, before the final ones exist
SCAN_SLICE_ODB ?= $(SLICE_DIR)/3_place.odb
SCAN_TOP_ODB ?= $(TOP_DIR)/3_place.odb

scan-netlists-placed:
	mkdir -p $(SCAN_DIR)
	SCAN_ODB=$(SCAN_SLICE_ODB) SCAN_NETLIST=$(SCAN_DIR)/plr_slice.place.v \
	  openroad -no_init -exit tests/scan/write_netlist.tcl > $(SCAN_DIR)/plr_slice.place.log 2>&1 \
	  || { cat $(SCAN_DIR)/plr_slice.place.log; exit 1; }
	SCAN_ODB=$(SCAN_TOP_ODB) SCAN_NETLIST=$(SCAN_DIR)/plr_top.place.v \
	  openroad -no_init -exit tests/scan/write_netlist.tcl > $(SCAN_DIR)/plr_top.place.log 2>&1 \
	  || { cat $(SCAN_DIR)/plr_top.place.log; exit 1; }

scan-shift-placed: scan-netlists-placed
	$(MAKE) --no-print-directory scan-shift SCAN_SLICE_NETLIST=$(SCAN_DIR)/plr_slice.place.v \
	  SCAN_TOP_NETLIST=$(SCAN_DIR)/plr_top.place.v

# The small netlists in tests/cases/scan must pass, and each edit of them must fail
scan-shift-selftest:
	PYTHON_EXE=$(PYTHON_EXE) SCAN_DIR=$(SCAN_DIR)/selftest SCAN_THREADS=$(SCAN_THREADS) tests/scan/selftest.sh
