ECO_MK := $(abspath $(lastword $(MAKEFILE_LIST)))
ECO_SCRIPTS := $(patsubst %/,%,$(dir $(ECO_MK)))
ECO_ROOT := $(abspath $(ECO_SCRIPTS)/..)
SHELL := /bin/bash

# release 1.1: the first functional ECO on release 1.0's final database
# Everything is built under build/eco1, so that release 1.0's stages, files
# and sign-off stay as they are.
ECO1_DIR := $(ECO_ROOT)/build/eco1
ECO1_SRC := $(ECO1_DIR)/src
ECO1_FLOW := $(ECO1_DIR)/flow
ECO1_STAMPS := $(ECO1_DIR)/stamps
ECO1_PATCHES := $(ECO_SCRIPTS)/rtl.patch $(wildcard $(ECO_SCRIPTS)/bench.patch)
ECO1_DESIGN := $(ECO1_DIR)/design.json
ECO1_NETLIST := $(ECO1_FLOW)/synth/band_detector.v
ECO1_START := $(ECO1_DIR)/start/band_detector.odb
ECO1_ROUTED := $(ECO1_FLOW)/eco/routed.odb
ECO1_DB := $(ECO1_FLOW)/eco/band_detector.odb
ECO1_FINAL := $(ECO1_FLOW)/final/band_detector.odb
ECO1_VIEWS := $(addprefix $(ECO1_FLOW)/views/band_detector, .v .lef _ss.lib _ff.lib \
  _ss.spef _ff.spef _func.sdc _shift.sdc)
ECO1_CONFIG := signoff/band_detector_eco1.toml
ECO1_FINDINGS := eco1-ring-hold eco1-liberty-compare
ECO1_SOURCES := $(shell cd $(ECO_ROOT) && git ls-files 2>/dev/null | grep -v '^eco/\|^runs/\|^doc/\|^\.ci/')

.PHONY: eco1-src eco1-synth eco1-start eco1 eco1-final eco1-views eco1-moved eco1-bench eco1-scripts eco1-paths \
  eco1-power-doc

# a stage reruns when the hash of its inputs changes, as in the flow
define eco_stamp
$(ECO1_STAMPS)/$(1).hash: $(2) FORCE
	@mkdir -p $$(@D)
	@new=$$$$(mktemp $$@.XXXXXX); { cat $(2) | sha256sum; echo '$(3)'; } > $$$$new; \
	if cmp -s $$$$new $$@; then rm $$$$new; else mv $$$$new $$@; echo "eco1 $(1): inputs changed"; fi
endef

# the patched copy
# The copy's build folder is the ECO's own, so that its flow and scripts
# write under build/eco1. Sign-off reads design.json from the project's root,
# so a second one names the copy's files by that path.
$(eval $(call eco_stamp,src,$(addprefix $(ECO_ROOT)/,$(ECO1_SOURCES)) $(ECO1_PATCHES)))

eco1-src: $(ECO1_DESIGN)

$(ECO1_DESIGN): $(ECO1_STAMPS)/src.hash
	rm -rf $(ECO1_SRC)
	mkdir -p $(ECO1_SRC)
	cd $(ECO_ROOT) && tar cf - $(ECO1_SOURCES) | tar xf - -C $(ECO1_SRC)
	for patch in $(ECO1_PATCHES); do patch -d $(ECO1_SRC) -p1 --no-backup-if-mismatch < $$patch || exit 1; done
	ln -sfn .. $(ECO1_SRC)/build
	python3 $(ECO_SCRIPTS)/design.py $(ECO1_SRC)/design.json build/eco1/src > $@.new
	mv $@.new $@

# synthesis of the copy, with the same settings as release 1.0's
eco1-synth: $(ECO1_NETLIST)

$(ECO1_NETLIST): $(ECO1_DESIGN)
	$(MAKE) --no-print-directory -C $(ECO1_SRC) -f flow/flow.mk synth BUILD_DIR=$(ECO1_FLOW)

# the start: a copy of release 1.0's final database
eco1-start: $(ECO1_START)

$(ECO1_START): $(ECO_DB)
	mkdir -p $(@D)
	cp $(BUILD_DIR)/final/band_detector.def $(@D)/band_detector.def
	cp $(BUILD_DIR)/final/band_detector.odb $@.new
	mv $@.new $@
	sha256sum $(BUILD_DIR)/final/band_detector.odb $@

# the ECO stage: the change by instance and net names, placed in free sites
# and routed, then filled and streamed by the flow's finish script
ECO1_BACKEND := $(BACKEND_OPENROAD)
$(eval $(call eco_stamp,eco,$(ECO1_START) $(ECO_SCRIPTS)/eco1.tcl $(FLOW_DIR)/finish.tcl $(SDC_FILES)))

eco1: $(ECO1_DB)
eco1-final: $(ECO1_DB)

$(ECO1_DB): $(ECO1_STAMPS)/eco.hash
	@mkdir -p $(ECO1_FLOW)/logs $(ECO1_FLOW)/reports $(ECO1_FLOW)/eco
	BUILD_DIR=$(ECO1_FLOW) ECO_START=$(ECO1_START) $(ECO1_BACKEND) $(ECO_SCRIPTS)/eco1.tcl 2>&1 \
	  | tee $(ECO1_FLOW)/logs/eco1.log; test $${PIPESTATUS[0]} -eq 0
	BUILD_DIR=$(ECO1_FLOW) FINISH_INPUT=$(ECO1_ROUTED) FINISH_OUTPUT=$@ $(ECO1_BACKEND) \
	  $(FLOW_DIR)/finish.tcl 2>&1 | tee $(ECO1_FLOW)/logs/eco1_finish.log; test $${PIPESTATUS[0]} -eq 0

# hand-off views of release 1.1, each corner and mode in a run of its own
$(eval $(call eco_stamp,views,$(ECO1_DB) $(FLOW_DIR)/views.tcl $(ECO_SCRIPTS)/liberty.tcl $(SDC_FILES)))

eco1-views: $(ECO1_VIEWS)

# Release 1.1's Liberty replaces the one that views.tcl writes for each
# corner. It is timed without the constraints' driver and output load.
$(ECO1_VIEWS) &: $(ECO1_STAMPS)/views.hash
	@mkdir -p $(ECO1_FLOW)/logs
	for view in ss ff func shift; do \
	  BUILD_DIR=$(ECO1_FLOW) VIEW=$$view $(ECO1_BACKEND) $(FLOW_DIR)/views.tcl \
	    > $(ECO1_FLOW)/logs/views_$$view.log 2>&1 || { tail -n 20 $(ECO1_FLOW)/logs/views_$$view.log; exit 1; }; \
	done
	for view in ss ff; do \
	  BUILD_DIR=$(ECO1_FLOW) VIEW=$$view $(ECO1_BACKEND) $(ECO_SCRIPTS)/liberty.tcl \
	    > $(ECO1_FLOW)/logs/liberty_$$view.log 2>&1 || { tail -n 20 $(ECO1_FLOW)/logs/liberty_$$view.log; exit 1; }; \
	done

# what the ECO changed, measured between the start's DEF and the final one
eco1-moved: $(ECO1_DB)
	python3 $(ECO_SCRIPTS)/moved.py $(ECO1_DIR)/start/band_detector.def $(ECO1_FLOW)/final/band_detector.def \
	  $(ECO1_FLOW)/reports/moved.rpt

# sign-off's function checks on the patched copy, for the landing checks
eco1-bench: eco1-src
	signoff run $(ECO1_CONFIG) --only lock,design,bench --out build/signoff/eco1_bench

# the project's scripts on the ECO's final database, each run whatever the
# others' verdicts, with the project's commit for the power report
eco1-scripts: eco1-final eco1-views eco1-synth
	status=0; \
	$(MAKE) --no-print-directory -C $(ECO1_SRC) signoff-scripts BUILD_DIR=$(ECO1_FLOW) $(POWER_CHECKOUT) || status=1; \
	for target in eco1-moved $(ECO1_FINDINGS); do \
	  $(MAKE) --no-print-directory $$target || status=1; \
	done; \
	exit $$status

-include $(ECO_SCRIPTS)/findings.mk

# doc/power.rst from release 1.1's power run and sign-off, for example
# make eco1-power-doc POWER_RUN=eco1-clean
eco1-power-doc:
	@test -n "$(POWER_RUN)" || { echo "eco1-power-doc: POWER_RUN must name the run, as in runs/"; exit 1; }
	POWER_RECORD=$(ECO_ROOT)/runs/signoff.csv POWER_LIMITS_FILE=$(ECO_ROOT)/signoff/band_detector_eco1.limits.toml \
	  $(MAKE) --no-print-directory -C $(ECO1_SRC) power-doc POWER_DB=build/flow/final/band_detector.odb \
	  POWER_RUN="$(POWER_RUN)" POWER_SIGNOFF=$(ECO_ROOT)/build/signoff/eco1 \
	  POWER_SIGNOFF_ODB=build/eco1/flow/final/band_detector.odb POWER_DOC=$(ECO_ROOT)/doc/power.rst

# worst paths through the ECO's new cells, at SS and FF
eco1-paths: eco1-views
	for corner in ss ff; do \
	  BUILD_DIR=$(ECO1_FLOW) CORNER=$$corner ECO_PREFIX=eco1 ECO_CELL_COUNT=11 $(ECO1_BACKEND) $(ECO_SCRIPTS)/cell_paths.tcl \
	    > $(ECO1_FLOW)/logs/cell_paths_$$corner.log 2>&1 || { tail -n 20 $(ECO1_FLOW)/logs/cell_paths_$$corner.log; exit 1; }; \
	  grep "^$$corner " $(ECO1_FLOW)/logs/cell_paths_$$corner.log; \
	done
