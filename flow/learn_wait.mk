# Release 1.2: lrn_wait at 8 lost cycles, as a functional ECO on the routed databases of release 1.1.
# rtl/, the flow scripts and the constraints stay as released, and the rules above still build the
# 1.1 databases from them. This file applies the patches of eco/learn_wait to a copy of the sources,
# synthesizes the copy, rewires the routed slice and takes the new slice into the top.

LW_DIR := $(BUILD)/eco/learn_wait
LW_SRC := $(LW_DIR)/src
LW_STAMPS := $(LW_DIR)/stamps
LW_PATCHES := eco/learn_wait/rtl.patch eco/learn_wait/tb.patch
LW_SOURCES = $(sort $(wildcard rtl/*.sv tb/*.sv tb/models/*.v tb/scan/*))

.PHONY: learn-wait-src learn-wait-synth learn-wait-slice learn-wait-engine learn-wait

# Patched copy of rtl/ and tb/
$(LW_STAMPS)/src: $(LW_SOURCES) $(LW_PATCHES) FORCE
	@$(PYTHON) scripts/stamp.py $@ -- $(LW_SOURCES) $(LW_PATCHES)

$(LW_SRC)/rtl/rpm_slice_credit.sv: $(LW_STAMPS)/src
	@rm -rf $(LW_SRC) && mkdir -p $(LW_SRC)
	@cp -r rtl tb $(LW_SRC)/
	@for patch in $(LW_PATCHES); do \
	  patch -d $(LW_SRC) -p1 -s --no-backup-if-mismatch < $$patch || { echo "$$patch does not apply"; exit 1; }; \
	done
	@echo "learn_wait: sources patched in $(LW_SRC)"

learn-wait-src: $(LW_SRC)/rtl/rpm_slice_credit.sv

# The patched slice RTL, synthesized as the released slice was. Its netlist is the reference of the
# ECO's equivalence proof and sign-off's equiv check.
LW_SLICE_RTL = $(patsubst rtl/%,$(LW_SRC)/rtl/%,$(SLICE_RTL))
LW_SLICE_OUT := $(LW_DIR)/rpm_slice

$(LW_STAMPS)/synth: $(LW_SRC)/rtl/rpm_slice_credit.sv FORCE
	@$(PYTHON) scripts/stamp.py $@ --words '$(SYNTH_RUN)' "$(SLICE_LIBS)" "$(SLICE_DONT_USE)" $(TOOL_THREADS) -- \
	  $(LW_SLICE_RTL) constraints/rpm_slice_func.sdc $(SDC_PROCS) tools/synth.tcl $(SLICE_LIBS) $(SYNTH_LEFS)

$(LW_SLICE_OUT)/synth/synth.v: $(LW_STAMPS)/synth
	@mkdir -p $(LW_SLICE_OUT)/synth
	DESIGN_TOP=rpm_slice RTL_FILES="$(LW_SLICE_RTL)" SYNTH_SDC=constraints/rpm_slice_func.sdc \
	SYNTH_LIBS="$(SLICE_LIBS)" SYNTH_DONT_USE="$(SLICE_DONT_USE)" SYNTH_RESULTS=$(LW_SLICE_OUT)/synth \
	TOOL_THREADS=$(TOOL_THREADS) PLATFORM_DIR=$(PLATFORM_DIR) \
	$(SYNTH_RUN) > $(LW_SLICE_OUT)/synth/synth.log 2>&1 || (tail -20 $(LW_SLICE_OUT)/synth/synth.log; exit 1)

learn-wait-synth: $(LW_SLICE_OUT)/synth/synth.v

# The slice's ECO stage on its routed 1.1 database: the rewire and the routing of the touched nets.
# The slice's own scripts then serve the ECO'd database as they serve the released one. The scan
# chains are those of 1.1, so their stitch log comes along for the scan checks.
LW_SLICE_ENV = SLICE_OUT=$(LW_SLICE_OUT) FLOW_DIR=$(SLICE_FLOW) PLATFORM_DIR=$(PLATFORM_DIR)

$(LW_STAMPS)/slice_eco: $(SLICE_OUT)/final.def FORCE
	@$(PYTHON) scripts/stamp.py $@ --words '$(PNR_RUN)' '$(LW_SLICE_ENV)' -- $(SLICE_OUT)/final.odb \
	  $(SLICE_FLOW)/learn_wait_eco.tcl $(SLICE_SCRIPTS_COMMON) $(SLICE_LIBS_FF)

$(LW_SLICE_OUT)/final.def: $(LW_STAMPS)/slice_eco
	@mkdir -p $(LW_SLICE_OUT)/logs $(LW_SLICE_OUT)/reports
	$(LW_SLICE_ENV) ECO_BASE=$(SLICE_OUT)/final.odb $(PNR_RUN) -log $(LW_SLICE_OUT)/logs/15_learn_wait.log \
	  $(SLICE_FLOW)/learn_wait_eco.tcl > /dev/null 2>&1 || (tail -30 $(LW_SLICE_OUT)/logs/15_learn_wait.log; exit 1)
	@grep '^eco:' $(LW_SLICE_OUT)/logs/15_learn_wait.log
	@test -s $@

$(LW_SLICE_OUT)/logs/9_cts.log: $(LW_SLICE_OUT)/final.def $(SLICE_OUT)/logs/9_cts.log
	cp $(SLICE_OUT)/logs/9_cts.log $@

# Equivalence: the ECO'd netlist against the patched RTL must hold. The released netlist against
# the same RTL shows what the ECO has to change, and must differ only in the wait count and lrn_wait.
LW_EQUIV_LIBS = EQUIV_LIBS="$(SLICE_LIBS)"

$(LW_SLICE_OUT)/eq/report.json: $(LW_SLICE_OUT)/final.def $(LW_SRC)/rtl/rpm_slice_credit.sv
	$(LW_EQUIV_LIBS) $(EQUIV_RUN) $(LW_SLICE_OUT)/eq rpm_slice $(LW_SLICE_OUT)/final.v \
	  $(SLICE_OUT)/stages core_clk $(LW_SLICE_RTL) > $(LW_SLICE_OUT)/logs/16_eq.log 2>&1 \
	  || (tail -20 $(LW_SLICE_OUT)/logs/16_eq.log; rm -f $@; exit 1)
	@echo "learn_wait: the ECO'd slice netlist equals the patched RTL"

$(LW_SLICE_OUT)/released_eq/report.json: $(SLICE_OUT)/final.def $(LW_SRC)/rtl/rpm_slice_credit.sv
	@mkdir -p $(LW_SLICE_OUT)/logs
	-$(LW_EQUIV_LIBS) $(EQUIV_RUN) $(LW_SLICE_OUT)/released_eq rpm_slice $(SLICE_OUT)/final.v \
	  $(SLICE_OUT)/stages core_clk $(LW_SLICE_RTL) > $(LW_SLICE_OUT)/logs/15_released_eq.log 2>&1
	@test -s $@ || { tail -20 $(LW_SLICE_OUT)/logs/15_released_eq.log; exit 1; }

learn-wait-slice-def: $(LW_SLICE_OUT)/final.def

# Routed timing of the ECO'd slice on extracted wires, at SS and FF
$(LW_STAMPS)/slice_timing: $(LW_SLICE_OUT)/final.def FORCE
	@$(PYTHON) scripts/stamp.py $@ --words '$(PNR_RUN)' '$(LW_SLICE_ENV)' TIMING_STAGE=final -- $(LW_SLICE_OUT)/final.odb \
	  $(SLICE_FLOW)/routed_timing.tcl $(PLATFORM_DIR)/rcx_patterns.rules $(SLICE_LIBS_FF) $(SLICE_SCRIPTS_COMMON)

$(LW_SLICE_OUT)/reports/final_summary.txt: $(LW_STAMPS)/slice_timing
	$(LW_SLICE_ENV) TIMING_STAGE=final $(PNR_RUN) -log $(LW_SLICE_OUT)/logs/final_timing.log \
	  $(SLICE_FLOW)/routed_timing.tcl > /dev/null 2>&1 || (tail -30 $(LW_SLICE_OUT)/logs/final_timing.log; exit 1)
	@cat $@

# GDS and picture of the ECO'd slice
$(LW_STAMPS)/slice_gds: $(LW_SLICE_OUT)/final.def FORCE
	@$(PYTHON) scripts/stamp.py $@ -- $(LW_SLICE_OUT)/final.def $(SLICE_FLOW)/gds.py \
	  $(SLICE_LEFS) $(SLICE_CELL_GDS) $(PLATFORM_DIR)/KLayout/asap7.lyt

$(LW_SLICE_OUT)/final.gds: $(LW_STAMPS)/slice_gds
	PLATFORM_DIR=$(PLATFORM_DIR) klayout -zz -r $(SLICE_FLOW)/gds.py -rd def_file=$(LW_SLICE_OUT)/final.def \
	  -rd gds_file=$@ -rd top=rpm_slice > $(LW_SLICE_OUT)/logs/17_gds.log 2>&1 \
	  || (tail -20 $(LW_SLICE_OUT)/logs/17_gds.log; rm -f $@; exit 1)

LW_SLICE_PICTURE_ENV = PICTURE_DEF=$(LW_SLICE_OUT)/final.def PICTURE_OUT=$(LW_SLICE_OUT)/pictures/final PICTURE_RESOLUTION=0.3

$(LW_STAMPS)/slice_picture: $(LW_SLICE_OUT)/final.def FORCE
	@$(PYTHON) scripts/stamp.py $@ --words '$(OPENROAD_RUN)' '$(LW_SLICE_ENV)' '$(LW_SLICE_PICTURE_ENV)' -- \
	  $(LW_SLICE_OUT)/final.def $(SLICE_FLOW)/picture.tcl $(SLICE_FLOW)/settings.tcl $(SLICE_LEFS)

$(LW_SLICE_OUT)/pictures/final.png: $(LW_STAMPS)/slice_picture
	@mkdir -p $(LW_SLICE_OUT)/pictures
	$(LW_SLICE_ENV) $(LW_SLICE_PICTURE_ENV) \
	  QT_QPA_PLATFORM=offscreen $(OPENROAD_RUN) $(SLICE_FLOW)/picture.tcl > $(LW_SLICE_OUT)/logs/17_picture.log 2>&1 \
	  || (tail -20 $(LW_SLICE_OUT)/logs/17_picture.log; exit 1)

# Views of the ECO'd slice for the top, one corner a session
LW_SLICE_VIEWS := $(LW_SLICE_OUT)/views

$(LW_STAMPS)/slice_views: $(LW_SLICE_OUT)/final.def $(LW_SLICE_OUT)/final.gds FORCE
	@$(PYTHON) scripts/stamp.py $@ --words '$(PNR_RUN)' '$(LW_SLICE_ENV)' -- $(LW_SLICE_OUT)/final.odb \
	  $(LW_SLICE_OUT)/final.gds $(SLICE_FLOW)/views.tcl $(SLICE_FLOW)/settings.tcl constraints/rpm_slice_func.sdc \
	  $(SDC_PROCS) $(SLICE_LEFS) $(SLICE_LIBS) $(SLICE_LIBS_TT) $(SLICE_LIBS_FF) $(PLATFORM_DIR)/setRC.tcl \
	  $(PLATFORM_DIR)/rcx_patterns.rules

$(LW_SLICE_VIEWS)/rpm_slice.gds: $(LW_STAMPS)/slice_views
	@mkdir -p $(LW_SLICE_VIEWS)
	@for corner in SS TT FF; do \
	  $(LW_SLICE_ENV) VIEW_CORNER=$$corner VIEW_DIR=$(LW_SLICE_VIEWS) $(PNR_RUN) -log $(LW_SLICE_OUT)/logs/18_views_$$corner.log \
	    $(SLICE_FLOW)/views.tcl > /dev/null 2>&1 || { tail -20 $(LW_SLICE_OUT)/logs/18_views_$$corner.log; exit 1; }; \
	done
	cp $(LW_SLICE_OUT)/final.gds $@

$(LW_SLICE_VIEWS)/rpm_slice.lef $(foreach corner,SS TT FF,$(LW_SLICE_VIEWS)/rpm_slice_$(corner).lib): \
  $(LW_SLICE_VIEWS)/rpm_slice.gds
	@test -s $@

learn-wait-slice: $(LW_SLICE_OUT)/synth/synth.v $(LW_SLICE_OUT)/final.def $(LW_SLICE_OUT)/reports/final_summary.txt \
  $(LW_SLICE_OUT)/final.gds \
  $(LW_SLICE_OUT)/pictures/final.png $(LW_SLICE_VIEWS)/rpm_slice.gds $(LW_SLICE_OUT)/eq/report.json \
  $(LW_SLICE_OUT)/logs/9_cts.log

# The top takes the ECO'd slice. Its own netlist, placement, tree and wires are the 1.1 database's,
# unless the new views call for a repair. Its bumps and scan chains come along unchanged.
LW_ENGINE_OUT := $(LW_DIR)/rpm_engine
LW_SLICE_LEF := $(LW_SLICE_VIEWS)/rpm_slice.lef
LW_ENGINE_LIBS_SS = $(call engine_cells,SS) $(ENGINE_MACRO_LIBS) $(LW_SLICE_VIEWS)/rpm_slice_SS.lib
LW_ENGINE_LIBS_FF = $(call engine_cells,FF) $(ENGINE_MACRO_LIBS) $(LW_SLICE_VIEWS)/rpm_slice_FF.lib
LW_ENGINE_LIBS_TT = $(call engine_cells,TT) $(ENGINE_MACRO_LIBS) $(LW_SLICE_VIEWS)/rpm_slice_TT.lib
LW_ENGINE_LEFS = $(filter-out $(SLICE_LEF),$(ENGINE_LEFS)) $(LW_SLICE_LEF)
LW_ENGINE_ENV = PLATFORM_DIR=$(PLATFORM_DIR) TOOL_THREADS=$(TOOL_THREADS) \
  ENGINE_RESULTS=$(LW_ENGINE_OUT) ENGINE_SCRIPTS=$(ENGINE_SCRIPTS) \
  SLICE_LEF=$(LW_SLICE_LEF) ENGINE_LIBS="$(LW_ENGINE_LIBS_SS)" ENGINE_LIBS_FF="$(LW_ENGINE_LIBS_FF)" \
  ENGINE_LIBS_TT="$(LW_ENGINE_LIBS_TT)" ENGINE_SDC=$(ENGINE_FUNC_SDC) ENGINE_SHIFT_SDC=$(ENGINE_SHIFT_SDC) \
  SLICE_SCAN_LOG=$(SLICE_SCAN_LOG)
LW_ENGINE_SETUP = $(ENGINE_SCRIPTS)/setup.tcl $(LW_ENGINE_LEFS) $(LW_ENGINE_LIBS_SS) $(ENGINE_FUNC_SDC) $(SDC_PROCS) \
  $(PLATFORM_DIR)/setRC.tcl
lw_engine_stage = @echo "rpm_engine learn_wait $(1)" && mkdir -p $(LW_ENGINE_OUT)/logs $(LW_ENGINE_OUT)/reports && \
  $(LW_ENGINE_ENV) $(2) $(PNR_RUN) $(ENGINE_SCRIPTS)/$(1).tcl > $(LW_ENGINE_OUT)/logs/$(3).log 2>&1 || \
  { tail -20 $(LW_ENGINE_OUT)/logs/$(3).log; exit 1; }
lw_engine_stamp = @$(PYTHON) scripts/stamp.py $@ --words '$(PNR_RUN)' '$(LW_ENGINE_ENV)' '$(strip $(1))' -- $(2)

$(LW_STAMPS)/engine_eco: $(ENGINE_OUT)/final.odb $(ENGINE_OUT)/reports/final_shift_summary.txt \
  $(LW_SLICE_VIEWS)/rpm_slice.gds FORCE
	$(call lw_engine_stamp,$(ENGINE_CORNERS_ENV),$(ENGINE_OUT)/final.odb $(ENGINE_OUT)/final.spef \
	  $(ENGINE_SCRIPTS)/learn_wait_eco.tcl $(LW_ENGINE_LIBS_FF) $(LW_ENGINE_SETUP))

$(LW_ENGINE_OUT)/final.odb: $(LW_STAMPS)/engine_eco
	$(call lw_engine_stage,learn_wait_eco,$(ENGINE_CORNERS_ENV) ECO_BASE=$(ENGINE_OUT)/final.odb \
	  ECO_BASE_SPEF=$(ENGINE_OUT)/final.spef,learn_wait_eco)
	@grep '^eco:' $(LW_ENGINE_OUT)/logs/learn_wait_eco.log

$(LW_ENGINE_OUT)/bumps/bump_map.csv: $(LW_ENGINE_OUT)/final.odb $(ENGINE_OUT)/bumps/bump_map.csv
	rm -rf $(@D) && cp -r $(ENGINE_OUT)/bumps $(@D)

$(LW_ENGINE_OUT)/scan_chains.txt: $(LW_ENGINE_OUT)/final.odb $(ENGINE_OUT)/scan_chains.txt
	cp $(ENGINE_OUT)/scan_chains.txt $@

# Routed timing of the ECO'd top in both modes; the func session writes its SPEF.
$(LW_STAMPS)/engine_timing: $(LW_ENGINE_OUT)/final.odb FORCE
	$(call lw_engine_stamp,$(ENGINE_CORNERS_ENV) TIMING_STAGE=final,$(LW_ENGINE_OUT)/final.odb $(LW_ENGINE_LIBS_FF) \
	  $(ENGINE_SCRIPTS)/routed_timing.tcl $(ENGINE_SHIFT_SDC) $(PLATFORM_DIR)/rcx_patterns.rules $(LW_ENGINE_SETUP))

$(LW_ENGINE_OUT)/reports/final_shift_summary.txt: $(LW_STAMPS)/engine_timing
	$(call lw_engine_stage,routed_timing,$(ENGINE_CORNERS_ENV) TIMING_STAGE=final TIMING_MODE=func,final_func_timing)
	$(call lw_engine_stage,routed_timing,$(ENGINE_CORNERS_ENV) TIMING_STAGE=final TIMING_MODE=shift,final_shift_timing)

# GDS with the ECO'd slice's layout
$(LW_STAMPS)/engine_gds: $(LW_ENGINE_OUT)/final.odb $(LW_SLICE_OUT)/final.gds FORCE
	@$(PYTHON) scripts/stamp.py $@ -- $(LW_ENGINE_OUT)/final.def scripts/merge_gds.py $(PLATFORM_DIR)/KLayout/asap7.lyt \
	  $(LW_ENGINE_LEFS) $(ENGINE_CELL_GDS) $(LW_SLICE_OUT)/final.gds

$(LW_ENGINE_OUT)/final.gds: $(LW_STAMPS)/engine_gds
	klayout -zz -r scripts/merge_gds.py -rd tech=$(PLATFORM_DIR)/KLayout/asap7.lyt -rd def=$(LW_ENGINE_OUT)/final.def \
	  -rd lefs="$(LW_ENGINE_LEFS)" -rd gds="$(ENGINE_CELL_GDS)" \
	  -rd blocks="$(LW_SLICE_OUT)/final.gds" -rd out=$@ -rd top=rpm_engine > $(LW_ENGINE_OUT)/logs/gds.log 2>&1 \
	  || { tail -20 $(LW_ENGINE_OUT)/logs/gds.log; rm -f $@; exit 1; }
	@tail -1 $(LW_ENGINE_OUT)/logs/gds.log

# Picture of the ECO'd top
$(LW_STAMPS)/engine_picture: $(LW_ENGINE_OUT)/final.odb FORCE
	@$(PYTHON) scripts/stamp.py $@ --words '$(OPENROAD_RUN)' '$(LW_ENGINE_ENV)' -- \
	  $(LW_ENGINE_OUT)/final.def $(ENGINE_SCRIPTS)/pictures.tcl $(LW_ENGINE_LEFS)

$(LW_ENGINE_OUT)/pictures/final.png: $(LW_STAMPS)/engine_picture
	$(LW_ENGINE_ENV) PICTURE_DEF=$(LW_ENGINE_OUT)/final.def QT_QPA_PLATFORM=offscreen $(OPENROAD_RUN) \
	  $(ENGINE_SCRIPTS)/pictures.tcl > $(LW_ENGINE_OUT)/logs/pictures.log 2>&1 \
	  || { tail -20 $(LW_ENGINE_OUT)/logs/pictures.log; exit 1; }

# Hand-off views of the ECO'd top, one corner a session
LW_ENGINE_VIEWS := $(LW_ENGINE_OUT)/views
lw_engine_view = echo "rpm_engine learn_wait views $(1)" && $(LW_ENGINE_ENV) ENGINE_LIBS="$(LW_ENGINE_LIBS_$(1))" \
  VIEW_CORNER=$(1) VIEW_DIR=$(LW_ENGINE_VIEWS) $(PNR_RUN) $(ENGINE_SCRIPTS)/views.tcl \
  > $(LW_ENGINE_OUT)/logs/views_$(1).log 2>&1 || { tail -20 $(LW_ENGINE_OUT)/logs/views_$(1).log; exit 1; }

$(LW_STAMPS)/engine_views: $(LW_ENGINE_OUT)/final.odb FORCE
	$(call lw_engine_stamp,,$(LW_ENGINE_OUT)/final.odb $(ENGINE_SCRIPTS)/views.tcl $(ENGINE_SHIFT_SDC) \
	  $(LW_ENGINE_LIBS_TT) $(LW_ENGINE_LIBS_FF) $(PLATFORM_DIR)/rcx_patterns.rules $(LW_ENGINE_SETUP))

$(LW_ENGINE_VIEWS)/rpm_engine_FF.lib: $(LW_STAMPS)/engine_views
	@mkdir -p $(LW_ENGINE_VIEWS)
	@$(call lw_engine_view,SS)
	@$(call lw_engine_view,TT)
	@$(call lw_engine_view,FF)

learn-wait-engine: $(LW_ENGINE_OUT)/final.odb $(LW_ENGINE_OUT)/reports/final_shift_summary.txt \
  $(LW_ENGINE_OUT)/final.gds $(LW_ENGINE_OUT)/pictures/final.png $(LW_ENGINE_VIEWS)/rpm_engine_FF.lib \
  $(LW_ENGINE_OUT)/bumps/bump_map.csv $(LW_ENGINE_OUT)/scan_chains.txt

learn-wait: learn-wait-slice learn-wait-engine

# The top's own RTL, synthesized from the patched copy with the slice a black box from its new
# model. The top's RTL is unchanged, so this netlist is the released one's twin, and sign-off's
# equivalence checks prove the top's unchanged layout against it.
LW_ENGINE_RTL = $(patsubst rtl/%,$(LW_SRC)/rtl/%,$(ENGINE_RTL))

$(LW_STAMPS)/engine_synth: $(LW_SRC)/rtl/rpm_slice_credit.sv $(LW_SLICE_VIEWS)/rpm_slice.gds FORCE
	@$(PYTHON) scripts/stamp.py $@ --words '$(SYNTH_RUN)' "$(LW_ENGINE_LIBS_SS)" "$(ENGINE_DONT_USE)" $(TOOL_THREADS) -- \
	  $(LW_ENGINE_RTL) $(ENGINE_FUNC_SDC) $(SDC_PROCS) tools/synth.tcl $(LW_ENGINE_LIBS_SS) $(SYNTH_LEFS)

$(LW_ENGINE_OUT)/synth/synth.v: $(LW_STAMPS)/engine_synth
	@echo "rpm_engine learn_wait synthesis" && mkdir -p $(LW_ENGINE_OUT)/synth
	@DESIGN_TOP=rpm_engine RTL_FILES="$(LW_ENGINE_RTL)" SYNTH_SDC=$(ENGINE_FUNC_SDC) \
	  SYNTH_LIBS="$(LW_ENGINE_LIBS_SS)" SYNTH_DONT_USE="$(ENGINE_DONT_USE)" SYNTH_RESULTS=$(LW_ENGINE_OUT)/synth \
	  PLATFORM_DIR=$(PLATFORM_DIR) TOOL_THREADS=$(TOOL_THREADS) \
	  $(SYNTH_RUN) > $(LW_ENGINE_OUT)/synth/synth.log 2>&1 || { tail -20 $(LW_ENGINE_OUT)/synth/synth.log; exit 1; }

learn-wait-engine: $(LW_ENGINE_OUT)/synth/synth.v

# The project's own checks on the ECO'd layouts. The ECO folder has the layout of build/ (rpm_slice,
# rpm_engine), so the checks run in a make of their own with BUILD pointing there. Its layouts are
# taken as they are (-o), never rebuilt by the 1.1 rules.
LW_OWN_CHECKS := check-floorplan-final check-engine check-engine-fails check-sources check-sources-fails \
  engine-ir-instances flat-timing scan-sim-slice scan-sim-engine reset-xcheck hold-causes \
  check-handoff-sdc check-handoff-sdc-fails
LW_KEEP = $(foreach file,rpm_slice/final.def rpm_slice/final.odb rpm_engine/final.def rpm_engine/final.odb \
  rpm_engine/bumps/bump_map.csv rpm_engine/views/rpm_engine_FF.lib,-o $(LW_DIR)/$(file))
LW_SIGNOFF_SLICE := $(BUILD)/signoff/rpm_slice_learn_wait
LW_SIGNOFF_ENGINE := $(BUILD)/signoff/rpm_engine_learn_wait

LW_MAKE = $(MAKE) --no-print-directory BUILD=$(LW_DIR) $(LW_KEEP) \
  FLAT_TOP=$(LW_SIGNOFF_ENGINE) FLAT_SLICE=$(LW_SIGNOFF_SLICE) \
  SLICE_SIGNOFF_REPORT=$(LW_SIGNOFF_SLICE)/report.json ENGINE_SIGNOFF_IR=$(LW_SIGNOFF_ENGINE)/ir \
  XCHECK_ENGINE_DESIGN=designs/rpm_engine_learn_wait.json XCHECK_SLICE_DESIGN=designs/rpm_slice_learn_wait.json \
  ENGINE_CONFIG=signoff/rpm_engine_learn_wait.toml

.PHONY: learn-wait-checks handoff-1.2 release-views-1.2 release-pictures-1.2
learn-wait-checks:
	$(LW_MAKE) $(LW_OWN_CHECKS)

# Hand-off folder of release 1.2, from the ECO'd layouts and their sign-off runs
LW_HANDOFF_SIGNOFF := $(LW_SIGNOFF_ENGINE)/ir/VDD.voltage.csv $(LW_SIGNOFF_ENGINE)/ir/VSS.voltage.csv \
  $(LW_SIGNOFF_SLICE)/report.json

handoff-1.2: learn-wait
	$(call handoff_collect,$(LW_DIR),$(LW_HANDOFF_SIGNOFF),$(LW_MAKE),release 1.2: the layouts of 1.1 with the ECO learn_wait (lrn_wait at 8 lost cycles; eco/learn_wait))

# Slack of the touched paths in the released and in the ECO'd slice, for the run record
.PHONY: learn-wait-paths
learn-wait-paths: $(LW_SLICE_OUT)/reports/final_summary.txt
	@for out in $(SLICE_OUT) $(LW_SLICE_OUT); do \
	  SLICE_OUT=$$out FLOW_DIR=$(SLICE_FLOW) PLATFORM_DIR=$(PLATFORM_DIR) $(PNR_RUN) $(SLICE_FLOW)/learn_wait_paths.tcl \
	    > $$out/logs/learn_wait_paths.log 2>&1 || { tail -20 $$out/logs/learn_wait_paths.log; exit 1; }; \
	  echo "$$out:"; grep '^paths ' $$out/logs/learn_wait_paths.log; \
	done

# Released views and the pictures in runs/, from the ECO'd layouts
release-views-1.2: learn-wait-engine
	$(LW_MAKE) release-views-base

release-pictures-1.2: learn-wait
	$(LW_MAKE) release-pictures-base

# The top's layout of release 1.2 against the routed 1.1 database. Release 1.2 leaves the top byte
# for byte as in 1.1, so its sign-off configuration has no frozen table and this comparison shows
# the level unchanged. Its failing case moves one cell of a copy by one site.
.PHONY: check-engine-frozen check-engine-frozen-fails
check-engine-frozen: $(LW_ENGINE_OUT)/final.odb
	$(PYTHON) scripts/check_frozen_def.py $(ENGINE_OUT)/final.def $(LW_ENGINE_OUT)/final.def

check-engine-frozen-fails: $(LW_ENGINE_OUT)/final.odb
	@mkdir -p $(LW_DIR)/frozen_bad
	@$(PYTHON) -c "import re, sys; t = open(sys.argv[1]).read(); i = t.index('+ PLACED ( ', t.index('\nCOMPONENTS ')); \
	  j = t.index(' ', i + 11); sys.stdout.write(t[:i + 11] + str(int(t[i + 11:j]) + 54) + t[j:])" \
	  $(LW_ENGINE_OUT)/final.def > $(LW_DIR)/frozen_bad/final.def
	@! $(PYTHON) scripts/check_frozen_def.py $(ENGINE_OUT)/final.def $(LW_DIR)/frozen_bad/final.def \
	  > $(LW_DIR)/frozen_bad/out.txt
	@cat $(LW_DIR)/frozen_bad/out.txt
	@grep -q "^FAIL COMPONENTS: 1 differ" $(LW_DIR)/frozen_bad/out.txt
	@echo "check_frozen_def fails on a top with one cell moved, as it should"
