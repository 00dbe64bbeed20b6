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
-include eco/eco3.mk
-include flow/grade.mk

.PHONY: test test-parts lock bench-signoff early eco1-design signoff signoff-scripts signoff-released signoff-released-eco1 \
  signoff-released-eco2 signoff-released-eco3

# landing checks
# The sign-off checks of the sources, those of the two ECO copies and the
# flow through placement share no file, so they run in three lanes; each
# target's output is printed whole when it ends.
test:
	$(MAKE) --no-print-directory -j3 --output-sync=target test-parts

test-parts: lock bench-signoff check-floorplan early eco1-design eco2-bench eco3-bench grade-bench

# Release 1.1's copy gets its lock and design checks only, because release
# 1.2's bench applies release 1.1's patches first. Release 1.1's bench runs
# in its sign-off under make signoff.
eco1-design: eco1-src
	signoff run $(ECO1_CONFIG) --only lock,design --out build/signoff/eco1_design

lock:
	signoff lock

bench-signoff:
	signoff run $(CONFIG) --only lock,design,bench,coverage,mutants --out build/signoff/bench

# the placed database by the flow's own name for it, so that make knows how
# to build it when this target is reached first
early: $(PLACE_DB)
	signoff run $(CONFIG) --early $(PLACE_DB) --out build/signoff/early

# sign-off
# The 1.1 GHz grade is built from synthesis in build/1100mhz while release
# 1.0's layout is rebuilt to GDS with its ECO round and hand-off views. Each
# functional ECO is then built on a copy of the release before it (eco/eco.mk,
# eco/eco2.mk, eco/eco3.mk) while that release's sign-off runs, and the grade's sign-off
# comes last. The command runs in full on each and records its figures, and
# the project's own scripts run on every final database beside it. Each
# script runs even when one before it fails, and the target fails if any
# did. The sign-off runs take turns, because each renews its rows of
# runs/signoff.csv. Releases 1.0 to 1.2.1 are released, so their final
# databases must come out with the released checksums.
FINAL_DB := build/flow/final/band_detector.odb
RELEASE1_SHA := f94662833c26
RELEASE11_SHA := bc9ff1c6a66c
RELEASE12_SHA := 13f8876925b1
RELEASE121_SHA := f8bace68fd9d

define released
	@sum=$$(sha256sum $(1) | cut -c1-12); \
	if [ "$$sum" = "$(2)" ]; then echo "$(1): $$sum, as released"; \
	else echo "$(1): $$sum, released as $(2)"; exit 1; fi
endef

signoff:
	@mkdir -p build/signoff
	status=0; \
	$(MAKE) --no-print-directory grade-views grade-synth > build/signoff/grade_build.log 2>&1 & grade_build=$$!; \
	$(MAKE) --no-print-directory eco views > build/signoff/build.log 2>&1 || { status=1; tail -n 30 build/signoff/build.log; }; \
	$(MAKE) --no-print-directory signoff-released > build/signoff/released.log 2>&1 || status=1; \
	$(MAKE) --no-print-directory signoff-scripts > build/signoff/scripts.log 2>&1 & scripts=$$!; \
	$(MAKE) --no-print-directory eco1-final eco1-views eco1-synth > build/signoff/eco1_build.log 2>&1 & eco1_build=$$!; \
	signoff run $(CONFIG) -j 8 --record --out build/signoff/full || status=1; \
	wait $$eco1_build || { status=1; tail -n 30 build/signoff/eco1_build.log; }; \
	$(MAKE) --no-print-directory signoff-released-eco1 >> build/signoff/released.log 2>&1 || status=1; \
	$(MAKE) --no-print-directory eco1-scripts > build/signoff/eco1_scripts.log 2>&1 & eco1_scripts=$$!; \
	$(MAKE) --no-print-directory eco2-final eco2-views eco2-synth > build/signoff/eco2_build.log 2>&1 & eco2_build=$$!; \
	signoff run $(ECO1_CONFIG) -j 8 --record --out build/signoff/eco1 || status=1; \
	wait $$eco2_build || { status=1; tail -n 30 build/signoff/eco2_build.log; }; \
	$(MAKE) --no-print-directory signoff-released-eco2 >> build/signoff/released.log 2>&1 || status=1; \
	$(MAKE) --no-print-directory eco2-scripts > build/signoff/eco2_scripts.log 2>&1 & eco2_scripts=$$!; \
	$(MAKE) --no-print-directory eco3-final eco3-views eco3-synth > build/signoff/eco3_build.log 2>&1 & eco3_build=$$!; \
	signoff run $(ECO2_CONFIG) -j 8 --record --out build/signoff/eco2 || status=1; \
	wait $$eco3_build || { status=1; tail -n 30 build/signoff/eco3_build.log; }; \
	$(MAKE) --no-print-directory signoff-released-eco3 >> build/signoff/released.log 2>&1 || status=1; \
	$(MAKE) --no-print-directory eco3-scripts > build/signoff/eco3_scripts.log 2>&1 & eco3_scripts=$$!; \
	signoff run $(ECO3_CONFIG) -j 8 --record --out build/signoff/eco3 || status=1; \
	wait $$grade_build || { status=1; tail -n 30 build/signoff/grade_build.log; }; \
	$(MAKE) --no-print-directory grade-start >> build/signoff/grade_build.log 2>&1 || status=1; \
	$(MAKE) --no-print-directory grade-scripts > build/signoff/grade_scripts.log 2>&1 & grade_scripts=$$!; \
	signoff run $(GRADE_CONFIG) -j 8 --record --out build/signoff/grade || status=1; \
	wait $$scripts || status=1; \
	wait $$eco1_scripts || status=1; \
	wait $$eco2_scripts || status=1; \
	wait $$eco3_scripts || status=1; \
	wait $$grade_scripts || status=1; \
	cat build/signoff/scripts.log build/signoff/eco1_scripts.log build/signoff/eco2_scripts.log \
	  build/signoff/eco3_scripts.log build/signoff/grade_scripts.log; \
	$(MAKE) --no-print-directory signoff-released signoff-released-eco1 signoff-released-eco2 \
	  signoff-released-eco3 >> build/signoff/released.log 2>&1 || status=1; \
	cat build/signoff/released.log; \
	sha256sum $(FINAL_DB) $(ECO1_START) $(ECO1_FINAL) $(ECO2_START) $(ECO2_FINAL) $(ECO3_START) $(ECO3_FINAL) \
	  $(GRADE_START) $(GRADE_FINAL); \
	exit $$status

# the released checksums of releases 1.0 to 1.2.1
signoff-released:
	$(call released,$(FINAL_DB),$(RELEASE1_SHA))

signoff-released-eco1:
	$(call released,$(ECO1_FINAL),$(RELEASE11_SHA))

signoff-released-eco2:
	$(call released,$(ECO2_FINAL),$(RELEASE12_SHA))

signoff-released-eco3:
	$(call released,$(ECO3_FINAL),$(RELEASE121_SHA))

signoff-scripts:
	status=0; \
	for target in targets scan-shift xcheck; do \
	  $(MAKE) --no-print-directory $$target TARGET_DB=$(FINAL_DB) SHIFT_DB=$(FINAL_DB) || status=1; \
	done; \
	$(MAKE) --no-print-directory power POWER_DB=$(FINAL_DB) || status=1; \
	exit $$status
