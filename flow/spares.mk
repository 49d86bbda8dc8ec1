# Release 1.3: spare cells at both levels and the bus stripes opened out to the real M6 shapes.
# The function is release 1.2's, so the spares go on its routed databases (the ECO'd slice and the
# top that holds it), and every rule above still builds releases 1.1 and 1.2.

SP_DIR := $(BUILD)/eco/spares
SP_STAMPS := $(SP_DIR)/stamps
SP_PROCS := flow/spares.tcl
# The routed databases that the spare stages start from; a speed grade gives its own.
SP_SLICE_BASE ?= $(LW_SLICE_OUT)
SP_ENGINE_BASE ?= $(LW_ENGINE_OUT)
SP_SLICE_LOGIC ?= 14122
SP_ENGINE_LOGIC ?= 22342

.PHONY: spares-slice spares-engine spares

# Slice
# The spare stage on the routed slice of release 1.2, then the slice's own scripts on its result
SP_SLICE_OUT := $(SP_DIR)/rpm_slice
SP_SLICE_ENV = SLICE_OUT=$(SP_SLICE_OUT) FLOW_DIR=$(SLICE_FLOW) PLATFORM_DIR=$(PLATFORM_DIR)

$(SP_STAMPS)/slice_spares: $(SP_SLICE_BASE)/final.def FORCE
	@$(PYTHON) scripts/stamp.py $@ --words '$(PNR_RUN)' '$(SP_SLICE_ENV)' -- $(SP_SLICE_BASE)/final.odb \
	  $(call slice_script,spares.tcl) $(SP_PROCS) $(SLICE_SCRIPTS_COMMON) $(SLICE_LIBS_FF)

$(SP_SLICE_OUT)/final.def: $(SP_STAMPS)/slice_spares
	@mkdir -p $(SP_SLICE_OUT)/logs $(SP_SLICE_OUT)/reports
	$(SP_SLICE_ENV) ECO_BASE=$(SP_SLICE_BASE)/final.odb $(PNR_RUN) -log $(SP_SLICE_OUT)/logs/19_spares.log \
	  $(call slice_script,spares.tcl) > /dev/null 2>&1 || (tail -30 $(SP_SLICE_OUT)/logs/19_spares.log; exit 1)
	@grep '^spares: [0-9-]' $(SP_SLICE_OUT)/logs/19_spares.log
	@test -s $@

$(SP_SLICE_OUT)/logs/9_cts.log: $(SP_SLICE_OUT)/final.def $(SP_SLICE_BASE)/logs/9_cts.log
	cp $(SP_SLICE_BASE)/logs/9_cts.log $@

# The spares change no function: the netlist with them still equals the patched RTL of release 1.2.
$(SP_SLICE_OUT)/eq/report.json: $(SP_SLICE_OUT)/final.def $(LW_SRC)/rtl/rpm_slice_credit.sv
	$(LW_EQUIV_LIBS) $(EQUIV_RUN) $(SP_SLICE_OUT)/eq rpm_slice $(SP_SLICE_OUT)/final.v \
	  $(SLICE_OUT)/stages core_clk $(LW_SLICE_RTL) > $(SP_SLICE_OUT)/logs/20_eq.log 2>&1 \
	  || (tail -20 $(SP_SLICE_OUT)/logs/20_eq.log; rm -f $@; exit 1)
	@echo "spares: the slice netlist with its spares equals the patched RTL"

$(SP_STAMPS)/slice_timing: $(SP_SLICE_OUT)/final.def FORCE
	@$(PYTHON) scripts/stamp.py $@ --words '$(PNR_RUN)' '$(SP_SLICE_ENV)' TIMING_STAGE=final -- $(SP_SLICE_OUT)/final.odb \
	  $(call slice_script,routed_timing.tcl) $(PLATFORM_DIR)/rcx_patterns.rules $(SLICE_LIBS_FF) $(SLICE_SCRIPTS_COMMON)

$(SP_SLICE_OUT)/reports/final_summary.txt: $(SP_STAMPS)/slice_timing
	$(SP_SLICE_ENV) TIMING_STAGE=final $(PNR_RUN) -log $(SP_SLICE_OUT)/logs/final_timing.log \
	  $(call slice_script,routed_timing.tcl) > /dev/null 2>&1 || (tail -30 $(SP_SLICE_OUT)/logs/final_timing.log; exit 1)
	@cat $@

$(SP_STAMPS)/slice_gds: $(SP_SLICE_OUT)/final.def FORCE
	@$(PYTHON) scripts/stamp.py $@ -- $(SP_SLICE_OUT)/final.def $(call slice_script,gds.py) \
	  $(SLICE_LEFS) $(SLICE_CELL_GDS) $(PLATFORM_DIR)/KLayout/asap7.lyt

$(SP_SLICE_OUT)/final.gds: $(SP_STAMPS)/slice_gds
	PLATFORM_DIR=$(PLATFORM_DIR) klayout -zz -r $(call slice_script,gds.py) -rd def_file=$(SP_SLICE_OUT)/final.def \
	  -rd gds_file=$@ -rd top=rpm_slice > $(SP_SLICE_OUT)/logs/21_gds.log 2>&1 \
	  || (tail -20 $(SP_SLICE_OUT)/logs/21_gds.log; rm -f $@; exit 1)

SP_SLICE_PICTURE_ENV = PICTURE_DEF=$(SP_SLICE_OUT)/final.def PICTURE_OUT=$(SP_SLICE_OUT)/pictures/final PICTURE_RESOLUTION=0.3

$(SP_STAMPS)/slice_picture: $(SP_SLICE_OUT)/final.def FORCE
	@$(PYTHON) scripts/stamp.py $@ --words '$(OPENROAD_RUN)' '$(SP_SLICE_ENV)' '$(SP_SLICE_PICTURE_ENV)' -- \
	  $(SP_SLICE_OUT)/final.def $(call slice_script,picture.tcl) $(SLICE_FLOW)/settings.tcl $(SLICE_LEFS) $(SLICE_VARIANT_FILES)

$(SP_SLICE_OUT)/pictures/final.png: $(SP_STAMPS)/slice_picture
	@mkdir -p $(SP_SLICE_OUT)/pictures
	$(SP_SLICE_ENV) $(SP_SLICE_PICTURE_ENV) \
	  QT_QPA_PLATFORM=offscreen $(OPENROAD_RUN) $(call slice_script,picture.tcl) > $(SP_SLICE_OUT)/logs/21_picture.log 2>&1 \
	  || (tail -20 $(SP_SLICE_OUT)/logs/21_picture.log; exit 1)

# Views for the top, one corner a session
SP_SLICE_VIEWS := $(SP_SLICE_OUT)/views

$(SP_STAMPS)/slice_views: $(SP_SLICE_OUT)/final.def $(SP_SLICE_OUT)/final.gds FORCE
	@$(PYTHON) scripts/stamp.py $@ --words '$(PNR_RUN)' '$(SP_SLICE_ENV)' -- $(SP_SLICE_OUT)/final.odb \
	  $(SP_SLICE_OUT)/final.gds $(call slice_script,views.tcl) $(SLICE_FLOW)/settings.tcl $(SLICE_FUNC_SDC) \
	  $(SDC_PROCS) $(SLICE_LEFS) $(SLICE_LIBS) $(SLICE_LIBS_TT) $(SLICE_LIBS_FF) $(PLATFORM_DIR)/setRC.tcl \
	  $(PLATFORM_DIR)/rcx_patterns.rules

$(SP_SLICE_VIEWS)/rpm_slice.gds: $(SP_STAMPS)/slice_views
	@mkdir -p $(SP_SLICE_VIEWS)
	@for corner in SS TT FF; do \
	  $(SP_SLICE_ENV) VIEW_CORNER=$$corner VIEW_DIR=$(SP_SLICE_VIEWS) $(PNR_RUN) -log $(SP_SLICE_OUT)/logs/22_views_$$corner.log \
	    $(call slice_script,views.tcl) > /dev/null 2>&1 || { tail -20 $(SP_SLICE_OUT)/logs/22_views_$$corner.log; exit 1; }; \
	done
	cp $(SP_SLICE_OUT)/final.gds $@

$(SP_SLICE_VIEWS)/rpm_slice.lef $(foreach corner,SS TT FF,$(SP_SLICE_VIEWS)/rpm_slice_$(corner).lib): \
  $(SP_SLICE_VIEWS)/rpm_slice.gds
	@test -s $@

spares-slice: $(SP_SLICE_OUT)/final.def $(SP_SLICE_OUT)/reports/final_summary.txt $(SP_SLICE_OUT)/final.gds \
  $(SP_SLICE_OUT)/pictures/final.png $(SP_SLICE_VIEWS)/rpm_slice.gds $(SP_SLICE_OUT)/eq/report.json \
  $(SP_SLICE_OUT)/logs/9_cts.log

# Top
# The spare stage on the top of release 1.2, reading the slice of release 1.3. Bumps and scan
# chains come along unchanged.
SP_ENGINE_OUT := $(SP_DIR)/rpm_engine
SP_SLICE_LEF := $(SP_SLICE_VIEWS)/rpm_slice.lef
SP_ENGINE_LIBS_SS = $(call engine_cells,SS) $(ENGINE_MACRO_LIBS) $(SP_SLICE_VIEWS)/rpm_slice_SS.lib
SP_ENGINE_LIBS_FF = $(call engine_cells,FF) $(ENGINE_MACRO_LIBS) $(SP_SLICE_VIEWS)/rpm_slice_FF.lib
SP_ENGINE_LIBS_TT = $(call engine_cells,TT) $(ENGINE_MACRO_LIBS) $(SP_SLICE_VIEWS)/rpm_slice_TT.lib
SP_ENGINE_LEFS = $(filter-out $(SLICE_LEF),$(ENGINE_LEFS)) $(SP_SLICE_LEF)
SP_ENGINE_ENV = PLATFORM_DIR=$(PLATFORM_DIR) TOOL_THREADS=$(TOOL_THREADS) \
  ENGINE_RESULTS=$(SP_ENGINE_OUT) ENGINE_SCRIPTS=$(ENGINE_SCRIPTS) \
  SLICE_LEF=$(SP_SLICE_LEF) ENGINE_LIBS="$(SP_ENGINE_LIBS_SS)" ENGINE_LIBS_FF="$(SP_ENGINE_LIBS_FF)" \
  ENGINE_LIBS_TT="$(SP_ENGINE_LIBS_TT)" ENGINE_SDC=$(ENGINE_FUNC_SDC) ENGINE_SHIFT_SDC=$(ENGINE_SHIFT_SDC) \
  SLICE_SCAN_LOG=$(SLICE_SCAN_LOG)
SP_ENGINE_SETUP = $(ENGINE_SCRIPTS)/setup.tcl $(SP_ENGINE_LEFS) $(SP_ENGINE_LIBS_SS) $(ENGINE_FUNC_SDC) $(SDC_PROCS) \
  $(PLATFORM_DIR)/setRC.tcl $(ENGINE_VARIANT_FILES)
sp_engine_stage = @echo "rpm_engine spares $(1)" && mkdir -p $(SP_ENGINE_OUT)/logs $(SP_ENGINE_OUT)/reports && \
  $(SP_ENGINE_ENV) $(2) $(PNR_RUN) $(call engine_script,$(1).tcl) > $(SP_ENGINE_OUT)/logs/$(3).log 2>&1 || \
  { tail -20 $(SP_ENGINE_OUT)/logs/$(3).log; exit 1; }
sp_engine_stamp = @$(PYTHON) scripts/stamp.py $@ --words '$(PNR_RUN)' '$(SP_ENGINE_ENV)' '$(strip $(1))' -- $(2)

$(SP_STAMPS)/engine_spares: $(SP_ENGINE_BASE)/final.odb $(SP_SLICE_VIEWS)/rpm_slice.gds FORCE
	$(call sp_engine_stamp,,$(SP_ENGINE_BASE)/final.odb $(call engine_script,spares.tcl) $(SP_PROCS) $(SP_ENGINE_SETUP))

$(SP_ENGINE_OUT)/final.odb: $(SP_STAMPS)/engine_spares
	$(call sp_engine_stage,spares,ECO_BASE=$(SP_ENGINE_BASE)/final.odb,spares)
	@grep '^spares: [0-9-]' $(SP_ENGINE_OUT)/logs/spares.log

$(SP_ENGINE_OUT)/bumps/bump_map.csv: $(SP_ENGINE_OUT)/final.odb $(SP_ENGINE_BASE)/bumps/bump_map.csv
	rm -rf $(@D) && cp -r $(SP_ENGINE_BASE)/bumps $(@D)

$(SP_ENGINE_OUT)/scan_chains.txt: $(SP_ENGINE_OUT)/final.odb $(SP_ENGINE_BASE)/scan_chains.txt
	cp $(SP_ENGINE_BASE)/scan_chains.txt $@

# Routed timing in both modes; the func session writes the SPEF.
$(SP_STAMPS)/engine_timing: $(SP_ENGINE_OUT)/final.odb FORCE
	$(call sp_engine_stamp,$(ENGINE_CORNERS_ENV) TIMING_STAGE=final,$(SP_ENGINE_OUT)/final.odb $(SP_ENGINE_LIBS_FF) \
	  $(call engine_script,routed_timing.tcl) $(ENGINE_SHIFT_SDC) $(PLATFORM_DIR)/rcx_patterns.rules $(SP_ENGINE_SETUP))

$(SP_ENGINE_OUT)/reports/final_shift_summary.txt: $(SP_STAMPS)/engine_timing
	$(call sp_engine_stage,routed_timing,$(ENGINE_CORNERS_ENV) TIMING_STAGE=final TIMING_MODE=func,final_func_timing)
	$(call sp_engine_stage,routed_timing,$(ENGINE_CORNERS_ENV) TIMING_STAGE=final TIMING_MODE=shift,final_shift_timing)

$(SP_STAMPS)/engine_gds: $(SP_ENGINE_OUT)/final.odb $(SP_SLICE_OUT)/final.gds FORCE
	@$(PYTHON) scripts/stamp.py $@ -- $(SP_ENGINE_OUT)/final.def scripts/merge_gds.py $(PLATFORM_DIR)/KLayout/asap7.lyt \
	  $(SP_ENGINE_LEFS) $(ENGINE_CELL_GDS) $(SP_SLICE_OUT)/final.gds

$(SP_ENGINE_OUT)/final.gds: $(SP_STAMPS)/engine_gds
	klayout -zz -r scripts/merge_gds.py -rd tech=$(PLATFORM_DIR)/KLayout/asap7.lyt -rd def=$(SP_ENGINE_OUT)/final.def \
	  -rd lefs="$(SP_ENGINE_LEFS)" -rd gds="$(ENGINE_CELL_GDS)" \
	  -rd blocks="$(SP_SLICE_OUT)/final.gds" -rd out=$@ -rd top=rpm_engine > $(SP_ENGINE_OUT)/logs/gds.log 2>&1 \
	  || { tail -20 $(SP_ENGINE_OUT)/logs/gds.log; rm -f $@; exit 1; }
	@tail -1 $(SP_ENGINE_OUT)/logs/gds.log

$(SP_STAMPS)/engine_picture: $(SP_ENGINE_OUT)/final.odb FORCE
	@$(PYTHON) scripts/stamp.py $@ --words '$(OPENROAD_RUN)' '$(SP_ENGINE_ENV)' -- \
	  $(SP_ENGINE_OUT)/final.def $(call engine_script,pictures.tcl) $(SP_ENGINE_LEFS)

$(SP_ENGINE_OUT)/pictures/final.png: $(SP_STAMPS)/engine_picture
	$(SP_ENGINE_ENV) PICTURE_DEF=$(SP_ENGINE_OUT)/final.def QT_QPA_PLATFORM=offscreen $(OPENROAD_RUN) \
	  $(call engine_script,pictures.tcl) > $(SP_ENGINE_OUT)/logs/pictures.log 2>&1 \
	  || { tail -20 $(SP_ENGINE_OUT)/logs/pictures.log; exit 1; }

# Hand-off views, one corner a session
SP_ENGINE_VIEWS := $(SP_ENGINE_OUT)/views
sp_engine_view = echo "rpm_engine spares views $(1)" && $(SP_ENGINE_ENV) ENGINE_LIBS="$(SP_ENGINE_LIBS_$(1))" \
  VIEW_CORNER=$(1) VIEW_DIR=$(SP_ENGINE_VIEWS) $(PNR_RUN) $(call engine_script,views.tcl) \
  > $(SP_ENGINE_OUT)/logs/views_$(1).log 2>&1 || { tail -20 $(SP_ENGINE_OUT)/logs/views_$(1).log; exit 1; }

$(SP_STAMPS)/engine_views: $(SP_ENGINE_OUT)/final.odb FORCE
	$(call sp_engine_stamp,,$(SP_ENGINE_OUT)/final.odb $(call engine_script,views.tcl) $(ENGINE_SHIFT_SDC) \
	  scripts/bus_abstract.py scripts/bus_tracks.py scripts/check_engine.py $(SP_SLICE_OUT)/final.def \
	  $(SP_ENGINE_LIBS_TT) $(SP_ENGINE_LIBS_FF) $(PLATFORM_DIR)/rcx_patterns.rules $(SP_ENGINE_SETUP))

# The abstract's M6 openings reach out to the nearest real M6 shape of either level on each side
# of a stripe, so a chip router gets every track of the stripe.
$(SP_ENGINE_VIEWS)/rpm_engine_FF.lib: $(SP_STAMPS)/engine_views
	@mkdir -p $(SP_ENGINE_VIEWS)
	@$(call sp_engine_view,SS)
	$(PYTHON) scripts/bus_abstract.py $(SP_ENGINE_VIEWS)/rpm_engine.lef --out $(SP_ENGINE_VIEWS)/rpm_engine.lef \
	  --def $(SP_ENGINE_OUT)/final.def --slice-def $(SP_SLICE_OUT)/final.def --slice-lef $(SP_SLICE_LEF)
	@$(call sp_engine_view,TT)
	@$(call sp_engine_view,FF)

spares-engine: $(SP_ENGINE_OUT)/final.odb $(SP_ENGINE_OUT)/reports/final_shift_summary.txt \
  $(SP_ENGINE_OUT)/final.gds $(SP_ENGINE_OUT)/pictures/final.png $(SP_ENGINE_VIEWS)/rpm_engine_FF.lib \
  $(SP_ENGINE_OUT)/bumps/bump_map.csv $(SP_ENGINE_OUT)/scan_chains.txt

spares: spares-slice spares-engine

# Spare check
# Every spare input tied in its own cluster, every output open, the same mix everywhere, and the
# count against the level's logic cells of release 1.2 (README, instance table).
.PHONY: check-spares check-spares-slice check-spares-engine check-spares-fails
check-spares: check-spares-slice check-spares-engine

check-spares-slice:
	$(PYTHON) scripts/check_spares.py $(SP_SLICE_OUT)/final.def --clusters 20 --logic-cells $(SP_SLICE_LOGIC)

SP_ENGINE_CLUSTERS ?= 32
SP_ENGINE_SPARES ?=
check-spares-engine:
	$(PYTHON) scripts/check_spares.py $(SP_ENGINE_OUT)/final.def --clusters $(SP_ENGINE_CLUSTERS) --logic-cells $(SP_ENGINE_LOGIC) \
	  $(if $(SP_ENGINE_SPARES),--spares $(SP_ENGINE_SPARES))

# Bad inputs: a copy of the slice whose first spare XOR2 has input B cut from its tie net must fail
# the spare check, and one whose spare flop has its clock cut must fail the floorplan check, which
# passes only flops with a tied clock outside the scan chains.
SP_BAD_DIR := $(SP_DIR)/check_bad
check-spares-fails:
	@mkdir -p $(SP_BAD_DIR)
	@sed 's/ ( spare_c00_xor2 B )//' $(SP_SLICE_OUT)/final.def > $(SP_BAD_DIR)/open_input.def
	@! $(PYTHON) scripts/check_spares.py $(SP_BAD_DIR)/open_input.def --clusters 20 --logic-cells $(SP_SLICE_LOGIC) \
	  > $(SP_BAD_DIR)/open_input.out
	@grep -q "FAIL 1 spare inputs not tied in their cluster, such as spare_c00_xor2/B" $(SP_BAD_DIR)/open_input.out
	@sed 's/ ( spare_c00_dff CLK )//' $(SP_SLICE_OUT)/final.def > $(SP_BAD_DIR)/open_clock.def
	@! $(PYTHON) scripts/check_floorplan.py $(SP_BAD_DIR)/open_clock.def > $(SP_BAD_DIR)/open_clock.out
	@grep -q "FAIL scan: 1 flops without scan, such as spare_c00_dff" $(SP_BAD_DIR)/open_clock.out
	@echo "check_spares fails on a spare input cut from its tie, and check_floorplan on a spare flop with its clock cut, as they should"

# Own checks on the layouts of release 1.3
# The spares folder has the layout of build/, so the checks run in a make of their own with BUILD
# pointing there, and its layouts are taken as they are (-o).
SP_OWN_CHECKS := check-floorplan-final check-engine check-engine-fails check-sources check-sources-fails \
  engine-ir-instances flat-timing scan-sim-slice scan-sim-engine reset-xcheck hold-causes \
  check-handoff-sdc check-handoff-sdc-fails
SP_KEEP = $(foreach file,rpm_slice/final.def rpm_slice/final.odb rpm_engine/final.def rpm_engine/final.odb \
  rpm_engine/bumps/bump_map.csv rpm_engine/views/rpm_engine_FF.lib,-o $(SP_DIR)/$(file))
SP_SIGNOFF_SLICE := $(BUILD)/signoff/rpm_slice_spares
SP_SIGNOFF_ENGINE := $(BUILD)/signoff/rpm_engine_spares

SP_MAKE = $(MAKE) --no-print-directory BUILD=$(SP_DIR) $(SP_KEEP) \
  FLAT_TOP=$(SP_SIGNOFF_ENGINE) FLAT_SLICE=$(SP_SIGNOFF_SLICE) \
  SLICE_SIGNOFF_REPORT=$(SP_SIGNOFF_SLICE)/report.json ENGINE_SIGNOFF_IR=$(SP_SIGNOFF_ENGINE)/ir \
  XCHECK_ENGINE_DESIGN=designs/rpm_engine_learn_wait.json XCHECK_SLICE_DESIGN=designs/rpm_slice_learn_wait.json \
  ENGINE_CONFIG=signoff/rpm_engine_spares.toml CHECK_ENGINE_PENDING=signoff/pending

.PHONY: spares-checks check-engine-spares handoff-1.3 release-views release-pictures
check-engine-spares:
	$(SP_MAKE) check-engine

spares-checks:
	@status=0; \
	$(SP_MAKE) $(SP_OWN_CHECKS) || status=1; \
	$(MAKE) --no-print-directory check-spares check-spares-fails || status=1; \
	exit $$status

# Hand-off folder of release 1.3, from its layouts and sign-off runs
SP_HANDOFF_SIGNOFF := $(SP_SIGNOFF_ENGINE)/ir/VDD.voltage.csv $(SP_SIGNOFF_ENGINE)/ir/VSS.voltage.csv \
  $(SP_SIGNOFF_SLICE)/report.json

handoff-1.3: spares
	$(call handoff_collect,$(SP_DIR),$(SP_HANDOFF_SIGNOFF),$(SP_MAKE),release 1.3: the layouts of release 1.2 (1.1 with the ECO learn_wait; lrn_wait at 8 lost cycles; eco/learn_wait) with spare cells at both levels and the bus stripes of the abstract opened to the real M6 shapes)

# Released views and the pictures in runs/
release-views: spares-engine
	$(SP_MAKE) release-views-base RELEASED_VIEWS_DIR=views

release-pictures: spares
	$(SP_MAKE) release-pictures-base
