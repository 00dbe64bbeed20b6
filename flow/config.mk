export PLATFORM = asap7
export DESIGN_NAME = band_detector

PROJECT_DIR := $(abspath $(dir $(DESIGN_CONFIG))/..)
BUILD_DIR ?= $(PROJECT_DIR)/build/flow
export WORK_HOME = $(BUILD_DIR)/orfs

# sources
VERILOG_FILES ?= $(addprefix $(PROJECT_DIR)/,$(shell python3 -c \
  'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' \
  $(PROJECT_DIR)/design.json))
export VERILOG_FILES
export SYNTH_HDL_FRONTEND = slang
SAD_LANES ?= 64
export VERILOG_TOP_PARAMS = SAD_LANES $(SAD_LANES)
export SDC_FILE = $(PROJECT_DIR)/constraints/band_detector.sdc

# macros
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeram_256x64.lef \
                         $(PLATFORM_DIR)/lef/fakeram_256x128.lef
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeram_256x64.lib \
                         $(PLATFORM_DIR)/lib/NLDM/fakeram_256x128.lib

# synthesis at the slow corner
export CORNER = WC
CORE_PERIOD_PS ?= 1000
export ABC_CLOCK_PERIOD_IN_PS = $(CORE_PERIOD_PS)
export SYNTH_SCRIPT = $(PROJECT_DIR)/flow/synth.tcl
export SYNTH_UNITS = edge_unit band_finder profile_accumulator sad_search \
                     band_tracker vector_override register_ring config_sync \
                     status_sync clock_control

# logic on RVT, flops and clock gates on LVT by synth.tcl
export ASAP7_USE_VT ?= RVT
export FLOP_VT ?= L
export FLOP_LIB = $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_SEQ_$(FLOP_VT)VT_SS_nldm_220123.lib
export ADDITIONAL_LIBS += $(FLOP_LIB)
export ADDITIONAL_LEFS += $(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(FLOP_VT)_1x_220121a.lef

# clock gates inferred from register enables
export CLOCK_GATE_CELL ?= ICGx4DC_ASAP7_75t_$(FLOP_VT)
export CLOCK_GATE_MIN_FLOPS ?= 4
export CLOCK_GATE_EXCLUDE ?= sad_lane

# adders from the Kogge-Stone techmap and ABC, without the full adder map
export ADDER_MAP_FILE ?=
export SYNTH_ARGS ?= -noabc
