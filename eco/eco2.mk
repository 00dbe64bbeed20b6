ECO2_MK := $(abspath $(lastword $(MAKEFILE_LIST)))
ECO2_SCRIPTS := $(patsubst %/,%,$(dir $(ECO2_MK)))
ECO2_ROOT := $(abspath $(ECO2_SCRIPTS)/..)
SHELL := /bin/bash

# release 1.2: the second functional ECO, on release 1.1's final database
# Everything is built under build/eco2. Release 1.1's patches are applied
# first, then release 1.2's own.
ECO2_DIR := $(ECO2_ROOT)/build/eco2
ECO2_SRC := $(ECO2_DIR)/src
ECO2_FLOW := $(ECO2_DIR)/flow
ECO2_STAMPS := $(ECO2_DIR)/stamps
ECO2_PATCHES := $(ECO2_SCRIPTS)/rtl.patch $(ECO2_SCRIPTS)/bench.patch \
  $(ECO2_SCRIPTS)/eco2_rtl.patch $(wildcard $(ECO2_SCRIPTS)/eco2_bench.patch)
ECO2_DESIGN := $(ECO2_DIR)/design.json
ECO2_NETLIST := $(ECO2_FLOW)/synth/band_detector.v
ECO2_START := $(ECO2_DIR)/start/band_detector.odb
ECO2_ROUTED := $(ECO2_FLOW)/eco/routed.odb
ECO2_DB := $(ECO2_FLOW)/eco/band_detector.odb
ECO2_FINAL := $(ECO2_FLOW)/final/band_detector.odb
ECO2_VIEWS := $(addprefix $(ECO2_FLOW)/views/band_detector, .v .lef _ss.lib _ff.lib \
  _ss.spef _ff.spef _func.sdc _shift.sdc)
ECO2_CONFIG := signoff/band_detector_eco2.toml
ECO2_SOURCES := $(shell cd $(ECO2_ROOT) && git ls-files 2>/dev/null | grep -v '^eco/\|^runs/\|^doc/\|^\.ci/')

.PHONY: eco2-src eco2-synth eco2-start eco2 eco2-final eco2-views eco2-moved eco2-bench eco2-scripts \
  eco2-paths eco2-power-doc eco2-route-check-fails

define eco2_stamp
$(ECO2_STAMPS)/$(1).hash: $(2) FORCE
	@mkdir -p $$(@D)
	@new=$$$$(mktemp $$@.XXXXXX); { cat $(2) | sha256sum; echo '$(3)'; } > $$$$new; \
	if cmp -s $$$$new $$@; then rm $$$$new; else mv $$$$new $$@; echo "eco2 $(1): inputs changed"; fi
endef

# the doubly patched copy
$(eval $(call eco2_stamp,src,$(addprefix $(ECO2_ROOT)/,$(ECO2_SOURCES)) $(ECO2_PATCHES)))

eco2-src: $(ECO2_DESIGN)

$(ECO2_DESIGN): $(ECO2_STAMPS)/src.hash
	rm -rf $(ECO2_SRC)
	mkdir -p $(ECO2_SRC)
	cd $(ECO2_ROOT) && tar cf - $(ECO2_SOURCES) | tar xf - -C $(ECO2_SRC)
	for patch in $(ECO2_PATCHES); do patch -d $(ECO2_SRC) -p1 --no-backup-if-mismatch < $$patch || exit 1; done
	ln -sfn .. $(ECO2_SRC)/build
	python3 $(ECO2_SCRIPTS)/design.py $(ECO2_SRC)/design.json build/eco2/src > $@.new
	mv $@.new $@

# synthesis of the copy, with the same settings as release 1.0's
eco2-synth: $(ECO2_NETLIST)

$(ECO2_NETLIST): $(ECO2_DESIGN)
	$(MAKE) --no-print-directory -C $(ECO2_SRC) -f flow/flow.mk synth BUILD_DIR=$(ECO2_FLOW)

# sign-off's function checks on the copy, for the landing checks
eco2-bench: eco2-src
	signoff run $(ECO2_CONFIG) --only lock,design,bench --out build/signoff/eco2_bench

# the start: a copy of release 1.1's final database
eco2-start: $(ECO2_START)

$(ECO2_START): $(ECO1_DB)
	mkdir -p $(@D)
	cp $(ECO1_FLOW)/final/band_detector.def $(@D)/band_detector.def
	cp $(ECO1_FINAL) $@.new
	mv $@.new $@
	sha256sum $(ECO1_FINAL) $@

# the ECO stage: the change by instance and net names, placed in free sites
# and routed, then filled and streamed by the flow's finish script. Each
# routing round is a session of its own from the start; a round that finds
# held line ends to cap ends with status 3, and the next one routes with
# every cap found so far, up to four rounds.
# $(1): build folder, $(2): start database
define eco2_rounds
rm -f $(1)/eco/caps.txt; for round in 1 2 3 4; do \
  BUILD_DIR=$(1) ECO_START=$(2) ECO_ROUND=$$round ECO_CAPS=$(1)/eco/caps.txt $(BACKEND_OPENROAD) \
    $(ECO2_SCRIPTS)/eco2.tcl > $(1)/logs/eco2_$$round.log 2>&1; status=$$?; \
  tail -n 3 $(1)/logs/eco2_$$round.log; \
  if [ $$status -eq 0 ]; then exit 0; fi; \
  if [ $$status -ne 3 ]; then echo "eco2 round $$round: exit status $$status"; exit 1; fi; \
done; echo "eco2: four rounds found new line ends to cap"; exit 1
endef

$(eval $(call eco2_stamp,eco,$(ECO2_START) $(ECO2_SCRIPTS)/eco2.tcl $(ECO2_SCRIPTS)/eco_session.tcl \
  $(ECO2_SCRIPTS)/eco_route.tcl $(ECO2_SCRIPTS)/route_check.tcl $(ECO2_SCRIPTS)/route_check_run.tcl \
  $(FLOW_DIR)/finish.tcl $(SDC_FILES)))

eco2: $(ECO2_DB)
eco2-final: $(ECO2_DB)

$(ECO2_DB): $(ECO2_STAMPS)/eco.hash
	@mkdir -p $(ECO2_FLOW)/logs $(ECO2_FLOW)/reports $(ECO2_FLOW)/eco
	$(call eco2_rounds,$(ECO2_FLOW),$(ECO2_START))
	BUILD_DIR=$(ECO2_FLOW) FINISH_INPUT=$(ECO2_ROUTED) FINISH_OUTPUT=$@ $(BACKEND_OPENROAD) \
	  $(FLOW_DIR)/finish.tcl 2>&1 | tee $(ECO2_FLOW)/logs/eco2_finish.log; test $${PIPESTATUS[0]} -eq 0

# hand-off views of release 1.2, each corner and mode in a run of its own,
# with release 1.1's Liberty, timed without the constraints' driver and load
$(eval $(call eco2_stamp,views,$(ECO2_DB) $(FLOW_DIR)/views.tcl $(ECO2_SCRIPTS)/liberty.tcl $(SDC_FILES)))

eco2-views: $(ECO2_VIEWS)

$(ECO2_VIEWS) &: $(ECO2_STAMPS)/views.hash
	@mkdir -p $(ECO2_FLOW)/logs
	for view in ss ff func shift; do \
	  BUILD_DIR=$(ECO2_FLOW) VIEW=$$view $(BACKEND_OPENROAD) $(FLOW_DIR)/views.tcl \
	    > $(ECO2_FLOW)/logs/views_$$view.log 2>&1 || { tail -n 20 $(ECO2_FLOW)/logs/views_$$view.log; exit 1; }; \
	done
	for view in ss ff; do \
	  BUILD_DIR=$(ECO2_FLOW) VIEW=$$view $(BACKEND_OPENROAD) $(ECO2_SCRIPTS)/liberty.tcl \
	    > $(ECO2_FLOW)/logs/liberty_$$view.log 2>&1 || { tail -n 20 $(ECO2_FLOW)/logs/liberty_$$view.log; exit 1; }; \
	done

# what the ECO changed, measured between the start's DEF and the final one
eco2-moved: $(ECO2_DB)
	python3 $(ECO2_SCRIPTS)/moved.py $(ECO2_DIR)/start/band_detector.def $(ECO2_FLOW)/final/band_detector.def \
	  $(ECO2_FLOW)/reports/moved.rpt

# ring-input hold with an ideal driver and the Liberty against the block's
# own timing, as for release 1.1
eco2-ring-hold:
	$(call ring_hold_runs,$(ECO2_FINAL),$(ECO2_DIR)/ring_hold)
	$(call findings_verdict,$(ECO2_DIR)/ring_hold,ring_hold_func ring_hold_shift)

eco2-liberty-compare:
	$(call liberty_compare_runs,$(ECO2_FLOW)/views,$(ECO2_FINAL),$(ECO2_DIR)/liberty_compare)
	$(call findings_verdict,$(ECO2_DIR)/liberty_compare,liberty_compare_ss liberty_compare_ff)

# the project's scripts on the ECO's final database, each run whatever the
# others' verdicts
eco2-scripts: eco2-final eco2-views eco2-synth
	status=0; \
	$(MAKE) --no-print-directory -C $(ECO2_SRC) signoff-scripts BUILD_DIR=$(ECO2_FLOW) $(POWER_CHECKOUT) || status=1; \
	for target in eco2-moved eco2-ring-hold eco2-liberty-compare eco2-paths; do \
	  $(MAKE) --no-print-directory $$target || status=1; \
	done; \
	exit $$status

# worst paths through the ECO's new cell and its resized buffer, at SS and FF
eco2-paths: eco2-views
	for corner in ss ff; do \
	  BUILD_DIR=$(ECO2_FLOW) CORNER=$$corner ECO_PREFIX=eco2 ECO_CELL_COUNT=1 \
	    ECO_RESIZED=u_vector_override/place2477 $(BACKEND_OPENROAD) $(ECO2_SCRIPTS)/cell_paths.tcl \
	    > $(ECO2_FLOW)/logs/cell_paths_$$corner.log 2>&1 \
	    || { tail -n 20 $(ECO2_FLOW)/logs/cell_paths_$$corner.log; exit 1; }; \
	  grep "^$$corner " $(ECO2_FLOW)/logs/cell_paths_$$corner.log; \
	done

# doc/power.rst from release 1.2's power run and sign-off, for example
# make eco2-power-doc POWER_RUN=eco2-clean
eco2-power-doc:
	@test -n "$(POWER_RUN)" || { echo "eco2-power-doc: POWER_RUN must name the run, as in runs/"; exit 1; }
	POWER_RECORD=$(ECO2_ROOT)/runs/signoff.csv POWER_LIMITS_FILE=$(ECO2_ROOT)/signoff/band_detector_eco2.limits.toml \
	  $(MAKE) --no-print-directory -C $(ECO2_SRC) power-doc POWER_DB=build/flow/final/band_detector.odb \
	  POWER_RUN="$(POWER_RUN)" POWER_SIGNOFF=$(ECO2_ROOT)/build/signoff/eco2 \
	  POWER_SIGNOFF_ODB=build/eco2/flow/final/band_detector.odb POWER_DOC=$(ECO2_ROOT)/doc/power.rst

# the stage's routing check must find a wire placed too close to the new net
eco2-route-check-fails:
	@mkdir -p $(ECO2_DIR)/route_check
	PROBE_DB=$(ECO2_ROUTED) PROBE_DIR=$(ECO2_DIR)/route_check $(BACKEND_OPENROAD) \
	  $(ECO2_SCRIPTS)/route_check_probe.tcl > $(ECO2_DIR)/route_check/probe.log 2>&1 \
	  || { tail -n 5 $(ECO2_DIR)/route_check/probe.log; exit 1; }
	grep '^marker\|markers before' $(ECO2_DIR)/route_check/probe.log

# the stage's routing rounds on a probe start: release 1.1's final database
# with a short M3 wire added to a held net where its corner faces, 8 nm past
# it on the next track, a line end of eco2_fold_enabled as the stage routed
# it. eco2-route-check-corner: the check must find that corner in round 1.
# eco2-cap-round-probe: the round's cap must then clear it, so that the
# stage ends without a marker on a routed net.
ECO2_PROBE := $(ECO2_DIR)/cap_probe

.PHONY: eco2-cap-probe-run eco2-route-check-corner eco2-cap-round-probe

eco2-cap-probe-run: $(ECO2_DB)
	rm -rf $(ECO2_PROBE)
	mkdir -p $(ECO2_PROBE)/flow/logs $(ECO2_PROBE)/flow/reports $(ECO2_PROBE)/flow/eco
	PROBE_DB=$(ECO2_ROUTED) PROBE_DIR=$(ECO2_PROBE) $(BACKEND_OPENROAD) $(ECO2_SCRIPTS)/cap_probe_find.tcl \
	  > $(ECO2_PROBE)/find.log 2>&1 || { tail -n 5 $(ECO2_PROBE)/find.log; exit 1; }
	grep '^candidate\|^stub' $(ECO2_PROBE)/find.log
	ECO_START=$(ECO2_START) PROBE_DIR=$(ECO2_PROBE) $(BACKEND_OPENROAD) $(ECO2_SCRIPTS)/cap_probe_start.tcl \
	  > $(ECO2_PROBE)/start.log 2>&1 || { tail -n 5 $(ECO2_PROBE)/start.log; exit 1; }
	grep '^probe start' $(ECO2_PROBE)/start.log
	-$(call eco2_rounds,$(ECO2_PROBE)/flow,$(ECO2_PROBE)/start/band_detector.odb)
	grep '^round\|caps on held\|router check' $(ECO2_PROBE)/flow/reports/eco2.rpt

eco2-route-check-corner: eco2-cap-probe-run
	@host=$$(cat $(ECO2_PROBE)/host.txt); \
	if grep '^round 1 marker: Corner Spacing on M3' $(ECO2_PROBE)/flow/reports/eco2.rpt \
	  | grep -wF -- "$$host" | grep -qwF eco2_fold_enabled; then \
	  echo "the check finds the corner of $$host beside eco2_fold_enabled in round 1, as it must"; \
	else echo "the check missed the corner of $$host beside eco2_fold_enabled"; exit 1; fi

eco2-cap-round-probe: eco2-cap-probe-run
	@if grep -q '^round 2:' $(ECO2_PROBE)/flow/reports/eco2.rpt \
	  && grep -q '^router check markers 0,' $(ECO2_PROBE)/flow/reports/eco2.rpt; then \
	  echo "the cap round clears the corner: no marker on a routed net after round 2 or later"; \
	else echo "the cap round did not clear the corner (flow/reports/eco2.rpt in $(ECO2_PROBE))"; exit 1; fi
