ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
BUILD ?= $(ROOT)/build/tb
PROGRAM := $(BUILD)/obj/Vband_detector_tb

# RTL_DIR may point at a copy of rtl/, for a bench run on a changed design
RTL_DIR ?= $(ROOT)/rtl
RTL := $(patsubst rtl/%,$(RTL_DIR)/%,$(shell cd $(ROOT) && python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))'))
BENCH := $(addprefix $(ROOT)/,$(shell cd $(ROOT) && python3 -c 'import json; print(" ".join(json.load(open("design.json"))["bench"]["files"]))'))
MODELS := $(wildcard $(ROOT)/tb/models/*.sv)
RUNS := workload partial idle ring bands tracker override errors gaps core_reset ring_reset both_resets

# core period of the runs, the design's first clock unless given
PERIOD_NS ?= $(shell cd $(ROOT) && python3 -c 'import json; print(json.load(open("design.json"))["clocks"][0]["period_ns"])')

BUILD_JOBS ?= 3

# the same build as sign-off: X starts and assignments random, -O1
VERILATOR_FLAGS := --binary --timing --timescale 1ns/1ps --top-module band_detector_tb \
  -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT -Wno-TIMESCALEMOD -Wno-ZERODLY \
  --x-initial unique --x-assign unique -j $(BUILD_JOBS) --Mdir $(BUILD)/obj
MAKE_FLAGS := OPT_FAST=-O1 OPT_GLOBAL=-O1
RUN_ARGS ?=

.PHONY: bench bench-misses build bench-ranges-fails bench-period-fails bench-soak bench-soak-fails $(addprefix run-,$(RUNS))

# a run passes when its last line is BENCH PASS and it printed no error
bench: $(addprefix run-,$(RUNS))
	@cd $(BUILD) && failed=0; for run in $(RUNS); do \
	  last=$$(grep -v '^FIGURE \|^- \|^\s*$$' run.$$run.log | tail -n 1); \
	  cpu=$$(sed -n 's/^- Verilator: cpu \([0-9.]*\) s.*/\1/p' run.$$run.log); \
	  if [ "$$last" = "BENCH PASS" ] && ! grep -q 'BENCH FAIL\|%Error' run.$$run.log; then verdict=pass; else verdict=FAIL; failed=1; fi; \
	  echo "$$run $$verdict $${cpu:-none}"; \
	done | awk '{ print; total += $$3 } $$2 != "pass" { bad = 1 } END { printf "cpu %.1f s in all\n", total; exit bad }'; \
	status=$$?; $(if $(filter workload,$(RUNS)),grep -h '^FIGURE' run.workload.log;) exit $$status

build: $(PROGRAM)

$(PROGRAM): $(RTL) $(BENCH) $(MODELS) $(ROOT)/design.json
	mkdir -p $(BUILD)
	cd $(ROOT) && verilator $(VERILATOR_FLAGS) -MAKEFLAGS "$(MAKE_FLAGS)" $(MODELS) $(RTL) $(BENCH) > $(BUILD)/build.log 2>&1 \
	  || { tail -n 30 $(BUILD)/build.log; exit 1; }

$(addprefix run-,$(RUNS)): run-%: $(PROGRAM)
	-cd $(ROOT) && timeout 600 $(PROGRAM) +test=$* $(RUN_ARGS) +period_ns=$(PERIOD_NS) > $(BUILD)/run.$*.log 2>&1

# runs that fail on the design, each a miss listed in signoff/pending, and
# kept out of sign-off's runs until the design is fixed
MISSES := tracker_two_writes

bench-misses: $(PROGRAM)
	@cd $(ROOT) && failed=0; for run in $(MISSES); do \
	  timeout 600 $(PROGRAM) +test=$$run $(RUN_ARGS) +period_ns=$(PERIOD_NS) > $(BUILD)/run.$$run.log 2>&1; \
	  last=$$(grep -v '^FIGURE \|^- \|^\s*$$' $(BUILD)/run.$$run.log | tail -n 1); \
	  if [ "$$last" = "BENCH PASS" ] && ! grep -q 'BENCH FAIL\|%Error' $(BUILD)/run.$$run.log; then \
	    echo "$$run pass"; \
	  else \
	    echo "$$run FAIL: $$(grep -m1 -o 'Assertion failed.*' $(BUILD)/run.$$run.log)"; failed=1; \
	  fi; \
	done; exit $$failed

# The tracker run must fail on a copy of the RTL whose override loads its
# block-row ranges only in the update cycle, so that a field keeps the ranges
# of the table before. It fails at block row 4 of the field of frame 9.
BROKEN := $(BUILD)/broken

bench-ranges-fails:
	rm -rf $(BROKEN) && mkdir -p $(BROKEN) && cp -r $(ROOT)/rtl $(BROKEN)/rtl
	sed -i 's/settle <= {settle\[1:0\], table_update};/settle <= {settle[1:0], !table_update};/' $(BROKEN)/rtl/vector_override.sv
	grep -q '!table_update}' $(BROKEN)/rtl/vector_override.sv
	$(MAKE) -f $(ROOT)/tb/tb.mk build BUILD=$(BROKEN) RTL_DIR=$(BROKEN)/rtl
	-cd $(ROOT) && timeout 600 $(BROKEN)/obj/Vband_detector_tb +test=tracker +period_ns=$(PERIOD_NS) > $(BROKEN)/run.tracker.log 2>&1
	@if grep -q 'field of frame 9, block row 4' $(BROKEN)/run.tracker.log; then \
	  echo "tracker run fails on the broken copy, as it must"; \
	else \
	  echo "tracker run did not fail at block row 4 of frame 9 on the broken copy"; exit 1; \
	fi

# A period that is no whole number of ps can't be kept at the bench's 1 ps
# precision, and one outside the core clock's generators can't be made, so a
# run given either must fail at once instead of drifting.
bench-period-fails: $(PROGRAM)
	-cd $(ROOT) && timeout 60 $(PROGRAM) +test=idle +period_ns=0.9095 > $(BUILD)/run.period.log 2>&1
	-cd $(ROOT) && timeout 60 $(PROGRAM) +test=idle +period_ns=3 > $(BUILD)/run.period_range.log 2>&1
	@status=0; \
	if grep -q '^BENCH FAIL core period of 0.909500 ns is not a whole number of ps' $(BUILD)/run.period.log && ! grep -q '^BENCH PASS' $(BUILD)/run.period.log; then \
	  echo "a run given a period of 0.9095 ns fails, as it must"; \
	else \
	  echo "a run given a period of 0.9095 ns did not fail"; status=1; \
	fi; \
	if grep -q '^BENCH FAIL core period of 3.000000 ns is not a whole number of ps from 500 to 2001' $(BUILD)/run.period_range.log && ! grep -q '^BENCH PASS' $(BUILD)/run.period_range.log; then \
	  echo "a run given a period of 3 ns fails, as it must"; \
	else \
	  echo "a run given a period of 3 ns did not fail"; status=1; \
	fi; \
	exit $$status

# The twelve runs from seeds 1 to SOAK_SEEDS, SOAK_JOBS at a time
# (scripts/bench/soak.sh). The landing checks run seed 1 alone.
SOAK_SEEDS ?= 100
SOAK_JOBS ?= 8

bench-soak: $(PROGRAM)
	PERIOD_NS=$(PERIOD_NS) bash $(ROOT)/scripts/bench/soak.sh $(PROGRAM) $(BUILD)/soak 1 $(SOAK_SEEDS) $(SOAK_JOBS)

# The soak must fail (exit 1) on a copy of the RTL whose edge unit never
# passes a beat on (beat_valid stuck at 0).
SOAK_BROKEN := $(BUILD)/soak_broken

bench-soak-fails:
	rm -rf $(SOAK_BROKEN) && mkdir -p $(SOAK_BROKEN) && cp -r $(ROOT)/rtl $(SOAK_BROKEN)/rtl
	sed -i 's/assign beat_valid = stage6_valid \& stage6_flags.keep;/assign beat_valid = 1'"'"'b0;/' $(SOAK_BROKEN)/rtl/edge_unit.sv
	grep -q "assign beat_valid = 1'b0;" $(SOAK_BROKEN)/rtl/edge_unit.sv
	$(MAKE) -f $(ROOT)/tb/tb.mk build BUILD=$(SOAK_BROKEN) RTL_DIR=$(SOAK_BROKEN)/rtl
	@status=0; PERIOD_NS=$(PERIOD_NS) bash $(ROOT)/scripts/bench/soak.sh $(SOAK_BROKEN)/obj/Vband_detector_tb $(SOAK_BROKEN)/soak 1 2 $(SOAK_JOBS) || status=$$?; \
	if [ $$status -eq 1 ]; then \
	  echo "the soak fails on the broken copy, as it must"; \
	else \
	  echo "the soak did not fail on the broken copy (exit $$status)"; exit 1; \
	fi
