# Murphi models of the post-transform vertex cache, checked with rumur

RUMUR      ?= rumur
CC         ?= cc
CFLAGS     ?= -O2 -mcx16
THREADS    ?= 4
TIME_LIMIT ?= 300

SRC   := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
BUILD ?= $(abspath $(SRC)/../../build/murphi)

.NOTPARALLEL:
.SECONDARY:
.SECONDEXPANSION:
.PHONY: all model faults clean

all: model faults

# Design runs. A run is a model with some constants set.

MODEL_RUNS := vc_protocol vc_protocol_drain vc_pipeline vc_pipeline_depth3

vc_protocol.from         := vc_protocol
vc_protocol_drain.from   := vc_protocol
vc_protocol_drain.set    := DEPTH=2 DRAIN=true
vc_pipeline.from         := vc_pipeline
vc_pipeline_depth3.from  := vc_pipeline
vc_pipeline_depth3.set   := DEPTH=3 LOOKUPS=2 OTHER_BANK_HOLDS=false DRAIN=false

model: $(MODEL_RUNS:%=check-%)

# Seeded faults. Each must be reported with its message, and each runs on one
# thread so that the trace is a shortest one.

FAULT_RUNS := \
  protocol_referenced_victim protocol_double_release protocol_early_read \
  protocol_read_blocked protocol_read_blocked_drain protocol_two_ways \
  pipeline_stale_row_stall pipeline_stale_row_hold pipeline_no_l3_forward \
  pipeline_no_pipe_reference pipeline_read_blocked

protocol_referenced_victim.from   := vc_protocol
protocol_referenced_victim.set    := DEPTH=2 DRAIN=true FAULT=1
protocol_referenced_victim.expect := allocation over an outstanding fill

protocol_double_release.from   := vc_protocol
protocol_double_release.set    := DEPTH=2 DRAIN=true FAULT=2
protocol_double_release.expect := release of an unreferenced slot

protocol_early_read.from   := vc_protocol
protocol_early_read.set    := DEPTH=2 DRAIN=true FAULT=3
protocol_early_read.expect := record read of an unfilled slot

protocol_read_blocked.from   := vc_protocol
protocol_read_blocked.set    := DEPTH=2 DRAIN=true FAULT=4
protocol_read_blocked.expect := deadlock

protocol_read_blocked_drain.from   := vc_protocol
protocol_read_blocked_drain.set    := DEPTH=2 DRAIN=true FAULT=4
protocol_read_blocked_drain.rumur  := --deadlock-detection off
protocol_read_blocked_drain.expect := liveness property "the queue can always drain" violated

protocol_two_ways.from   := vc_protocol
protocol_two_ways.set    := DEPTH=2 DRAIN=true WAYS=2
protocol_two_ways.expect := invariant "a queued triangle can always move on" failed

pipeline_stale_row_stall.from   := vc_pipeline
pipeline_stale_row_stall.set    := FAULT=1 OTHER_BANK_HOLDS=false
pipeline_stale_row_stall.expect := invariant "a referenced slot holds its own index" failed

pipeline_stale_row_hold.from   := vc_pipeline
pipeline_stale_row_hold.set    := FAULT=1
pipeline_stale_row_hold.expect := invariant "no two valid ways hold one index" failed

pipeline_no_l3_forward.from   := vc_pipeline
pipeline_no_l3_forward.set    := FAULT=2
pipeline_no_l3_forward.expect := invariant "no two valid ways hold one index" failed

pipeline_no_pipe_reference.from   := vc_pipeline
pipeline_no_pipe_reference.set    := FAULT=3
pipeline_no_pipe_reference.expect := allocation over an outstanding fill

pipeline_read_blocked.from   := vc_pipeline
pipeline_read_blocked.set    := FAULT=4
pipeline_read_blocked.expect := deadlock

faults: $(FAULT_RUNS:%=fault-%)

# Model with its constants set

$(BUILD):
	mkdir -p $@

$(BUILD)/%.m: $(SRC)/$$($$*.from).m $(SRC)/Makefile | $(BUILD)
	cp $< $@.tmp
	@for setting in $($*.set); do \
	  name=$${setting%%=*}; value=$${setting#*=}; \
	  sed -i "s/^\(  $$name *:\).*;/\1 $$value;/" $@.tmp; \
	  grep -q "^  $$name *: $$value;" $@.tmp \
	    || { echo "$*: no constant $$name in $<" >&2; exit 1; }; \
	done
	mv $@.tmp $@

# Verifier

$(BUILD)/%.c: $(BUILD)/%.m
	@command -v $(RUMUR) > /dev/null \
	  || { echo "$(RUMUR) not found, it is the Debian package rumur" >&2; exit 1; }
	$(RUMUR) --quiet $($*.rumur) \
	  --threads $(if $(filter $*,$(FAULT_RUNS)),1,$(THREADS)) --output $@ $<

$(BUILD)/%.bin: $(BUILD)/%.c
	$(CC) $(CFLAGS) -o $@ $< -lpthread

# Runs. A design run passes only on "No error found", a fault run only on
# its own message, and the time limit fails either.

check-%: $(BUILD)/%.bin
	@log=$(BUILD)/$*.log; status=0; \
	timeout $(TIME_LIMIT) $< > $$log 2>&1 || status=$$?; \
	if [ $$status -eq 124 ]; then \
	  echo "$*: FAILED, time limit of $(TIME_LIMIT) s reached" >&2; exit 1; \
	fi; \
	if [ $$status -ne 0 ] || ! grep -q "No error found" $$log; then \
	  grep -A2 "error trace for" $$log >&2; \
	  echo "$*: FAILED, see $$log" >&2; exit 1; \
	fi; \
	echo "$*: passed, $$(grep -o '[0-9]* states, [0-9]* rules fired in [0-9]*s' $$log)"

fault-%: $(BUILD)/%.bin
	@log=$(BUILD)/$*.log; status=0; \
	timeout $(TIME_LIMIT) $< > $$log 2>&1 || status=$$?; \
	if [ $$status -eq 124 ]; then \
	  echo "$*: FAILED, time limit of $(TIME_LIMIT) s reached" >&2; exit 1; \
	fi; \
	if [ $$status -eq 0 ] || ! grep -qF '$($*.expect)' $$log; then \
	  echo '$*: FAILED, the seeded fault was not reported as: $($*.expect)' >&2; \
	  echo "see $$log" >&2; exit 1; \
	fi; \
	echo "$*: found as expected after" \
	  "$$(grep -o '[0-9]* states, [0-9]* rules fired in [0-9]*s' $$log)," \
	  "trace of $$(grep -c '^Rule' $$log) steps"

clean:
	rm -f $(addprefix $(BUILD)/,$(foreach run,$(MODEL_RUNS) $(FAULT_RUNS),$(run).m $(run).c $(run).bin $(run).log))
