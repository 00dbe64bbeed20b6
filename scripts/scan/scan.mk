SHIFT_MK := $(abspath $(lastword $(MAKEFILE_LIST)))
SHIFT_SCRIPTS := $(dir $(SHIFT_MK))
SHIFT_ROOT := $(abspath $(SHIFT_SCRIPTS)/../..)

# the database to shift through, for example
# make scan-shift SHIFT_DB=build/flow/place/band_detector.odb
SHIFT_DB ?= $(SHIFT_ROOT)/build/flow/final/band_detector.odb
SHIFT_DIR ?= $(SHIFT_ROOT)/build/scan_sim
SHIFT_TIMEOUT ?= 3600
SHIFT_SRAMS := $(SHIFT_ROOT)/tb/models/fakeram_256x64.sv $(SHIFT_ROOT)/tb/models/fakeram_256x128.sv
SHIFT_OPENROAD := openroad -exit -no_init -no_splash -threads 1

.PHONY: scan-shift scan-shift-fails scan-fault-swap scan-fault-bypass

# $(1) folder, $(2) fault, empty for the database as it is
define scan_run
	rm -rf $(1)
	mkdir -p $(1)
	SHIFT_DB=$(abspath $(SHIFT_DB)) SHIFT_OUTPUT=$(1) SHIFT_FAULT=$(2) timeout $(SHIFT_TIMEOUT) \
	  $(SHIFT_OPENROAD) $(SHIFT_SCRIPTS)chains.tcl > $(1)/chains.log 2>&1 \
	  || { grep -h '^SCAN SHIFT FAIL' $(1)/chains.log || tail -n 20 $(1)/chains.log; exit 1; }
	tclsh $(SHIFT_SCRIPTS)cells.tcl $(1)/cells.v $(1)/netlist.v
	iverilog -g2012 -o $(1)/shift.vvp -s scan_shift_tb $(1)/cells.v $(SHIFT_SRAMS) $(1)/netlist.v \
	  $(SHIFT_SCRIPTS)scan_shift_tb.sv > $(1)/build.log 2>&1 || { tail -n 20 $(1)/build.log; exit 1; }
	timeout $(SHIFT_TIMEOUT) vvp -n $(1)/shift.vvp +chains=$(1)/chains.txt +report=$(1)/shift.rpt \
	  > $(1)/shift.log 2>&1; echo "exit $$?" >> $(1)/shift.log
endef

scan-shift:
	$(call scan_run,$(SHIFT_DIR)/shift,)
	cat $(SHIFT_DIR)/shift/chains.rpt $(SHIFT_DIR)/shift/shift.rpt > $(SHIFT_DIR)/scan_shift.rpt 2>/dev/null || true
	grep -E '^(FAIL|SCAN SHIFT)' $(SHIFT_DIR)/shift/shift.log || tail -n 20 $(SHIFT_DIR)/shift/shift.log
	grep -q '^SCAN SHIFT PASS' $(SHIFT_DIR)/shift/shift.log && grep -qx 'exit 0' $(SHIFT_DIR)/shift/shift.log \
	  && ! grep -q '^SCAN SHIFT FAIL' $(SHIFT_DIR)/shift/shift.log

# two scan inputs swapped between chains 0 and 1, and one flop of chain 15
# bypassed, each against the chains traced before the change
scan-shift-fails: scan-fault-swap scan-fault-bypass
	@echo "scan-shift-fails: the swapped and the bypassed chains were each rejected"

scan-fault-swap:
	$(call scan_run,$(SHIFT_DIR)/fails/swap,swap)
	grep -E '^(FAIL|SCAN SHIFT)' $(SHIFT_DIR)/fails/swap/shift.log
	grep -q '^SCAN SHIFT FAIL: 2 of 16 chains differ' $(SHIFT_DIR)/fails/swap/shift.log
	grep -q '^FAIL chain 0:' $(SHIFT_DIR)/fails/swap/shift.log
	grep -q '^FAIL chain 1:' $(SHIFT_DIR)/fails/swap/shift.log

scan-fault-bypass:
	$(call scan_run,$(SHIFT_DIR)/fails/bypass,bypass)
	grep -E '^(FAIL|SCAN SHIFT)' $(SHIFT_DIR)/fails/bypass/shift.log
	grep -q '^SCAN SHIFT FAIL: 1 of 16 chains differ' $(SHIFT_DIR)/fails/bypass/shift.log
	grep -q '^FAIL chain 15:' $(SHIFT_DIR)/fails/bypass/shift.log
