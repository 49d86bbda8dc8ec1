# Bajada-RPM build. Every result lands under build/.

BUILD ?= build
THREADS ?= 4
PYTHON ?= python3

.PHONY: all bench model synth place signoff release handoff ci ci-function clean
all: place

include tools/tools.mk
-include flow/rpm_slice.mk
-include flow/rpm_engine.mk
-include flow/checks_engine.mk
-include flow/handoff.mk
-include flow/learn_wait.mk
-include flow/spares.mk
-include flow/grade_1200.mk
-include flow/ir_offset.mk
-include flow/abstract_route.mk
-include flow/release_1_7.mk
-include flow/release_1_8.mk
-include flow/release_1_9.mk
-include flow/handoff_check.mk
-include flow/power.mk
-include flow/outline.mk
-include tb/bench.mk
-include tb/checks.mk
-include murphi/model.mk

# Landing check, run by .ci/run: function checks of both levels, as released in 1.1, in release
# 1.3 (whose RTL and bench are release 1.2's) and in the 1.2 GHz grade (with its own cases), of the
# top of release 1.9 at both grades (with the slave's mend and its test), the slice's flow through
# placement with its equivalence proof, the early sign-off of both levels,
# and the IR feed points against the top's grid as built
CI_OUT := $(BUILD)/ci

ci: ci-function ci-flow engine-early-synth check-sources check-sources-fails check-pending-fails

# The function checks of the eight configurations are independent: they run four at a time at three
# threads each, each with its own folder, once the patched sources that they read are written.
CI_FUNCTION_PARTS := ci-function-engine ci-function-slice ci-function-engine-spares ci-function-slice-spares \
  ci-function-engine-1200 ci-function-slice-1200 ci-function-engine-r19 ci-function-engine-r19-1200
.PHONY: $(CI_FUNCTION_PARTS)
ci-function: learn-wait-src
	$(MAKE) grade-1200-src
	$(MAKE) ahb-reset-src
	$(MAKE) -j 4 $(CI_FUNCTION_PARTS) THREADS=3

ci-function-engine:
	signoff run signoff/rpm_engine.toml --only lock,design,bench,mutants,coverage -j $(THREADS) --out $(CI_OUT)/engine_function
ci-function-slice:
	signoff run signoff/rpm_slice.toml --only lock,design,bench,coverage,mutants -j $(THREADS) --out $(CI_OUT)/slice_function
ci-function-engine-spares:
	signoff run signoff/rpm_engine_spares.toml --only lock,design,bench,mutants,coverage -j $(THREADS) \
	  --out $(CI_OUT)/engine_spares_function
ci-function-slice-spares:
	signoff run signoff/rpm_slice_spares.toml --only lock,design,bench,coverage,mutants -j $(THREADS) \
	  --out $(CI_OUT)/slice_spares_function
ci-function-engine-1200:
	signoff run signoff/rpm_engine_1200.toml --only lock,design,bench,mutants,coverage -j $(THREADS) \
	  --out $(CI_OUT)/engine_1200_function
ci-function-slice-1200:
	signoff run signoff/rpm_slice_1200.toml --only lock,design,bench,coverage,mutants -j $(THREADS) \
	  --out $(CI_OUT)/slice_1200_function
ci-function-engine-r19:
	signoff run signoff/rpm_engine_r19.toml --only lock,design,bench,mutants,coverage -j $(THREADS) \
	  --out $(CI_OUT)/engine_r19_function
ci-function-engine-r19-1200:
	signoff run signoff/rpm_engine_r19_1200.toml --only lock,design,bench,mutants,coverage -j $(THREADS) \
	  --out $(CI_OUT)/engine_r19_1200_function

# Sign-off from the committed files: release 1.9 at both grades (flow/release_1_9.mk) with the
# release bars when it is a release, after the check that releases 1.3, 1.4, 1.7 and 1.8 and release
# 1.6's abstracts rebuild as released, and then the storm power by group. signoff-1.8 and
# signoff-1.7 are releases 1.8's and 1.7's. signoff-1.3 is release 1.3's: both levels' 1.1 databases
# to GDS, views and routed timing, the ECO of release 1.2 on them, the spare stages of release 1.3,
# the whole sign-off of the slice, then of its top, which reads the slice's run, then the project's
# own checks. signoff-1.2 and signoff-base sign off the databases of releases 1.2 and 1.1 as they
# were released.
SIGNOFF_FLAGS ?=
OWN_CHECKS := check-floorplan-final check-engine check-engine-fails check-sources engine-ir-instances flat-timing \
  scan-sim-slice scan-sim-engine reset-xcheck hold-causes check-handoff-sdc check-handoff-sdc-fails

signoff: signoff-1.9

release:
	@status=0; \
	$(MAKE) --no-print-directory check-release-1.3 check-release-1.3-fails check-release-1.4 check-release-1.4-fails \
	  check-views-1.6 check-release-1.7 check-release-1.7-fails check-release-1.8 check-release-1.8-fails || status=1; \
	$(MAKE) --no-print-directory signoff-1.9 SIGNOFF_FLAGS=--release || status=1; \
	$(MAKE) --no-print-directory power-groups-1.9 || status=1; \
	exit $$status

handoff:
	@$(MAKE) --no-print-directory handoff-1.9 handoff-1.9-1200
	@$(MAKE) --no-print-directory check-handoff check-handoff-fails check-slice-handoff-sdc-1.8 \
	  check-slice-handoff-sdc-1.8-fails SLICE_HANDOFF_SDC_1125=$(R19_DIR)/rpm_slice/handoff_sdc \
	  SLICE_HANDOFF_SDC_1200=$(R19_1200_DIR)/rpm_slice/handoff_sdc

.PHONY: signoff-1.3 release-1.3 signoff-1.2 release-1.2 signoff-base release-base signoff-1200 release-1200
# Every part runs when one fails, and the target fails at the end.
signoff-1.3: route-slice engine-final engine-bumps engine-views learn-wait spares
	@status=0; \
	signoff run signoff/rpm_slice_spares.toml -j $(THREADS) $(SIGNOFF_FLAGS) || status=1; \
	signoff run signoff/rpm_engine_spares.toml -j $(THREADS) $(SIGNOFF_FLAGS) || status=1; \
	$(MAKE) spares-checks || status=1; \
	$(MAKE) check-abstract-route || status=1; \
	exit $$status

# The own checks of releases 1.1 and 1.2 stay runnable (make learn-wait-checks, make $(OWN_CHECKS)),
# and their check-engine now fails on the bus tracks of their abstract, which release 1.3 fixes.
signoff-1.2: route-slice engine-final engine-bumps engine-views learn-wait
	@status=0; \
	signoff run signoff/rpm_slice_learn_wait.toml -j $(THREADS) $(SIGNOFF_FLAGS) || status=1; \
	signoff run signoff/rpm_engine_learn_wait.toml -j $(THREADS) $(SIGNOFF_FLAGS) || status=1; \
	$(MAKE) check-engine-frozen check-engine-frozen-fails || status=1; \
	exit $$status

signoff-base: route-slice engine-final engine-bumps engine-views
	signoff run signoff/rpm_slice.toml -j $(THREADS) $(SIGNOFF_FLAGS)
	signoff run signoff/rpm_engine.toml -j $(THREADS) $(SIGNOFF_FLAGS)

# Release 1.4, the 1.2 GHz grade: release 1.3's layouts, whose interface its frozen tables hold, then
# the grade's layouts of both levels, their sign-off and the own checks on them.
signoff-1200: spares grade-1200
	@status=0; \
	signoff run signoff/rpm_slice_1200.toml -j $(THREADS) $(SIGNOFF_FLAGS) || status=1; \
	signoff run signoff/rpm_engine_1200.toml -j $(THREADS) $(SIGNOFF_FLAGS) || status=1; \
	$(MAKE) grade-1200-checks || status=1; \
	$(MAKE) check-abstract-route || status=1; \
	exit $$status

release-1.3:
	$(MAKE) signoff-1.3 SIGNOFF_FLAGS=--release

release-1200:
	$(MAKE) signoff-1200 SIGNOFF_FLAGS=--release

# Release 1.6: releases 1.3 and 1.4 rebuilt as released, the abstracts of release 1.6 from their
# layouts, the abstracts routed on the placement grid, and the top's static IR with the bumps off
# their ideal place at both grades. The top's runs count each slice at the power of its own whole
# sign-off run, so both slices are signed off first; release 1.3's slice reads the synthesized
# netlist of release 1.2's ECO (make learn-wait).
.PHONY: release-1.6 slice-signoffs
release-1.6:
	@status=0; \
	$(MAKE) --no-print-directory check-release-1.3 check-release-1.3-fails check-release-1.4 check-release-1.4-fails \
	  || status=1; \
	$(MAKE) --no-print-directory check-views-1.6 check-abstract-route || status=1; \
	$(MAKE) --no-print-directory slice-signoffs || status=1; \
	$(MAKE) --no-print-directory check-ir-offset check-ir-offset-fails || status=1; \
	exit $$status

slice-signoffs: learn-wait spares grade-1200
	@status=0; \
	signoff run signoff/rpm_slice_spares.toml -j $(THREADS) > $(BUILD)/slice_spares_signoff.log 2>&1 & first=$$!; \
	signoff run signoff/rpm_slice_1200.toml -j $(THREADS) > $(BUILD)/slice_1200_signoff.log 2>&1 || status=1; \
	wait $$first || status=1; \
	tail -1 $(BUILD)/slice_spares_signoff.log; tail -1 $(BUILD)/slice_1200_signoff.log; \
	exit $$status

release-1.2:
	$(MAKE) signoff-1.2 SIGNOFF_FLAGS=--release

release-base:
	$(MAKE) signoff-base SIGNOFF_FLAGS=--release

clean:
	rm -rf $(BUILD)/*
