ECO3_MK := $(abspath $(lastword $(MAKEFILE_LIST)))
ECO3_SCRIPTS := $(patsubst %/,%,$(dir $(ECO3_MK)))
ECO3_ROOT := $(abspath $(ECO3_SCRIPTS)/..)
SHELL := /bin/bash

# release 1.2.1: the third functional ECO, on release 1.2's final database
# Everything is built under build/eco3. Release 1.1's and 1.2's patches are
# applied first, then release 1.2.1's own.
ECO3_DIR := $(ECO3_ROOT)/build/eco3
ECO3_SRC := $(ECO3_DIR)/src
ECO3_FLOW := $(ECO3_DIR)/flow
ECO3_STAMPS := $(ECO3_DIR)/stamps
ECO3_PATCHES := $(ECO2_PATCHES) $(ECO3_SCRIPTS)/eco3_rtl.patch $(wildcard $(ECO3_SCRIPTS)/eco3_bench.patch)
ECO3_DESIGN := $(ECO3_DIR)/design.json
ECO3_NETLIST := $(ECO3_FLOW)/synth/band_detector.v
ECO3_START := $(ECO3_DIR)/start/band_detector.odb
ECO3_ROUTED := $(ECO3_FLOW)/eco/routed.odb
ECO3_DB := $(ECO3_FLOW)/eco/band_detector.odb
ECO3_FINAL := $(ECO3_FLOW)/final/band_detector.odb
ECO3_VIEWS := $(addprefix $(ECO3_FLOW)/views/band_detector, .v .lef _ss.lib _ff.lib \
  _ss.spef _ff.spef _func.sdc _shift.sdc)
ECO3_CONFIG := signoff/band_detector_eco3.toml

.PHONY: eco3-src eco3-synth eco3-start eco3 eco3-final eco3-views eco3-moved eco3-bench eco3-scripts \
  eco3-paths eco3-ring-hold eco3-liberty-compare eco3-late-field-fails eco3-late-field-period eco3-power-doc eco3-image

define eco3_stamp
$(ECO3_STAMPS)/$(1).hash: $(2) FORCE
	@mkdir -p $$(@D)
	@new=$$$$(mktemp $$@.XXXXXX); { cat $(2) | sha256sum; echo '$(3)'; } > $$$$new; \
	if cmp -s $$$$new $$@; then rm $$$$new; else mv $$$$new $$@; echo "eco3 $(1): inputs changed"; fi
endef

# the triply patched copy
$(eval $(call eco3_stamp,src,$(addprefix $(ECO3_ROOT)/,$(ECO2_SOURCES)) $(ECO3_PATCHES)))

eco3-src: $(ECO3_DESIGN)

$(ECO3_DESIGN): $(ECO3_STAMPS)/src.hash
	rm -rf $(ECO3_SRC)
	mkdir -p $(ECO3_SRC)
	cd $(ECO3_ROOT) && tar cf - $(ECO2_SOURCES) | tar xf - -C $(ECO3_SRC)
	for patch in $(ECO3_PATCHES); do patch -d $(ECO3_SRC) -p1 --no-backup-if-mismatch < $$patch || exit 1; done
	ln -sfn .. $(ECO3_SRC)/build
	python3 $(ECO3_SCRIPTS)/design.py $(ECO3_SRC)/design.json build/eco3/src > $@.new
	mv $@.new $@

# synthesis of the copy, with the same settings as release 1.0's
eco3-synth: $(ECO3_NETLIST)

$(ECO3_NETLIST): $(ECO3_DESIGN)
	$(MAKE) --no-print-directory -C $(ECO3_SRC) -f flow/flow.mk synth BUILD_DIR=$(ECO3_FLOW)

# sign-off's function checks on the copy, for the landing checks
eco3-bench: eco3-src
	signoff run $(ECO3_CONFIG) --only lock,design,bench --out build/signoff/eco3_bench

# the late-field case must fail on the copy with release 1.2's table hold
eco3-late-field-fails: eco3-src
	$(MAKE) --no-print-directory -C $(ECO3_SRC) -f tb/tb.mk bench-late-field-fails BUILD=$(ECO3_DIR)/tb

# the late-field case at the grade's core period, 0.909 ns: it must pass on
# the copy and fail on the copy with release 1.2's table hold
eco3-late-field-period: eco3-src
	$(MAKE) --no-print-directory -C $(ECO3_SRC) -f tb/tb.mk build BUILD=$(ECO3_DIR)/tb_period
	cd $(ECO3_SRC) && timeout 600 $(ECO3_DIR)/tb_period/obj/Vband_detector_tb +test=tracker_late_field \
	  +period_ns=0.909 > $(ECO3_DIR)/tb_period/run.tracker_late_field.log 2>&1 || true
	@last=$$(grep -v '^FIGURE \|^- \|^\s*$$' $(ECO3_DIR)/tb_period/run.tracker_late_field.log | tail -n 1); \
	if [ "$$last" = "BENCH PASS" ] && ! grep -q 'BENCH FAIL\|%Error' $(ECO3_DIR)/tb_period/run.tracker_late_field.log; then \
	  echo "tracker_late_field passes at 0.909 ns"; \
	else echo "tracker_late_field fails at 0.909 ns"; exit 1; fi
	$(MAKE) --no-print-directory -C $(ECO3_SRC) -f tb/tb.mk bench-late-field-fails BUILD=$(ECO3_DIR)/tb_period PERIOD_NS=0.909

# the start: a copy of release 1.2's final database
eco3-start: $(ECO3_START)

$(ECO3_START): $(ECO2_DB)
	mkdir -p $(@D)
	cp $(ECO2_FLOW)/final/band_detector.def $(@D)/band_detector.def
	cp $(ECO2_FINAL) $@.new
	mv $@.new $@
	sha256sum $(ECO2_FINAL) $@

# the ECO stage: the change by instance and net names, routed in rounds as
# in release 1.2's stage, then filled and streamed by the flow's finish script
$(eval $(call eco3_stamp,eco,$(ECO3_START) $(ECO3_SCRIPTS)/eco3.tcl $(ECO3_SCRIPTS)/eco_session.tcl \
  $(ECO3_SCRIPTS)/eco_route.tcl $(ECO3_SCRIPTS)/route_check.tcl $(ECO3_SCRIPTS)/route_check_run.tcl \
  $(FLOW_DIR)/finish.tcl $(SDC_FILES)))

eco3: $(ECO3_DB)
eco3-final: $(ECO3_DB)

$(ECO3_DB): $(ECO3_STAMPS)/eco.hash
	@mkdir -p $(ECO3_FLOW)/logs $(ECO3_FLOW)/reports $(ECO3_FLOW)/eco
	rm -f $(ECO3_FLOW)/eco/caps.txt; for round in 1 2 3 4; do \
	  BUILD_DIR=$(ECO3_FLOW) ECO_START=$(ECO3_START) ECO_ROUND=$$round ECO_CAPS=$(ECO3_FLOW)/eco/caps.txt \
	    $(BACKEND_OPENROAD) $(ECO3_SCRIPTS)/eco3.tcl > $(ECO3_FLOW)/logs/eco3_$$round.log 2>&1; status=$$?; \
	  tail -n 3 $(ECO3_FLOW)/logs/eco3_$$round.log; \
	  if [ $$status -eq 0 ]; then break; fi; \
	  if [ $$status -ne 3 ] || [ $$round -eq 4 ]; then echo "eco3 round $$round: exit status $$status"; exit 1; fi; \
	done
	BUILD_DIR=$(ECO3_FLOW) FINISH_INPUT=$(ECO3_ROUTED) FINISH_OUTPUT=$@ $(BACKEND_OPENROAD) \
	  $(FLOW_DIR)/finish.tcl 2>&1 | tee $(ECO3_FLOW)/logs/eco3_finish.log; test $${PIPESTATUS[0]} -eq 0

# hand-off views, each corner and mode in a run of its own, with release
# 1.1's Liberty writer
$(eval $(call eco3_stamp,views,$(ECO3_DB) $(FLOW_DIR)/views.tcl $(ECO3_SCRIPTS)/liberty.tcl $(SDC_FILES)))

eco3-views: $(ECO3_VIEWS)

$(ECO3_VIEWS) &: $(ECO3_STAMPS)/views.hash
	@mkdir -p $(ECO3_FLOW)/logs
	for view in ss ff func shift; do \
	  BUILD_DIR=$(ECO3_FLOW) VIEW=$$view $(BACKEND_OPENROAD) $(FLOW_DIR)/views.tcl \
	    > $(ECO3_FLOW)/logs/views_$$view.log 2>&1 || { tail -n 20 $(ECO3_FLOW)/logs/views_$$view.log; exit 1; }; \
	done
	for view in ss ff; do \
	  BUILD_DIR=$(ECO3_FLOW) VIEW=$$view $(BACKEND_OPENROAD) $(ECO3_SCRIPTS)/liberty.tcl \
	    > $(ECO3_FLOW)/logs/liberty_$$view.log 2>&1 || { tail -n 20 $(ECO3_FLOW)/logs/liberty_$$view.log; exit 1; }; \
	done

# what the ECO changed, measured between the start's DEF and the final one
eco3-moved: $(ECO3_DB)
	python3 $(ECO3_SCRIPTS)/moved.py $(ECO3_DIR)/start/band_detector.def $(ECO3_FLOW)/final/band_detector.def \
	  $(ECO3_FLOW)/reports/moved.rpt

eco3-ring-hold:
	$(call ring_hold_runs,$(ECO3_FINAL),$(ECO3_DIR)/ring_hold)
	$(call findings_verdict,$(ECO3_DIR)/ring_hold,ring_hold_func ring_hold_shift)

eco3-liberty-compare:
	$(call liberty_compare_runs,$(ECO3_FLOW)/views,$(ECO3_FINAL),$(ECO3_DIR)/liberty_compare)
	$(call findings_verdict,$(ECO3_DIR)/liberty_compare,liberty_compare_ss liberty_compare_ff)

# worst paths through the rewired hold gate, at SS and FF
eco3-paths: eco3-views
	for corner in ss ff; do \
	  BUILD_DIR=$(ECO3_FLOW) CORNER=$$corner ECO_PREFIX=eco3 ECO_CELL_COUNT=0 \
	    ECO_RESIZED=eco1_hold_gate $(BACKEND_OPENROAD) $(ECO3_SCRIPTS)/cell_paths.tcl \
	    > $(ECO3_FLOW)/logs/cell_paths_$$corner.log 2>&1 \
	    || { tail -n 20 $(ECO3_FLOW)/logs/cell_paths_$$corner.log; exit 1; }; \
	  grep "^$$corner " $(ECO3_FLOW)/logs/cell_paths_$$corner.log; \
	done

# the project's scripts on the ECO's final database, each run whatever the
# others' verdicts
eco3-scripts: eco3-final eco3-views eco3-synth
	status=0; \
	$(MAKE) --no-print-directory -C $(ECO3_SRC) signoff-scripts BUILD_DIR=$(ECO3_FLOW) $(POWER_CHECKOUT) || status=1; \
	for target in eco3-moved eco3-ring-hold eco3-liberty-compare eco3-paths; do \
	  $(MAKE) --no-print-directory $$target || status=1; \
	done; \
	exit $$status

# doc/power.rst from release 1.2.1's power run and sign-off, for example
# make eco3-power-doc POWER_RUN=eco3-release
eco3-power-doc:
	@test -n "$(POWER_RUN)" || { echo "eco3-power-doc: POWER_RUN must name the run, as in runs/"; exit 1; }
	POWER_RECORD=$(ECO3_ROOT)/runs/signoff.csv POWER_LIMITS_FILE=$(ECO3_ROOT)/signoff/band_detector_eco3.limits.toml \
	  $(MAKE) --no-print-directory -C $(ECO3_SRC) power-doc POWER_DB=build/flow/final/band_detector.odb \
	  POWER_RUN="$(POWER_RUN)" POWER_SIGNOFF=$(ECO3_ROOT)/build/signoff/eco3 \
	  POWER_SIGNOFF_ODB=build/eco3/flow/final/band_detector.odb POWER_DOC=$(ECO3_ROOT)/doc/power.rst

# picture of the final database, kept under 200 KB
eco3-image: $(ECO3_DB)
	rm -f $(ECO3_FLOW)/reports/final.png
	CHECK_DB=$(ECO3_FINAL) IMAGE=$(ECO3_FLOW)/reports/final.png QT_QPA_PLATFORM=offscreen timeout 600 \
	  openroad -gui -no_init -no_splash $(FLOW_DIR)/image.tcl
	test -s $(ECO3_FLOW)/reports/final.png && test $$(stat -c %s $(ECO3_FLOW)/reports/final.png) -lt 204800
