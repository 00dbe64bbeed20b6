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
  eco2-paths eco2-power-doc

define eco2_stamp
$(ECO2_STAMPS)/$(1).hash: $(2) FORCE
	@mkdir -p $$(@D)
	@{ cat $(2) | sha256sum; echo '$(3)'; } > $$@.new
	@if cmp -s $$@.new $$@; then rm $$@.new; else mv $$@.new $$@; echo "eco2 $(1): inputs changed"; fi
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
