# Bajada-RPM build. Every result lands under build/.

BUILD ?= build
THREADS ?= 4
PYTHON ?= python3

.PHONY: all bench model synth place signoff release ci ci-function clean
all: place

include tools/tools.mk
-include flow/rpm_slice.mk
-include flow/rpm_engine.mk
-include flow/checks_engine.mk
-include flow/handoff.mk
-include tb/bench.mk
-include tb/checks.mk
-include murphi/model.mk

# Landing check, run by .ci/run: function checks of both levels, the slice's flow through
# placement with its equivalence proof, the early sign-off of both levels, and the IR feed points
# against the top's grid as built
CI_OUT := $(BUILD)/ci

ci: ci-function ci-flow engine-early-synth check-sources check-sources-fails

ci-function:
	signoff run signoff/rpm_engine.toml --only lock,design,bench,mutants,coverage -j $(THREADS) --out $(CI_OUT)/engine_function
	signoff run signoff/rpm_slice.toml --only lock,design,bench,coverage,mutants -j $(THREADS) --out $(CI_OUT)/slice_function

# Sign-off from the committed files: both levels to GDS and views, with the routed timing of each,
# the whole sign-off of the slice, then of the top, which reads the slice's run, then the project's
# own checks. A release runs the same with the sign-off's release bars.
SIGNOFF_FLAGS ?=
OWN_CHECKS := check-floorplan-final check-engine check-engine-fails check-sources engine-ir-instances flat-timing \
  scan-sim-slice scan-sim-engine reset-xcheck hold-causes check-handoff-sdc check-handoff-sdc-fails

signoff: route-slice engine-final engine-bumps engine-views
	signoff run signoff/rpm_slice.toml -j $(THREADS) $(SIGNOFF_FLAGS)
	signoff run signoff/rpm_engine.toml -j $(THREADS) $(SIGNOFF_FLAGS)
	$(MAKE) $(OWN_CHECKS)

release:
	$(MAKE) signoff SIGNOFF_FLAGS=--release

clean:
	rm -rf $(BUILD)/*
