POWER_MK := $(abspath $(lastword $(MAKEFILE_LIST)))
POWER_SCRIPTS := $(dir $(POWER_MK))
POWER_ROOT := $(abspath $(POWER_SCRIPTS)/../..)

# the netlist and the name of its stage, for example
# make power POWER_NETLIST=build/flow/final/band_detector.v POWER_STAGE=final
# or a laid-out database, from which the netlist is written, for example
# make power POWER_DB=build/flow/cts/band_detector.odb
# Its parasitics come from POWER_SPEF if given, else from extraction of its
# routing, else from its placement.
POWER_DB ?=
POWER_SPEF ?=
ifneq ($(POWER_DB),)
POWER_STAGE ?= $(notdir $(patsubst %/,%,$(dir $(abspath $(POWER_DB)))))
POWER_NETLIST := $(abspath $(POWER_DB))
POWER_TOOL = POWER_DB=$(POWER_DIR)/design.odb POWER_SPEF=$(abspath $(POWER_SPEF)) \
  openroad -exit -no_init -no_splash -threads 3
else
POWER_NETLIST ?= $(POWER_ROOT)/build/flow/synth/band_detector.v
POWER_STAGE ?= synth
POWER_TOOL = sta -no_init -no_splash -exit
endif
POWER_DIR := $(POWER_ROOT)/build/power/$(POWER_STAGE)
POWER_REPORT ?= $(POWER_ROOT)/build/power/$(POWER_STAGE).rpt
POWER_SIM := $(POWER_DIR)/obj/Vpower
POWER_TIMEOUT ?= 3600

POWER_BENCH = $(shell cd $(POWER_ROOT) && python3 -c \
  'import json; print(" ".join(json.load(open("design.json"))["bench"]["files"]))')
POWER_MODELS := $(wildcard $(POWER_ROOT)/tb/models/*.sv)
POWER_SRAMS := $(filter $(POWER_ROOT)/tb/models/fakeram%,$(POWER_MODELS))
POWER_WINDOWS = $(shell tclsh $(POWER_SCRIPTS)windows.tcl names)

# the bench's build, with X starts random, two top levels and SAIF tracing
POWER_VERILATOR_FLAGS := --binary --timing --timescale 1ns/1ps \
  -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT -Wno-TIMESCALEMOD -Wno-ZERODLY \
  -Wno-MULTITOP -Wno-SPECIFYIGN --x-initial unique --x-assign unique \
  --trace-saif --trace-underscore -j 3 --prefix Vpower --Mdir $(POWER_DIR)/obj

.PHONY: power power-windows power-fails power-period-fails power-commit-fails power-gate-fails power-compare

power: $(POWER_SIM)
	$(MAKE) --no-print-directory -f $(POWER_MK) -j 3 power-windows
	rm -f $(POWER_DIR)/power.rpt $(POWER_DIR)/power.results $(POWER_REPORT)
	cd $(POWER_ROOT) && POWER_DIR=$(POWER_DIR) POWER_STAGE=$(POWER_STAGE) POWER_SOURCE=$(POWER_NETLIST) \
	  POWER_REPORT=$(POWER_DIR)/power.rpt $(POWER_TOOL) $(POWER_SCRIPTS)power.tcl \
	  > $(POWER_DIR)/power.log 2>&1; status=$$?; \
	  cp -f $(POWER_DIR)/power.rpt $(POWER_REPORT) 2>/dev/null; tail -n 60 $(POWER_DIR)/power.log; exit $$status

power-windows: $(addprefix $(POWER_DIR)/,$(addsuffix .saif,$(POWER_WINDOWS)))

# The report names the project's commit. A copy of the sources outside the
# checkout (eco/eco.mk) can't find it with git, so its make is given these
# two values on its command line. A value that git can't give is left empty,
# and power.tcl stops on it. The patches in eco/ count as changes too, since
# a copy's design is the sources with them applied.
POWER_CHECKOUT = POWER_COMMIT=$(shell cd $(POWER_ROOT) && git rev-parse --short HEAD) \
  POWER_CHANGED=$(shell cd $(POWER_ROOT) && status=$$(git status --porcelain -- rtl tb design.json 'eco/*.patch') \
  && if test -n "$$status"; then echo yes; else echo no; fi)

# The netlist or database is copied, so that a new synthesis or layout during
# the runs is not mixed with the one that was simulated. A copy of the same
# text keeps its date, so that a rewrite of an unchanged netlist starts
# nothing again. A database is compared on every run rather than named as a
# prerequisite, which would let the flow's own rules rebuild its stage.
ifneq ($(POWER_DB),)
$(POWER_DIR)/design.odb: power-compare
	test -s $(POWER_NETLIST)
	mkdir -p $(POWER_DIR)
	cmp -s $(POWER_NETLIST) $@ || cp -p $(POWER_NETLIST) $@

$(POWER_DIR)/netlist.v: $(POWER_DIR)/design.odb $(POWER_SCRIPTS)netlist.tcl
	POWER_DB=$< POWER_NETLIST=$@.new openroad -exit -no_init -no_splash -threads 3 \
	  $(POWER_SCRIPTS)netlist.tcl > $(POWER_DIR)/netlist.log 2>&1 || { tail -n 20 $(POWER_DIR)/netlist.log; exit 1; }
	test -s $@.new
	if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
else
$(POWER_DIR)/netlist.v: $(POWER_NETLIST)
	mkdir -p $(POWER_DIR)
	cmp -s $< $@ || cp -p $< $@
endif

$(POWER_DIR)/cells.v: $(POWER_DIR)/netlist.v $(POWER_SCRIPTS)cells.tcl $(POWER_SCRIPTS)flops.v $(POWER_MODELS)
	tclsh $(POWER_SCRIPTS)cells.tcl $< $(POWER_ROOT)/tb/models $@

$(POWER_SIM): $(POWER_DIR)/cells.v $(POWER_DIR)/netlist.v $(POWER_SCRIPTS)power_window.sv \
    $(POWER_SCRIPTS)trace.vlt $(addprefix $(POWER_ROOT)/,$(POWER_BENCH))
	cd $(POWER_ROOT) && verilator $(POWER_VERILATOR_FLAGS) -MAKEFLAGS "OPT_FAST=-O1 OPT_GLOBAL=-O1" \
	  $(POWER_SCRIPTS)trace.vlt $(POWER_DIR)/cells.v $(POWER_SRAMS) $(POWER_DIR)/netlist.v \
	  $(POWER_BENCH) $(POWER_SCRIPTS)power_window.sv > $(POWER_DIR)/build.log 2>&1 \
	  || { tail -n 30 $(POWER_DIR)/build.log; exit 1; }

$(POWER_DIR)/%.saif: $(POWER_SIM) $(POWER_SCRIPTS)windows.tcl
	cd $(POWER_ROOT) && tclsh $(POWER_SCRIPTS)windows.tcl simulate $* $(POWER_SIM) $(POWER_DIR) $(POWER_TIMEOUT)

# the reference span is placed from the vector window's own log
$(POWER_DIR)/%.reference.saif: $(POWER_DIR)/%.vectors.saif $(POWER_SIM) $(POWER_SCRIPTS)windows.tcl
	cd $(POWER_ROOT) && tclsh $(POWER_SCRIPTS)windows.tcl simulate $*.reference $(POWER_SIM) $(POWER_DIR) $(POWER_TIMEOUT)

# Each bad input must stop the script with its own message. The SAIF case
# reuses the logs and SAIFs of the last run, with the idle SAIF emptied.
power-fails: $(POWER_SIM) power-windows
	rm -rf $(POWER_DIR)/fails
	mkdir -p $(POWER_DIR)/fails/saif
	cd $(POWER_ROOT) && ! tclsh $(POWER_SCRIPTS)windows.tcl simulate idle.idle $(POWER_SIM) \
	  $(POWER_DIR)/fails 600 +power_cycles=10000000 > $(POWER_DIR)/fails/idle.out 2>&1
	grep -q 'traffic after .* quiet cycles' $(POWER_DIR)/fails/idle.out
	cd $(POWER_DIR) && for file in netlist.v *.log *.saif; do ln -s $(POWER_DIR)/$$file fails/saif/$$file; done
	cd $(POWER_DIR) && rm fails/saif/idle.idle.saif && sed -n '1,/(INSTANCE dut/p' idle.idle.saif \
	  > fails/saif/idle.idle.saif && echo ')))' >> fails/saif/idle.idle.saif
	cd $(POWER_ROOT) && ! POWER_DIR=$(POWER_DIR)/fails/saif POWER_STAGE=$(POWER_STAGE) POWER_SOURCE=$(POWER_NETLIST) \
	  POWER_REPORT=$(POWER_DIR)/fails/saif.rpt $(POWER_TOOL) $(POWER_SCRIPTS)power.tcl \
	  > $(POWER_DIR)/fails/saif.out 2>&1
	grep -q 'POWER FAIL idle.idle: .*no activity\|POWER FAIL idle.idle: read_saif' $(POWER_DIR)/fails/saif.out
	cd $(POWER_ROOT) && ! POWER_LIMITS="0.001 0.001" POWER_DIR=$(POWER_DIR) POWER_STAGE=$(POWER_STAGE) \
	  POWER_SOURCE=$(POWER_NETLIST) POWER_REPORT=$(POWER_DIR)/fails/limits.rpt \
	  $(POWER_TOOL) $(POWER_SCRIPTS)power.tcl > $(POWER_DIR)/fails/limits.out 2>&1
	grep -q '^Idle ratio: FAIL, partial-load ratio: FAIL' $(POWER_DIR)/fails/limits.out
	@echo "power-fails: a short idle stretch, an empty SAIF and limits below the ratios were each rejected"

# The script must stop before its analysis, and write no report, when the
# bench's clock in the window logs differs from the configured period. The
# logs of the last run are read against a period 10% longer than theirs.
POWER_PERIOD_FAILS := $(POWER_DIR)/period-fails
POWER_PERIOD = $(shell cd $(POWER_ROOT) && python3 -c \
  'import json; print(json.load(open("design.json"))["clocks"][0]["period_ns"])')
POWER_WRONG_PERIOD = $(shell python3 -c 'print(round($(POWER_PERIOD) * 1.1, 4))')

power-period-fails: power-windows
	rm -rf $(POWER_PERIOD_FAILS)
	mkdir -p $(POWER_PERIOD_FAILS)
	cd $(POWER_ROOT) && ! POWER_PERIOD_NS=$(POWER_WRONG_PERIOD) POWER_DIR=$(POWER_DIR) POWER_STAGE=$(POWER_STAGE) \
	  POWER_SOURCE=$(POWER_NETLIST) POWER_REPORT=$(POWER_PERIOD_FAILS)/power.rpt $(POWER_TOOL) $(POWER_SCRIPTS)power.tcl \
	  > $(POWER_PERIOD_FAILS)/power.out 2>&1
	grep '^POWER FAIL' $(POWER_PERIOD_FAILS)/power.out
	grep -q "^POWER FAIL idle.idle: the bench's core_clk period is .* ns, the configuration gives $$(printf %.4f $(POWER_WRONG_PERIOD)) ns" \
	  $(POWER_PERIOD_FAILS)/power.out
	test ! -e $(POWER_PERIOD_FAILS)/power.rpt
	@echo "power-period-fails: window logs at $(POWER_PERIOD) ns were rejected against a configured $(POWER_WRONG_PERIOD) ns"

# The script must stop before its analysis, and write no report, when the
# commit is empty, when the flag of uncommitted changes is missing and when
# it runs outside a checkout without either.
POWER_COMMIT_FAILS := $(POWER_DIR)/commit-fails
POWER_COMMIT_RUN = POWER_DIR=$(POWER_COMMIT_FAILS) POWER_STAGE=$(POWER_STAGE) POWER_SOURCE=$(POWER_NETLIST) \
  POWER_REPORT=$(POWER_COMMIT_FAILS)/power.rpt $(POWER_TOOL) $(POWER_SCRIPTS)power.tcl

power-commit-fails:
	rm -rf $(POWER_COMMIT_FAILS)
	mkdir -p $(POWER_COMMIT_FAILS)
	cd $(POWER_ROOT) && ! env POWER_COMMIT= POWER_CHANGED=no $(POWER_COMMIT_RUN) > $(POWER_COMMIT_FAILS)/empty.out 2>&1
	cd $(POWER_ROOT) && ! env -u POWER_CHANGED POWER_COMMIT=0123abc $(POWER_COMMIT_RUN) > $(POWER_COMMIT_FAILS)/no-flag.out 2>&1
	cd $(POWER_ROOT) && ! env -u POWER_COMMIT -u POWER_CHANGED GIT_DIR=$(POWER_COMMIT_FAILS)/no-git \
	  $(POWER_COMMIT_RUN) > $(POWER_COMMIT_FAILS)/no-git.out 2>&1
	grep -h '^POWER FAIL' $(POWER_COMMIT_FAILS)/*.out
	grep -q '^POWER FAIL no commit: POWER_COMMIT is set but empty' $(POWER_COMMIT_FAILS)/empty.out
	grep -q "^POWER FAIL POWER_CHANGED is '', not yes or no" $(POWER_COMMIT_FAILS)/no-flag.out
	grep -q '^POWER FAIL no commit: POWER_COMMIT is not set and git gives none' $(POWER_COMMIT_FAILS)/no-git.out
	test ! -e $(POWER_COMMIT_FAILS)/power.rpt
	@echo "power-commit-fails: an empty commit, a missing flag and a run outside a checkout were each rejected"

# The idle ratio must fail on a copy of the database in which a root clock
# gate is held open by a tie cell. The copy goes through the whole run, from
# its own netlist and simulation.
POWER_OPEN_GATE ?= u_clock_control/u_gate_edge.u_cell
POWER_OPEN_DIR := $(POWER_ROOT)/build/power/$(POWER_STAGE)-open-gate

power-gate-fails: $(POWER_DIR)/design.odb
	rm -rf $(POWER_OPEN_DIR)
	mkdir -p $(POWER_OPEN_DIR)
	POWER_DB=$< POWER_GATE=$(POWER_OPEN_GATE) POWER_OUTPUT=$(POWER_OPEN_DIR)/open_gate.odb \
	  openroad -exit -no_init -no_splash -threads 3 $(POWER_SCRIPTS)open_gate.tcl
	! $(MAKE) --no-print-directory -f $(POWER_MK) power POWER_DB=$(POWER_OPEN_DIR)/open_gate.odb \
	  POWER_STAGE=$(POWER_STAGE)-open-gate POWER_REPORT=$(POWER_OPEN_DIR)/open-gate.rpt \
	  > $(POWER_OPEN_DIR)/make.log 2>&1
	grep '^Idle  ' $(POWER_OPEN_DIR)/open-gate.rpt
	grep -q '^Idle ratio: FAIL' $(POWER_OPEN_DIR)/open-gate.rpt
	@echo "power-gate-fails: the idle ratio failed with $(POWER_OPEN_GATE) held open"

# The power document is written from the results of the last power run and
# from sign-off's full run of the same database, for example
# make power-doc POWER_DB=build/flow/final/band_detector.odb POWER_RUN="route-early-lift (0acddb1)"
POWER_RUN ?=
POWER_SIGNOFF ?= $(POWER_ROOT)/build/signoff/full
POWER_DOC ?= $(POWER_ROOT)/doc/power.rst
POWER_SIGNOFF_ODB ?=
POWER_DOC_TOOL = POWER_SIGNOFF=$(abspath $(POWER_SIGNOFF)) POWER_SIGNOFF_ODB=$(POWER_SIGNOFF_ODB) POWER_RUN="$(POWER_RUN)" \
  tclsh $(POWER_SCRIPTS)power_doc.tcl

.PHONY: power-doc power-doc-fails

power-doc:
	@test -n "$(POWER_RUN)" || { echo "power-doc: POWER_RUN must name the run, as in runs/"; exit 1; }
	cd $(POWER_ROOT) && POWER_RESULTS=$(POWER_DIR)/power.results POWER_DOC=$(abspath $(POWER_DOC)) $(POWER_DOC_TOOL)

# Each bad copy of the results, or of sign-off's report, must stop the
# generator with its own message and leave no document. The unchanged inputs
# must pass first.
POWER_DOC_FAILS := $(POWER_DIR)/doc-fails

power-doc-fails:
	@test -n "$(POWER_RUN)" || { echo "power-doc-fails: POWER_RUN must name the run, as in runs/"; exit 1; }
	test -s $(POWER_DIR)/power.results
	rm -rf $(POWER_DOC_FAILS)
	mkdir -p $(POWER_DOC_FAILS)
	cd $(POWER_ROOT) && POWER_RESULTS=$(POWER_DIR)/power.results POWER_DOC=$(POWER_DOC_FAILS)/good.rst $(POWER_DOC_TOOL)
	grep -v '^figure partial ' $(POWER_DIR)/power.results > $(POWER_DOC_FAILS)/no-partial.results
	grep -v '^figure [a-z]* unit/' $(POWER_DIR)/power.results > $(POWER_DOC_FAILS)/no-units.results
	sed '$$a total 1.0e-03' $(POWER_DIR)/power.results > $(POWER_DOC_FAILS)/unparsed.results
	sed 's|^figure workload dynamic/gated .*|figure workload dynamic/gated 1.0e-03|' $(POWER_DIR)/power.results \
	  > $(POWER_DOC_FAILS)/parts.results
	sed 's|^sha256 .*|sha256 0000|' $(POWER_DIR)/power.results > $(POWER_DOC_FAILS)/database.results
	cd $(POWER_ROOT) && for case in no-partial no-units unparsed parts database; do \
	  ! POWER_RESULTS=$(POWER_DOC_FAILS)/$$case.results POWER_DOC=$(POWER_DOC_FAILS)/$$case.rst $(POWER_DOC_TOOL) \
	    > $(POWER_DOC_FAILS)/$$case.out 2>&1 || exit 1; \
	  test ! -e $(POWER_DOC_FAILS)/$$case.rst || exit 1; \
	  cat $(POWER_DOC_FAILS)/$$case.out; \
	done
	grep -q 'no figure for the partial workload' $(POWER_DOC_FAILS)/no-partial.out
	grep -q 'no unit figures for idle' $(POWER_DOC_FAILS)/no-units.out
	grep -q 'line [0-9]* is not understood: total' $(POWER_DOC_FAILS)/unparsed.out
	grep -q '^POWER DOC FAIL workload: parts add up to' $(POWER_DOC_FAILS)/parts.out
	grep -q 'sign-off ran on a database of sha256' $(POWER_DOC_FAILS)/database.out
	@echo "power-doc-fails: a missing workload, missing units, an unknown line, parts that miss the total and another database were each rejected"
