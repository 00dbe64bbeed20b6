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

.PHONY: test test-parts lock bench-signoff early signoff signoff-scripts

# landing checks
# The sign-off checks of the sources and the flow through placement share no
# file, so they run side by side; each target's output is printed whole when
# it ends.
test:
	$(MAKE) --no-print-directory -j2 --output-sync=target test-parts

test-parts: lock bench-signoff check-floorplan early

lock:
	signoff lock

bench-signoff:
	signoff run $(CONFIG) --only lock,design,bench,coverage,mutants --out build/signoff/bench

# the placed database by the flow's own name for it, so that make knows how
# to build it when this target is reached first
early: $(PLACE_DB)
	signoff run $(CONFIG) --early $(PLACE_DB) --out build/signoff/early

# sign-off
# The layout is rebuilt to GDS with its ECO round and hand-off views, the
# command runs in full and records its figures, and the project's own
# scripts run on the final database. Each script runs even when one before
# it fails, and the target fails if any did.
FINAL_DB := build/flow/final/band_detector.odb

# The project's scripts run beside the sign-off run, on the same final
# database, and each is run whatever the other's verdict.
signoff: eco views
	@mkdir -p build/signoff
	status=0; \
	$(MAKE) --no-print-directory signoff-scripts > build/signoff/scripts.log 2>&1 & scripts=$$!; \
	signoff run $(CONFIG) -j 8 --record --out build/signoff/full || status=1; \
	wait $$scripts || status=1; \
	cat build/signoff/scripts.log; \
	exit $$status

signoff-scripts:
	status=0; \
	for target in targets scan-shift xcheck; do \
	  $(MAKE) --no-print-directory $$target TARGET_DB=$(FINAL_DB) SHIFT_DB=$(FINAL_DB) || status=1; \
	done; \
	$(MAKE) --no-print-directory power POWER_DB=$(FINAL_DB) || status=1; \
	exit $$status
