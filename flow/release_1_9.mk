# Release 1.9: release 1.8 with the AHB-Lite slave mended at the edges of the fabric reset, laid out
# again at both grades. The slave's change is a patch in eco/ahb_reset that make applies to a copy of
# release 1.8's sources. The slice's RTL, the flow scripts, the settings and the constraints are
# release 1.8's, so its slices come out as release 1.8's and only the top changes.

# Sources
# rtl/ and tb/ as release 1.8 reads them (learn-wait-src), with the slave's mend and its bench test
AR_DIR := $(BUILD)/eco/ahb_reset
AR_SRC := $(AR_DIR)/src
AR_PATCHES ?= eco/ahb_reset/rtl.patch eco/ahb_reset/tb.patch
AR_ENGINE_RTL = $(patsubst rtl/%,$(AR_SRC)/rtl/%,$(ENGINE_RTL))

.PHONY: ahb-reset-src
$(AR_DIR)/stamps/src: $(LW_SRC)/rtl/rpm_slice_credit.sv $(AR_PATCHES) FORCE
	@$(PYTHON) scripts/stamp.py $@ --words '$(AR_PATCHES)' -- $(LW_SRC)/rtl $(LW_SRC)/tb $(AR_PATCHES)

$(AR_SRC)/rtl/rpm_ahb_slave.sv: $(AR_DIR)/stamps/src
	@rm -rf $(AR_SRC) && mkdir -p $(AR_SRC)
	@cp -r $(LW_SRC)/rtl $(LW_SRC)/tb $(AR_SRC)/
	@for patch in $(AR_PATCHES); do \
	  patch -d $(AR_SRC) -p1 -s --no-backup-if-mismatch < $$patch || { echo "$$patch does not apply"; exit 1; }; \
	done
	@echo "ahb_reset: sources patched in $(AR_SRC)"

# The 1.2 GHz grade's bench: the patched bench with the grade's own patch, reading the grade's cases
AR_G12_SRC := $(AR_DIR)/grade_1200

$(AR_DIR)/stamps/grade_1200: $(AR_SRC)/rtl/rpm_ahb_slave.sv eco/grade_1200/tb.patch FORCE
	@$(PYTHON) scripts/stamp.py $@ -- $(AR_SRC)/tb eco/grade_1200/tb.patch

$(AR_G12_SRC)/tb/rpm_tb.sv: $(AR_DIR)/stamps/grade_1200
	@rm -rf $(AR_G12_SRC) && mkdir -p $(AR_G12_SRC)
	@cp -r $(AR_SRC)/tb $(AR_G12_SRC)/
	@patch -d $(AR_G12_SRC) -p1 -s --no-backup-if-mismatch < eco/grade_1200/tb.patch \
	  || { echo "eco/grade_1200/tb.patch does not apply"; exit 1; }
	@echo "ahb_reset: the 1.2 GHz grade's bench in $(AR_G12_SRC)"

ahb-reset-src: grade-1200-src $(AR_SRC)/rtl/rpm_ahb_slave.sv $(AR_G12_SRC)/tb/rpm_tb.sv

R19_DIR := $(BUILD)/release_1.9
R19_1200_DIR := $(BUILD)/release_1.9_1200
# Logic cells of the top for the spares' share: release 1.7's counts, which release 1.8 keeps too
R19_ENGINE_LOGIC := 26094
R19_1200_ENGINE_LOGIC := 25352

# Release 1.8's variables with the mended top
R19_VARS = $(call r18_vars,$(R19_DIR),flow/rpm_slice_r18,flow/rpm_engine_r18,$(R18_SLICE_SDC),$(R18_ENGINE_SDC),$(R18_SLICE_LOGIC),$(R19_ENGINE_LOGIC)) \
  ENGINE_RTL="$(AR_ENGINE_RTL)"
# At the 1.2 GHz grade the top's spare stage also puts delay cells in front of the pins that flat
# timing finds short of hold (flow/rpm_engine_r19_1200/spares.tcl).
R19_1200_VARS = $(call r18_vars,$(R19_1200_DIR),flow/rpm_slice_r18_1200,flow/rpm_engine_r19_1200,$(R18_1200_SLICE_SDC),$(G12_ENGINE_SDC),$(R18_1200_SLICE_LOGIC),$(R19_1200_ENGINE_LOGIC)) \
  ENGINE_RTL="$(AR_ENGINE_RTL)" \
  ENGINE_VARIANT_FILES="flow/rpm_engine/setup.tcl flow/rpm_engine_1200/setup.tcl flow/rpm_engine_r17/setup.tcl \
    flow/rpm_engine_r17_1200/setup.tcl flow/rpm_engine_r18_1200/setup.tcl flow/rpm_engine_r19_1200/spares.tcl \
    flow/spares_logic.tcl scripts/spare_targets.py flow/pins_from_def.tcl $(G12_RELEASE_ENGINE)/final.def $(G12_KEEPOUT)"
R19_BUILD = $(MAKE) --no-print-directory $(R19_VARS)
R19_1200_BUILD = $(MAKE) --no-print-directory $(R19_1200_VARS)

# Layouts
.PHONY: r19-slice r19-engine-routed r19-engine r19 r19-1200-slice r19-1200-engine-routed r19-1200-engine r19-1200 \
  layouts-1.9
r19-slice: spares-slice learn-wait-src
	$(R19_BUILD) spares-slice

r19-engine-routed: r19-slice spares-engine ahb-reset-src $(G12_KEEPOUT)
	$(R19_BUILD) engine-final engine-bumps

r19-engine: r19-engine-routed
	$(R19_BUILD) spares-engine

r19: r19-engine

r19-1200-slice: spares-slice grade-1200-src
	$(R19_1200_BUILD) spares-slice

r19-1200-engine-routed: r19-1200-slice spares-engine ahb-reset-src $(G12_KEEPOUT)
	$(R19_1200_BUILD) engine-final engine-bumps

r19-1200-engine: r19-1200-engine-routed
	$(R19_1200_BUILD) spares-engine

r19-1200: r19-1200-engine

layouts-1.9: r19 r19-1200

# The slices are release 1.8's
# Each grade's final slice layout, abstract and timing models must equal release 1.8's byte for byte.
R19_SLICE_FILES := rpm_slice/final.def rpm_slice/final.gds rpm_slice/views/rpm_slice.lef \
  rpm_slice/views/rpm_slice_SS.lib rpm_slice/views/rpm_slice_TT.lib rpm_slice/views/rpm_slice_FF.lib
.PHONY: check-slice-1.9 check-slice-1.9-fails
check-slice-1.9:
	@status=0; \
	for grade in "$(R19_DIR):$(R18_DIR)" "$(R19_1200_DIR):$(R18_1200_DIR)"; do \
	  for file in $(R19_SLICE_FILES); do \
	    test -s $${grade%%:*}/$$file || { echo "check-slice-1.9: FAIL $${grade%%:*}/$$file is missing"; status=1; continue; }; \
	    cmp -s $${grade%%:*}/$$file $${grade#*:}/$$file \
	      || { echo "check-slice-1.9: FAIL $${grade%%:*}/$$file differs from $${grade#*:}/$$file"; status=1; }; \
	  done; \
	done; \
	test $$status = 0 && echo "check-slice-1.9: both grades' slices equal release 1.8's byte for byte"; \
	exit $$status

# A copy of the 1.125 GHz slice's DEF with one placement moved by one unit must fail.
check-slice-1.9-fails:
	@rm -rf $(R19_DIR)/slice_bad && mkdir -p $(R19_DIR)/slice_bad/rpm_slice/views
	@for file in $(R19_SLICE_FILES); do cp $(R19_DIR)/$$file $(R19_DIR)/slice_bad/$$file; done
	@sed -i '0,/+ PLACED ( \([0-9]*\) /s//+ PLACED ( \1 1/' $(R19_DIR)/slice_bad/rpm_slice/final.def
	@! $(MAKE) --no-print-directory check-slice-1.9 R19_DIR=$(R19_DIR)/slice_bad R19_1200_DIR=$(R19_1200_DIR) \
	  > $(R19_DIR)/slice_bad/check.out 2>&1
	@grep -q "FAIL $(R19_DIR)/slice_bad/rpm_slice/final.def differs" $(R19_DIR)/slice_bad/check.out \
	  || { cat $(R19_DIR)/slice_bad/check.out; exit 1; }
	@test "$$(grep -c FAIL $(R19_DIR)/slice_bad/check.out)" = 1 || { cat $(R19_DIR)/slice_bad/check.out; exit 1; }
	@echo "check-slice-1.9 fails on a slice DEF with one placement moved, and on it alone, as it should"

# The spare stage alone on a routed slice, and the spare checks, for sign-off's fault
.PHONY: r19-spares-slice-only r19-1200-spares-slice-only check-spares-slice-r19 check-spares-slice-r19-1200 check-spares-engine-r19 \
  check-spares-engine-r19-1200
r19-spares-slice-only:
	$(R19_BUILD) -o $(R19_DIR)/flow/rpm_slice/final.def -o $(R19_DIR)/flow/rpm_slice/final.odb $(R19_DIR)/rpm_slice/final.def

r19-1200-spares-slice-only:
	$(R19_1200_BUILD) -o $(R19_1200_DIR)/flow/rpm_slice/final.def -o $(R19_1200_DIR)/flow/rpm_slice/final.odb \
	  $(R19_1200_DIR)/rpm_slice/final.def

check-spares-slice-r19:
	$(R19_BUILD) check-spares-slice

check-spares-slice-r19-1200:
	$(R19_1200_BUILD) check-spares-slice

check-spares-engine-r19:
	$(R19_BUILD) check-spares-engine

check-spares-engine-r19-1200:
	$(R19_1200_BUILD) check-spares-engine

# Own checks
R19_MAKE = $(call r18_make,$(R19_DIR),r19,$(R18_ENGINE_SDC),designs/rpm_engine_r19.json,designs/rpm_slice_learn_wait.json,267)
R19_1200_MAKE = $(call r18_make,$(R19_1200_DIR),r19_1200,$(G12_ENGINE_SDC),designs/rpm_engine_r19_1200.json,designs/rpm_slice_1200.json,250)

.PHONY: check-engine-r19 check-engine-r19-1200 r19-checks r19-1200-checks
check-engine-r19:
	$(R19_MAKE) check-engine
	$(PYTHON) scripts/check_engine.py $(R19_DIR)/rpm_engine/final.def --slice-def $(R19_DIR)/rpm_slice/final.def \
	  --slice-lef $(R19_DIR)/rpm_slice/views/rpm_slice.lef --abstract $(G12_RELEASE_ABSTRACT) --pending signoff/pending

check-engine-r19-1200:
	$(R19_1200_MAKE) check-engine
	$(PYTHON) scripts/check_engine.py $(R19_1200_DIR)/rpm_engine/final.def --slice-def $(R19_1200_DIR)/rpm_slice/final.def \
	  --slice-lef $(R19_1200_DIR)/rpm_slice/views/rpm_slice.lef --abstract $(G12_RELEASE_ABSTRACT) --pending signoff/pending

r19-checks:
	@status=0; \
	$(R19_MAKE) -k $(R18_OWN_CHECKS) || status=1; \
	$(MAKE) --no-print-directory check-engine-r19 || status=1; \
	$(MAKE) --no-print-directory check-spares-slice-r19 check-spares-engine-r19 || status=1; \
	$(R19_BUILD) check-spares-fails || status=1; \
	exit $$status

r19-1200-checks:
	@status=0; \
	$(R19_1200_MAKE) -k $(R18_OWN_CHECKS) || status=1; \
	$(MAKE) --no-print-directory check-engine-r19-1200 || status=1; \
	$(MAKE) --no-print-directory check-spares-slice-r19-1200 check-spares-engine-r19-1200 || status=1; \
	$(R19_1200_BUILD) check-spares-fails || status=1; \
	exit $$status

# Spare distances with release 1.7's bound, at both grades
R19_SPARE_DISTANCES := $(BUILD)/spare_distances_1.9
.PHONY: spare-distances-1.9
spare-distances-1.9:
	@mkdir -p $(R19_SPARE_DISTANCES)
	@status=0; \
	$(PYTHON) scripts/spare_distances.py $(R19_DIR)/rpm_engine/final.def --lef $(R19_DIR)/rpm_slice/views/rpm_slice.lef \
	  --csv $(R19_SPARE_DISTANCES)/release_1.9.csv $(SPARE_BOUNDS) || status=1; \
	$(PYTHON) scripts/spare_distances.py $(R19_1200_DIR)/rpm_engine/final.def --lef $(R19_1200_DIR)/rpm_slice/views/rpm_slice.lef \
	  --csv $(R19_SPARE_DISTANCES)/release_1.9_1200.csv $(SPARE_BOUNDS) || status=1; \
	exit $$status

# Every shape inside the outline
.PHONY: check-gds-outline-1.9 check-abstract-outline-1.9
check-gds-outline-1.9: r19 r19-1200
	@$(call gds_outline_check,$(R19_DIR)/rpm_engine/final.gds,$(R19_DIR)/rpm_engine/final.def,rpm_engine,$(OUTLINE_DIR)/release_1.9,$(R19_DIR)/rpm_slice/final.def)
	@$(call gds_outline_check,$(R19_1200_DIR)/rpm_engine/final.gds,$(R19_1200_DIR)/rpm_engine/final.def,rpm_engine,$(OUTLINE_DIR)/release_1.9_1200,$(R19_1200_DIR)/rpm_slice/final.def)
	@echo "check-gds-outline-1.9: every shape of the top's final GDS lies inside its outline at both grades"

check-abstract-outline-1.9:
	@$(MAKE) --no-print-directory check-abstract-outline OUTLINE_ABSTRACTS="$(R19_VIEWS_DIR)/rpm_engine.lef $(R19_VIEWS_DIR)/rpm_engine_1200.lef"

# Released views
R19_VIEWS_DIR := views/release-1.9
.PHONY: release-views-1.9
release-views-1.9: r19 r19-1200
	@mkdir -p $(R19_VIEWS_DIR)
	@for view in $(RELEASED_VIEWS); do \
	  for grade in "$(R19_DIR):" "$(R19_1200_DIR):_1200"; do \
	    from=$${grade%%:*}; suffix=$${grade##*:}; \
	    head -1 $$from/rpm_engine/views/$$view | grep -q "Generated by make engine-views" \
	      || { echo "release-views-1.9: $$from/rpm_engine/views/$$view has no release header"; exit 1; }; \
	    name=$$(echo $$view | sed "s/^rpm_engine/rpm_engine$$suffix/"); \
	    cp $$from/rpm_engine/views/$$view $(R19_VIEWS_DIR)/$$name && echo "$(R19_VIEWS_DIR)/$$name"; \
	  done; \
	done

# The top's abstract is release 1.8's but for the header comments, since its outline, pins and
# obstructions do not change with the slave's logic.
.PHONY: check-abstract-1.9 check-abstract-1.9-fails
check-abstract-1.9:
	@mkdir -p $(R19_DIR)/abstract_compare
	@for grade in "" _1200; do \
	  grep -v '^#' $(R19_VIEWS_DIR)/rpm_engine$$grade.lef > $(R19_DIR)/abstract_compare/release_1.9$$grade.lef; \
	  grep -v '^#' $(R18_VIEWS_DIR)/rpm_engine$$grade.lef > $(R19_DIR)/abstract_compare/release_1.8$$grade.lef; \
	  test -s $(R19_DIR)/abstract_compare/release_1.9$$grade.lef || { echo "check-abstract-1.9: FAIL no abstract"; exit 1; }; \
	  cmp $(R19_DIR)/abstract_compare/release_1.9$$grade.lef $(R19_DIR)/abstract_compare/release_1.8$$grade.lef \
	    && echo "check-abstract-1.9: $(R19_VIEWS_DIR)/rpm_engine$$grade.lef equals release 1.8's but for its header" \
	    || { echo "check-abstract-1.9: FAIL $(R19_VIEWS_DIR)/rpm_engine$$grade.lef differs from release 1.8's"; exit 1; }; \
	done

# A copy of release 1.8's abstracts with one obstruction moved by 1 nm must fail.
check-abstract-1.9-fails:
	@rm -rf $(R19_DIR)/abstract_bad && mkdir -p $(R19_DIR)/abstract_bad
	@for grade in "" _1200; do cp $(R18_VIEWS_DIR)/rpm_engine$$grade.lef $(R19_DIR)/abstract_bad/; done
	@sed -i '0,/^\( *RECT [0-9.]* [0-9.]* [0-9.]* \)\([0-9]*\)\.\([0-9]*\) ;/s//\1\2.\31 ;/' $(R19_DIR)/abstract_bad/rpm_engine.lef
	@! cmp -s $(R18_VIEWS_DIR)/rpm_engine.lef $(R19_DIR)/abstract_bad/rpm_engine.lef
	@! $(MAKE) --no-print-directory check-abstract-1.9 R18_VIEWS_DIR=$(R19_DIR)/abstract_bad > $(R19_DIR)/abstract_bad/check.out 2>&1
	@grep -q "FAIL $(R19_VIEWS_DIR)/rpm_engine.lef differs from release 1.8's" $(R19_DIR)/abstract_bad/check.out \
	  || { cat $(R19_DIR)/abstract_bad/check.out; exit 1; }
	@echo "check-abstract-1.9 fails on an abstract with one obstruction moved, as it should"

# Pictures of the top at both grades in runs/, with the spares marked. The slices' pictures equal
# release 1.8's, so they stay in the build folder.
.PHONY: release-pictures-1.9
release-pictures-1.9: r19 r19-1200
	$(R19_MAKE) release-pictures-base RELEASED_PICTURES="$(R19_DIR)/rpm_slice_layout.png runs/rpm_engine_r19_layout.png"
	$(R19_1200_MAKE) release-pictures-base \
	  RELEASED_PICTURES="$(R19_1200_DIR)/rpm_slice_layout.png runs/rpm_engine_r19_1200_layout.png"

# Sign-off
# Each grade's slice first, since its top reads the slice's run. The two grades run side by side,
# each at $(THREADS) threads, and every part runs when one fails. A check that misses and has an own
# row in signoff/pending runs under check-pending, which lists it as a miss with its figure and fails
# when it passes or cannot run; every other check fails the target.
R19_LOGS := $(BUILD)/signoff_1.9_logs
.PHONY: signoff-1.9 signoff-1.9-1125 signoff-1.9-1200
signoff-1.9-1125:
	@status=0; \
	signoff run signoff/rpm_slice_r19.toml -j $(THREADS) $(SIGNOFF_FLAGS) > $(R19_LOGS)/rpm_slice_r19.log 2>&1 || status=1; \
	tail -1 $(R19_LOGS)/rpm_slice_r19.log; \
	signoff run signoff/rpm_engine_r19.toml -j $(THREADS) $(SIGNOFF_FLAGS) > $(R19_LOGS)/rpm_engine_r19.log 2>&1 || status=1; \
	tail -1 $(R19_LOGS)/rpm_engine_r19.log; \
	exit $$status

signoff-1.9-1200:
	@status=0; \
	signoff run signoff/rpm_slice_r19_1200.toml -j $(THREADS) $(SIGNOFF_FLAGS) > $(R19_LOGS)/rpm_slice_r19_1200.log 2>&1 \
	  || status=1; \
	tail -1 $(R19_LOGS)/rpm_slice_r19_1200.log; \
	signoff run signoff/rpm_engine_r19_1200.toml -j $(THREADS) $(SIGNOFF_FLAGS) > $(R19_LOGS)/rpm_engine_r19_1200.log 2>&1 \
	  || status=1; \
	tail -1 $(R19_LOGS)/rpm_engine_r19_1200.log; \
	exit $$status

signoff-1.9: layouts-1.8 layouts-1.9
	@mkdir -p $(R19_LOGS)
	@status=0; \
	$(MAKE) --no-print-directory -j 2 signoff-1.9-1125 signoff-1.9-1200 || status=1; \
	$(MAKE) --no-print-directory -j 2 r19-checks r19-1200-checks || status=1; \
	$(MAKE) --no-print-directory -k check-slice-1.9 check-slice-1.9-fails spare-distances-1.9 spare-distances-bound-fails \
	  || status=1; \
	$(MAKE) --no-print-directory -k check-hold-buffers-1.9-met check-hold-buffers-1.9-fails check-ahb-reset-fails \
	  || status=1; \
	$(MAKE) --no-print-directory check-gds-outline-1.9 check-abstract-outline-1.9 check-abstract-1.9 check-abstract-1.9-fails \
	  measure-outline check-gds-outline-fails || status=1; \
	$(MAKE) --no-print-directory check-abstract-route || status=1; \
	$(MAKE) --no-print-directory check-pending check-pending-fails || status=1; \
	if test $$status = 0; then echo "signoff-1.9: every check passes but the misses that signoff/pending lists (above)"; \
	else echo "signoff-1.9: FAIL, a check above failed"; fi; \
	exit $$status

# Hold buffers
# Each level at most release 1.3's count (slice 1,258, top 2,687) at both grades, from the counts by
# cause that r19-checks writes. The 1.2 GHz top misses it, so signoff/pending holds the check of all
# four as an own row, which signoff-1.9 runs under check-pending, and signoff-1.9 also holds the other
# three to the bar on their own (check-hold-buffers-1.9-met), so that none of them can miss unseen.
R19_HOLD_MET := $(R19_DIR)/rpm_slice/hold_causes.log:$(HOLD_BAR_SLICE) $(R19_DIR)/rpm_engine/hold_causes.log:$(HOLD_BAR_ENGINE) \
  $(R19_1200_DIR)/rpm_slice/hold_causes.log:$(HOLD_BAR_SLICE)
R19_HOLD_LOGS := $(R19_HOLD_MET) $(R19_1200_DIR)/rpm_engine/hold_causes.log:$(HOLD_BAR_ENGINE)
.PHONY: check-hold-buffers-1.9 check-hold-buffers-1.9-met check-hold-buffers-1.9-fails hold-causes-1.9
check-hold-buffers-1.9:
	@$(PYTHON) scripts/hold_bar.py $(R19_HOLD_LOGS)

check-hold-buffers-1.9-met:
	@$(PYTHON) scripts/hold_bar.py $(R19_HOLD_MET)

# The 1.125 GHz slice's count against a bar one below it must fail.
check-hold-buffers-1.9-fails:
	@count=$$(awk '/hold cause: total/ {print $$4}' $(R19_DIR)/rpm_slice/hold_causes.log); \
	test -n "$$count" || { echo "check-hold-buffers-1.9-fails: no count in $(R19_DIR)/rpm_slice/hold_causes.log"; exit 1; }; \
	! $(PYTHON) scripts/hold_bar.py $(R19_DIR)/rpm_slice/hold_causes.log:$$((count - 1)) > $(R19_DIR)/hold_bar_bad.out 2>&1 \
	  && grep -q "FAIL .* $$count hold buffers, above $$((count - 1))" $(R19_DIR)/hold_bar_bad.out \
	  || { cat $(R19_DIR)/hold_bar_bad.out; exit 1; }
	@echo "check-hold-buffers-1.9 fails on a bar one below the slice's count, as it should"

hold-causes-1.9:
	$(R19_MAKE) hold-causes
	$(R19_1200_MAKE) hold-causes

# Flat timing of each grade alone, from its sign-off runs (r19-checks runs it too)
.PHONY: flat-timing-1.9 flat-timing-1.9-1200
flat-timing-1.9:
	$(R19_MAKE) flat-timing

flat-timing-1.9-1200:
	$(R19_1200_MAKE) flat-timing

# The bench's test of the slave at the reset's edges fails without the mend
# The patched sources without eco/ahb_reset/rtl.patch must fail the fab_reset run, on the new checks.
AR_FAILS_DIR := $(AR_DIR)/unmended
.PHONY: check-ahb-reset-fails
check-ahb-reset-fails: learn-wait-src
	@rm -rf $(AR_FAILS_DIR) && mkdir -p $(AR_FAILS_DIR)/src
	@cp -r $(LW_SRC)/rtl $(LW_SRC)/tb $(AR_FAILS_DIR)/src/
	@patch -d $(AR_FAILS_DIR)/src -p1 -s --no-backup-if-mismatch < eco/ahb_reset/tb.patch
	@files="$(AR_FAILS_DIR)/src/rtl/rpm_pkg.sv $$(ls $(AR_FAILS_DIR)/src/rtl/*.sv | grep -v rpm_pkg.sv | sort) \
	  $(BENCH_MODELS) $(AR_FAILS_DIR)/src/tb/rpm_tb.sv"; \
	verilator --binary --timing -j $(THREADS) --top-module rpm_tb -Wno-fatal -Wno-lint -Wno-style \
	  --Mdir $(AR_FAILS_DIR)/verilator -o rpm_tb $$files > $(AR_FAILS_DIR)/build.log 2>&1 \
	  || { tail -20 $(AR_FAILS_DIR)/build.log; exit 1; }
	@if $(AR_FAILS_DIR)/verilator/rpm_tb +test=fab_reset +period_ns=0.889 > $(AR_FAILS_DIR)/fab_reset.log 2>&1 \
	  && ( $(call BENCH_JUDGE,$(AR_FAILS_DIR)/fab_reset.log) ); then \
	  echo "check-ahb-reset-fails: FAIL the fab_reset run passes without the mend"; exit 1; fi
	@grep -m 3 "after fabric reset\|inside the fabric reset\|fabric reset cuts" $(AR_FAILS_DIR)/fab_reset.log \
	  || { echo "check-ahb-reset-fails: FAIL the run fails, but not on the slave's reset-edge checks"; tail -5 $(AR_FAILS_DIR)/fab_reset.log; exit 1; }
	@echo "check-ahb-reset-fails: the fab_reset run fails without the slave's mend, as it should"

# Hand-off folders of both grades
# $(call slice_handoff_sdc_1_9,FOLDER,FUNC SDC), as release 1.8's
define slice_handoff_sdc_1_9
	@for mode in func:$(2) shift:constraints/rpm_slice_r18_shift.sdc; do \
	  $(PYTHON) scripts/handoff_sdc.py --design rpm_slice --netlist $(1)/rpm_slice/final.v --target slice-handoff-sdc-1.9 \
	    --mode $${mode%%:*} --sdc $${mode#*:} --procedures $(SIGNOFF_SDC_PROCS) --views $(1)/rpm_slice/views \
	    --libs SS "$(SLICE_LIBS)" --libs TT "$(SLICE_LIBS_TT)" --libs FF "$(SLICE_LIBS_FF)" --run "$(PNR_RUN)" \
	    --script scripts/handoff_sdc.tcl --work $(1)/rpm_slice/handoff_sdc/sessions --out $(1)/rpm_slice/handoff_sdc || exit 1; \
	done
endef
R19_HANDOFF_LIST := flow/handoff_views_1.9.txt
.PHONY: handoff-1.9 handoff-1.9-1200 slice-handoff-sdc-1.9
slice-handoff-sdc-1.9: r19 r19-1200
	$(call slice_handoff_sdc_1_9,$(R19_DIR),$(R18_SLICE_SDC))
	$(call slice_handoff_sdc_1_9,$(R19_1200_DIR),$(R18_1200_SLICE_SDC))

handoff-1.9: HANDOFF_LIST := $(R19_HANDOFF_LIST)
handoff-1.9: r19 slice-handoff-sdc-1.9
	$(call handoff_collect,$(R19_DIR),$(BUILD)/signoff/rpm_engine_r19/ir/VDD.voltage.csv $(BUILD)/signoff/rpm_engine_r19/ir/VSS.voltage.csv $(BUILD)/signoff/rpm_slice_r19/report.json,$(R19_MAKE),release 1.9 at 1.125 GHz: release 1.8 with the AHB-Lite slave mended at the edges of the fabric reset; its slices, interface and outline are release 1.8's)

handoff-1.9-1200: HANDOFF_LIST := $(R19_HANDOFF_LIST)
handoff-1.9-1200: HANDOFF_OUT := $(BUILD)/handoff_1200
handoff-1.9-1200: r19-1200 slice-handoff-sdc-1.9
	$(call handoff_collect,$(R19_1200_DIR),$(BUILD)/signoff/rpm_engine_r19_1200/ir/VDD.voltage.csv $(BUILD)/signoff/rpm_engine_r19_1200/ir/VSS.voltage.csv $(BUILD)/signoff/rpm_slice_r19_1200/report.json,$(R19_1200_MAKE),release 1.9 at the 1.2 GHz speed grade (core_clk at 833 ps; constraints/rpm_engine_1200_func.sdc): release 1.8 with the AHB-Lite slave mended at the edges of the fabric reset; its slices, interface and outline are release 1.8's)

# Storm power by group and unit at both grades
.PHONY: power-groups-1.9
power-groups-1.9:
	@status=0; $(call power_release,1.9,) $(call power_release,1.9,_1200) exit $$status

# Release 1.8 as released
# Release 1.8's own build recorded no layout sums, so runs/release_1.8.sha256 was written by make
# release-1.8-sums on a rebuild whose views equal views/release-1.8 byte for byte. check-release-1.8
# compares those and the committed views with a rebuild.
R18_FILES := $(foreach dir,release_1.8 release_1.8_1200,$(foreach level,rpm_slice rpm_engine,\
  $(dir)/$(level)/final.def $(dir)/$(level)/final.gds))
R18_SUMS := runs/release_1.8.sha256
R18_BAD := $(BUILD)/release_1.8_bad
.PHONY: release-1.8-sums check-release-1.8 check-release-1.8-fails
release-1.8-sums: r18 r18-1200
	@{ echo "# Generated by make release-1.8-sums: the final layouts of both levels at both grades of release 1.8"; \
	  cd $(BUILD) && sha256sum $(R18_FILES); } > $(R18_SUMS)
	@cat $(R18_SUMS)

check-release-1.8: r18 r18-1200
	@status=0; \
	for view in $(RELEASED_VIEWS); do \
	  for grade in "$(R18_DIR):" "$(R18_1200_DIR):_1200"; do \
	    from=$${grade%%:*}; suffix=$${grade##*:}; name=$$(echo $$view | sed "s/^rpm_engine/rpm_engine$$suffix/"); \
	    cmp -s $$from/rpm_engine/views/$$view $(R18_VIEWS_DIR)/$$name \
	      && echo "$(R18_VIEWS_DIR)/$$name: OK" || { echo "$(R18_VIEWS_DIR)/$$name: FAILED"; status=1; }; \
	  done; \
	done; \
	cd $(BUILD) && sha256sum -c $(abspath $(R18_SUMS)) > $(abspath $(R18_DIR))/release_1.8.out 2>&1 || status=1; \
	cat $(abspath $(R18_DIR))/release_1.8.out; \
	test "$$(grep -c ': OK$$' $(abspath $(R18_DIR))/release_1.8.out)" = 8 || status=1; \
	test $$status = 0 || { echo "check-release-1.8: FAIL, release 1.8 does not rebuild as released"; exit 1; }
	@echo "check-release-1.8: the views, and the final DEF and GDS of both levels at both grades, rebuild byte-identical"

check-release-1.8-fails: r18 r18-1200
	@rm -rf $(R18_BAD) && mkdir -p $(R18_BAD)/release_1.8/rpm_slice $(R18_BAD)/release_1.8/rpm_engine \
	  $(R18_BAD)/release_1.8_1200/rpm_slice $(R18_BAD)/release_1.8_1200/rpm_engine
	@for file in $(R18_FILES); do ln -s $(abspath $(BUILD))/$$file $(R18_BAD)/$$file; done
	@rm $(R18_BAD)/release_1.8/rpm_engine/final.def
	@sed '0,/^DIEAREA ( 0 0 ) ( \([0-9]*\) \([0-9]*\) ) ;$$/s//DIEAREA ( 0 0 ) ( \1 1\2 ) ;/' \
	  $(BUILD)/release_1.8/rpm_engine/final.def > $(R18_BAD)/release_1.8/rpm_engine/final.def
	@! cmp -s $(BUILD)/release_1.8/rpm_engine/final.def $(R18_BAD)/release_1.8/rpm_engine/final.def
	@! (cd $(R18_BAD) && sha256sum -c $(abspath $(R18_SUMS))) > $(R18_BAD)/check.out 2>&1
	@grep -q "release_1.8/rpm_engine/final.def: FAILED" $(R18_BAD)/check.out
	@echo "check-release-1.8 fails on a top DEF with a changed die, as it should"
