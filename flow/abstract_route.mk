# Release 1.5: the engine's released abstracts routed over by the router, as a chip would before it
# takes the block in. flow/abstract_route/fixture.tcl builds a fixture of three engines on the bump
# array from an abstract alone (no DEF or database of either level) and routes the neighbours' bus
# on the reserved M6 stripes and the facing edge ports through both gaps; scripts/abstract_route.py
# checks the routed result and writes the figures of the record.
#
# Runs (each under $(AR_DIR)/NAME, redone when the content of its inputs changes):
#   r13_32, r14_32  release 1.3's and the grade's abstract at the planning count: must pass
#   r13_34, r14_34  the same at the abstracts' own count of 34 a whole stripe: recorded
#   r12_34          release 1.2's abstract at 34: must fail (29 usable tracks a whole stripe)
#   closed          release 1.3's abstract with the south row's middle stripe closed, planned on the
#                   released openings: must fail
# and six faults planted into copies of r13_32's results, each of which the check must fail on.

AR_DIR := $(BUILD)/abstract_route
AR_TECH := $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef
AR_SCRIPT := flow/abstract_route/fixture.tcl
AR_CHECK := scripts/abstract_route.py
# Bits a stripe. The planning count: 32 a whole stripe, and on the part stripes (the south row's
# lower and upper, then the north row's) the integration notes' counts at any phase of the chip's
# grid, with the north row's upper part stripe at 8, as routed (run record Abstract routing).
AR_PLAN_WHOLE := 32
AR_PLAN_PARTS := 9 10 11 8
# The abstracts' own count: 34 a whole stripe, and each abstract's part stripes in its own phase
AR_OWN_WHOLE := 34
AR_OWN_PARTS_13 := 10 10 12 10
AR_OWN_PARTS_14 := 10 13 14 10
# Failing cases are bounded: one call of the detailed router of three iterations a stage
AR_FAIL_BOUNDS := ROUTE_END_ITER=3 ROUTE_DRT_CALLS=1

AR_RUNS := r13_32 r14_32 r13_34 r14_34 r12_34 closed
AR_PLANTS := violation open off-opening via-inside missing-report unparsed-report

ar_abstract_r13_32 := views/rpm_engine.lef
ar_abstract_r14_32 := views/release-1.4/rpm_engine.lef
ar_abstract_r13_34 := views/rpm_engine.lef
ar_abstract_r14_34 := views/release-1.4/rpm_engine.lef
ar_abstract_r12_34 := views/release-1.2/rpm_engine.lef
ar_abstract_closed := $(AR_DIR)/closed.lef
ar_env_r13_32 := ROUTE_BUS_WHOLE=$(AR_PLAN_WHOLE) ROUTE_BUS_PARTS="$(AR_PLAN_PARTS)"
ar_env_r14_32 := ROUTE_BUS_WHOLE=$(AR_PLAN_WHOLE) ROUTE_BUS_PARTS="$(AR_PLAN_PARTS)"
ar_env_r13_34 := ROUTE_BUS_WHOLE=$(AR_OWN_WHOLE) ROUTE_BUS_PARTS="$(AR_OWN_PARTS_13)"
ar_env_r14_34 := ROUTE_BUS_WHOLE=$(AR_OWN_WHOLE) ROUTE_BUS_PARTS="$(AR_OWN_PARTS_14)"
ar_env_r12_34 := ROUTE_BUS_WHOLE=$(AR_OWN_WHOLE) ROUTE_BUS_PARTS="$(AR_OWN_PARTS_13)" $(AR_FAIL_BOUNDS)
ar_env_closed := ROUTE_BUS_WHOLE=$(AR_PLAN_WHOLE) ROUTE_BUS_PARTS="$(AR_PLAN_PARTS)" \
  ROUTE_PLAN_ABSTRACT=views/rpm_engine.lef $(AR_FAIL_BOUNDS)
ar_plan_closed := --plan-lef views/rpm_engine.lef

.PHONY: check-abstract-route abstract-route-runs abstract-route-plants abstract-route-picture

# The closed stripe's abstract: release 1.3's with the south row's middle opening (index 8) closed
$(AR_DIR)/closed.lef: views/rpm_engine.lef $(AR_CHECK)
	@mkdir -p $(AR_DIR)
	$(PYTHON) $(AR_CHECK) close-stripe views/rpm_engine.lef $@ --stripe 8

$(AR_DIR)/stamps/%: $(AR_SCRIPT) $(AR_CHECK) FORCE | $(AR_DIR)/closed.lef
	@mkdir -p $(@D)
	@$(PYTHON) scripts/stamp.py $@ --words "$(ar_env_$*)" "$(ar_plan_$*)" "$(TOOL_THREADS)" -- $(AR_SCRIPT) $(AR_CHECK) \
	  $(ar_abstract_$*) $(AR_TECH)

# A run routes both stages whatever their result, then checks; check.status holds the check's exit
$(AR_DIR)/%/check.status: $(AR_DIR)/stamps/%
	@rm -rf $(AR_DIR)/$* && mkdir -p $(AR_DIR)/$*
	@for stage in bus ports; do \
	  env PLATFORM_DIR=$(PLATFORM_DIR) ROUTE_ABSTRACT=$(ar_abstract_$*) ROUTE_OUT=$(AR_DIR)/$* ROUTE_STAGE=$$stage \
	    $(ar_env_$*) $(PNR_RUN) $(AR_SCRIPT) > $(AR_DIR)/$*/log_$$stage.txt 2>&1 \
	    || echo "abstract-route $*: the $$stage stage ended with an error (log_$$stage.txt)"; \
	done
	@$(PYTHON) $(AR_CHECK) check $(AR_DIR)/$* --lef $(ar_abstract_$*) --tech $(AR_TECH) $(ar_plan_$*) \
	  > $(AR_DIR)/$*/check.out 2>&1; echo $$? > $@
	@echo "abstract-route $*: check exit $$(cat $@), $$(grep '^result' $(AR_DIR)/$*/check.out || echo 'no result')"

abstract-route-runs: $(foreach run,$(AR_RUNS),$(AR_DIR)/$(run)/check.status)
.SECONDARY: $(foreach run,$(AR_RUNS),$(AR_DIR)/stamps/$(run))

# Planted faults on copies of r13_32's results, each with the reason that the check must give
abstract-route-plants: $(AR_DIR)/r13_32/check.status
	@status=0; \
	for plant in $(AR_PLANTS); do \
	  case $$plant in \
	    violation) reason="routing violations";; open) reason="nets not connected";; \
	    off-opening) reason="M6 off the openings";; via-inside) reason="via VIA56 inside e0";; \
	    missing-report) reason="drt_ports.rpt: missing";; unparsed-report) reason="drt_bus.rpt: unparsed line";; \
	  esac; \
	  $(PYTHON) $(AR_CHECK) plant $(AR_DIR)/r13_32 $(AR_DIR)/plant_$$plant $$plant > /dev/null || status=1; \
	  if $(PYTHON) $(AR_CHECK) check $(AR_DIR)/plant_$$plant --lef views/rpm_engine.lef --tech $(AR_TECH) \
	      > $(AR_DIR)/plant_$$plant.out 2>&1; then \
	    echo "abstract-route: the check passed a planted $$plant"; status=1; \
	  elif grep -q "$$reason" $(AR_DIR)/plant_$$plant.out; then \
	    echo "abstract-route: the check fails on a planted $$plant ($$reason), as it should"; \
	  else \
	    echo "abstract-route: the check failed on a planted $$plant without naming it ($$reason)"; status=1; \
	  fi; \
	done; exit $$status

# The check: both abstracts at the planning count pass, the own-count runs give a result, the
# failing cases fail, and every planted fault is caught. $(AR_DIR)/summary.txt collects the lines.
check-abstract-route: $(AR_DIR)/closed.lef
	@$(MAKE) --no-print-directory -j 3 abstract-route-runs
	@status=0; \
	for run in r13_32 r14_32; do \
	  test "$$(cat $(AR_DIR)/$$run/check.status)" = 0 \
	    || { echo "check-abstract-route: FAIL $$run"; grep "FAIL" $(AR_DIR)/$$run/check.out | head -5; status=1; }; \
	done; \
	for run in r13_34 r14_34 r12_34 closed; do \
	  grep -q "^result" $(AR_DIR)/$$run/check.out \
	    || { echo "check-abstract-route: $$run gave no result"; tail -3 $(AR_DIR)/$$run/check.out; status=1; }; \
	done; \
	for run in r12_34 closed; do \
	  grep -q "^result FAIL" $(AR_DIR)/$$run/check.out \
	    && echo "check-abstract-route: $$run fails, as it should" \
	    || { echo "check-abstract-route: $$run did not fail"; status=1; }; \
	done; \
	$(MAKE) --no-print-directory abstract-route-plants || status=1; \
	{ for run in $(AR_RUNS); do echo "== $$run"; grep -v "^stripe" $(AR_DIR)/$$run/check.out; done; } > $(AR_DIR)/summary.txt; \
	test $$status = 0 && echo "check-abstract-route: PASS (figures in $(AR_DIR)/summary.txt)" \
	  || { echo "check-abstract-route: FAIL"; exit 1; }

# Pictures of the routed fixture at the planning count on release 1.3's abstract
AR_PICTURES := runs/abstract_route_layout.png runs/abstract_route_gap.png
abstract-route-picture: $(AR_DIR)/r13_32/check.status
	PICTURE_DEF=$(AR_DIR)/r13_32/routed.def PICTURE_LEF=views/rpm_engine.lef PICTURE_OUT="$(AR_PICTURES)" \
	  $(PICTURE_RUN) flow/abstract_route/picture.tcl \
	  > $(AR_DIR)/picture.log 2>&1 || { tail -5 $(AR_DIR)/picture.log; exit 1; }
	@ls -la $(AR_PICTURES)
