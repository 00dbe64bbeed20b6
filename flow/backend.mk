# run settings
# The back end runs on 6 threads whatever the machine has, so that repair and
# routing repeat from run to run.
BACKEND_CORES := 6
BACKEND_OPENROAD := openroad -exit -no_init -no_splash -threads $(BACKEND_CORES)

# timing views at the slow and fast corners
# The fakeram views are typical only, and the SDC derates them at both corners.
NLDM := $(FLOW_HOME)/platforms/asap7/lib/NLDM
corner_libs = $(foreach vt,RVT LVT,$(addprefix $(NLDM)/asap7sc7p5t_, \
  AO_$(vt)_$(1)_nldm_211120.lib.gz INVBUF_$(vt)_$(1)_nldm_220122.lib.gz \
  OA_$(vt)_$(1)_nldm_211120.lib.gz SIMPLE_$(vt)_$(1)_nldm_211120.lib.gz \
  SEQ_$(vt)_$(1)_nldm_220123.lib)) \
  $(NLDM)/fakeram_256x64.lib $(NLDM)/fakeram_256x128.lib
export SLOW_LIBS := $(call corner_libs,SS)
export FAST_LIBS := $(call corner_libs,FF)
export FLOW_SDC := $(PROJECT_DIR)/constraints/band_detector.sdc

# clock tree
export CTS_CLUSTER_SIZE ?= 20
export CTS_CLUSTER_DIAMETER ?= 40

# stage results
CTS_DB := $(BUILD_DIR)/cts/band_detector.odb
ROUTE_DB := $(BUILD_DIR)/route/band_detector.odb
FINISH_DB := $(BUILD_DIR)/finish/band_detector.odb
ECO_DB := $(BUILD_DIR)/eco/band_detector.odb
VIEWS := $(addprefix $(BUILD_DIR)/views/band_detector, .v .lef _ss.lib _ff.lib \
  _ss.spef _ff.spef _func.sdc _shift.sdc)
BACKEND_INPUTS := $(FLOW_DIR)/backend.mk $(SDC_FILES)

.PHONY: cts route finish eco views
cts: $(CTS_DB)
route: $(ROUTE_DB)
finish: $(FINISH_DB)
eco: $(ECO_DB)
views: $(VIEWS)

$(eval $(call stamp,cts,$(PLACE_DB) $(BACKEND_INPUTS) $(FLOW_DIR)/cts.tcl $(CTS_HOOK),$(CTS_CLUSTER_SIZE) \
  $(CTS_CLUSTER_DIAMETER) $(CORE_PERIOD_PS) $(REPAIR_LVT) $(CTS_ROOT_BUFFER) $(CTS_ROOT_GATE) $(CTS_FREE_BUFFER)))
$(eval $(call stamp,route,$(CTS_DB) $(BACKEND_INPUTS) $(FLOW_DIR)/route.tcl $(ROUTE_HOOK),$(CORE_PERIOD_PS) $(REPAIR_LVT)))
$(eval $(call stamp,finish,$(ROUTE_DB) $(BACKEND_INPUTS) $(FLOW_DIR)/finish.tcl,$(CORE_PERIOD_PS)))
$(eval $(call stamp,eco,$(FINISH_DB) $(BACKEND_INPUTS) $(FLOW_DIR)/eco.tcl $(FLOW_DIR)/finish.tcl \
  $(ECO_HOOK),$(CORE_PERIOD_PS) $(REPAIR_LVT)))
$(eval $(call stamp,views,$(ECO_DB) $(BACKEND_INPUTS) $(FLOW_DIR)/views.tcl,$(CORE_PERIOD_PS)))

# $(1) script, $(2) log, $(3) environment of the run
define backend_stage
	@mkdir -p $(BUILD_DIR)/logs $(BUILD_DIR)/reports $(BUILD_DIR)/$(1)
	$(3) $(BACKEND_OPENROAD) $(FLOW_DIR)/$(1).tcl 2>&1 | tee $(BUILD_DIR)/logs/$(2).log; \
	  test $${PIPESTATUS[0]} -eq 0
endef

$(CTS_DB): $(STAMPS)/cts.hash
	$(call backend_stage,cts,cts,CTS_OUTPUT=$@)

$(ROUTE_DB): $(STAMPS)/route.hash
	$(call backend_stage,route,route)

$(FINISH_DB): $(STAMPS)/finish.hash
	$(call backend_stage,finish,finish,FINISH_INPUT=$(ROUTE_DB) FINISH_OUTPUT=$@)

# The ECO routes on the finished database, and the finish stage then fills it
# again and writes the final database and GDS over the unrepaired ones.
$(ECO_DB): $(STAMPS)/eco.hash
	$(call backend_stage,eco,eco)
	$(call backend_stage,finish,eco_finish,FINISH_INPUT=$(BUILD_DIR)/eco/routed.odb FINISH_OUTPUT=$@)

# Each corner's Liberty is written by an openroad run of its own, since a
# second corner loaded beside it gives the fast view the slow clock-to-output.
$(VIEWS) &: $(STAMPS)/views.hash
	$(call backend_stage,views,views_ss,VIEW=ss)
	$(call backend_stage,views,views_ff,VIEW=ff)
	$(call backend_stage,views,views_func,VIEW=func)
	$(call backend_stage,views,views_shift,VIEW=shift)
