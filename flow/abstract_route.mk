# Release 1.5: the engine's released abstracts routed over by the router, as a chip would before it
# takes the block in. flow/abstract_route/fixture.tcl builds a fixture of three engines on the bump
# array from an abstract alone (no DEF or database of either level), routes the neighbours' bus on
# the reserved M6 stripes and then every signal pin of the four edges; scripts/abstract_route.py
# checks the routed result and writes the figures of the record. Release 1.6 places the engines on
# the placement grid and routes the abstracts of release 1.6, whose obstructions stop at the outline.
#
# Runs (each under $(ABSTRACT_ROUTE_DIR)/NAME, redone when the content of its inputs changes):
#   r13_32, r14_32  release 1.6's abstracts of release 1.3's layout and the grade's, at the planning
#                   count: must pass
#   r13_34, r14_34  the same at the abstracts' own count of 34 a whole stripe: recorded
#   r17_32, r17_1200_32, r17_34, r17_1200_34  release 1.7's abstracts of both grades, whose layouts
#                   lie inside their outlines, at the planning count and at 34: must pass
#   r12_34          release 1.2's abstract at 34: must fail (29 usable tracks a whole stripe)
#   closed          r13_32's abstract with the south row's middle stripe closed, planned on its
#                   openings: must fail
#   bump            r13_32 at the bump rule's own places, off the grid: must fail on pin access
#   r13_rel, r14_rel  the abstracts of releases 1.3 and 1.4 as released: must fail at the north and
#                   south pins, which their obstructions shut in
# and seven faults planted into copies of r13_32's results, each of which the check must fail on.
ABSTRACT_ROUTE_DIR := $(BUILD)/abstract_route
AR_TECH := $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef
AR_SCRIPT := flow/abstract_route/fixture.tcl
AR_CHECK := scripts/abstract_route.py
AR_LEF_13 := views/release-1.6/rpm_engine.lef
AR_LEF_14 := views/release-1.6/rpm_engine_1200.lef
AR_LEF_17 := views/release-1.7/rpm_engine.lef
AR_LEF_17_1200 := views/release-1.7/rpm_engine_1200.lef
# Bits a stripe. The planning count: 32 a whole stripe, and on the part stripes (the south row's
# lower and upper, then the north row's) the integration notes' counts.
AR_PLAN_WHOLE := 32
AR_PLAN_PARTS := 9 10 11 9
AR_PLAN := ROUTE_BUS_WHOLE=$(AR_PLAN_WHOLE) ROUTE_BUS_PARTS="$(AR_PLAN_PARTS)"
# The abstracts' own count: 34 a whole stripe, and each abstract's part stripes on the grid
AR_OWN_WHOLE := 34
AR_OWN_PARTS_13 := 11 10 12 10
AR_OWN_PARTS_14 := 11 13 14 10
AR_OWN_PARTS_17 := 11 13 14 10
AR_OWN_PARTS_17_1200 := 11 13 14 10
# Failing cases are bounded: one call of the detailed router of three iterations a stage, or in the
# ports' stage alone where the bus is the same as a passing run's
AR_FAIL_BOUNDS := ROUTE_END_ITER=3 ROUTE_DRT_CALLS=1
AR_PORT_BOUNDS := $(AR_FAIL_BOUNDS) ROUTE_BOUNDED=ports

AR_PASS := r13_32 r14_32 r17_32 r17_1200_32 r17_34 r17_1200_34
AR_RUNS := $(AR_PASS) r13_34 r14_34 r12_34 closed bump r13_rel r14_rel
AR_PLANTS := violation open off-opening via-inside no-net missing-report unparsed-report

ar_abstract_r13_32 := $(AR_LEF_13)
ar_abstract_r14_32 := $(AR_LEF_14)
ar_abstract_r13_34 := $(AR_LEF_13)
ar_abstract_r14_34 := $(AR_LEF_14)
ar_abstract_r17_32 := $(AR_LEF_17)
ar_abstract_r17_1200_32 := $(AR_LEF_17_1200)
ar_abstract_r17_34 := $(AR_LEF_17)
ar_abstract_r17_1200_34 := $(AR_LEF_17_1200)
ar_abstract_r12_34 := views/release-1.2/rpm_engine.lef
ar_abstract_closed := $(ABSTRACT_ROUTE_DIR)/closed.lef
ar_abstract_bump := $(AR_LEF_13)
ar_abstract_r13_rel := views/rpm_engine.lef
ar_abstract_r14_rel := views/release-1.4/rpm_engine.lef
ar_env_r13_32 := $(AR_PLAN)
ar_env_r14_32 := $(AR_PLAN)
ar_env_r13_34 := ROUTE_BUS_WHOLE=$(AR_OWN_WHOLE) ROUTE_BUS_PARTS="$(AR_OWN_PARTS_13)"
ar_env_r14_34 := ROUTE_BUS_WHOLE=$(AR_OWN_WHOLE) ROUTE_BUS_PARTS="$(AR_OWN_PARTS_14)"
ar_env_r17_32 := $(AR_PLAN)
ar_env_r17_1200_32 := $(AR_PLAN)
ar_env_r17_34 := ROUTE_BUS_WHOLE=$(AR_OWN_WHOLE) ROUTE_BUS_PARTS="$(AR_OWN_PARTS_17)"
ar_env_r17_1200_34 := ROUTE_BUS_WHOLE=$(AR_OWN_WHOLE) ROUTE_BUS_PARTS="$(AR_OWN_PARTS_17_1200)"
ar_env_r12_34 := ROUTE_BUS_WHOLE=$(AR_OWN_WHOLE) ROUTE_BUS_PARTS="$(AR_OWN_PARTS_13)" $(AR_FAIL_BOUNDS)
ar_env_closed := $(AR_PLAN) ROUTE_PLAN_ABSTRACT=$(AR_LEF_13) $(AR_FAIL_BOUNDS)
ar_env_bump := $(AR_PLAN) ROUTE_PLACEMENT=bump $(AR_PORT_BOUNDS)
ar_env_r13_rel := $(AR_PLAN) $(AR_PORT_BOUNDS)
ar_env_r14_rel := $(AR_PLAN) $(AR_PORT_BOUNDS)
ar_plan_closed := --plan-lef $(AR_LEF_13)

# Failing runs and the reason that each must give
ar_fails := r12_34 closed bump r13_rel r14_rel
ar_reason_r12_34 := bus stage: [0-9]* routing violations
ar_reason_closed := bus stage: [0-9]* routing violations
ar_reason_bump := ports stage: the detailed router stopped
ar_reason_r13_rel := ports stage: [0-9]* routing violations
ar_reason_r14_rel := ports stage: [0-9]* routing violations

.PHONY: check-abstract-route abstract-route-runs abstract-route-plants abstract-route-picture

# The closed stripe's abstract: r13_32's with the south row's middle opening (index 8) closed
$(ABSTRACT_ROUTE_DIR)/closed.lef: $(AR_LEF_13) $(AR_CHECK)
	@mkdir -p $(ABSTRACT_ROUTE_DIR)
	$(PYTHON) $(AR_CHECK) close-stripe $(AR_LEF_13) $@ --stripe 8

$(ABSTRACT_ROUTE_DIR)/stamps/%: $(AR_SCRIPT) $(AR_CHECK) FORCE | $(ABSTRACT_ROUTE_DIR)/closed.lef
	@mkdir -p $(@D)
	@$(PYTHON) scripts/stamp.py $@ --words "$(ar_env_$*)" "$(ar_plan_$*)" "$(TOOL_THREADS)" -- $(AR_SCRIPT) $(AR_CHECK) \
	  $(ar_abstract_$*) $(AR_TECH)

# A run routes both stages whatever their result, then checks; check.status holds the check's exit
$(ABSTRACT_ROUTE_DIR)/%/check.status: $(ABSTRACT_ROUTE_DIR)/stamps/%
	@rm -rf $(ABSTRACT_ROUTE_DIR)/$* && mkdir -p $(ABSTRACT_ROUTE_DIR)/$*
	@for stage in bus ports; do \
	  env PLATFORM_DIR=$(PLATFORM_DIR) ROUTE_ABSTRACT=$(ar_abstract_$*) ROUTE_OUT=$(ABSTRACT_ROUTE_DIR)/$* ROUTE_STAGE=$$stage \
	    $(ar_env_$*) $(PNR_RUN) $(AR_SCRIPT) > $(ABSTRACT_ROUTE_DIR)/$*/log_$$stage.txt 2>&1 \
	    || echo "abstract-route $*: the $$stage stage ended with an error (log_$$stage.txt)"; \
	done
	@$(PYTHON) $(AR_CHECK) check $(ABSTRACT_ROUTE_DIR)/$* --lef $(ar_abstract_$*) --tech $(AR_TECH) $(ar_plan_$*) \
	  > $(ABSTRACT_ROUTE_DIR)/$*/check.out 2>&1; echo $$? > $@
	@echo "abstract-route $*: check exit $$(cat $@), $$(grep '^result' $(ABSTRACT_ROUTE_DIR)/$*/check.out || echo 'no result')"

abstract-route-runs: $(foreach run,$(AR_RUNS),$(ABSTRACT_ROUTE_DIR)/$(run)/check.status)
.SECONDARY: $(foreach run,$(AR_RUNS),$(ABSTRACT_ROUTE_DIR)/stamps/$(run))

# Planted faults on copies of r13_32's results, each with the reason that the check must give
abstract-route-plants: $(ABSTRACT_ROUTE_DIR)/r13_32/check.status
	@status=0; \
	for plant in $(AR_PLANTS); do \
	  case $$plant in \
	    violation) reason="routing violations";; open) reason="nets not connected";; \
	    off-opening) reason="M6 off the openings";; via-inside) reason="via VIA56 inside e0";; \
	    no-net) reason="engine pins in no net";; \
	    missing-report) reason="drt_ports.rpt: missing";; unparsed-report) reason="drt_bus.rpt: unparsed line";; \
	  esac; \
	  $(PYTHON) $(AR_CHECK) plant $(ABSTRACT_ROUTE_DIR)/r13_32 $(ABSTRACT_ROUTE_DIR)/plant_$$plant $$plant > /dev/null || status=1; \
	  if $(PYTHON) $(AR_CHECK) check $(ABSTRACT_ROUTE_DIR)/plant_$$plant --lef $(AR_LEF_13) --tech $(AR_TECH) \
	      > $(ABSTRACT_ROUTE_DIR)/plant_$$plant.out 2>&1; then \
	    echo "abstract-route: the check passed a planted $$plant"; status=1; \
	  elif grep -q "$$reason" $(ABSTRACT_ROUTE_DIR)/plant_$$plant.out; then \
	    echo "abstract-route: the check fails on a planted $$plant ($$reason), as it should"; \
	  else \
	    echo "abstract-route: the check failed on a planted $$plant without naming it ($$reason)"; status=1; \
	  fi; \
	done; exit $$status

# The check: the abstracts of release 1.6 at the planning count and those of release 1.7 at both
# counts pass, the other own-count runs give a result, the
# failing cases fail, and every planted fault is caught. $(ABSTRACT_ROUTE_DIR)/summary.txt collects the lines.
check-abstract-route: $(ABSTRACT_ROUTE_DIR)/closed.lef
	@$(MAKE) --no-print-directory -j 4 abstract-route-runs
	@status=0; \
	$(MAKE) --no-print-directory check-placement-grid || status=1; \
	for run in $(AR_PASS); do \
	  test "$$(cat $(ABSTRACT_ROUTE_DIR)/$$run/check.status)" = 0 \
	    || { echo "check-abstract-route: FAIL $$run"; grep "FAIL" $(ABSTRACT_ROUTE_DIR)/$$run/check.out | head -5; status=1; }; \
	done; \
	for run in r13_34 r14_34 $(ar_fails); do \
	  grep -q "^result" $(ABSTRACT_ROUTE_DIR)/$$run/check.out \
	    || { echo "check-abstract-route: $$run gave no result"; tail -3 $(ABSTRACT_ROUTE_DIR)/$$run/check.out; status=1; }; \
	done; \
	$(foreach run,$(ar_fails),\
	if grep -q "^result FAIL" $(ABSTRACT_ROUTE_DIR)/$(run)/check.out && grep -q "FAIL $(ar_reason_$(run))" $(ABSTRACT_ROUTE_DIR)/$(run)/check.out; then \
	  echo "check-abstract-route: $(run) fails ($(ar_reason_$(run))), as it should"; \
	else echo "check-abstract-route: $(run) did not fail with $(ar_reason_$(run))"; status=1; fi; ) \
	$(MAKE) --no-print-directory abstract-route-plants || status=1; \
	{ for run in $(AR_RUNS); do echo "== $$run"; grep -v "^stripe" $(ABSTRACT_ROUTE_DIR)/$$run/check.out; done; } > $(ABSTRACT_ROUTE_DIR)/summary.txt; \
	test $$status = 0 && echo "check-abstract-route: PASS (figures in $(ABSTRACT_ROUTE_DIR)/summary.txt)" \
	  || { echo "check-abstract-route: FAIL"; exit 1; }

# The placement grid from each abstract and the platform's track table; a copy with one north pin
# moved 4 nm along its edge must fail.
AR_GRID_DIR := $(BUILD)/placement_grid
AR_TRACKS := $(PLATFORM_DIR)/openRoad/make_tracks.tcl

.PHONY: check-placement-grid
check-placement-grid:
	@mkdir -p $(AR_GRID_DIR)
	@status=0; \
	for lef in $(AR_LEF_13) $(AR_LEF_14) $(AR_LEF_17) $(AR_LEF_17_1200) views/rpm_engine.lef views/release-1.4/rpm_engine.lef; do \
	  name=$$(echo $$lef | tr / _); \
	  $(PYTHON) scripts/placement_grid.py grid $$lef $(AR_TRACKS) > $(AR_GRID_DIR)/$$name.txt 2>&1 \
	    && echo "check-placement-grid: $$lef: $$(grep '^grid' $(AR_GRID_DIR)/$$name.txt | tr '\n' ' ')" \
	    || { echo "check-placement-grid: FAIL $$lef"; tail -3 $(AR_GRID_DIR)/$$name.txt; status=1; }; \
	done; \
	$(PYTHON) scripts/placement_grid.py move-pin $(AR_LEF_13) $(AR_GRID_DIR)/moved.lef ahb_hsel 4 || status=1; \
	if $(PYTHON) scripts/placement_grid.py grid $(AR_GRID_DIR)/moved.lef $(AR_TRACKS) > $(AR_GRID_DIR)/moved.txt 2>&1; then \
	  echo "check-placement-grid: FAIL a pin 4 nm off its layer's phase passed"; status=1; \
	elif grep -q "FAIL M3 pins in 2 phases" $(AR_GRID_DIR)/moved.txt; then \
	  echo "check-placement-grid: a north pin moved 4 nm fails, as it should"; \
	else echo "check-placement-grid: FAIL the moved pin was not the reason"; status=1; fi; \
	exit $$status

# Pictures of the routed fixture at the planning count on r13_32's abstract
AR_PICTURES := runs/abstract_route_layout.png runs/abstract_route_gap.png runs/placement_grid_north.png
abstract-route-picture: $(ABSTRACT_ROUTE_DIR)/r13_32/check.status
	PICTURE_DEF=$(ABSTRACT_ROUTE_DIR)/r13_32/routed.def PICTURE_LEF=$(AR_LEF_13) PICTURE_OUT="$(AR_PICTURES)" \
	  $(PICTURE_RUN) flow/abstract_route/picture.tcl \
	  > $(ABSTRACT_ROUTE_DIR)/picture.log 2>&1 || { tail -5 $(ABSTRACT_ROUTE_DIR)/picture.log; exit 1; }
	@ls -la $(AR_PICTURES)

# Release 1.6's abstracts: those of releases 1.3 and 1.4 with their obstructions stopped at the
# outline and the layout's own shapes beyond it added (scripts/abstract_edges.py), from the released
# abstract and the final GDS of each. The committed copies must equal a rebuild, the check must pass
# on them and fail on the released abstracts and on a copy that hides the shapes beyond the outline
# on M5.
AR_VIEWS_DIR := $(BUILD)/views-1.6
AR_EDGES := scripts/abstract_edges.py
AR_GDS_13 := $(BUILD)/eco/spares/rpm_engine/final.gds
AR_GDS_14 := $(BUILD)/grade_1200/rpm_engine/final.gds

.PHONY: views-1.6 check-views-1.6
views-1.6: spares grade-1200
	@mkdir -p $(AR_VIEWS_DIR)
	$(PYTHON) $(AR_EDGES) write views/rpm_engine.lef $(AR_GDS_13) $(AR_VIEWS_DIR)/rpm_engine.lef
	$(PYTHON) $(AR_EDGES) write views/release-1.4/rpm_engine.lef $(AR_GDS_14) $(AR_VIEWS_DIR)/rpm_engine_1200.lef

check-views-1.6: views-1.6
	@status=0; \
	for view in rpm_engine rpm_engine_1200; do \
	  cmp -s $(AR_VIEWS_DIR)/$$view.lef views/release-1.6/$$view.lef \
	    && echo "check-views-1.6: views/release-1.6/$$view.lef equals its rebuild" \
	    || { echo "check-views-1.6: FAIL views/release-1.6/$$view.lef differs from its rebuild"; status=1; }; \
	done; \
	for pair in "$(AR_LEF_13) $(AR_GDS_13)" "$(AR_LEF_14) $(AR_GDS_14)"; do \
	  $(PYTHON) $(AR_EDGES) check $$pair > $(AR_VIEWS_DIR)/check_$$(basename $${pair%% *}).out 2>&1 \
	    && echo "check-views-1.6: $${pair%% *} is true of its layout beyond the outline" \
	    || { echo "check-views-1.6: FAIL $${pair%% *}"; grep FAIL $(AR_VIEWS_DIR)/check_$$(basename $${pair%% *}).out; status=1; }; \
	done; \
	for pair in "views/rpm_engine.lef $(AR_GDS_13) released_13" "views/release-1.4/rpm_engine.lef $(AR_GDS_14) released_14"; do \
	  set -- $$pair; \
	  if $(PYTHON) $(AR_EDGES) check $$1 $$2 > $(AR_VIEWS_DIR)/check_$$3.out 2>&1; then \
	    echo "check-views-1.6: FAIL the check passed $$1"; status=1; \
	  elif grep -q "M3: obstruction beyond the outline over no layout shape" $(AR_VIEWS_DIR)/check_$$3.out; then \
	    echo "check-views-1.6: $$1 as released shuts in the north and south pins, as found"; \
	  else echo "check-views-1.6: FAIL $$1 failed for another reason"; status=1; fi; \
	done; \
	$(PYTHON) $(AR_EDGES) drop $(AR_LEF_13) $(AR_VIEWS_DIR)/hidden.lef M5 || status=1; \
	if $(PYTHON) $(AR_EDGES) check $(AR_VIEWS_DIR)/hidden.lef $(AR_GDS_13) > $(AR_VIEWS_DIR)/check_hidden.out 2>&1; then \
	  echo "check-views-1.6: FAIL the check passed an abstract that hides M5 beyond the outline"; status=1; \
	elif grep -q "M5: layout shapes beyond the outline not obstructed" $(AR_VIEWS_DIR)/check_hidden.out; then \
	  echo "check-views-1.6: the check fails on an abstract that hides M5 beyond the outline, as it should"; \
	else echo "check-views-1.6: FAIL the hidden M5 was not the reason"; status=1; fi; \
	exit $$status
