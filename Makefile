SHELL := /bin/bash
CONFIG := signoff/band_detector.toml

-include tb/tb.mk
-include flow/flow.mk
-include flow/backend.mk
-include scripts/power/power.mk
-include scripts/scan/scan.mk
-include scripts/xcheck/xcheck.mk
-include scripts/targets/targets.mk
-include scripts/mutants/mutants.mk
-include eco/eco.mk
-include eco/eco2.mk

.PHONY: test test-parts lock bench-signoff early signoff signoff-scripts

# landing checks
# The sign-off checks of the sources and the flow through placement share no
# file, so they run side by side; each target's output is printed whole when
# it ends.
test:
	$(MAKE) --no-print-directory -j2 --output-sync=target test-parts

test-parts: lock bench-signoff check-floorplan early eco1-bench

lock:
	signoff lock

bench-signoff:
	signoff run $(CONFIG) --only lock,design,bench,coverage,mutants --out build/signoff/bench

# the placed database by the flow's own name for it, so that make knows how
# to build it when this target is reached first
early: $(PLACE_DB)
	signoff run $(CONFIG) --early $(PLACE_DB) --out build/signoff/early

# sign-off
# Release 1.0's layout is rebuilt to GDS with its ECO round and hand-off
# views. Release 1.1's functional ECO is then built on a copy of its final
# database (eco/eco.mk) while release 1.0's sign-off runs. The command runs
# in full on each and records its figures, and the project's own scripts run
# on both final databases beside it. Each script runs even when one before
# it fails, and the target fails if any did. The two sign-off runs take
# turns, because each renews its rows of runs/signoff.csv.
FINAL_DB := build/flow/final/band_detector.odb

signoff: eco views
	@mkdir -p build/signoff
	status=0; \
	$(MAKE) --no-print-directory signoff-scripts > build/signoff/scripts.log 2>&1 & scripts=$$!; \
	$(MAKE) --no-print-directory eco1-final eco1-views eco1-synth > build/signoff/eco1_build.log 2>&1 & eco1_build=$$!; \
	signoff run $(CONFIG) -j 8 --record --out build/signoff/full || status=1; \
	wait $$eco1_build || { status=1; tail -n 30 build/signoff/eco1_build.log; }; \
	$(MAKE) --no-print-directory eco1-scripts > build/signoff/eco1_scripts.log 2>&1 & eco1_scripts=$$!; \
	signoff run $(ECO1_CONFIG) -j 8 --record --out build/signoff/eco1 || status=1; \
	wait $$scripts || status=1; \
	wait $$eco1_scripts || status=1; \
	cat build/signoff/scripts.log build/signoff/eco1_scripts.log; \
	sha256sum $(FINAL_DB) $(ECO1_START) $(ECO1_FINAL); \
	exit $$status

signoff-scripts:
	status=0; \
	for target in targets scan-shift xcheck; do \
	  $(MAKE) --no-print-directory $$target TARGET_DB=$(FINAL_DB) SHIFT_DB=$(FINAL_DB) || status=1; \
	done; \
	$(MAKE) --no-print-directory power POWER_DB=$(FINAL_DB) || status=1; \
	exit $$status
