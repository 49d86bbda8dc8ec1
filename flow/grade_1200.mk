# Release 1.4: the engine at the 1.2 GHz speed grade (core_clk at 833 ps) on release 1.3's outline,
# pins and bus openings. Release 1.3's rules above stay as they are; this file adds the grade's.

G12_DIR := $(BUILD)/grade_1200
G12_SLICE_SDC := constraints/rpm_slice_1200_func.sdc
G12_ENGINE_SDC := constraints/rpm_engine_1200_func.sdc

# Measurement: slack by class of path on release 1.3's routed layouts of both levels and flat, at the
# grade's clock, from release 1.3's sign-off runs (make signoff), with no change to the layout
G12_MEASURE := $(G12_DIR)/measure
G12_NEAR ?= 20
G12_PATHS_ENV = PATHS_LIBS_SS="$(call flat_cells,SS)" PATHS_LIBS_FF="$(call flat_cells,FF)" PATHS_NEAR=$(G12_NEAR)

.PHONY: grade-1200-measure
grade-1200-measure:
	@mkdir -p $(G12_MEASURE)
	$(G12_PATHS_ENV) PATHS_LEVEL=slice PATHS_SLICE=$(BUILD)/signoff/rpm_slice_spares PATHS_SDC=$(G12_SLICE_SDC) \
	  PATHS_OUT=$(G12_MEASURE) $(PNR_RUN) flow/grade_1200/paths.tcl > $(G12_MEASURE)/slice.log 2>&1 \
	  || { tail -20 $(G12_MEASURE)/slice.log; exit 1; }
	$(G12_PATHS_ENV) PATHS_LEVEL=top PATHS_TOP=$(BUILD)/signoff/rpm_engine_spares PATHS_SDC=$(G12_ENGINE_SDC) \
	  PATHS_SLICE_LIBS_SS=$(SP_DIR)/rpm_slice/views/rpm_slice_SS.lib PATHS_SLICE_LIBS_FF=$(SP_DIR)/rpm_slice/views/rpm_slice_FF.lib \
	  PATHS_OUT=$(G12_MEASURE) $(PNR_RUN) flow/grade_1200/paths.tcl > $(G12_MEASURE)/top.log 2>&1 \
	  || { tail -20 $(G12_MEASURE)/top.log; exit 1; }
	$(G12_PATHS_ENV) PATHS_LEVEL=flat PATHS_TOP=$(BUILD)/signoff/rpm_engine_spares PATHS_SLICE=$(BUILD)/signoff/rpm_slice_spares \
	  PATHS_SDC=$(G12_ENGINE_SDC) PATHS_OUT=$(G12_MEASURE) $(PNR_RUN) flow/grade_1200/paths.tcl \
	  > $(G12_MEASURE)/flat.log 2>&1 || { tail -20 $(G12_MEASURE)/flat.log; exit 1; }
	@cat $(G12_MEASURE)/slice.csv $(G12_MEASURE)/top.csv $(G12_MEASURE)/flat.csv

# Layout
# Both levels from synthesis with release 1.3's rules and scripts, under the grade's constraints
# and settings (flow/rpm_slice_1200, flow/rpm_engine_1200). The flow's stages go to
# $(G12_DIR)/flow, and the spare stages write the final layouts to $(G12_DIR)/rpm_slice and
# $(G12_DIR)/rpm_engine, which have the layout of build/ for the own checks. The top reads the
# grade's final slice.
G12_FLOW := $(G12_DIR)/flow
# Release 1.3's routed layouts, whose pins the grade takes as they are
G12_RELEASE_SLICE := $(BUILD)/eco/spares/rpm_slice
G12_RELEASE_ENGINE := $(BUILD)/eco/spares/rpm_engine
# Blockages over the M6 openings of release 1.3's committed abstract
G12_KEEPOUT := $(G12_DIR)/bus_keepout.tcl
# Logic cells of each level's routed layout before its spares, for the spares' share
G12_SLICE_LOGIC := 14111
G12_ENGINE_LOGIC := 22467
G12_VARS = SLICE_OUT=$(G12_FLOW)/rpm_slice SLICE_FLOW=flow/rpm_slice_1200 SLICE_RTL="$(LW_SLICE_RTL)" \
  SLICE_FUNC_SDC=$(G12_SLICE_SDC) SLICE_VARIANT_ENV=PINS_FROM=$(G12_RELEASE_SLICE)/final.def \
  SLICE_VARIANT_FILES="flow/rpm_slice/settings.tcl flow/rpm_slice/load.tcl flow/pins_from_def.tcl flow/vt_recover.tcl $(G12_RELEASE_SLICE)/final.def" \
  ENGINE_OUT=$(G12_FLOW)/rpm_engine ENGINE_SCRIPTS=flow/rpm_engine_1200 ENGINE_RTL="$(LW_ENGINE_RTL)" \
  ENGINE_FUNC_SDC=$(G12_ENGINE_SDC) \
  ENGINE_VARIANT_ENV="PINS_FROM=$(G12_RELEASE_ENGINE)/final.def BUS_KEEPOUT=$(G12_KEEPOUT)" \
  ENGINE_VARIANT_FILES="flow/rpm_engine/setup.tcl flow/spares_logic.tcl flow/pins_from_def.tcl $(G12_RELEASE_ENGINE)/final.def $(G12_KEEPOUT)" \
  SLICE_VIEWS=$(G12_DIR)/rpm_slice/views SLICE_SCAN_LOG=$(G12_DIR)/rpm_slice/logs/9_cts.log \
  SLICE_GDS=$(G12_DIR)/rpm_slice/final.gds \
  SP_DIR=$(G12_DIR) SP_SLICE_BASE=$(G12_FLOW)/rpm_slice SP_ENGINE_BASE=$(G12_FLOW)/rpm_engine \
  SP_SLICE_LOGIC=$(G12_SLICE_LOGIC) SP_ENGINE_LOGIC=$(G12_ENGINE_LOGIC)
G12_BUILD = $(MAKE) --no-print-directory $(G12_VARS)

.PHONY: grade-1200-slice grade-1200-engine grade-1200
grade-1200-slice: grade-1200-src spares-slice
	$(G12_BUILD) spares-slice

grade-1200-engine: grade-1200-slice spares-engine $(G12_KEEPOUT)
	$(G12_BUILD) engine-final engine-bumps spares-engine

grade-1200: grade-1200-engine

# The spare stage alone on the routed slice, and the spare check, for sign-off's fault
.PHONY: grade-1200-spares-slice-only check-spares-slice-1200 check-spares-engine-1200
grade-1200-spares-slice-only:
	$(G12_BUILD) -o $(G12_FLOW)/rpm_slice/final.def -o $(G12_FLOW)/rpm_slice/final.odb $(G12_DIR)/rpm_slice/final.def

check-spares-slice-1200:
	$(G12_BUILD) check-spares-slice

check-spares-engine-1200:
	$(G12_BUILD) check-spares-engine

# Own checks
# The grade's final layouts have the layout of build/, so the checks of release 1.3 run in a make of
# their own with BUILD pointing there, on the grade's constraints and sign-off runs. The top's bus
# check also runs against release 1.3's committed abstract, whose openings the grade's M6 shapes
# must keep out of.
G12_SIGNOFF_SLICE := $(BUILD)/signoff/rpm_slice_1200
G12_SIGNOFF_ENGINE := $(BUILD)/signoff/rpm_engine_1200
G12_KEEP = $(foreach file,rpm_slice/final.def rpm_slice/final.odb rpm_engine/final.def rpm_engine/final.odb \
  rpm_engine/bumps/bump_map.csv rpm_engine/views/rpm_engine_FF.lib,-o $(G12_DIR)/$(file))
G12_MAKE = $(MAKE) --no-print-directory BUILD=$(G12_DIR) $(G12_KEEP) \
  FLAT_TOP=$(G12_SIGNOFF_ENGINE) FLAT_SLICE=$(G12_SIGNOFF_SLICE) \
  SLICE_SIGNOFF_REPORT=$(G12_SIGNOFF_SLICE)/report.json ENGINE_SIGNOFF_IR=$(G12_SIGNOFF_ENGINE)/ir \
  XCHECK_ENGINE_DESIGN=designs/rpm_engine_1200.json XCHECK_SLICE_DESIGN=designs/rpm_slice_1200.json \
  ENGINE_CONFIG=signoff/rpm_engine_1200.toml CHECK_ENGINE_PENDING=signoff/pending \
  ENGINE_FUNC_SDC=$(G12_ENGINE_SDC) HANDOFF_SCAN_BUDGET=250
G12_RELEASE_ABSTRACT := views/rpm_engine.lef

.PHONY: check-engine-1200 grade-1200-checks spare-distances spare-distances-fails
check-engine-1200:
	$(G12_MAKE) check-engine
	$(PYTHON) scripts/check_engine.py $(G12_DIR)/rpm_engine/final.def --slice-def $(G12_DIR)/rpm_slice/final.def \
	  --slice-lef $(G12_DIR)/rpm_slice/views/rpm_slice.lef --abstract $(G12_RELEASE_ABSTRACT) --pending signoff/pending

# Spare clusters of the top: the logic cells that each serves and the distance from a logic cell to
# its nearest cluster, in release 1.3 and in the grade. A layout without spares must stop the script.
SPARE_DISTANCES := $(G12_DIR)/spare_distances
spare-distances:
	@mkdir -p $(SPARE_DISTANCES)
	$(PYTHON) scripts/spare_distances.py $(SP_DIR)/rpm_engine/final.def --lef $(SP_DIR)/rpm_slice/views/rpm_slice.lef \
	  --csv $(SPARE_DISTANCES)/release_1.3.csv
	$(PYTHON) scripts/spare_distances.py $(G12_DIR)/rpm_engine/final.def --lef $(G12_DIR)/rpm_slice/views/rpm_slice.lef \
	  --csv $(SPARE_DISTANCES)/grade_1200.csv

spare-distances-fails:
	@mkdir -p $(SPARE_DISTANCES)
	@! $(PYTHON) scripts/spare_distances.py $(G12_FLOW)/rpm_engine/final.def --lef $(G12_DIR)/rpm_slice/views/rpm_slice.lef \
	  --csv $(SPARE_DISTANCES)/none.csv > $(SPARE_DISTANCES)/none.out 2>&1
	@grep -q "ERROR" $(SPARE_DISTANCES)/none.out || { cat $(SPARE_DISTANCES)/none.out; exit 1; }
	@echo "spare_distances stops on a top without spares as it should"

G12_OWN_CHECKS := $(filter-out check-engine,$(SP_OWN_CHECKS))
grade-1200-checks:
	@status=0; \
	$(G12_MAKE) $(G12_OWN_CHECKS) || status=1; \
	$(MAKE) --no-print-directory check-engine-1200 || status=1; \
	$(MAKE) --no-print-directory check-spares-slice-1200 check-spares-engine-1200 || status=1; \
	$(G12_BUILD) check-spares-fails || status=1; \
	$(MAKE) --no-print-directory spare-distances spare-distances-fails || status=1; \
	exit $$status

# Hand-off folder of the grade, with its views and hand-off constraints at 833 ps
G12_HANDOFF_SIGNOFF := $(G12_SIGNOFF_ENGINE)/ir/VDD.voltage.csv $(G12_SIGNOFF_ENGINE)/ir/VSS.voltage.csv \
  $(G12_SIGNOFF_SLICE)/report.json

.PHONY: handoff-1200 release-views-1200 release-pictures-1200
handoff-1200: HANDOFF_OUT := $(BUILD)/handoff_1200
handoff-1200: grade-1200
	$(call handoff_collect,$(G12_DIR),$(G12_HANDOFF_SIGNOFF),$(G12_MAKE),release 1.4: the 1.2 GHz speed grade (core_clk at 833 ps; constraints/rpm_engine_1200_func.sdc) with release 1.2's function (lrn_wait at 8 lost cycles; eco/learn_wait), laid out again from synthesis; its interface is release 1.3's: the same die, pins and pin order, bump offset and bus openings)

# Released views and the pictures in runs/
release-views-1200: grade-1200
	$(G12_MAKE) release-views-base RELEASED_VIEWS_DIR=views/release-1.4

release-pictures-1200: grade-1200
	$(G12_MAKE) release-pictures-base RELEASED_PICTURES="runs/rpm_slice_1200_layout.png runs/rpm_engine_1200_layout.png"

# Testbench and cases
# The grade's function is release 1.2's, and its bench is that of eco/learn_wait with the cases of
# the grade: the reference model writes them for the 833 ps core clock, which moves only the ager
# walk of ager_pending_fabric, and the bench reads them from $(G12_DIR)/cases.
G12_SRC := $(G12_DIR)/src
G12_PATCHES := eco/grade_1200/tb.patch eco/grade_1200/cases.patch

$(G12_DIR)/stamps/src: $(LW_SRC)/rtl/rpm_slice_credit.sv refmodel/rpm_ref.py $(G12_PATCHES) FORCE
	@$(PYTHON) scripts/stamp.py $@ -- $(LW_SRC)/tb refmodel/rpm_ref.py $(G12_PATCHES)

$(G12_DIR)/cases/ager_pending_fabric.rev.hex: $(G12_DIR)/stamps/src
	@rm -rf $(G12_SRC) $(G12_DIR)/cases && mkdir -p $(G12_SRC) $(G12_DIR)/cases
	@cp -r $(LW_SRC)/tb refmodel $(G12_SRC)/
	@for patch in $(G12_PATCHES); do \
	  patch -d $(G12_SRC) -p1 -s --no-backup-if-mismatch < $$patch || { echo "$$patch does not apply"; exit 1; }; \
	done
	$(PYTHON) $(G12_SRC)/refmodel/rpm_ref.py --out $(G12_DIR)/cases --core-period-ns 0.833 > $(G12_DIR)/cases.log 2>&1 \
	  || { tail -20 $(G12_DIR)/cases.log; exit 1; }
	@echo "grade 1200: bench and cases in $(G12_SRC) and $(G12_DIR)/cases"

.PHONY: grade-1200-src
grade-1200-src: learn-wait-src $(G12_DIR)/cases/ager_pending_fabric.rev.hex

# Release 1.3 as released
# The final DEF and GDS of both levels of release 1.3, rebuilt from this tree, must equal those of
# its release run byte for byte (runs/release_1.3.sha256, written by make release-1.3-sums on that
# run's build). A DEF with one changed coordinate must fail the same comparison.
R13_SUMS := runs/release_1.3.sha256
R13_FILES := eco/spares/rpm_slice/final.def eco/spares/rpm_slice/final.gds eco/spares/rpm_engine/final.def \
  eco/spares/rpm_engine/final.gds
R13_BAD := $(G12_DIR)/release_1.3_bad

.PHONY: release-1.3-sums check-release-1.3 check-release-1.3-fails
release-1.3-sums:
	@{ echo "# Generated by make release-1.3-sums: release 1.3's final layouts of both levels, as released"; \
	  cd $(BUILD) && sha256sum $(R13_FILES); } > $(R13_SUMS)
	@cat $(R13_SUMS)

check-release-1.3: spares
	@mkdir -p $(G12_DIR)
	@cd $(BUILD) && sha256sum -c $(abspath $(R13_SUMS)) > $(abspath $(G12_DIR))/release_1.3.out 2>&1; \
	  status=$$?; cat $(abspath $(G12_DIR))/release_1.3.out; \
	  test $$status = 0 && test "$$(grep -c ': OK$$' $(abspath $(G12_DIR))/release_1.3.out)" = 4 \
	  || { echo "check-release-1.3: FAIL, release 1.3 does not rebuild as released"; exit 1; }
	@echo "check-release-1.3: the final DEF and GDS of both levels of release 1.3 rebuild byte-identical"

check-release-1.3-fails: spares
	@rm -rf $(R13_BAD) && mkdir -p $(R13_BAD)/eco/spares/rpm_slice $(R13_BAD)/eco/spares/rpm_engine
	@for file in $(R13_FILES); do ln -s $(abspath $(BUILD))/$$file $(R13_BAD)/$$file; done
	@rm $(R13_BAD)/eco/spares/rpm_slice/final.def
	@sed '0,/^DIEAREA ( 0 0 ) ( 146340 97470 ) ;$$/s//DIEAREA ( 0 0 ) ( 146340 97200 ) ;/' \
	  $(BUILD)/eco/spares/rpm_slice/final.def > $(R13_BAD)/eco/spares/rpm_slice/final.def
	@! (cd $(R13_BAD) && sha256sum -c $(abspath $(R13_SUMS))) > $(R13_BAD)/check.out 2>&1
	@grep -q "eco/spares/rpm_slice/final.def: FAILED" $(R13_BAD)/check.out
	@echo "check-release-1.3 fails on a slice DEF one row shorter, as it should"

# Release 1.4 as released
# The grade's final DEF and GDS of both levels, rebuilt from this tree, must equal those of
# runs/release_1.4.sha256. Release 1.4's run recorded no sums of its layouts, so the file was written
# by make release-1.4-sums on a rebuild of release 1.5's tree whose abstract and timing models equal
# the released ones under views/release-1.4 byte for byte; check-release-1.4 compares those views too.
R14_SUMS := runs/release_1.4.sha256
R14_FILES := grade_1200/rpm_slice/final.def grade_1200/rpm_slice/final.gds grade_1200/rpm_engine/final.def \
  grade_1200/rpm_engine/final.gds
R14_VIEWS := rpm_engine.lef rpm_engine_SS.lib rpm_engine_TT.lib rpm_engine_FF.lib
R14_BAD := $(G12_DIR)/release_1.4_bad

.PHONY: release-1.4-sums check-release-1.4 check-release-1.4-fails
release-1.4-sums: grade-1200
	@{ echo "# Generated by make release-1.4-sums: the grade's final layouts of both levels, rebuilt with its released views"; \
	  cd $(BUILD) && sha256sum $(R14_FILES); } > $(R14_SUMS)
	@cat $(R14_SUMS)

check-release-1.4: grade-1200
	@mkdir -p $(G12_DIR)
	@status=0; \
	for view in $(R14_VIEWS); do \
	  cmp -s $(G12_DIR)/rpm_engine/views/$$view views/release-1.4/$$view \
	    && echo "views/release-1.4/$$view: OK" || { echo "views/release-1.4/$$view: FAILED"; status=1; }; \
	done; \
	cd $(BUILD) && sha256sum -c $(abspath $(R14_SUMS)) > $(abspath $(G12_DIR))/release_1.4.out 2>&1 || status=1; \
	cat $(abspath $(G12_DIR))/release_1.4.out; \
	test "$$(grep -c ': OK$$' $(abspath $(G12_DIR))/release_1.4.out)" = 4 || status=1; \
	test $$status = 0 || { echo "check-release-1.4: FAIL, release 1.4 does not rebuild as released"; exit 1; }
	@echo "check-release-1.4: the grade's views, and its final DEF and GDS of both levels, rebuild byte-identical"

check-release-1.4-fails: grade-1200
	@rm -rf $(R14_BAD) && mkdir -p $(R14_BAD)/grade_1200/rpm_slice $(R14_BAD)/grade_1200/rpm_engine
	@for file in $(R14_FILES); do ln -s $(abspath $(BUILD))/$$file $(R14_BAD)/$$file; done
	@rm $(R14_BAD)/grade_1200/rpm_engine/final.def
	@sed '0,/^DIEAREA ( 0 0 ) ( 302670 283230 ) ;$$/s//DIEAREA ( 0 0 ) ( 302670 283000 ) ;/' \
	  $(BUILD)/grade_1200/rpm_engine/final.def > $(R14_BAD)/grade_1200/rpm_engine/final.def
	@! (cd $(R14_BAD) && sha256sum -c $(abspath $(R14_SUMS))) > $(R14_BAD)/check.out 2>&1
	@grep -q "grade_1200/rpm_engine/final.def: FAILED" $(R14_BAD)/check.out
	@echo "check-release-1.4 fails on a top DEF 0.23 um shorter, as it should"

# The top's blockages over release 1.3's openings, from its committed abstract
$(G12_DIR)/stamps/keepout: views/rpm_engine.lef scripts/bus_keepout.py scripts/check_engine.py FORCE
	@$(PYTHON) scripts/stamp.py $@ -- views/rpm_engine.lef scripts/bus_keepout.py scripts/check_engine.py \
	  $(BUILD)/eco/spares/rpm_slice/views/rpm_slice.lef

$(G12_KEEPOUT): $(G12_DIR)/stamps/keepout
	$(PYTHON) scripts/bus_keepout.py views/rpm_engine.lef --slice-lef $(BUILD)/eco/spares/rpm_slice/views/rpm_slice.lef \
	  --out $@
