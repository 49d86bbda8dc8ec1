# Release 1.8: release 1.7 laid out again at both grades with minimum budgets at the slice's ports,
# so that the slice leaves its inputs and outputs unpadded and the top's models carry the hold need
# that is left. The function, outline, pins and rows are release 1.7's.

R18_DIR := $(BUILD)/release_1.8
R18_1200_DIR := $(BUILD)/release_1.8_1200
# Logic cells of each level's routed layout before its spares, for the spares' share: every placed
# component of the level's own DEF but fill, decap, taps, ties and macros
R18_SLICE_LOGIC := 15595
R18_ENGINE_LOGIC := 26094
R18_1200_SLICE_LOGIC := 15934
R18_1200_ENGINE_LOGIC := 25352
# Spare clusters of the top: 40 of eight
R18_SPARE_CLUSTERS := 40

# $(call r18_vars,FOLDER,SLICE FLOW,ENGINE SCRIPTS,SLICE SDC,ENGINE SDC,SLICE LOGIC,ENGINE LOGIC)
r18_vars = SLICE_OUT=$(1)/flow/rpm_slice SLICE_FLOW=$(2) SLICE_RTL="$(LW_SLICE_RTL)" \
  SLICE_FUNC_SDC=$(4) SLICE_VARIANT_ENV=PINS_FROM=$(G12_RELEASE_SLICE)/final.def \
  SLICE_VARIANT_FILES="flow/rpm_slice/settings.tcl flow/rpm_slice/load.tcl flow/rpm_slice_1200/settings.tcl \
    flow/rpm_slice_r17/settings.tcl flow/rpm_slice_r17_1200/settings.tcl flow/pins_from_def.tcl flow/vt_recover.tcl $(G12_RELEASE_SLICE)/final.def" \
  ENGINE_OUT=$(1)/flow/rpm_engine ENGINE_SCRIPTS=$(3) ENGINE_RTL="$(LW_ENGINE_RTL)" \
  ENGINE_FUNC_SDC=$(5) \
  ENGINE_VARIANT_ENV="PINS_FROM=$(G12_RELEASE_ENGINE)/final.def BUS_KEEPOUT=$(G12_KEEPOUT)" \
  ENGINE_VARIANT_FILES="flow/rpm_engine/setup.tcl flow/rpm_engine_1200/setup.tcl flow/rpm_engine_r17/setup.tcl \
    flow/rpm_engine_r17_1200/setup.tcl $(3)/spares.tcl flow/spares_logic.tcl scripts/spare_targets.py flow/pins_from_def.tcl $(G12_RELEASE_ENGINE)/final.def $(G12_KEEPOUT)" \
  SLICE_VIEWS=$(1)/rpm_slice/views SLICE_SCAN_LOG=$(1)/rpm_slice/logs/9_cts.log \
  SLICE_GDS=$(1)/rpm_slice/final.gds \
  SP_DIR=$(1) SP_SLICE_BASE=$(1)/flow/rpm_slice SP_ENGINE_BASE=$(1)/flow/rpm_engine \
  SP_SLICE_LOGIC=$(6) SP_ENGINE_LOGIC=$(7) SP_ENGINE_CLUSTERS=$(R18_SPARE_CLUSTERS) SP_ENGINE_SPARES=320
R18_SLICE_SDC := constraints/rpm_slice_r18_func.sdc
R18_1200_SLICE_SDC := constraints/rpm_slice_r18_1200_func.sdc
R18_ENGINE_SDC := constraints/rpm_engine_func.sdc
R18_VARS = $(call r18_vars,$(R18_DIR),flow/rpm_slice_r18,flow/rpm_engine_r18,$(R18_SLICE_SDC),$(R18_ENGINE_SDC),$(R18_SLICE_LOGIC),$(R18_ENGINE_LOGIC))
R18_1200_VARS = $(call r18_vars,$(R18_1200_DIR),flow/rpm_slice_r18_1200,flow/rpm_engine_r18_1200,$(R18_1200_SLICE_SDC),$(G12_ENGINE_SDC),$(R18_1200_SLICE_LOGIC),$(R18_1200_ENGINE_LOGIC))
R18_BUILD = $(MAKE) --no-print-directory $(R18_VARS)
R18_1200_BUILD = $(MAKE) --no-print-directory $(R18_1200_VARS)

# Layouts
# Release 1.3's routed layouts give the pins, and its committed abstract the bus openings to keep
# out of, so those are built first.
.PHONY: r18-slice r18-engine-routed r18-engine r18 r18-1200-slice r18-1200-engine-routed r18-1200-engine r18-1200 \
  layouts-1.8
r18-slice: spares-slice learn-wait-src
	$(R18_BUILD) spares-slice

r18-engine-routed: r18-slice spares-engine $(G12_KEEPOUT)
	$(R18_BUILD) engine-final engine-bumps

r18-engine: r18-engine-routed
	$(R18_BUILD) spares-engine

r18: r18-engine

r18-1200-slice: spares-slice grade-1200-src
	$(R18_1200_BUILD) spares-slice

r18-1200-engine-routed: r18-1200-slice spares-engine $(G12_KEEPOUT)
	$(R18_1200_BUILD) engine-final engine-bumps

r18-1200-engine: r18-1200-engine-routed
	$(R18_1200_BUILD) spares-engine

r18-1200: r18-1200-engine

layouts-1.8: r18 r18-1200

# The spare stage alone on a routed slice, and the spare checks, for sign-off's fault
.PHONY: r18-spares-slice-only r18-1200-spares-slice-only check-spares-slice-r18 check-spares-slice-r18-1200 \
  check-spares-engine-r18 check-spares-engine-r18-1200
r18-spares-slice-only:
	$(R18_BUILD) -o $(R18_DIR)/flow/rpm_slice/final.def -o $(R18_DIR)/flow/rpm_slice/final.odb $(R18_DIR)/rpm_slice/final.def

r18-1200-spares-slice-only:
	$(R18_1200_BUILD) -o $(R18_1200_DIR)/flow/rpm_slice/final.def -o $(R18_1200_DIR)/flow/rpm_slice/final.odb \
	  $(R18_1200_DIR)/rpm_slice/final.def

check-spares-slice-r18:
	$(R18_BUILD) check-spares-slice

check-spares-slice-r18-1200:
	$(R18_1200_BUILD) check-spares-slice

check-spares-engine-r18:
	$(R18_BUILD) check-spares-engine

check-spares-engine-r18-1200:
	$(R18_1200_BUILD) check-spares-engine

# Own checks
# Each grade's final layouts have the layout of build/, so release 1.3's checks run in a make of
# their own with BUILD pointing there, on that grade's constraints and sign-off runs. The top's bus
# check also runs against release 1.3's committed abstract, whose openings both grades keep out of.
# $(call r18_make,FOLDER,SIGN-OFF NAME,ENGINE SDC,ENGINE DESIGN,SLICE DESIGN,SCAN BUDGET)
r18_keep = $(foreach file,rpm_slice/final.def rpm_slice/final.odb rpm_engine/final.def rpm_engine/final.odb \
  rpm_engine/bumps/bump_map.csv rpm_engine/views/rpm_engine_FF.lib rpm_slice/views/rpm_slice.gds rpm_slice/views/rpm_slice.lef \
  rpm_slice/views/rpm_slice_SS.lib rpm_slice/views/rpm_slice_TT.lib rpm_slice/views/rpm_slice_FF.lib,-o $(1)/$(file))
r18_make = $(MAKE) --no-print-directory BUILD=$(1) $(call r18_keep,$(1)) \
  FLAT_TOP=$(BUILD)/signoff/rpm_engine_$(2) FLAT_SLICE=$(BUILD)/signoff/rpm_slice_$(2) \
  SLICE_SIGNOFF_REPORT=$(BUILD)/signoff/rpm_slice_$(2)/report.json ENGINE_SIGNOFF_IR=$(BUILD)/signoff/rpm_engine_$(2)/ir \
  XCHECK_ENGINE_DESIGN=$(4) XCHECK_SLICE_DESIGN=$(5) ENGINE_CONFIG=signoff/rpm_engine_$(2).toml \
  CHECK_ENGINE_PENDING=signoff/pending ENGINE_FUNC_SDC=$(3) HANDOFF_SCAN_BUDGET=$(6)
R18_MAKE = $(call r18_make,$(R18_DIR),r18,$(R18_ENGINE_SDC),designs/rpm_engine_learn_wait.json,designs/rpm_slice_learn_wait.json,267)
R18_1200_MAKE = $(call r18_make,$(R18_1200_DIR),r18_1200,$(G12_ENGINE_SDC),designs/rpm_engine_1200.json,designs/rpm_slice_1200.json,250)

.PHONY: check-engine-r18 check-engine-r18-1200 r18-checks r18-1200-checks checks-1.8
check-engine-r18:
	$(R18_MAKE) check-engine
	$(PYTHON) scripts/check_engine.py $(R18_DIR)/rpm_engine/final.def --slice-def $(R18_DIR)/rpm_slice/final.def \
	  --slice-lef $(R18_DIR)/rpm_slice/views/rpm_slice.lef --abstract $(G12_RELEASE_ABSTRACT) --pending signoff/pending

check-engine-r18-1200:
	$(R18_1200_MAKE) check-engine
	$(PYTHON) scripts/check_engine.py $(R18_1200_DIR)/rpm_engine/final.def --slice-def $(R18_1200_DIR)/rpm_slice/final.def \
	  --slice-lef $(R18_1200_DIR)/rpm_slice/views/rpm_slice.lef --abstract $(G12_RELEASE_ABSTRACT) --pending signoff/pending

R18_OWN_CHECKS := $(filter-out check-engine,$(SP_OWN_CHECKS))
r18-checks:
	@status=0; \
	$(R18_MAKE) -k $(R18_OWN_CHECKS) || status=1; \
	$(MAKE) --no-print-directory check-engine-r18 || status=1; \
	$(MAKE) --no-print-directory check-spares-slice-r18 check-spares-engine-r18 || status=1; \
	$(R18_BUILD) check-spares-fails || status=1; \
	exit $$status

r18-1200-checks:
	@status=0; \
	$(R18_1200_MAKE) -k $(R18_OWN_CHECKS) || status=1; \
	$(MAKE) --no-print-directory check-engine-r18-1200 || status=1; \
	$(MAKE) --no-print-directory check-spares-slice-r18-1200 check-spares-engine-r18-1200 || status=1; \
	$(R18_1200_BUILD) check-spares-fails || status=1; \
	exit $$status

checks-1.8: r18-checks r18-1200-checks spare-distances-1.8 check-gds-outline-1.8 check-abstract-outline-1.8 \
  check-hold-buffers-1.8 check-hold-buffers-fails

# Spare distances with release 1.7's bound: mean at most 8 um and worst at most 25 um, at both grades
R18_SPARE_DISTANCES := $(BUILD)/spare_distances_1.8
.PHONY: spare-distances-1.8
spare-distances-1.8:
	@mkdir -p $(R18_SPARE_DISTANCES)
	@status=0; \
	$(PYTHON) scripts/spare_distances.py $(R18_DIR)/rpm_engine/final.def --lef $(R18_DIR)/rpm_slice/views/rpm_slice.lef \
	  --csv $(R18_SPARE_DISTANCES)/release_1.8.csv $(SPARE_BOUNDS) || status=1; \
	$(PYTHON) scripts/spare_distances.py $(R18_1200_DIR)/rpm_engine/final.def --lef $(R18_1200_DIR)/rpm_slice/views/rpm_slice.lef \
	  --csv $(R18_SPARE_DISTANCES)/release_1.8_1200.csv $(SPARE_BOUNDS) || status=1; \
	exit $$status

# Every shape inside the outline
# The final GDS of both levels at both grades, and the released abstracts of both grades, and the
# slice's abstract as the top reads it
.PHONY: check-gds-outline-1.8 check-abstract-outline-1.8
check-gds-outline-1.8: r18 r18-1200
	@$(call gds_outline_check,$(R18_DIR)/rpm_slice/final.gds,$(R18_DIR)/rpm_slice/final.def,rpm_slice,$(OUTLINE_DIR)/release_1.8)
	@$(call gds_outline_check,$(R18_DIR)/rpm_engine/final.gds,$(R18_DIR)/rpm_engine/final.def,rpm_engine,$(OUTLINE_DIR)/release_1.8,$(R18_DIR)/rpm_slice/final.def)
	@$(call gds_outline_check,$(R18_1200_DIR)/rpm_slice/final.gds,$(R18_1200_DIR)/rpm_slice/final.def,rpm_slice,$(OUTLINE_DIR)/release_1.8_1200)
	@$(call gds_outline_check,$(R18_1200_DIR)/rpm_engine/final.gds,$(R18_1200_DIR)/rpm_engine/final.def,rpm_engine,$(OUTLINE_DIR)/release_1.8_1200,$(R18_1200_DIR)/rpm_slice/final.def)
	@echo "check-gds-outline-1.8: every shape of both levels' final GDS lies inside its outline at both grades"

check-abstract-outline-1.8:
	@$(MAKE) --no-print-directory check-abstract-outline OUTLINE_ABSTRACTS="$(R18_VIEWS_DIR)/rpm_engine.lef $(R18_VIEWS_DIR)/rpm_engine_1200.lef"
	@$(MAKE) --no-print-directory check-abstract-outline OUTLINE_MACRO=rpm_slice \
	  OUTLINE_ABSTRACTS="$(R18_DIR)/rpm_slice/views/rpm_slice.lef $(R18_1200_DIR)/rpm_slice/views/rpm_slice.lef"

# Released views
# Both grades' abstracts and timing models of the top, copied from the builds with their headers
R18_VIEWS_DIR := views/release-1.8
.PHONY: release-views-1.8
release-views-1.8: r18 r18-1200
	@mkdir -p $(R18_VIEWS_DIR)
	@for view in $(RELEASED_VIEWS); do \
	  for grade in "$(R18_DIR):" "$(R18_1200_DIR):_1200"; do \
	    from=$${grade%%:*}; suffix=$${grade##*:}; \
	    head -1 $$from/rpm_engine/views/$$view | grep -q "Generated by make engine-views" \
	      || { echo "release-views-1.8: $$from/rpm_engine/views/$$view has no release header"; exit 1; }; \
	    name=$$(echo $$view | sed "s/^rpm_engine/rpm_engine$$suffix/"); \
	    cp $$from/rpm_engine/views/$$view $(R18_VIEWS_DIR)/$$name && echo "$(R18_VIEWS_DIR)/$$name"; \
	  done; \
	done

# Pictures of both levels at both grades in runs/, with the spares marked
.PHONY: release-pictures-1.8
release-pictures-1.8: r18 r18-1200
	$(R18_MAKE) release-pictures-base RELEASED_PICTURES="runs/rpm_slice_r18_layout.png runs/rpm_engine_r18_layout.png"
	$(R18_1200_MAKE) release-pictures-base \
	  RELEASED_PICTURES="runs/rpm_slice_r18_1200_layout.png runs/rpm_engine_r18_1200_layout.png"

# Sign-off
# Each grade's slice first, since its top reads the slice's run. The two grades run side by side,
# each at $(THREADS) threads, and every part runs when one fails.
R18_LOGS := $(BUILD)/signoff_1.8_logs
.PHONY: signoff-1.8 signoff-1.8-1125 signoff-1.8-1200
signoff-1.8-1125:
	@status=0; \
	signoff run signoff/rpm_slice_r18.toml -j $(THREADS) $(SIGNOFF_FLAGS) > $(R18_LOGS)/rpm_slice_r18.log 2>&1 || status=1; \
	tail -1 $(R18_LOGS)/rpm_slice_r18.log; \
	signoff run signoff/rpm_engine_r18.toml -j $(THREADS) $(SIGNOFF_FLAGS) > $(R18_LOGS)/rpm_engine_r18.log 2>&1 || status=1; \
	tail -1 $(R18_LOGS)/rpm_engine_r18.log; \
	exit $$status

signoff-1.8-1200:
	@status=0; \
	signoff run signoff/rpm_slice_r18_1200.toml -j $(THREADS) $(SIGNOFF_FLAGS) > $(R18_LOGS)/rpm_slice_r18_1200.log 2>&1 \
	  || status=1; \
	tail -1 $(R18_LOGS)/rpm_slice_r18_1200.log; \
	signoff run signoff/rpm_engine_r18_1200.toml -j $(THREADS) $(SIGNOFF_FLAGS) > $(R18_LOGS)/rpm_engine_r18_1200.log 2>&1 \
	  || status=1; \
	tail -1 $(R18_LOGS)/rpm_engine_r18_1200.log; \
	exit $$status

signoff-1.8: layouts-1.8
	@mkdir -p $(R18_LOGS)
	@status=0; \
	$(MAKE) --no-print-directory -j 2 signoff-1.8-1125 signoff-1.8-1200 || status=1; \
	$(MAKE) --no-print-directory -j 2 r18-checks r18-1200-checks || status=1; \
	$(MAKE) --no-print-directory -k spare-distances-1.8 spare-distances-bound-fails || status=1; \
	$(MAKE) --no-print-directory -k check-hold-buffers-1.8 check-hold-buffers-fails boundary-arrivals-1.8 \
	  check-lib-hold-1.8 check-lib-hold-fails || status=1; \
	$(MAKE) --no-print-directory check-gds-outline-1.8 check-abstract-outline-1.8 check-abstract-1.8 check-abstract-1.8-fails \
	  measure-outline check-gds-outline-fails || status=1; \
	$(MAKE) --no-print-directory check-abstract-route || status=1; \
	$(MAKE) --no-print-directory check-pending check-pending-fails || status=1; \
	exit $$status

# Hold buffers
# Each level at most release 1.3's count (slice 1,258, top 2,687) at both grades, from the counts by
# cause that r18-checks writes
HOLD_BAR_SLICE := 1258
HOLD_BAR_ENGINE := 2687
R18_HOLD_LOGS := $(R18_DIR)/rpm_slice/hold_causes.log:$(HOLD_BAR_SLICE) $(R18_DIR)/rpm_engine/hold_causes.log:$(HOLD_BAR_ENGINE) \
  $(R18_1200_DIR)/rpm_slice/hold_causes.log:$(HOLD_BAR_SLICE) $(R18_1200_DIR)/rpm_engine/hold_causes.log:$(HOLD_BAR_ENGINE)
.PHONY: check-hold-buffers-1.8 check-hold-buffers-fails
check-hold-buffers-1.8:
	@$(PYTHON) scripts/hold_bar.py $(R18_HOLD_LOGS)

# The 1.125 GHz slice's count against a bar one below it must fail.
check-hold-buffers-fails:
	@count=$$(awk '/hold cause: total/ {print $$4}' $(R18_DIR)/rpm_slice/hold_causes.log); \
	test -n "$$count" || { echo "check-hold-buffers-fails: no count in $(R18_DIR)/rpm_slice/hold_causes.log"; exit 1; }; \
	! $(PYTHON) scripts/hold_bar.py $(R18_DIR)/rpm_slice/hold_causes.log:$$((count - 1)) > $(R18_DIR)/hold_bar_bad.out 2>&1 \
	  && grep -q "FAIL .* $$count hold buffers, above $$((count - 1))" $(R18_DIR)/hold_bar_bad.out \
	  || { cat $(R18_DIR)/hold_bar_bad.out; exit 1; }
	@echo "check-hold-buffers fails on a bar one below the slice's count, as it should"

# Hold buffers by cause at both levels and grades
.PHONY: hold-causes-1.7 hold-causes-1.8
hold-causes-1.7:
	$(R17_MAKE) hold-causes
	$(R17_1200_MAKE) hold-causes

hold-causes-1.8:
	$(R18_MAKE) hold-causes
	$(R18_1200_MAKE) hold-causes

# Arrivals at the slice boundary
# Flat timing of each grade's sign-off netlists and parasitics, one corner a session: the earliest
# arrival at every slice pin against the mean clock arrival at that slice's registers, by port
# group and instance (scripts/boundary_arrivals.tcl, scripts/boundary_budget.py).
# $(call boundary_arrivals,OUT,TOP RUN,SLICE RUN,ENGINE SDC)
define boundary_arrivals
	@mkdir -p $(1)
	@BOUNDARY_CORNER=SS FLAT_TOP=$(2) FLAT_SLICE=$(3) BOUNDARY_OUT=$(1)/SS.csv BOUNDARY_LIBS="$(call flat_cells,SS)" \
	  ENGINE_SDC=$(4) $(PNR_RUN) scripts/boundary_arrivals.tcl > $(1)/SS.log 2>&1 || { tail -5 $(1)/SS.log; exit 1; }
	@BOUNDARY_CORNER=FF FLAT_TOP=$(2) FLAT_SLICE=$(3) BOUNDARY_OUT=$(1)/FF.csv BOUNDARY_LIBS="$(call flat_cells,FF)" \
	  ENGINE_SDC=$(4) $(PNR_RUN) scripts/boundary_arrivals.tcl > $(1)/FF.log 2>&1 || { tail -5 $(1)/FF.log; exit 1; }
	@$(PYTHON) scripts/boundary_budget.py $(1)/SS.csv $(1)/FF.csv --input-budget 30 --output-budget 15 | tee $(1)/summary.txt
endef
BOUNDARY_DIR := $(BUILD)/boundary
.PHONY: boundary-arrivals-1.7 boundary-arrivals-1.8
boundary-arrivals-1.7:
	$(call boundary_arrivals,$(BOUNDARY_DIR)/release_1.7,$(BUILD)/signoff/rpm_engine_r17,$(BUILD)/signoff/rpm_slice_r17,$(R17_ENGINE_SDC))
	$(call boundary_arrivals,$(BOUNDARY_DIR)/release_1.7_1200,$(BUILD)/signoff/rpm_engine_r17_1200,$(BUILD)/signoff/rpm_slice_r17_1200,$(G12_ENGINE_SDC))

boundary-arrivals-1.8:
	$(call boundary_arrivals,$(BOUNDARY_DIR)/release_1.8,$(BUILD)/signoff/rpm_engine_r18,$(BUILD)/signoff/rpm_slice_r18,$(R18_ENGINE_SDC))
	$(call boundary_arrivals,$(BOUNDARY_DIR)/release_1.8_1200,$(BUILD)/signoff/rpm_engine_r18_1200,$(BUILD)/signoff/rpm_slice_r18_1200,$(G12_ENGINE_SDC))

# The top's abstract is release 1.7's: its outline, pins and obstructions do not change with the
# slice's budgets, so the abstract-route runs of release 1.7 stand for it. The header comments name
# the build folder and are left out of the comparison.
.PHONY: check-abstract-1.8
check-abstract-1.8: release-views-1.8
	@mkdir -p $(R18_DIR)/abstract_compare
	@for grade in "" _1200; do \
	  grep -v '^#' $(R18_VIEWS_DIR)/rpm_engine$$grade.lef > $(R18_DIR)/abstract_compare/release_1.8$$grade.lef; \
	  grep -v '^#' $(R17_VIEWS_DIR)/rpm_engine$$grade.lef > $(R18_DIR)/abstract_compare/release_1.7$$grade.lef; \
	  test -s $(R18_DIR)/abstract_compare/release_1.8$$grade.lef || { echo "check-abstract-1.8: FAIL no abstract"; exit 1; }; \
	  cmp $(R18_DIR)/abstract_compare/release_1.8$$grade.lef $(R18_DIR)/abstract_compare/release_1.7$$grade.lef \
	    && echo "check-abstract-1.8: $(R18_VIEWS_DIR)/rpm_engine$$grade.lef equals release 1.7's but for its header" \
	    || { echo "check-abstract-1.8: FAIL $(R18_VIEWS_DIR)/rpm_engine$$grade.lef differs from release 1.7's"; exit 1; }; \
	done

# Hold arcs at every data input of both grades' slice models (flow/handoff_check.mk)
.PHONY: check-lib-hold-1.8
check-lib-hold-1.8:
	@$(MAKE) --no-print-directory check-lib-hold LIB_HOLD_SHIFT_SDC=constraints/rpm_slice_r18_shift.sdc \
	  LIB_HOLD_MODELS="$(foreach folder,$(R18_DIR) $(R18_1200_DIR),$(foreach corner,SS FF,$(folder)/rpm_slice/views/rpm_slice_$(corner).lib))"

# A copy of release 1.7's abstracts with one obstruction moved by 1 nm must fail.
.PHONY: check-abstract-1.8-fails
check-abstract-1.8-fails: release-views-1.8
	@rm -rf $(R18_DIR)/abstract_bad && mkdir -p $(R18_DIR)/abstract_bad
	@for grade in "" _1200; do cp $(R17_VIEWS_DIR)/rpm_engine$$grade.lef $(R18_DIR)/abstract_bad/; done
	@sed -i '0,/^\( *RECT [0-9.]* [0-9.]* [0-9.]* \)\([0-9]*\)\.\([0-9]*\) ;/s//\1\2.\31 ;/' $(R18_DIR)/abstract_bad/rpm_engine.lef
	@! cmp -s $(R17_VIEWS_DIR)/rpm_engine.lef $(R18_DIR)/abstract_bad/rpm_engine.lef
	@! $(MAKE) --no-print-directory check-abstract-1.8 R17_VIEWS_DIR=$(R18_DIR)/abstract_bad > $(R18_DIR)/abstract_bad/check.out 2>&1
	@grep -q "FAIL $(R18_VIEWS_DIR)/rpm_engine.lef differs from release 1.7's" $(R18_DIR)/abstract_bad/check.out \
	  || { cat $(R18_DIR)/abstract_bad/check.out; exit 1; }
	@echo "check-abstract-1.8 fails on an abstract with one obstruction moved, as it should"

# Hand-off constraints of the slice
# The slice's own SDC of each mode and corner, written out as the top's are (scripts/handoff_sdc.py),
# so that a chip team can time the slice alone with its minimum budgets.
# $(call slice_handoff_sdc,FOLDER,FUNC SDC)
define slice_handoff_sdc
	@for mode in func:$(2) shift:constraints/rpm_slice_r18_shift.sdc; do \
	  $(PYTHON) scripts/handoff_sdc.py --design rpm_slice --netlist $(1)/rpm_slice/final.v --target slice-handoff-sdc-1.8 \
	    --mode $${mode%%:*} --sdc $${mode#*:} --procedures $(SIGNOFF_SDC_PROCS) --views $(1)/rpm_slice/views \
	    --libs SS "$(SLICE_LIBS)" --libs TT "$(SLICE_LIBS_TT)" --libs FF "$(SLICE_LIBS_FF)" --run "$(PNR_RUN)" \
	    --script scripts/handoff_sdc.tcl --work $(1)/rpm_slice/handoff_sdc/sessions --out $(1)/rpm_slice/handoff_sdc || exit 1; \
	done
endef
.PHONY: slice-handoff-sdc-1.8
slice-handoff-sdc-1.8: r18 r18-1200
	$(call slice_handoff_sdc,$(R18_DIR),$(R18_SLICE_SDC))
	$(call slice_handoff_sdc,$(R18_1200_DIR),$(R18_1200_SLICE_SDC))

# Slice hand-off constraints checked
# Every port's worst setup and hold slack of each grade's routed slice, under the sign-off SDC of its
# mode and under each hand-off file alone, must agree within 0.5 ps, as for the top. The files are
# read as make slice-handoff-sdc-1.8 left them, without a rule that could start the layouts.
SLICE_HANDOFF_SDC_1125 ?= $(R18_DIR)/rpm_slice/handoff_sdc
SLICE_HANDOFF_SDC_1200 ?= $(R18_1200_DIR)/rpm_slice/handoff_sdc
SLICE_HANDOFF_CHECK ?= $(BUILD)/check_slice_handoff_sdc_1.8
# Timing sessions at once
SLICE_HANDOFF_JOBS ?= 2

# $(call slice_handoff_check,FOLDER,FUNC SDC,HAND-OFF FOLDER,WORK,MORE OPTIONS)
slice_handoff_check = $(PYTHON) scripts/check_handoff_sdc.py --design rpm_slice --netlist $(1)/rpm_slice/final.v \
  --target check-slice-handoff-sdc-1.8 --signoff-sdc func=$(2) --signoff-sdc shift=constraints/rpm_slice_r18_shift.sdc \
  --handoff $(3) --views $(1)/rpm_slice/views --libs SS "$(SLICE_LIBS)" --libs TT "$(SLICE_LIBS_TT)" \
  --libs FF "$(SLICE_LIBS_FF)" --run "$(PNR_RUN)" --jobs $(SLICE_HANDOFF_JOBS) --script scripts/port_slacks.tcl \
  --work $(4) $(5)

.PHONY: check-slice-handoff-sdc-1.8 check-slice-handoff-sdc-1.8-fails
SLICE_HANDOFF_FILES = $(foreach folder,$(SLICE_HANDOFF_SDC_1125) $(SLICE_HANDOFF_SDC_1200),\
  $(foreach mode,func shift,$(foreach corner,SS TT FF,$(folder)/rpm_slice_$(mode)_$(corner).sdc)))
check-slice-handoff-sdc-1.8:
	@for file in $(SLICE_HANDOFF_FILES); do \
	  test -s $$file || { echo "check-slice-handoff-sdc-1.8: $$file is missing (make slice-handoff-sdc-1.8)"; exit 1; }; done
	@status=0; \
	echo "rpm_slice of release 1.8 at 1.125 GHz"; \
	$(call slice_handoff_check,$(R18_DIR),$(R18_SLICE_SDC),$(SLICE_HANDOFF_SDC_1125),$(SLICE_HANDOFF_CHECK)/1125) || status=1; \
	echo "rpm_slice of release 1.8 at 1.2 GHz"; \
	$(call slice_handoff_check,$(R18_1200_DIR),$(R18_1200_SLICE_SDC),$(SLICE_HANDOFF_SDC_1200),$(SLICE_HANDOFF_CHECK)/1200) \
	  || status=1; \
	exit $$status

# A copy of the 1.125 GHz func SS file in which epoch_tick's minimum input budget is 10 ps longer
# must fail on that port's hold slack alone. The port shares its budget line with the other data
# inputs, so the copy sets it again on a line of its own just below.
SLICE_HANDOFF_BAD := $(SLICE_HANDOFF_CHECK)/bad
check-slice-handoff-sdc-1.8-fails:
	@rm -rf $(SLICE_HANDOFF_BAD) && mkdir -p $(SLICE_HANDOFF_BAD)/sdc
	@sed 's/^\(set_input_delay .* -min \)30 \[get_ports {core_rst_n .* epoch_tick}\]$$/&\n\140 [get_ports {epoch_tick}]/' \
	  $(SLICE_HANDOFF_SDC_1125)/rpm_slice_func_SS.sdc > $(SLICE_HANDOFF_BAD)/sdc/rpm_slice_func_SS.sdc
	@test "$$(diff $(SLICE_HANDOFF_SDC_1125)/rpm_slice_func_SS.sdc $(SLICE_HANDOFF_BAD)/sdc/rpm_slice_func_SS.sdc | grep -c '^>')" = 1 \
	  || { echo "check-slice-handoff-sdc-1.8-fails: no data input budget line in $(SLICE_HANDOFF_SDC_1125)/rpm_slice_func_SS.sdc"; exit 1; }
	@! $(call slice_handoff_check,$(R18_DIR),$(R18_SLICE_SDC),$(SLICE_HANDOFF_BAD)/sdc,$(SLICE_HANDOFF_BAD)/sessions,--modes func --corners SS) \
	  > $(SLICE_HANDOFF_BAD)/check.log 2>&1
	@cat $(SLICE_HANDOFF_BAD)/check.log
	@grep -q '^func SS: .* largest difference 10.000 ps at epoch_tick hold$$' $(SLICE_HANDOFF_BAD)/check.log
	@grep -q '^MISS epoch_tick func SS hold: ' $(SLICE_HANDOFF_BAD)/check.log
	@test "$$(grep -c '^MISS' $(SLICE_HANDOFF_BAD)/check.log)" = 1
	@echo "check-slice-handoff-sdc-1.8 fails on epoch_tick's minimum budget moved by 10 ps, on that port alone, as it should"

# Hand-off folders of both grades, with the partition's GDS, abstract and timing models
R18_HANDOFF_LIST := flow/handoff_views_1.8.txt
.PHONY: handoff-1.8 handoff-1.8-1200
handoff-1.8: HANDOFF_LIST := $(R18_HANDOFF_LIST)
handoff-1.8: r18 slice-handoff-sdc-1.8
	$(call handoff_collect,$(R18_DIR),$(BUILD)/signoff/rpm_engine_r18/ir/VDD.voltage.csv $(BUILD)/signoff/rpm_engine_r18/ir/VSS.voltage.csv $(BUILD)/signoff/rpm_slice_r18/report.json,$(R18_MAKE),release 1.8 at 1.125 GHz: release 1.7 laid out again with minimum budgets of 30 ps at the slice's inputs and 15 ps at its outputs; its interface and outline are release 1.7's)

handoff-1.8-1200: HANDOFF_LIST := $(R18_HANDOFF_LIST)
handoff-1.8-1200: HANDOFF_OUT := $(BUILD)/handoff_1200
handoff-1.8-1200: r18-1200 slice-handoff-sdc-1.8
	$(call handoff_collect,$(R18_1200_DIR),$(BUILD)/signoff/rpm_engine_r18_1200/ir/VDD.voltage.csv $(BUILD)/signoff/rpm_engine_r18_1200/ir/VSS.voltage.csv $(BUILD)/signoff/rpm_slice_r18_1200/report.json,$(R18_1200_MAKE),release 1.8 at the 1.2 GHz speed grade (core_clk at 833 ps; constraints/rpm_engine_1200_func.sdc): release 1.7 laid out again with minimum budgets of 30 ps at the slice's inputs and 15 ps at its outputs; its interface and outline are release 1.7's)
