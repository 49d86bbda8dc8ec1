# Every shape of a final GDS and of an abstract inside the block's outline (scripts/gds_outline.py)
OUTLINE_DIR := $(BUILD)/outline
OUTLINE_CHECK := scripts/gds_outline.py

.PHONY: measure-outline check-gds-outline-fails check-abstract-outline

# Runs
# Each run leaves NAME.txt, NAME.csv and NAME.status (the script's exit) in $(OUTLINE_DIR). The top's
# runs read the slice's DEF too, to name what lies inside the slice's instances. Releases 1.3 and
# 1.4 set the core area equal to the die, so their outer rows' rails and the grid's via stacks
# straddle the north and south edges at both levels, and every one of their runs must fail.
OUTLINE_RELEASES := slice_1.3 engine_1.3 slice_1.4 engine_1.4
outline_level = $(1)/final.gds --top $(notdir $(1)) --def $(1)/final.def
outline_args_slice_1.3 = $(call outline_level,$(BUILD)/eco/spares/rpm_slice)
outline_args_engine_1.3 = $(call outline_level,$(BUILD)/eco/spares/rpm_engine) \
  --block-def $(BUILD)/eco/spares/rpm_slice/final.def
outline_args_slice_1.4 = $(call outline_level,$(BUILD)/grade_1200/rpm_slice)
outline_args_engine_1.4 = $(call outline_level,$(BUILD)/grade_1200/rpm_engine) \
  --block-def $(BUILD)/grade_1200/rpm_slice/final.def

OUTLINE_ABSTRACT_RUNS := abstract_1.3 abstract_1.4 abstract_1.6 abstract_1.6_1200
outline_args_abstract_1.3 = --abstract views/rpm_engine.lef --macro rpm_engine
outline_args_abstract_1.4 = --abstract views/release-1.4/rpm_engine.lef --macro rpm_engine
outline_args_abstract_1.6 = --abstract views/release-1.6/rpm_engine.lef --macro rpm_engine
outline_args_abstract_1.6_1200 = --abstract views/release-1.6/rpm_engine_1200.lef --macro rpm_engine

# The release runs build the layouts that they read first: release 1.3's (spares) and release 1.4's
# (grade-1200).
$(OUTLINE_DIR)/slice_1.3.status $(OUTLINE_DIR)/engine_1.3.status: spares
$(OUTLINE_DIR)/slice_1.4.status $(OUTLINE_DIR)/engine_1.4.status: grade-1200

$(OUTLINE_DIR)/%.status: FORCE
	@mkdir -p $(@D)
	@$(PYTHON) $(OUTLINE_CHECK) $(outline_args_$*) --csv $(OUTLINE_DIR)/$*.csv --label $* \
	  > $(OUTLINE_DIR)/$*.txt 2>&1; echo $$? > $@

# Each release layout must exit 1, as 2 means that an input could not be read.
measure-outline: $(foreach run,$(OUTLINE_RELEASES),$(OUTLINE_DIR)/$(run).status)
	@status=0; \
	for run in $(OUTLINE_RELEASES); do \
	  echo "measure-outline: $$run exit $$(cat $(OUTLINE_DIR)/$$run.status)," \
	    $$(grep -E '^(north|south|east|west):' $(OUTLINE_DIR)/$$run.txt | tr '\n' ' ') \
	    "($$(grep -o '[0-9.]* s$$' $(OUTLINE_DIR)/$$run.txt | tail -1))"; \
	  test "$$(cat $(OUTLINE_DIR)/$$run.status)" = 1 \
	    || { echo "measure-outline: FAIL $$run"; grep 'ERROR' $(OUTLINE_DIR)/$$run.txt; status=1; }; \
	done; \
	test $$status = 0 && echo "measure-outline: tables in $(OUTLINE_DIR)/*.txt and *.csv"

# $(call gds_outline_check,GDS,DEF,TOP,OUTDIR[,BLOCK_DEFS]) passes only when no shape of TOP in GDS
# lies outside the DEF's DIEAREA. BLOCK_DEFS are the DEFs of the hardened blocks placed in it.
gds_outline_check = mkdir -p $(4) && \
  $(PYTHON) $(OUTLINE_CHECK) $(1) --top $(3) --def $(2) $(addprefix --block-def ,$(5)) \
    --csv $(4)/$(3).csv --label $(3) > $(4)/$(3).txt 2>&1; \
  status=$$?; grep -E '^(PASS|FAIL|gds_outline: ERROR)' $(4)/$(3).txt; \
  test $$status = 0 || { echo "gds_outline_check: FAIL $(1), exit $$status ($(4)/$(3).txt)"; exit 1; }

# Abstracts that must keep every pin and obstruction inside SIZE: make check-abstract-outline
# OUTLINE_ABSTRACTS="A.lef B.lef" [OUTLINE_MACRO=rpm_engine]
OUTLINE_ABSTRACTS ?=
OUTLINE_MACRO ?= rpm_engine

check-abstract-outline:
	@test -n "$(strip $(OUTLINE_ABSTRACTS))" || { echo "check-abstract-outline: no OUTLINE_ABSTRACTS given"; exit 1; }
	@mkdir -p $(OUTLINE_DIR)/abstracts
	@status=0; \
	for lef in $(OUTLINE_ABSTRACTS); do \
	  out=$(OUTLINE_DIR)/abstracts/$$(echo $$lef | tr '/' '_'); \
	  if $(PYTHON) $(OUTLINE_CHECK) --abstract $$lef --macro $(OUTLINE_MACRO) --csv $$out.csv > $$out.txt 2>&1; then \
	    echo "check-abstract-outline: $$lef keeps every shape inside its outline"; \
	  else echo "check-abstract-outline: FAIL $$lef"; grep -E '^(FAIL|gds_outline: ERROR)' $$out.txt; status=1; fi; \
	done; exit $$status

# Small layouts
# A 6 um square cropped from the interior of release 1.3's slice passes, with a strap added that
# ends on its north edge. Its planted copy adds one M2 rectangle 10 nm past the east edge.
OUTLINE_SMALL := $(OUTLINE_DIR)/small
OUTLINE_SMALL_SOURCE := $(BUILD)/eco/spares/rpm_slice/final.gds
# Lower left corner and side of the window in the slice, in um
OUTLINE_SMALL_WINDOW := 100 40 6

define OUTLINE_SMALL_PY
import sys

import klayout.db as kdb

source, top, left, bottom, side, mode, out = sys.argv[1:]
layout = kdb.Layout()
layout.read(source)
micron = round(1 / layout.dbu)
left, bottom, side = int(left) * micron, int(bottom) * micron, int(side) * micron
clipped = layout.clip(layout.cell(top).cell_index(), kdb.Box(left, bottom, left + side, bottom + side))
small = layout.create_cell("outline_small")
small.insert(kdb.CellInstArray(clipped, kdb.Trans(-left, -bottom)))
small.shapes(layout.layer(30, 0)).insert(kdb.Box(micron, side - micron // 2, micron + 72, side))
if mode == "plant":
    small.shapes(layout.layer(20, 0)).insert(kdb.Box(side - micron, micron, side + 40, micron + 72))

result = kdb.Layout()
result.dbu = layout.dbu
result.create_cell("outline_small").copy_tree(small)
options = kdb.SaveLayoutOptions()
options.gds2_write_timestamps = False
result.write(out, options)
endef
export OUTLINE_SMALL_PY

# The abstract of the small square: one pin on the north edge and an obstruction over all of it
define OUTLINE_SMALL_LEF
VERSION 5.8 ;
UNITS
  DATABASE MICRONS 1000 ;
END UNITS
MACRO outline_small
  CLASS BLOCK ;
  ORIGIN 0 0 ;
  SIZE 6 BY 6 ;
  PIN probe
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M3 ;
        RECT 2.991 5.963 3.009 6 ;
    END
  END probe
  OBS
    LAYER M1 ;
      RECT 0 0 6 6 ;
  END
END outline_small
END LIBRARY
endef
export OUTLINE_SMALL_LEF

$(OUTLINE_SMALL)/clean.gds $(OUTLINE_SMALL)/plant.gds: $(OUTLINE_SMALL)/%.gds: FORCE
	@mkdir -p $(@D)
	@$(PYTHON) -c "$$OUTLINE_SMALL_PY" $(OUTLINE_SMALL_SOURCE) rpm_slice $(OUTLINE_SMALL_WINDOW) $* $@

OUTLINE_SMALL_TEXT := $(addprefix $(OUTLINE_SMALL)/,small.def nodie.def clean.lef plant.lef)
$(OUTLINE_SMALL_TEXT) &: FORCE
	@mkdir -p $(OUTLINE_SMALL)
	@printf '%s\n' 'VERSION 5.8 ;' 'DESIGN outline_small ;' 'UNITS DISTANCE MICRONS 1000 ;' \
	  'DIEAREA ( 0 0 ) ( 6000 6000 ) ;' 'END DESIGN' > $(OUTLINE_SMALL)/small.def
	@grep -v DIEAREA $(OUTLINE_SMALL)/small.def > $(OUTLINE_SMALL)/nodie.def
	@printf '%s\n' "$$OUTLINE_SMALL_LEF" > $(OUTLINE_SMALL)/clean.lef
	@sed 's/^      RECT 0 0 6 6 ;$$/&\n    LAYER M2 ;\n      RECT -0.010 1 0.500 1.018 ;/' \
	  $(OUTLINE_SMALL)/clean.lef > $(OUTLINE_SMALL)/plant.lef

OUTLINE_SMALL_FILES := $(OUTLINE_SMALL)/clean.gds $(OUTLINE_SMALL)/plant.gds $(OUTLINE_SMALL_TEXT)
OUTLINE_SMALL_RUNS := small_clean small_clean_lef small_plant abstract_clean abstract_plant \
  missing_gds no_diearea no_cell no_macro
outline_args_small_clean = $(OUTLINE_SMALL)/clean.gds --top outline_small --def $(OUTLINE_SMALL)/small.def
outline_args_small_clean_lef = $(OUTLINE_SMALL)/clean.gds --top outline_small --lef $(OUTLINE_SMALL)/clean.lef
outline_args_small_plant = $(OUTLINE_SMALL)/plant.gds --top outline_small --def $(OUTLINE_SMALL)/small.def
outline_args_abstract_clean = --abstract $(OUTLINE_SMALL)/clean.lef --macro outline_small
outline_args_abstract_plant = --abstract $(OUTLINE_SMALL)/plant.lef --macro outline_small
outline_args_missing_gds = $(OUTLINE_SMALL)/none.gds --top outline_small --def $(OUTLINE_SMALL)/small.def
outline_args_no_diearea = $(OUTLINE_SMALL)/clean.gds --top outline_small --def $(OUTLINE_SMALL)/nodie.def
outline_args_no_cell = $(OUTLINE_SMALL)/clean.gds --top rpm_slice --lef $(OUTLINE_SMALL)/clean.lef
outline_args_no_macro = --abstract $(OUTLINE_SMALL)/clean.lef --macro rpm_engine
$(foreach run,$(OUTLINE_SMALL_RUNS),$(OUTLINE_DIR)/$(run).status): $(OUTLINE_SMALL_FILES)

# Failing cases
# $(call outline_expect,RUN,STATUS,PATTERN): the run must exit STATUS with a line that matches
# PATTERN. An exit of 2 never stands in for a failure, since the check then read nothing.
outline_expect = \
  if test "$$(cat $(OUTLINE_DIR)/$(1).status)" = $(2) && grep -Eq '$(3)' $(OUTLINE_DIR)/$(1).txt; then \
    echo "check-gds-outline-fails: $(1) exits $(2), as it should: $$(grep -Em1 '$(3)' $(OUTLINE_DIR)/$(1).txt)"; \
  else \
    echo "check-gds-outline-fails: FAIL $(1) exits $$(cat $(OUTLINE_DIR)/$(1).status), not $(2) with /$(3)/"; \
    tail -3 $(OUTLINE_DIR)/$(1).txt; status=1; \
  fi;

outline_comma := ,
OUTLINE_EDGE_FAIL := ^FAIL outline: [0-9]+ shapes outside the (north|south) edge
outline_planted = ^FAIL outline: 1 shapes outside the $(1) edge of outline_small$(outline_comma) up to 10 nm \(M2\)$$
check-gds-outline-fails: $(foreach run,$(OUTLINE_RELEASES) $(OUTLINE_ABSTRACT_RUNS) $(OUTLINE_SMALL_RUNS),\
  $(OUTLINE_DIR)/$(run).status)
	@status=0; \
	$(foreach run,$(OUTLINE_RELEASES) $(OUTLINE_ABSTRACT_RUNS),$(call outline_expect,$(run),1,$(OUTLINE_EDGE_FAIL))) \
	$(call outline_expect,small_clean,0,^PASS outline) \
	$(call outline_expect,small_clean_lef,0,^PASS outline) \
	$(call outline_expect,abstract_clean,0,^PASS outline) \
	$(call outline_expect,small_plant,1,$(call outline_planted,east)) \
	$(call outline_expect,abstract_plant,1,$(call outline_planted,west)) \
	$(call outline_expect,missing_gds,2,ERROR .*none.gds: missing) \
	$(call outline_expect,no_diearea,2,ERROR .*nodie.def: no DIEAREA) \
	$(call outline_expect,no_cell,2,ERROR .*clean.gds: no cell rpm_slice) \
	$(call outline_expect,no_macro,2,ERROR .*clean.lef: no macro rpm_engine) \
	test $$status = 0 && echo "check-gds-outline-fails: PASS" || { echo "check-gds-outline-fails: FAIL"; exit 1; }
