# Release 1.7: both levels laid out again at both grades with the rows on the north and south edges
# left out, so that every shape of their GDS lies inside the outline. The function is release 1.2's
# (lrn_wait at 8 lost cycles), taken from synthesis as the grade took it, and the outline, pins, pin
# order and bus openings are release 1.3's.

R17_DIR := $(BUILD)/release_1.7
R17_1200_DIR := $(BUILD)/release_1.7_1200
# Logic cells of each level's routed layout before its spares, for the spares' share: every placed
# component of the level's own DEF but fill, decap, taps, ties and macros
R17_SLICE_LOGIC := 15595
R17_ENGINE_LOGIC := 26094
R17_1200_SLICE_LOGIC := 15934
R17_1200_ENGINE_LOGIC := 25352

# $(call r17_vars,FOLDER,SLICE FLOW,ENGINE SCRIPTS,SLICE SDC,ENGINE SDC,SLICE LOGIC,ENGINE LOGIC)
r17_vars = SLICE_OUT=$(1)/flow/rpm_slice SLICE_FLOW=$(2) SLICE_RTL="$(LW_SLICE_RTL)" \
  SLICE_FUNC_SDC=$(4) SLICE_VARIANT_ENV=PINS_FROM=$(G12_RELEASE_SLICE)/final.def \
  SLICE_VARIANT_FILES="flow/rpm_slice/settings.tcl flow/rpm_slice/load.tcl flow/rpm_slice_1200/settings.tcl flow/pins_from_def.tcl flow/vt_recover.tcl $(G12_RELEASE_SLICE)/final.def" \
  ENGINE_OUT=$(1)/flow/rpm_engine ENGINE_SCRIPTS=$(3) ENGINE_RTL="$(LW_ENGINE_RTL)" \
  ENGINE_FUNC_SDC=$(5) \
  ENGINE_VARIANT_ENV="PINS_FROM=$(G12_RELEASE_ENGINE)/final.def BUS_KEEPOUT=$(G12_KEEPOUT)" \
  ENGINE_VARIANT_FILES="flow/rpm_engine/setup.tcl flow/rpm_engine_1200/setup.tcl flow/rpm_engine_r17/spares.tcl flow/spares_logic.tcl scripts/spare_targets.py flow/pins_from_def.tcl $(G12_RELEASE_ENGINE)/final.def $(G12_KEEPOUT)" \
  SLICE_VIEWS=$(1)/rpm_slice/views SLICE_SCAN_LOG=$(1)/rpm_slice/logs/9_cts.log \
  SLICE_GDS=$(1)/rpm_slice/final.gds \
  SP_DIR=$(1) SP_SLICE_BASE=$(1)/flow/rpm_slice SP_ENGINE_BASE=$(1)/flow/rpm_engine \
  SP_SLICE_LOGIC=$(6) SP_ENGINE_LOGIC=$(7)
R17_SLICE_SDC := constraints/rpm_slice_func.sdc
R17_ENGINE_SDC := constraints/rpm_engine_func.sdc
R17_VARS = $(call r17_vars,$(R17_DIR),flow/rpm_slice_r17,flow/rpm_engine_r17,$(R17_SLICE_SDC),$(R17_ENGINE_SDC),$(R17_SLICE_LOGIC),$(R17_ENGINE_LOGIC))
R17_1200_VARS = $(call r17_vars,$(R17_1200_DIR),flow/rpm_slice_r17_1200,flow/rpm_engine_r17_1200,$(G12_SLICE_SDC),$(G12_ENGINE_SDC),$(R17_1200_SLICE_LOGIC),$(R17_1200_ENGINE_LOGIC))
R17_BUILD = $(MAKE) --no-print-directory $(R17_VARS)
R17_1200_BUILD = $(MAKE) --no-print-directory $(R17_1200_VARS)

# Layouts
# Release 1.3's routed layouts give the pins, and its committed abstract the bus openings to keep
# out of, so those are built first.
.PHONY: r17-slice r17-engine-routed r17-engine r17 r17-1200-slice r17-1200-engine-routed r17-1200-engine r17-1200 \
  layouts-1.7
r17-slice: spares-slice learn-wait-src
	$(R17_BUILD) spares-slice

r17-engine-routed: r17-slice spares-engine $(G12_KEEPOUT)
	$(R17_BUILD) engine-final engine-bumps

r17-engine: r17-engine-routed
	$(R17_BUILD) spares-engine

r17: r17-engine

r17-1200-slice: spares-slice grade-1200-src
	$(R17_1200_BUILD) spares-slice

r17-1200-engine-routed: r17-1200-slice spares-engine $(G12_KEEPOUT)
	$(R17_1200_BUILD) engine-final engine-bumps

r17-1200-engine: r17-1200-engine-routed
	$(R17_1200_BUILD) spares-engine

r17-1200: r17-1200-engine

layouts-1.7: r17 r17-1200

# The spare stage alone on a routed slice, and the spare checks, for sign-off's fault
.PHONY: r17-spares-slice-only r17-1200-spares-slice-only check-spares-slice-r17 check-spares-slice-r17-1200 \
  check-spares-engine-r17 check-spares-engine-r17-1200
r17-spares-slice-only:
	$(R17_BUILD) -o $(R17_DIR)/flow/rpm_slice/final.def -o $(R17_DIR)/flow/rpm_slice/final.odb $(R17_DIR)/rpm_slice/final.def

r17-1200-spares-slice-only:
	$(R17_1200_BUILD) -o $(R17_1200_DIR)/flow/rpm_slice/final.def -o $(R17_1200_DIR)/flow/rpm_slice/final.odb \
	  $(R17_1200_DIR)/rpm_slice/final.def

check-spares-slice-r17:
	$(R17_BUILD) check-spares-slice

check-spares-slice-r17-1200:
	$(R17_1200_BUILD) check-spares-slice

check-spares-engine-r17:
	$(R17_BUILD) check-spares-engine

check-spares-engine-r17-1200:
	$(R17_1200_BUILD) check-spares-engine

# Own checks
# Each grade's final layouts have the layout of build/, so release 1.3's checks run in a make of
# their own with BUILD pointing there, on that grade's constraints and sign-off runs. The top's bus
# check also runs against release 1.3's committed abstract, whose openings both grades keep out of.
# $(call r17_make,FOLDER,SIGN-OFF NAME,ENGINE SDC,ENGINE DESIGN,SLICE DESIGN,SCAN BUDGET)
r17_keep = $(foreach file,rpm_slice/final.def rpm_slice/final.odb rpm_engine/final.def rpm_engine/final.odb \
  rpm_engine/bumps/bump_map.csv rpm_engine/views/rpm_engine_FF.lib rpm_slice/views/rpm_slice.gds rpm_slice/views/rpm_slice.lef \
  rpm_slice/views/rpm_slice_SS.lib rpm_slice/views/rpm_slice_TT.lib rpm_slice/views/rpm_slice_FF.lib,-o $(1)/$(file))
r17_make = $(MAKE) --no-print-directory BUILD=$(1) $(call r17_keep,$(1)) \
  FLAT_TOP=$(BUILD)/signoff/rpm_engine_$(2) FLAT_SLICE=$(BUILD)/signoff/rpm_slice_$(2) \
  SLICE_SIGNOFF_REPORT=$(BUILD)/signoff/rpm_slice_$(2)/report.json ENGINE_SIGNOFF_IR=$(BUILD)/signoff/rpm_engine_$(2)/ir \
  XCHECK_ENGINE_DESIGN=$(4) XCHECK_SLICE_DESIGN=$(5) ENGINE_CONFIG=signoff/rpm_engine_$(2).toml \
  CHECK_ENGINE_PENDING=signoff/pending ENGINE_FUNC_SDC=$(3) HANDOFF_SCAN_BUDGET=$(6)
R17_MAKE = $(call r17_make,$(R17_DIR),r17,$(R17_ENGINE_SDC),designs/rpm_engine_learn_wait.json,designs/rpm_slice_learn_wait.json,267)
R17_1200_MAKE = $(call r17_make,$(R17_1200_DIR),r17_1200,$(G12_ENGINE_SDC),designs/rpm_engine_1200.json,designs/rpm_slice_1200.json,250)

.PHONY: check-engine-r17 check-engine-r17-1200 r17-checks r17-1200-checks checks-1.7
check-engine-r17:
	$(R17_MAKE) check-engine
	$(PYTHON) scripts/check_engine.py $(R17_DIR)/rpm_engine/final.def --slice-def $(R17_DIR)/rpm_slice/final.def \
	  --slice-lef $(R17_DIR)/rpm_slice/views/rpm_slice.lef --abstract $(G12_RELEASE_ABSTRACT) --pending signoff/pending

check-engine-r17-1200:
	$(R17_1200_MAKE) check-engine
	$(PYTHON) scripts/check_engine.py $(R17_1200_DIR)/rpm_engine/final.def --slice-def $(R17_1200_DIR)/rpm_slice/final.def \
	  --slice-lef $(R17_1200_DIR)/rpm_slice/views/rpm_slice.lef --abstract $(G12_RELEASE_ABSTRACT) --pending signoff/pending

R17_OWN_CHECKS := $(filter-out check-engine,$(SP_OWN_CHECKS))
r17-checks:
	@status=0; \
	$(R17_MAKE) -k $(R17_OWN_CHECKS) || status=1; \
	$(MAKE) --no-print-directory check-engine-r17 || status=1; \
	$(MAKE) --no-print-directory check-spares-slice-r17 check-spares-engine-r17 || status=1; \
	$(R17_BUILD) check-spares-fails || status=1; \
	exit $$status

r17-1200-checks:
	@status=0; \
	$(R17_1200_MAKE) -k $(R17_OWN_CHECKS) || status=1; \
	$(MAKE) --no-print-directory check-engine-r17-1200 || status=1; \
	$(MAKE) --no-print-directory check-spares-slice-r17-1200 check-spares-engine-r17-1200 || status=1; \
	$(R17_1200_BUILD) check-spares-fails || status=1; \
	exit $$status

checks-1.7: r17-checks r17-1200-checks spare-distances-1.7 check-gds-outline-1.7 check-abstract-outline-1.7 \
  check-die-1.7 check-die-1.7-fails

# Spare distances with the bound: mean at most 8 um and worst at most 25 um from a logic cell of the
# top to its nearest cluster, at both grades. Release 1.4's top, whose worst is 50.35 um, must fail,
# so the failing case builds release 1.4's layouts first (grade-1200).
SPARE_MEAN_BOUND := 8
SPARE_WORST_BOUND := 25
SPARE_BOUNDS := --mean-bound $(SPARE_MEAN_BOUND) --worst-bound $(SPARE_WORST_BOUND)
R17_SPARE_DISTANCES := $(BUILD)/spare_distances_1.7
.PHONY: spare-distances-1.7 spare-distances-bound-fails
spare-distances-1.7:
	@mkdir -p $(R17_SPARE_DISTANCES)
	@status=0; \
	$(PYTHON) scripts/spare_distances.py $(R17_DIR)/rpm_engine/final.def --lef $(R17_DIR)/rpm_slice/views/rpm_slice.lef \
	  --csv $(R17_SPARE_DISTANCES)/release_1.7.csv $(SPARE_BOUNDS) || status=1; \
	$(PYTHON) scripts/spare_distances.py $(R17_1200_DIR)/rpm_engine/final.def --lef $(R17_1200_DIR)/rpm_slice/views/rpm_slice.lef \
	  --csv $(R17_SPARE_DISTANCES)/release_1.7_1200.csv $(SPARE_BOUNDS) || status=1; \
	exit $$status

spare-distances-bound-fails: grade-1200
	@mkdir -p $(R17_SPARE_DISTANCES)
	@$(PYTHON) scripts/spare_distances.py $(G12_DIR)/rpm_engine/final.def --lef $(G12_DIR)/rpm_slice/views/rpm_slice.lef \
	  --csv $(R17_SPARE_DISTANCES)/grade_1200.csv $(SPARE_BOUNDS) > $(R17_SPARE_DISTANCES)/grade_1200.out 2>&1; \
	  test $$? = 1 || { cat $(R17_SPARE_DISTANCES)/grade_1200.out; echo "spare-distances-bound-fails: release 1.4 did not fail"; exit 1; }
	@grep -q "FAIL worst distance 50.35 um above its bound of 25 um" $(R17_SPARE_DISTANCES)/grade_1200.out || { cat $(R17_SPARE_DISTANCES)/grade_1200.out; exit 1; }
	@echo "spare_distances fails on release 1.4's top, whose worst distance is over $(SPARE_WORST_BOUND) um, as it should"

# Every shape inside the outline
# The final GDS of both levels at both grades, and the released abstracts of both grades, and the
# slice's abstract as the top reads it
.PHONY: check-gds-outline-1.7 check-abstract-outline-1.7
check-gds-outline-1.7: r17 r17-1200
	@$(call gds_outline_check,$(R17_DIR)/rpm_slice/final.gds,$(R17_DIR)/rpm_slice/final.def,rpm_slice,$(OUTLINE_DIR)/release_1.7)
	@$(call gds_outline_check,$(R17_DIR)/rpm_engine/final.gds,$(R17_DIR)/rpm_engine/final.def,rpm_engine,$(OUTLINE_DIR)/release_1.7,$(R17_DIR)/rpm_slice/final.def)
	@$(call gds_outline_check,$(R17_1200_DIR)/rpm_slice/final.gds,$(R17_1200_DIR)/rpm_slice/final.def,rpm_slice,$(OUTLINE_DIR)/release_1.7_1200)
	@$(call gds_outline_check,$(R17_1200_DIR)/rpm_engine/final.gds,$(R17_1200_DIR)/rpm_engine/final.def,rpm_engine,$(OUTLINE_DIR)/release_1.7_1200,$(R17_1200_DIR)/rpm_slice/final.def)
	@echo "check-gds-outline-1.7: every shape of both levels' final GDS lies inside its outline at both grades"

check-abstract-outline-1.7:
	@$(MAKE) --no-print-directory check-abstract-outline OUTLINE_ABSTRACTS="$(R17_VIEWS_DIR)/rpm_engine.lef $(R17_VIEWS_DIR)/rpm_engine_1200.lef"
	@$(MAKE) --no-print-directory check-abstract-outline OUTLINE_MACRO=rpm_slice \
	  OUTLINE_ABSTRACTS="$(R17_DIR)/rpm_slice/views/rpm_slice.lef $(R17_1200_DIR)/rpm_slice/views/rpm_slice.lef"

# Released views
# Both grades' abstracts and timing models of the top, copied from the builds with their headers
R17_VIEWS_DIR := views/release-1.7
.PHONY: release-views-1.7
release-views-1.7: r17 r17-1200
	@mkdir -p $(R17_VIEWS_DIR)
	@for view in $(RELEASED_VIEWS); do \
	  for grade in "$(R17_DIR):" "$(R17_1200_DIR):_1200"; do \
	    from=$${grade%%:*}; suffix=$${grade##*:}; \
	    head -1 $$from/rpm_engine/views/$$view | grep -q "Generated by make engine-views" \
	      || { echo "release-views-1.7: $$from/rpm_engine/views/$$view has no release header"; exit 1; }; \
	    name=$$(echo $$view | sed "s/^rpm_engine/rpm_engine$$suffix/"); \
	    cp $$from/rpm_engine/views/$$view $(R17_VIEWS_DIR)/$$name && echo "$(R17_VIEWS_DIR)/$$name"; \
	  done; \
	done

# Pictures of both levels at both grades in runs/, with the spares marked
.PHONY: release-pictures-1.7
release-pictures-1.7: r17 r17-1200
	$(R17_MAKE) release-pictures-base RELEASED_PICTURES="runs/rpm_slice_r17_layout.png runs/rpm_engine_r17_layout.png"
	$(R17_1200_MAKE) release-pictures-base \
	  RELEASED_PICTURES="runs/rpm_slice_r17_1200_layout.png runs/rpm_engine_r17_1200_layout.png"

# Sign-off
# Each grade's slice first, since its top reads the slice's run. The two grades run side by side,
# each at $(THREADS) threads, and every part runs when one fails.
R17_LOGS := $(BUILD)/signoff_1.7_logs
.PHONY: signoff-1.7 signoff-1.7-1125 signoff-1.7-1200
signoff-1.7-1125:
	@status=0; \
	signoff run signoff/rpm_slice_r17.toml -j $(THREADS) $(SIGNOFF_FLAGS) > $(R17_LOGS)/rpm_slice_r17.log 2>&1 || status=1; \
	tail -1 $(R17_LOGS)/rpm_slice_r17.log; \
	signoff run signoff/rpm_engine_r17.toml -j $(THREADS) $(SIGNOFF_FLAGS) > $(R17_LOGS)/rpm_engine_r17.log 2>&1 || status=1; \
	tail -1 $(R17_LOGS)/rpm_engine_r17.log; \
	exit $$status

signoff-1.7-1200:
	@status=0; \
	signoff run signoff/rpm_slice_r17_1200.toml -j $(THREADS) $(SIGNOFF_FLAGS) > $(R17_LOGS)/rpm_slice_r17_1200.log 2>&1 \
	  || status=1; \
	tail -1 $(R17_LOGS)/rpm_slice_r17_1200.log; \
	signoff run signoff/rpm_engine_r17_1200.toml -j $(THREADS) $(SIGNOFF_FLAGS) > $(R17_LOGS)/rpm_engine_r17_1200.log 2>&1 \
	  || status=1; \
	tail -1 $(R17_LOGS)/rpm_engine_r17_1200.log; \
	exit $$status

signoff-1.7: layouts-1.7
	@mkdir -p $(R17_LOGS)
	@status=0; \
	$(MAKE) --no-print-directory -j 2 signoff-1.7-1125 signoff-1.7-1200 || status=1; \
	$(MAKE) --no-print-directory -j 2 r17-checks r17-1200-checks || status=1; \
	$(MAKE) --no-print-directory -k spare-distances-1.7 spare-distances-bound-fails || status=1; \
	$(MAKE) --no-print-directory check-gds-outline-1.7 check-abstract-outline-1.7 check-die-1.7 check-die-1.7-fails \
	  measure-outline check-gds-outline-fails || status=1; \
	$(MAKE) --no-print-directory check-abstract-route || status=1; \
	exit $$status

# Hand-off folders of both grades, with the partition's own GDS and abstract
R17_HANDOFF_LIST := flow/handoff_views_1.7.txt
.PHONY: handoff-1.7 handoff-1.7-1200
handoff-1.7: HANDOFF_LIST := $(R17_HANDOFF_LIST)
handoff-1.7: r17
	$(call handoff_collect,$(R17_DIR),$(BUILD)/signoff/rpm_engine_r17/ir/VDD.voltage.csv $(BUILD)/signoff/rpm_engine_r17/ir/VSS.voltage.csv $(BUILD)/signoff/rpm_slice_r17/report.json,$(R17_MAKE),release 1.7 at 1.125 GHz: release 1.2's function (lrn_wait at 8 lost cycles; eco/learn_wait) laid out again from synthesis with every shape of both levels inside their outlines; its interface is release 1.3's: the same die, pins and pin order, bump offset and bus openings)

handoff-1.7-1200: HANDOFF_LIST := $(R17_HANDOFF_LIST)
handoff-1.7-1200: HANDOFF_OUT := $(BUILD)/handoff_1200
handoff-1.7-1200: r17-1200
	$(call handoff_collect,$(R17_1200_DIR),$(BUILD)/signoff/rpm_engine_r17_1200/ir/VDD.voltage.csv $(BUILD)/signoff/rpm_engine_r17_1200/ir/VSS.voltage.csv $(BUILD)/signoff/rpm_slice_r17_1200/report.json,$(R17_1200_MAKE),release 1.7 at the 1.2 GHz speed grade (core_clk at 833 ps; constraints/rpm_engine_1200_func.sdc): release 1.4 laid out again with every shape of both levels inside their outlines; its interface is release 1.3's: the same die, pins and pin order, bump offset and bus openings)


# The die of every level of release 1.7 must be release 1.3's, as the DEF states it. The sign-off's
# frozen outline also compares the rows' extent, which release 1.7 moves in by design. A DEF one
# row shorter must fail.
R17_DIE_PAIRS := $(R17_DIR)/rpm_slice/final.def:$(SP_DIR)/rpm_slice/final.def \
  $(R17_DIR)/rpm_engine/final.def:$(SP_DIR)/rpm_engine/final.def \
  $(R17_1200_DIR)/rpm_slice/final.def:$(G12_DIR)/rpm_slice/final.def \
  $(R17_1200_DIR)/rpm_engine/final.def:$(G12_DIR)/rpm_engine/final.def
.PHONY: check-die-1.7 check-die-1.7-fails
check-die-1.7:
	@status=0; \
	for pair in $(R17_DIE_PAIRS); do \
	  new=$${pair%%:*}; old=$${pair##*:}; \
	  test -s $$new -a -s $$old || { echo "check-die-1.7: FAIL $$new or $$old is missing"; status=1; continue; }; \
	  die=$$(grep -m1 '^DIEAREA' $$new); released=$$(grep -m1 '^DIEAREA' $$old); \
	  if test -n "$$die" -a "$$die" = "$$released"; then echo "check-die-1.7: $$new: $$die as in $$old"; \
	  else echo "check-die-1.7: FAIL $$new: $$die, $$old: $$released"; status=1; fi; \
	done; exit $$status

check-die-1.7-fails:
	@mkdir -p $(R17_DIR)/die_bad
	@sed '0,/^DIEAREA ( 0 0 ) ( 146340 97470 ) ;$$/s//DIEAREA ( 0 0 ) ( 146340 97200 ) ;/' $(R17_DIR)/rpm_slice/final.def \
	  > $(R17_DIR)/die_bad/final.def
	@! $(MAKE) --no-print-directory check-die-1.7 R17_DIE_PAIRS=$(R17_DIR)/die_bad/final.def:$(SP_DIR)/rpm_slice/final.def \
	  > $(R17_DIR)/die_bad/check.out 2>&1
	@grep -q "FAIL $(R17_DIR)/die_bad/final.def: DIEAREA ( 0 0 ) ( 146340 97200 )" $(R17_DIR)/die_bad/check.out \
	  || { cat $(R17_DIR)/die_bad/check.out; exit 1; }
	@echo "check-die-1.7 fails on a slice DEF one row shorter, as it should"

# Release 1.7 as released
# runs/release_1.7.sha256 holds the sums of the final DEF and GDS of both levels at both grades, as
# made by make release-1.7-sums on the release's own build; check-release-1.7 compares those and the
# committed views with a rebuild.
R17_FILES := $(foreach dir,release_1.7 release_1.7_1200,$(foreach level,rpm_slice rpm_engine,\
  $(dir)/$(level)/final.def $(dir)/$(level)/final.gds))
R17_SUMS := runs/release_1.7.sha256
R17_BAD := $(BUILD)/release_1.7_bad
.PHONY: release-1.7-sums check-release-1.7 check-release-1.7-fails
release-1.7-sums: r17 r17-1200
	@{ echo "# Generated by make release-1.7-sums: the final layouts of both levels at both grades of release 1.7"; \
	  cd $(BUILD) && sha256sum $(R17_FILES); } > $(R17_SUMS)
	@cat $(R17_SUMS)

check-release-1.7: r17 r17-1200
	@status=0; \
	for view in $(RELEASED_VIEWS); do \
	  for grade in "$(R17_DIR):" "$(R17_1200_DIR):_1200"; do \
	    from=$${grade%%:*}; suffix=$${grade##*:}; name=$$(echo $$view | sed "s/^rpm_engine/rpm_engine$$suffix/"); \
	    cmp -s $$from/rpm_engine/views/$$view $(R17_VIEWS_DIR)/$$name \
	      && echo "$(R17_VIEWS_DIR)/$$name: OK" || { echo "$(R17_VIEWS_DIR)/$$name: FAILED"; status=1; }; \
	  done; \
	done; \
	cd $(BUILD) && sha256sum -c $(abspath $(R17_SUMS)) > $(abspath $(R17_DIR))/release_1.7.out 2>&1 || status=1; \
	cat $(abspath $(R17_DIR))/release_1.7.out; \
	test "$$(grep -c ': OK$$' $(abspath $(R17_DIR))/release_1.7.out)" = 8 || status=1; \
	test $$status = 0 || { echo "check-release-1.7: FAIL, release 1.7 does not rebuild as released"; exit 1; }
	@echo "check-release-1.7: the views, and the final DEF and GDS of both levels at both grades, rebuild byte-identical"

check-release-1.7-fails: r17 r17-1200
	@rm -rf $(R17_BAD) && mkdir -p $(R17_BAD)/release_1.7/rpm_slice $(R17_BAD)/release_1.7/rpm_engine \
	  $(R17_BAD)/release_1.7_1200/rpm_slice $(R17_BAD)/release_1.7_1200/rpm_engine
	@for file in $(R17_FILES); do ln -s $(abspath $(BUILD))/$$file $(R17_BAD)/$$file; done
	@rm $(R17_BAD)/release_1.7/rpm_slice/final.def
	@sed '0,/^DIEAREA ( 0 0 ) ( 146340 97470 ) ;$$/s//DIEAREA ( 0 0 ) ( 146340 97200 ) ;/' \
	  $(BUILD)/release_1.7/rpm_slice/final.def > $(R17_BAD)/release_1.7/rpm_slice/final.def
	@! (cd $(R17_BAD) && sha256sum -c $(abspath $(R17_SUMS))) > $(R17_BAD)/check.out 2>&1
	@grep -q "release_1.7/rpm_slice/final.def: FAILED" $(R17_BAD)/check.out
	@echo "check-release-1.7 fails on a slice DEF one row shorter, as it should"

# Hold buffers of each level against release 1.3's count, from the counts by cause of r17-checks
.PHONY: check-hold-buffers-1.7
check-hold-buffers-1.7:
	@$(PYTHON) scripts/hold_bar.py $(R17_DIR)/rpm_slice/hold_causes.log:1258 $(R17_DIR)/rpm_engine/hold_causes.log:2687 \
	  $(R17_1200_DIR)/rpm_slice/hold_causes.log:1258 $(R17_1200_DIR)/rpm_engine/hold_causes.log:2687
