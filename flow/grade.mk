GRADE_MK := $(abspath $(lastword $(MAKEFILE_LIST)))
GRADE_ROOT := $(abspath $(dir $(GRADE_MK))/..)
SHELL := /bin/bash

# release 1.3: the 1.1 GHz grade
# A full build of release 1.2's function at a 909 ps core period, from its own
# copy of the doubly patched sources into build/1100mhz. Releases 1.0 to 1.2
# keep their folders and stamps.
GRADE_PERIOD_PS := 909
GRADE_DIR := $(GRADE_ROOT)/build/1100mhz
GRADE_SRC := $(GRADE_DIR)/src
GRADE_FLOW := $(GRADE_DIR)/flow
GRADE_STAMPS := $(GRADE_DIR)/stamps
GRADE_DESIGN := $(GRADE_DIR)/design.json
GRADE_SDC := $(addprefix $(GRADE_DIR)/constraints/,band_detector.sdc func.sdc)
GRADE_START := $(GRADE_DIR)/start/band_detector.odb
GRADE_PLACE := $(GRADE_FLOW)/place/band_detector.odb
GRADE_CTS := $(GRADE_FLOW)/cts/band_detector.odb
GRADE_FINAL := $(GRADE_FLOW)/final/band_detector.odb
GRADE_CONFIG := signoff/band_detector_1100mhz.toml
GRADE_SOURCES := $(shell cd $(GRADE_ROOT) && git ls-files 2>/dev/null | grep -v '^eco/\|^runs/\|^doc/\|^\.ci/')
GRADE_PATCHES := $(addprefix $(GRADE_ROOT)/eco/,rtl.patch bench.patch eco2_rtl.patch eco2_bench.patch)

# settings by stage
# Repair may take LVT. The registers at the stream ports are fixed beside
# their pins during global placement. The capture gates on the free-running
# clock take a smaller cell, to fit the idle limit at 1.1 GHz.
# Placement runs on 4 threads, since timing-driven placement of this design
# stopped without a message once on 8, and the back end on 8. The build
# folder and the picture are named here, since a make in the project's root
# exports its own.
GRADE_HOOKS := $(GRADE_ROOT)/flow/grade
GRADE_SETTINGS := BUILD_DIR=$(GRADE_FLOW) IMAGE=$(GRADE_FLOW)/reports/place.png \
  CORE_PERIOD_PS=$(GRADE_PERIOD_PS) REPAIR_LVT=1 NUM_CORES=4 BACKEND_CORES=8 \
  PLACE_START_HOOK=$(GRADE_HOOKS)/port_registers.tcl PLACE_HOOK=$(GRADE_HOOKS)/port_registers.tcl \
  CTS_HOOK=$(GRADE_HOOKS)/clock_power.tcl ECO_HOOK=$(GRADE_HOOKS)/ring_hold.tcl
GRADE_MAKE := $(MAKE) --no-print-directory -C $(GRADE_SRC) $(GRADE_SETTINGS)

.PHONY: grade-src grade-synth grade-place grade-image grade-cts grade-route grade-final grade-views \
  grade-start grade-failing grade-bench grade-design grade-power-cts grade-scripts grade-ring-hold grade-liberty-compare \
  grade-liberty

# the grade's copy
# The copy's design.json gives the grade's period to the scripts that run in
# it. The one at build/1100mhz names the copy's files from the project's root
# for sign-off, with constraints that set the period before the project's own.
define grade_stamp
$(GRADE_STAMPS)/$(1).hash: $(2) FORCE
	@mkdir -p $$(@D)
	@new=$$$$(mktemp $$@.XXXXXX); { cat $(2) | sha256sum; echo '$(3)'; } > $$$$new; \
	if cmp -s $$$$new $$@; then rm $$$$new; else mv $$$$new $$@; echo "grade $(1): inputs changed"; fi
endef

$(eval $(call grade_stamp,src,$(addprefix $(GRADE_ROOT)/,$(GRADE_SOURCES)) $(GRADE_PATCHES),$(GRADE_PERIOD_PS)))

grade-src: $(GRADE_DESIGN)

$(GRADE_DESIGN): $(GRADE_STAMPS)/src.hash
	rm -rf $(GRADE_SRC) $(GRADE_DIR)/constraints
	mkdir -p $(GRADE_SRC) $(GRADE_DIR)/constraints
	cd $(GRADE_ROOT) && tar cf - $(GRADE_SOURCES) | tar xf - -C $(GRADE_SRC)
	for patch in $(GRADE_PATCHES); do patch -d $(GRADE_SRC) -p1 --no-backup-if-mismatch < $$patch || exit 1; done
	ln -sfn .. $(GRADE_SRC)/build
	python3 $(GRADE_SRC)/flow/grade/design.py $(GRADE_SRC)/design.json $(GRADE_PERIOD_PS) constraints/band_detector.sdc \
	  > $(GRADE_SRC)/design.json.new
	mv $(GRADE_SRC)/design.json.new $(GRADE_SRC)/design.json
	for sdc in band_detector func; do \
	  { echo "# written by make grade-src: the grade's core period, then the project's constraints"; \
	    echo "set ::env(CORE_PERIOD_PS) $(GRADE_PERIOD_PS)"; \
	    echo "source $(GRADE_SRC)/constraints/$$sdc.sdc"; } > $(GRADE_DIR)/constraints/$$sdc.sdc; \
	done
	python3 $(GRADE_ROOT)/eco/design.py $(GRADE_SRC)/design.json build/1100mhz/src > $@.new
	python3 $(GRADE_SRC)/flow/grade/design.py $@.new $(GRADE_PERIOD_PS) build/1100mhz/constraints/band_detector.sdc > $@
	rm $@.new

# sign-off's lock, design and bench checks at the grade's period
grade-design: grade-src
	signoff run $(GRADE_CONFIG) --only lock,design --out build/signoff/grade_design

grade-bench: grade-src
	signoff run $(GRADE_CONFIG) --only lock,design,bench --out build/signoff/grade_bench

# release 1.2's final database at the grade's period, its failing setup
# endpoints counted by group
grade-failing:
	test -s $(ECO2_FINAL) && test -s $(ECO2_FLOW)/views/band_detector_ss.spef
	@mkdir -p $(GRADE_DIR)/failing
	CORE_PERIOD_PS=$(GRADE_PERIOD_PS) GROUPS_DB=$(ECO2_FINAL) GROUPS_SPEF=$(ECO2_FLOW)/views/band_detector_ss.spef \
	  GROUPS_REPORT=$(GRADE_DIR)/failing/failing.rpt openroad -exit -no_init -no_splash -threads 4 \
	  $(GRADE_ROOT)/scripts/grade/failing_groups.tcl > $(GRADE_DIR)/failing/failing.log 2>&1 \
	  || { tail -n 20 $(GRADE_DIR)/failing/failing.log; exit 1; }
	sed -n '1,/^$$/p;/^group/,/^$$/p' $(GRADE_DIR)/failing/failing.rpt

# stages, each from the one before it in the copy's flow
# Only synthesis copies the sources again when they change, so that no copy
# is made under a stage that runs from it. The later stages make the copy
# only where there is none.
GRADE_COPY = test -s $(GRADE_DESIGN) || $(MAKE) --no-print-directory grade-src

grade-synth: grade-src
	$(GRADE_MAKE) synth

grade-place:
	$(GRADE_COPY)
	$(GRADE_MAKE) place report

grade-image: grade-place
	$(GRADE_MAKE) image

grade-cts:
	$(GRADE_COPY)
	$(GRADE_MAKE) cts

grade-route:
	$(GRADE_COPY)
	$(GRADE_MAKE) route

# the hold round with the ring inputs' own repair, then fill and GDS
grade-final:
	$(GRADE_COPY)
	$(GRADE_MAKE) eco

# hand-off views, with the Liberty of eco/liberty.tcl, timed without the
# constraints' driver and output load
grade-views: grade-final
	$(GRADE_MAKE) views
	$(MAKE) --no-print-directory grade-liberty

$(eval $(call grade_stamp,liberty,$(GRADE_FINAL) $(GRADE_FLOW)/views/band_detector_ss.spef \
  $(GRADE_FLOW)/views/band_detector_ff.spef $(GRADE_ROOT)/eco/liberty.tcl $(SDC_FILES),$(GRADE_PERIOD_PS)))

grade-liberty: $(GRADE_DIR)/liberty.done

$(GRADE_DIR)/liberty.done: $(GRADE_STAMPS)/liberty.hash
	for view in ss ff; do \
	  BUILD_DIR=$(GRADE_FLOW) VIEW=$$view CORE_PERIOD_PS=$(GRADE_PERIOD_PS) $(BACKEND_OPENROAD) $(GRADE_ROOT)/eco/liberty.tcl \
	    > $(GRADE_FLOW)/logs/liberty_$$view.log 2>&1 || { tail -n 20 $(GRADE_FLOW)/logs/liberty_$$view.log; exit 1; }; \
	done
	touch $@

# ring-input hold with an ideal driver and the Liberty against the block's
# own timing, at the grade's period
grade-ring-hold grade-liberty-compare: CORE_PERIOD_PS = $(GRADE_PERIOD_PS)

grade-ring-hold:
	$(call ring_hold_runs,$(GRADE_FINAL),$(GRADE_DIR)/ring_hold)
	$(call findings_verdict,$(GRADE_DIR)/ring_hold,ring_hold_func ring_hold_shift)

grade-liberty-compare:
	$(call liberty_compare_runs,$(GRADE_FLOW)/views,$(GRADE_FINAL),$(GRADE_DIR)/liberty_compare)
	$(call findings_verdict,$(GRADE_DIR)/liberty_compare,liberty_compare_ss liberty_compare_ff)

# the project's scripts on the grade's final database, each run whatever the
# others' verdicts
grade-scripts: grade-views
	status=0; \
	$(GRADE_MAKE) signoff-scripts $(POWER_CHECKOUT) || status=1; \
	for target in grade-ring-hold grade-liberty-compare; do \
	  $(MAKE) --no-print-directory $$target || status=1; \
	done; \
	exit $$status

# the start for sign-off's drop-in check: a copy of release 1.2's final database
grade-start: $(GRADE_START)

$(GRADE_START): $(ECO2_DB)
	mkdir -p $(@D)
	cp $(ECO2_FINAL) $@.new
	mv $@.new $@
	sha256sum $(ECO2_FINAL) $@

# power at TT on the clock tree's database, before routing
grade-power-cts:
	$(GRADE_COPY)
	$(MAKE) --no-print-directory -C $(GRADE_SRC) power POWER_DB=$(GRADE_CTS) \
	  POWER_DIR=$(GRADE_DIR)/power/cts POWER_REPORT=$(GRADE_DIR)/power/cts.rpt $(GRADE_SETTINGS) $(POWER_CHECKOUT)
