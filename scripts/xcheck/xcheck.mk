XCHECK_MK := $(abspath $(lastword $(MAKEFILE_LIST)))
XCHECK_SCRIPTS := $(dir $(XCHECK_MK))
XCHECK_ROOT := $(abspath $(XCHECK_SCRIPTS)/../..)

# the netlist to check, for example
# make xcheck XCHECK_NETLIST=build/flow/final/band_detector.v
XCHECK_NETLIST ?= $(XCHECK_ROOT)/build/flow/synth/band_detector.v
XCHECK_DIR ?= $(XCHECK_ROOT)/build/xcheck
XCHECK_TIMEOUT ?= 3600
XCHECK_CELLS := $(XCHECK_ROOT)/scripts/scan/cells.tcl
XCHECK_SRAMS := $(XCHECK_ROOT)/tb/models/fakeram_256x64.sv $(XCHECK_ROOT)/tb/models/fakeram_256x128.sv
XCHECK_RTL = $(addprefix $(XCHECK_ROOT)/,$(shell python3 -c \
  'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(XCHECK_ROOT)/design.json))

.PHONY: xcheck xcheck-netlist xcheck-rtl xcheck-fails xcheck-fault-core xcheck-fault-ring

# $(1) folder, $(2) design files
define xcheck_run
	mkdir -p $(1)
	tclsh $(XCHECK_CELLS) $(1)/cells.v $(2)
	iverilog -g2012 -o $(1)/xcheck.vvp -s xcheck_tb $(1)/cells.v $(XCHECK_SRAMS) $(2) \
	  $(XCHECK_SCRIPTS)xcheck_tb.sv > $(1)/build.log 2>&1 || { tail -n 20 $(1)/build.log; exit 1; }
	timeout $(XCHECK_TIMEOUT) vvp -n $(1)/xcheck.vvp > $(1)/xcheck.log 2>&1; echo "exit $$?" >> $(1)/xcheck.log
	grep -E '^XCHECK' $(1)/xcheck.log || tail -n 20 $(1)/xcheck.log
endef

# both runs are made before either is judged
xcheck: xcheck-netlist xcheck-rtl
	{ echo "netlist $(abspath $(XCHECK_NETLIST))"; grep -h '^before reset\|^XCHECK' $(XCHECK_DIR)/netlist/xcheck.log; \
	  echo "rtl"; grep -h '^before reset\|^XCHECK' $(XCHECK_DIR)/rtl/xcheck.log; } > $(XCHECK_DIR)/xcheck.rpt || true
	cat $(XCHECK_DIR)/xcheck.rpt
	for run in netlist rtl; do \
	  grep -q '^XCHECK PASS' $(XCHECK_DIR)/$$run/xcheck.log && grep -qx 'exit 0' $(XCHECK_DIR)/$$run/xcheck.log \
	    || { echo "xcheck: the $$run run did not pass"; exit 1; }; \
	done

xcheck-netlist:
	rm -rf $(XCHECK_DIR)/netlist
	mkdir -p $(XCHECK_DIR)/netlist
	cp $(XCHECK_NETLIST) $(XCHECK_DIR)/netlist/netlist.v
	$(call xcheck_run,$(XCHECK_DIR)/netlist,$(XCHECK_DIR)/netlist/netlist.v)

xcheck-rtl:
	rm -rf $(XCHECK_DIR)/rtl
	$(call xcheck_run,$(XCHECK_DIR)/rtl,$(XCHECK_RTL))

# the netlist with the stages of one reset synchronizer held out of reset
# Without its reset the ring settles to a known ring_out_valid on its own once
# ring_in_valid is low, so that fault shows in the reset values that it reads
# back on ring_out_data.
xcheck-fails: xcheck-fault-core xcheck-fault-ring
	@echo "xcheck-fails: the netlists without a core reset and without a ring reset were each rejected"

xcheck-fault-core xcheck-fault-ring: xcheck-fault-%:
	rm -rf $(XCHECK_DIR)/fails/$*
	mkdir -p $(XCHECK_DIR)/fails/$*
	tclsh $(XCHECK_SCRIPTS)no_reset.tcl $(XCHECK_NETLIST) $(XCHECK_DIR)/fails/$*/netlist.v u_$*_reset
	$(call xcheck_run,$(XCHECK_DIR)/fails/$*,$(XCHECK_DIR)/fails/$*/netlist.v)
	grep -q '^XCHECK FAIL' $(XCHECK_DIR)/fails/$*/xcheck.log
	grep -q ': $(if $(filter core,$*),m_mv_tvalid,ring_out_data) is [01]*x' $(XCHECK_DIR)/fails/$*/xcheck.log
