TARGETS_MK := $(abspath $(lastword $(MAKEFILE_LIST)))
TARGETS_SCRIPTS := $(patsubst %/,%,$(dir $(TARGETS_MK)))
TARGETS_ROOT := $(abspath $(TARGETS_SCRIPTS)/../..)
SHELL := /bin/bash

# the database under test, for example
# make targets TARGET_DB=build/flow/cts/band_detector.odb
TARGET_DB ?= $(TARGETS_ROOT)/build/flow/final/band_detector.odb
TARGET_SPEF ?=
TARGETS_DIR ?= $(TARGETS_ROOT)/build/targets
TARGETS_THREADS ?= 2
TARGETS_OPENROAD := timeout 3600 openroad -exit -no_init -no_splash -threads $(TARGETS_THREADS)
TARGET_NAMES ?= clock_ss clock_tt clock_ff cells outline

.PHONY: targets targets-fails

# $(1) result name, $(2) database, $(3) folder, $(4) SPEF
# A run whose exit status disagrees with its result, or that writes none,
# gets a FAIL line here.
define target_run
	@mkdir -p $(3)
	@rm -f $(3)/$(1).txt
	@cd $(TARGETS_ROOT) && $(if $(filter clock_%,$(1)),TARGET_CORNER=$(subst clock_,,$(1))) TARGET_DB=$(abspath $(2)) \
	  TARGET_SPEF=$(if $(4),$(abspath $(4))) TARGET_RESULT=$(3)/$(1).txt \
	  $(TARGETS_OPENROAD) $(TARGETS_SCRIPTS)/$(if $(filter clock_%,$(1)),clock_tree,$(1)).tcl \
	  > $(3)/$(1).log 2>&1; status=$$?; \
	  verdict=$$(head -c 4 $(3)/$(1).txt 2>/dev/null); \
	  if [ "$$verdict" != FAIL ] && [ "$$verdict $$status" != "PASS 0" ]; then \
	    echo "FAIL $(1): exit status $$status with no verdict to match, see $(3)/$(1).log" > $(3)/$(1).txt; \
	  fi; cat $(3)/$(1).txt

endef

targets:
	$(foreach name,$(TARGET_NAMES),$(call target_run,$(name),$(TARGET_DB),$(TARGETS_DIR),$(TARGET_SPEF)))
	@failed=0; for name in $(TARGET_NAMES); do \
	  grep -q '^PASS ' $(TARGETS_DIR)/$$name.txt || failed=$$((failed + 1)); \
	done; echo "targets: $$failed of $(words $(TARGET_NAMES)) failed"; test $$failed -eq 0

# bad inputs
# Each case is a copy of TARGET_DB with one fault, except the placed database,
# which has no clock tree. Every run must fail with its own reason.
TARGETS_FAILS := $(TARGETS_DIR)/fails
TARGETS_UNBUILT_DB ?= $(TARGETS_ROOT)/build/flow/place/band_detector.odb

# $(1) case, $(2) result name, $(3) database, $(4) expected reason, $(5) SPEF
define target_fails
	$(call target_run,$(2),$(3),$(TARGETS_FAILS)/$(1),$(5))
	grep -q '^FAIL $(2): .*$(4)' $(TARGETS_FAILS)/$(1)/$(2).txt

endef

# $(1) case
define bad_input
	cd $(TARGETS_ROOT) && BAD_CASE=$(1) BAD_SOURCE=$(abspath $(TARGET_DB)) BAD_OUTPUT=$(TARGETS_FAILS)/$(1).odb \
	  $(TARGETS_OPENROAD) $(TARGETS_SCRIPTS)/bad_inputs.tcl > $(TARGETS_FAILS)/$(1).log 2>&1
	test -s $(TARGETS_FAILS)/$(1).odb

endef

targets-fails:
	rm -rf $(TARGETS_FAILS)
	mkdir -p $(TARGETS_FAILS)
	$(foreach case,slvt ungated square sparse crowded slow_clock,$(call bad_input,$(case)))
	head -c 1000000 $(TARGET_DB) > $(TARGETS_FAILS)/truncated.odb
	printf '%s\n' '*SPEF "ieee 1481-1999"' '*DESIGN "band_detector"' '*DATE ""' '*VENDOR ""' '*PROGRAM ""' \
	  '*VERSION ""' '*DESIGN_FLOW "NAME_SCOPE LOCAL" "PIN_CAP NONE"' '*DIVIDER /' '*DELIMITER :' \
	  '*BUS_DELIMITER []' '*T_UNIT 1 PS' '*C_UNIT 1 FF' '*R_UNIT 1 KOHM' '*L_UNIT 1 HENRY' '' \
	  '*PORTS' 'core_rst_n I' '' '*D_NET core_rst_n 1.0' '*CONN' '*P core_rst_n I' '*END' \
	  > $(TARGETS_FAILS)/reset_only.spef
	$(call target_fails,missing,cells,$(TARGETS_FAILS)/missing.odb,no database)
	$(call target_fails,truncated,outline,$(TARGETS_FAILS)/truncated.odb,exit status [1-9])
	$(call target_fails,slvt,cells,$(TARGETS_FAILS)/slvt.odb,SLVT share over its limit)
	$(call target_fails,ungated,cells,$(TARGETS_FAILS)/ungated.odb,gated share under its limit)
	$(call target_fails,square,outline,$(TARGETS_FAILS)/square.odb,die ratio outside its range)
	$(call target_fails,sparse,outline,$(TARGETS_FAILS)/sparse.odb,utilization outside its range)
	$(call target_fails,crowded,outline,$(TARGETS_FAILS)/crowded.odb,utilization outside its range)
	$(call target_fails,unbuilt,clock_ss,$(TARGETS_UNBUILT_DB),no clock tree)
	$(call target_fails,slow_clock,clock_ff,$(TARGETS_FAILS)/slow_clock.odb,insertion over its limit)
	$(call target_fails,reset_only,clock_tt,$(TARGET_DB),clock nets without parasitics,$(TARGETS_FAILS)/reset_only.spef)
	@echo "targets-fails: every bad input was rejected for its own reason"
