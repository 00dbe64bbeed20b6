FLOW_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
PROJECT_DIR := $(abspath $(FLOW_DIR)/..)
# grade settings
# A faster grade builds in a folder of its own at its own core period in ps,
# which the constraints and synthesis read from the environment. The
# defaults are release 1.0's.
BUILD_DIR ?= $(PROJECT_DIR)/build/flow
CORE_PERIOD_PS ?= 1000
export BUILD_DIR CORE_PERIOD_PS

# The grade's own steps are hooks that the stages source, with its repair Vt
# and the cells at the clock root.
REPAIR_LVT ?= 0
PLACE_START_HOOK ?=
PLACE_HOOK ?=
CTS_HOOK ?=
ROUTE_HOOK ?=
ECO_HOOK ?=
CTS_ROOT_BUFFER ?= BUFx24_ASAP7_75t_L
CTS_ROOT_GATE ?= ICGx8DC_ASAP7_75t_L
CTS_FREE_BUFFER ?= BUFx6f_ASAP7_75t_L
export REPAIR_LVT PLACE_START_HOOK PLACE_HOOK CTS_HOOK ROUTE_HOOK ECO_HOOK CTS_ROOT_BUFFER CTS_ROOT_GATE CTS_FREE_BUFFER
SHELL := /bin/bash

# run settings
NUM_CORES := 8
SAD_LANES ?= 64
ASAP7_USE_VT ?= RVT
ADDER_MAP_FILE ?=
SYNTH_ARGS ?= -noabc
DONT_USE_CELLS := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*
export DONT_USE_CELLS

OPENROAD := openroad -exit -no_init -no_splash -threads $(NUM_CORES)
ORFS := $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(FLOW_DIR)/config.mk NUM_CORES=$(NUM_CORES) \
  BUILD_DIR=$(BUILD_DIR) SAD_LANES=$(SAD_LANES) ASAP7_USE_VT='$(ASAP7_USE_VT)' \
  ADDER_MAP_FILE='$(ADDER_MAP_FILE)' SYNTH_ARGS='$(SYNTH_ARGS)' \
  DONT_USE_CELLS='$(DONT_USE_CELLS)'
export TMPDIR := /tmp

# placement
export PLACE_DENSITY ?= 0.60
export PLACE_TIMING_DRIVEN ?= 1
export PLACE_ROUTABILITY_DRIVEN ?= 1

# floorplan
# The outline is fixed at the RTL freeze. The specification derives it from
# the synthesized area, the growth to routing and the 54% utilization target.
export DIE_AREA := 0 0 210.384 153.360
export CORE_AREA := 2.16 2.16 208.224 151.200
export CORE_UTILIZATION := 54
export GROWTH := 1.15
export MACRO_HALO := 2.0
export CHANNEL_MIN := 10.0
export ROW_MIN_WIDTH := 14.0
export MIN_ROUTING_LAYER := M2
export MAX_ROUTING_LAYER := M7
export SCAN_CHAINS := 16

# stage results
NETLIST := $(BUILD_DIR)/synth/band_detector.v
FLOORPLAN_DB := $(BUILD_DIR)/floorplan/band_detector.odb
PDN_DB := $(BUILD_DIR)/pdn/band_detector.odb
SCAN_DB := $(BUILD_DIR)/scan/band_detector.odb
PLACE_DB := $(BUILD_DIR)/place/band_detector.odb
REPORTS := $(BUILD_DIR)/reports/place_func.rpt $(BUILD_DIR)/reports/place_shift.rpt
STAMPS := $(BUILD_DIR)/stamps
VERILOG_FILES := $(addprefix $(PROJECT_DIR)/,$(shell python3 -c \
  'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' \
  $(PROJECT_DIR)/design.json))
SDC_FILES := $(wildcard $(PROJECT_DIR)/constraints/*.sdc)

.PHONY: synth floorplan pdn scan place report image check-floorplan check-floorplan-fails FORCE
synth: $(NETLIST)
floorplan: $(FLOORPLAN_DB)
pdn: $(PDN_DB)
scan: $(SCAN_DB)
place: $(PLACE_DB)
report: $(REPORTS)
FORCE:

# a stage reruns when the hash of its inputs changes, whatever their dates.
# The stamp keeps its old date while the hash stays the same. Each make
# writes the new hash to a file of its own, because make signoff runs builds
# and scripts side by side, and two makes that checked one stamp through one
# file read each other's half-written hash and ran a stage again.
define stamp
$(STAMPS)/$(1).hash: $(2) FORCE
	@mkdir -p $$(@D)
	@new=$$$$(mktemp $$@.XXXXXX); { cat $(2) | sha256sum; echo '$(3)'; } > $$$$new; \
	if cmp -s $$$$new $$@; then rm $$$$new; else mv $$$$new $$@; echo "$(1): inputs changed"; fi
endef

$(eval $(call stamp,synth,$(VERILOG_FILES) $(PROJECT_DIR)/design.json \
  $(FLOW_DIR)/config.mk $(FLOW_DIR)/synth.tcl,\
  $(SAD_LANES) $(ASAP7_USE_VT) $(ADDER_MAP_FILE) $(SYNTH_ARGS) $(DONT_USE_CELLS) $(CORE_PERIOD_PS)))
$(eval $(call stamp,floorplan,$(NETLIST) $(FLOW_DIR)/load.tcl $(FLOW_DIR)/floorplan.tcl \
  $(FLOW_DIR)/pins.tcl,\
  $(DIE_AREA) $(CORE_AREA) $(GROWTH) $(MACRO_HALO) $(CHANNEL_MIN) $(ROW_MIN_WIDTH)))
$(eval $(call stamp,pdn,$(FLOORPLAN_DB) $(FLOW_DIR)/load.tcl $(FLOW_DIR)/pdn.tcl,$(MACRO_HALO)))
$(eval $(call stamp,scan,$(PDN_DB) $(FLOW_DIR)/load.tcl $(FLOW_DIR)/scan.tcl))
$(eval $(call stamp,place,$(SCAN_DB) $(FLOW_DIR)/load.tcl $(FLOW_DIR)/place.tcl \
  $(FLOW_DIR)/stitch.tcl $(SDC_FILES) $(PLACE_START_HOOK) $(PLACE_HOOK),\
  $(PLACE_DENSITY) $(PLACE_TIMING_DRIVEN) $(PLACE_ROUTABILITY_DRIVEN) \
  $(MIN_ROUTING_LAYER) $(MAX_ROUTING_LAYER) $(CORE_PERIOD_PS) $(REPAIR_LVT)))
$(eval $(call stamp,report,$(PLACE_DB) $(FLOW_DIR)/load.tcl $(FLOW_DIR)/report.tcl $(SDC_FILES),$(CORE_PERIOD_PS)))

# synthesis through ORFS and Yosys
$(NETLIST): $(STAMPS)/synth.hash
	@mkdir -p $(@D) $(BUILD_DIR)/reports
	$(ORFS) do-yosys-canonicalize
	$(ORFS) do-yosys
	cp $(BUILD_DIR)/orfs/results/asap7/band_detector/base/1_2_yosys.v $@
	cp $(BUILD_DIR)/orfs/reports/asap7/band_detector/base/synth_stat.txt \
	  $(BUILD_DIR)/reports/1_synth_stat.txt

# own OpenROAD stages
define stage
	@mkdir -p $(BUILD_DIR)/logs $(BUILD_DIR)/reports $(BUILD_DIR)/$(1)
	$(OPENROAD) $(FLOW_DIR)/$(1).tcl 2>&1 | tee $(BUILD_DIR)/logs/$(1).log; \
	  test $${PIPESTATUS[0]} -eq 0
endef

$(FLOORPLAN_DB): $(STAMPS)/floorplan.hash
	$(call stage,floorplan)

$(PDN_DB): $(STAMPS)/pdn.hash
	$(call stage,pdn)

$(SCAN_DB): $(STAMPS)/scan.hash
	$(call stage,scan)

$(PLACE_DB): $(STAMPS)/place.hash
	$(call stage,place)

# the placed design in each mode, the two sessions side by side (they read
# the same database and write files of their own), which shortens CI's
# longest lane
$(REPORTS) &: $(STAMPS)/report.hash
	@mkdir -p $(BUILD_DIR)/logs
	MODE=func $(OPENROAD) $(FLOW_DIR)/report.tcl > $(BUILD_DIR)/logs/report_func.log 2>&1 & func=$$!; \
	MODE=shift $(OPENROAD) $(FLOW_DIR)/report.tcl > $(BUILD_DIR)/logs/report_shift.log 2>&1; shift=$$?; \
	wait $$func; func=$$?; \
	for mode in func shift; do echo "report $$mode:"; tail -n 5 $(BUILD_DIR)/logs/report_$$mode.log; done; \
	test $$func -eq 0 && test $$shift -eq 0

# picture of the placed design, kept under 200 KB
IMAGE ?= $(BUILD_DIR)/reports/place.png
export IMAGE
image: $(PLACE_DB)
	rm -f $(IMAGE)
	CHECK_DB=$(PLACE_DB) QT_QPA_PLATFORM=offscreen timeout 600 \
	  openroad -gui -no_init -no_splash $(FLOW_DIR)/image.tcl
	test -s $(IMAGE) && test $$(stat -c %s $(IMAGE)) -lt 204800

# floorplan and scan targets on the placed database
check-floorplan: $(REPORTS)
	CHECK_DB=$(PLACE_DB) $(OPENROAD) $(PROJECT_DIR)/scripts/check_floorplan.tcl

# the check must fail on a copy with one line buffer macro 5 um below the north
# edge, and on one whose die is a site column (0.432 um) wider
check-floorplan-fails: $(REPORTS)
	rm -f $(BUILD_DIR)/moved_macro.odb
	echo 'read_db $(PLACE_DB); foreach inst [lsort [[ord::get_db_block] getInsts]] { \
	  if {[string match *edge* [$$inst getName]] && [[$$inst getMaster] isBlock]} { \
	  $$inst setPlacementStatus PLACED; \
	  $$inst setLocation [[$$inst getBBox] xMin] [expr {[[$$inst getBBox] yMin] - 5000}]; \
	  $$inst setPlacementStatus FIRM; break } }; \
	  write_db $(BUILD_DIR)/moved_macro.odb' | openroad -exit -no_init -no_splash
	test -s $(BUILD_DIR)/moved_macro.odb
	CHECK_DB=$(BUILD_DIR)/moved_macro.odb $(OPENROAD) $(PROJECT_DIR)/scripts/check_floorplan.tcl \
	  > $(BUILD_DIR)/logs/check_fails.log 2>&1; test $$? -eq 1
	grep '^FAIL macro [0-9] north edge' $(BUILD_DIR)/logs/check_fails.log
	rm -f $(BUILD_DIR)/wider_die.odb
	echo 'read_db $(PLACE_DB); set block [ord::get_db_block]; set die [$$block getDieArea]; \
	  set wider [odb::Rect]; $$wider init [$$die xMin] [$$die yMin] \
	  [expr {[$$die xMax] + round(0.432 * [$$block getDbUnitsPerMicron])}] [$$die yMax]; \
	  $$block setDieArea $$wider; write_db $(BUILD_DIR)/wider_die.odb' | openroad -exit -no_init -no_splash
	test -s $(BUILD_DIR)/wider_die.odb
	CHECK_DB=$(BUILD_DIR)/wider_die.odb $(OPENROAD) $(PROJECT_DIR)/scripts/check_floorplan.tcl \
	  > $(BUILD_DIR)/logs/check_outline_fails.log 2>&1; test $$? -eq 1
	grep '^FAIL die outline' $(BUILD_DIR)/logs/check_outline_fails.log
