SHELL := /bin/bash
CONFIG := signoff/band_detector.toml

-include tb/tb.mk
-include flow/flow.mk
-include flow/backend.mk
-include scripts/power/power.mk
-include scripts/scan/scan.mk
-include scripts/xcheck/xcheck.mk
-include scripts/targets/targets.mk

.PHONY: test lock bench-signoff early

# landing checks
test: lock bench-signoff check-floorplan early

lock:
	signoff lock

bench-signoff:
	signoff run $(CONFIG) --only lock,design,bench,mutants --out build/signoff/bench

early: build/flow/place/band_detector.odb
	signoff run $(CONFIG) --early build/flow/place/band_detector.odb --out build/signoff/early
