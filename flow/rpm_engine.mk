# rpm_engine: the top level, with rpm_slice placed four times as a hardened block

ENGINE_OUT ?= $(BUILD)/rpm_engine
ENGINE_SCRIPTS ?= flow/rpm_engine
# A variant of the flow keeps its own settings in ENGINE_SCRIPTS and takes every script that it
# doesn't hold from flow/rpm_engine.
ENGINE_BASE_SCRIPTS := flow/rpm_engine
engine_script = $(firstword $(wildcard $(ENGINE_SCRIPTS)/$(1)) $(ENGINE_BASE_SCRIPTS)/$(1))
ENGINE_VARIANT_FILES ?=

# Slice views
# ENGINE_STUB=1 builds against the stub abstract in $(BUILD)/rpm_engine_stub until the slice has views.
ENGINE_STUB ?= 0
ifeq ($(ENGINE_STUB),1)
SLICE_VIEWS ?= $(BUILD)/rpm_engine_stub
ENGINE_RTL ?= rtl/rpm_pkg.sv rtl/rpm_clock_gate.sv rtl/rpm_regfile_64x64.sv rtl/rpm_reset_sync.sv rtl/rpm_sram_256x64.sv rtl/rpm_sync.sv $(SLICE_VIEWS)/rpm_engine.sv
else
SLICE_VIEWS ?= $(BUILD)/rpm_slice/views
ENGINE_RTL ?= rtl/rpm_pkg.sv $(filter-out rtl/rpm_pkg.sv rtl/rpm_slice%,$(wildcard rtl/*.sv))
endif
SLICE_LEF ?= $(SLICE_VIEWS)/rpm_slice.lef
SLICE_LIB_SS ?= $(SLICE_VIEWS)/rpm_slice_SS.lib
SLICE_LIB_TT ?= $(SLICE_VIEWS)/rpm_slice_TT.lib
SLICE_LIB_FF ?= $(SLICE_VIEWS)/rpm_slice_FF.lib
# The slice's stitch log gives the length of each of its scan chains.
SLICE_SCAN_LOG ?= $(BUILD)/rpm_slice/logs/9_cts.log

# Libraries
ENGINE_LIB_DIR := $(PLATFORM_DIR)/lib/NLDM
engine_cells = $(ENGINE_LIB_DIR)/asap7sc7p5t_AO_LVT_$(1)_nldm_211120.lib.gz \
  $(ENGINE_LIB_DIR)/asap7sc7p5t_INVBUF_LVT_$(1)_nldm_220122.lib.gz \
  $(ENGINE_LIB_DIR)/asap7sc7p5t_OA_LVT_$(1)_nldm_211120.lib.gz \
  $(ENGINE_LIB_DIR)/asap7sc7p5t_SEQ_LVT_$(1)_nldm_220123.lib \
  $(ENGINE_LIB_DIR)/asap7sc7p5t_SIMPLE_LVT_$(1)_nldm_211120.lib.gz
ENGINE_MACRO_LIBS := $(ENGINE_LIB_DIR)/fakeram_256x64.lib $(ENGINE_LIB_DIR)/fakeregfile_64x64.lib
ENGINE_LIBS_SS = $(call engine_cells,SS) $(ENGINE_MACRO_LIBS) $(SLICE_LIB_SS)
ENGINE_LIBS_FF = $(call engine_cells,FF) $(ENGINE_MACRO_LIBS) $(SLICE_LIB_FF)
ENGINE_LIBS_TT = $(call engine_cells,TT) $(ENGINE_MACRO_LIBS) $(SLICE_LIB_TT)

# DFFHQx4 has no scan twin, and the ICGs stay as the RTL instantiates them.
ENGINE_DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* DFFHQx4* SDF* ICG*

ENGINE_FUNC_SDC ?= constraints/rpm_engine_func.sdc
ENGINE_SYNTH_SDC ?= $(ENGINE_FUNC_SDC)
ENGINE_SHIFT_SDC := constraints/rpm_engine_shift.sdc

ENGINE_VARIANT_ENV ?=
ENGINE_ENV = $(strip PLATFORM_DIR=$(PLATFORM_DIR) TOOL_THREADS=$(TOOL_THREADS) \
  ENGINE_RESULTS=$(ENGINE_OUT) ENGINE_SCRIPTS=$(ENGINE_SCRIPTS) \
  SLICE_LEF=$(SLICE_LEF) ENGINE_LIBS="$(ENGINE_LIBS_SS)" ENGINE_LIBS_FF="$(ENGINE_LIBS_FF)" \
  ENGINE_LIBS_TT="$(ENGINE_LIBS_TT)" ENGINE_SDC=$(ENGINE_FUNC_SDC) ENGINE_SHIFT_SDC=$(ENGINE_SHIFT_SDC) SLICE_SCAN_LOG=$(SLICE_SCAN_LOG) \
  $(ENGINE_VARIANT_ENV))

engine_stage = @echo "rpm_engine $(1)" && mkdir -p $(ENGINE_OUT)/logs && \
  $(ENGINE_ENV) $(2) $(PNR_RUN) $(call engine_script,$(1).tcl) > $(ENGINE_OUT)/logs/$(1).log 2>&1 || \
  { tail -20 $(ENGINE_OUT)/logs/$(1).log; exit 1; }

# Stamps
# Each rule below is redone when the content of its inputs or settings changes, and not for a newer
# date. Every layout stage reads setup.tcl and all that it names.
ENGINE_STAMPS := $(ENGINE_OUT)/stamps
ENGINE_LEFS = $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef $(PLATFORM_DIR)/lef/asap7sc7p5t_28_L_1x_220121a.lef \
  $(PLATFORM_DIR)/lef/fakeram_256x64.lef $(PLATFORM_DIR)/lef/fakeregfile_64x64.lef $(SLICE_LEF)
ENGINE_SETUP = $(ENGINE_SCRIPTS)/setup.tcl $(ENGINE_LEFS) $(ENGINE_LIBS_SS) $(ENGINE_FUNC_SDC) $(SDC_PROCS) \
  $(PLATFORM_DIR)/setRC.tcl $(ENGINE_VARIANT_FILES)
ENGINE_CORNERS_ENV := ENGINE_CORNERS="SS FF"
engine_stamp = @$(PYTHON) scripts/stamp.py $@ --words '$(PNR_RUN)' '$(ENGINE_ENV)' '$(strip $(1))' -- $(2)

# Layout stage: script and stamp name, output, inputs, settings beyond ENGINE_ENV, and inputs that
# another stage writes beside its own output
define engine_layout
$(ENGINE_STAMPS)/$(1): $(3) $$(ENGINE_SETUP) FORCE
	$$(call engine_stamp,$(4),$(3) $$(call engine_script,$(1).tcl) $$(ENGINE_SETUP) $(5))

$(2): $(ENGINE_STAMPS)/$(1)
	$$(call engine_stage,$(1),$(4))
endef

.PHONY: engine-synth engine-floorplan engine-pdn engine-scan engine-place engine-route engine-bumps \
  engine-ir engine-ir-instances engine-ir-instances-fails engine-views engine-pictures engine-early engine-early-synth slice-views engine \
  engine-cts engine-grt engine-final

engine: engine-route engine-ir engine-ir-instances engine-pictures
engine-synth: $(ENGINE_OUT)/synth/synth.v
engine-floorplan: $(ENGINE_OUT)/2_floorplan.odb
engine-pdn: $(ENGINE_OUT)/3_pdn.odb
engine-scan: $(ENGINE_OUT)/4_scan.odb
engine-place: $(ENGINE_OUT)/6_place.odb
engine-route: $(ENGINE_OUT)/7_grt.odb
engine-bumps: $(ENGINE_OUT)/bumps/bump_map.csv

# Synthesis, with the slice a black box from its Liberty
$(ENGINE_STAMPS)/synth: $(ENGINE_RTL) $(ENGINE_LIBS_SS) FORCE
	@$(PYTHON) scripts/stamp.py $@ --words '$(SYNTH_RUN)' "$(ENGINE_LIBS_SS)" "$(ENGINE_DONT_USE)" $(TOOL_THREADS) -- \
	  $(ENGINE_RTL) $(ENGINE_SYNTH_SDC) $(SDC_PROCS) tools/synth.tcl $(ENGINE_LIBS_SS) $(SYNTH_LEFS)

$(ENGINE_OUT)/synth/synth.v: $(ENGINE_STAMPS)/synth
	@echo "rpm_engine synthesis" && mkdir -p $(ENGINE_OUT)/synth
	@DESIGN_TOP=rpm_engine RTL_FILES="$(ENGINE_RTL)" SYNTH_SDC=$(ENGINE_SYNTH_SDC) \
	  SYNTH_LIBS="$(ENGINE_LIBS_SS)" SYNTH_DONT_USE="$(ENGINE_DONT_USE)" SYNTH_RESULTS=$(ENGINE_OUT)/synth \
	  PLATFORM_DIR=$(PLATFORM_DIR) TOOL_THREADS=$(TOOL_THREADS) \
	  $(SYNTH_RUN) > $(ENGINE_OUT)/synth/synth.log 2>&1 || { tail -20 $(ENGINE_OUT)/synth/synth.log; exit 1; }

# Layout stages
$(eval $(call engine_layout,floorplan,$(ENGINE_OUT)/2_floorplan.odb,$(ENGINE_OUT)/synth/synth.v \
  $(PLATFORM_DIR)/openRoad/make_tracks.tcl))
$(eval $(call engine_layout,pdn,$(ENGINE_OUT)/3_pdn.odb,$(ENGINE_OUT)/2_floorplan.odb))
$(eval $(call engine_layout,scan_swap,$(ENGINE_OUT)/4_scan.odb,$(ENGINE_OUT)/3_pdn.odb))
$(eval $(call engine_layout,gplace,$(ENGINE_OUT)/5_gplace.odb,$(ENGINE_OUT)/4_scan.odb))

# Scan stitching reads the chain lengths from the slice's clock tree log. The log's other lines
# carry run times, so only the chain lines are stamped.
$(eval $(call engine_layout,scan_stitch,$(ENGINE_OUT)/5_scan.odb,$(ENGINE_OUT)/5_gplace.odb,,\
  --match '^scan chain [0-9]+: [0-9]+ flops' $(SLICE_SCAN_LOG)))

$(eval $(call engine_layout,place,$(ENGINE_OUT)/6_place.odb,$(ENGINE_OUT)/5_scan.odb))
$(eval $(call engine_layout,grt,$(ENGINE_OUT)/7_grt.odb,$(ENGINE_OUT)/6_place.odb))

# Bumps and static IR
$(eval $(call engine_layout,bumps,$(ENGINE_OUT)/bumps/bump_map.csv,$(ENGINE_OUT)/3_pdn.odb))

# IR at the typical corner, as sign-off takes it, on the final database
engine-ir: $(ENGINE_OUT)/final.odb $(ENGINE_OUT)/bumps/bump_map.csv
	$(call engine_stage,ir,ENGINE_LIBS="$(ENGINE_LIBS_TT)")

# Each slice instance at 1.25 times storm power, with its own offset to the bumps. The workload is
# the storm, so the top's part is the drop that the top's sign-off run finds at each instance's
# supply pins at the workload's power, times 1.25 (static drop follows the current), and the
# slice's own part its sign-off drop times 1.25. The reports in ir/instances are a hand-off view.
SLICE_SIGNOFF_REPORT ?= $(BUILD)/signoff/rpm_slice/report.json
ENGINE_SIGNOFF_IR ?= $(BUILD)/signoff/rpm_engine/ir
engine-ir-instances: $(ENGINE_OUT)/final.def
	$(PYTHON) scripts/ir_instances.py --ir $(ENGINE_SIGNOFF_IR) --top-scale 1.25 --def $(ENGINE_OUT)/final.def \
	  --slice-report $(SLICE_SIGNOFF_REPORT) --out $(ENGINE_OUT)/ir/instances

# The same script on a top drop of 20 mV at u_slice2's VSS pins must fail, and on a run without
# u_slice3's nodes must stop.
IR_BAD := $(BUILD)/ir_instances_bad
engine-ir-instances-fails: $(ENGINE_OUT)/final.def
	@rm -rf $(IR_BAD) && mkdir -p $(IR_BAD)/high $(IR_BAD)/missing
	@for net in VDD VSS; do \
	  volts=$$( [ $$net = VDD ] && echo 0.699 || echo 0.001 ); \
	  { echo "Instance,Terminal,Layer,X location,Y location,Voltage"; \
	    for i in 0 1 2 3; do echo "u_slice$$i,$$net,M7,1.0,1.0,$$volts"; done; } > $(IR_BAD)/high/$$net.voltage.csv; \
	  grep -v u_slice3 $(IR_BAD)/high/$$net.voltage.csv > $(IR_BAD)/missing/$$net.voltage.csv; \
	done
	@sed -i 's/^u_slice2,VSS,M7,1.0,1.0,0.001$$/u_slice2,VSS,M7,1.0,1.0,0.020/' $(IR_BAD)/high/VSS.voltage.csv
	@if $(PYTHON) scripts/ir_instances.py --ir $(IR_BAD)/high --top-scale 1.25 --def $(ENGINE_OUT)/final.def \
	  --slice-report $(SLICE_SIGNOFF_REPORT) --out $(IR_BAD)/high/out > $(IR_BAD)/high.log 2>&1; then \
	  echo "FAIL: a 20 mV drop at u_slice2 passed"; exit 1; fi
	@grep -q "u_slice2 .* VSS .* FAIL" $(IR_BAD)/high.log || { echo "FAIL: the high drop was not the reason"; cat $(IR_BAD)/high.log; exit 1; }
	@if $(PYTHON) scripts/ir_instances.py --ir $(IR_BAD)/missing --top-scale 1.25 --def $(ENGINE_OUT)/final.def \
	  --slice-report $(SLICE_SIGNOFF_REPORT) --out $(IR_BAD)/missing/out > $(IR_BAD)/missing.log 2>&1; then \
	  echo "FAIL: a run without u_slice3 passed"; exit 1; fi
	@grep -q "no VDD node of u_slice3" $(IR_BAD)/missing.log || { echo "FAIL: the missing instance was not named"; cat $(IR_BAD)/missing.log; exit 1; }
	@echo "ir_instances: fails on a high drop and on a missing instance, as it should"

# A case of its own for the per-instance check, which needs no layout or sign-off run: four
# instances at 3.5 mV of top drop on each rail, and a slice report of 0.44% and 0.39%. It passes,
# and sign-off's faults check raises one node to 20 mV and must see it fail.
IR_CASE := $(BUILD)/ir_instances_case
$(IR_CASE)/VSS.voltage.csv:
	@mkdir -p $(IR_CASE)
	@for net in VDD VSS; do \
	  volts=$$( [ $$net = VDD ] && echo 0.6965 || echo 0.0035 ); \
	  { echo "Instance,Terminal,Layer,X location,Y location,Voltage"; \
	    for i in 0 1 2 3; do echo "u_slice$$i,$$net,M7,1.0,1.0,$$volts"; done; } > $(IR_CASE)/$$net.voltage.csv; \
	done
	@echo '{"checks": {"ir": {"status": "pass", "items": [{"name": "drop/VDD", "text": "0.44 % (at most 0.6)"}, {"name": "drop/VSS", "text": "0.39 % (at most 0.6)"}]}}}' > $(IR_CASE)/slice_report.json

.PHONY: ir-instances-case
ir-instances-case: $(IR_CASE)/VSS.voltage.csv
	$(PYTHON) scripts/ir_instances.py --ir $(IR_CASE) --top-scale 1.25 --def tests/cases/check_engine_bad.def \
	  --slice-report $(IR_CASE)/slice_report.json --out $(IR_CASE)/out

# Pictures, drawn by OpenROAD from the DEF
engine-pictures: $(ENGINE_OUT)/6_place.odb
	$(ENGINE_ENV) QT_QPA_PLATFORM=offscreen $(OPENROAD_RUN) $(call engine_script,pictures.tcl) \
	  > $(ENGINE_OUT)/logs/pictures.log 2>&1

# Slice views
# The top reads the views that the slice's own flow writes from its routed layout. An earlier rule
# here wrote views of the slice's placement into the same folder and overwrote the routed ones.
slice-views: views-slice

# Early sign-off on the synthesized netlist, as CI runs it. CI places only the slice.
engine-early-synth: $(ENGINE_OUT)/synth/synth.v
	signoff run signoff/rpm_engine.toml --early $(ENGINE_OUT)/synth/synth.v --out $(ENGINE_OUT)/early_synth

# Early sign-off on the placed top
engine-early: $(ENGINE_OUT)/6_place.odb
	signoff run signoff/rpm_engine.toml --early $(ENGINE_OUT)/6_place.def --out $(ENGINE_OUT)/early

# Clock trees and repair at both corners. The tree stage reads the chains that stitching wrote.
engine-cts: $(ENGINE_OUT)/8_cts.odb
$(eval $(call engine_layout,cts,$(ENGINE_OUT)/8_cts.odb,$(ENGINE_OUT)/6_place.odb $(ENGINE_LIBS_FF),\
  $(ENGINE_CORNERS_ENV),$(ENGINE_OUT)/scan_chains.txt))

# Global route on the tree's database, then detailed route, fill and extracted timing
engine-grt: $(ENGINE_OUT)/9_grt.odb
$(eval $(call engine_layout,global_route,$(ENGINE_OUT)/9_grt.odb,$(ENGINE_OUT)/8_cts.odb $(ENGINE_LIBS_FF),\
  $(ENGINE_CORNERS_ENV)))
$(eval $(call engine_layout,route,$(ENGINE_OUT)/10_route.odb,$(ENGINE_OUT)/9_grt.odb $(ENGINE_LIBS_FF),\
  $(ENGINE_CORNERS_ENV)))

# Timing of a routed stage in both modes; the func session writes the stage's SPEF.
define engine_routed_timing
$(ENGINE_STAMPS)/$(1)_timing: $(ENGINE_OUT)/$(1).odb $(ENGINE_LIBS_FF) $$(ENGINE_SETUP) FORCE
	$$(call engine_stamp,$(ENGINE_CORNERS_ENV) TIMING_STAGE=$(1),$(ENGINE_OUT)/$(1).odb $(ENGINE_LIBS_FF) \
	  $(call engine_script,routed_timing.tcl) $(ENGINE_SHIFT_SDC) $(PLATFORM_DIR)/rcx_patterns.rules $$(ENGINE_SETUP))

$(ENGINE_OUT)/reports/$(1)_shift_summary.txt: $(ENGINE_STAMPS)/$(1)_timing
	$$(call engine_stage,routed_timing,$(ENGINE_CORNERS_ENV) TIMING_STAGE=$(1) TIMING_MODE=func)
	@mv $(ENGINE_OUT)/logs/routed_timing.log $(ENGINE_OUT)/logs/$(1)_func_timing.log
	$$(call engine_stage,routed_timing,$(ENGINE_CORNERS_ENV) TIMING_STAGE=$(1) TIMING_MODE=shift)
	@mv $(ENGINE_OUT)/logs/routed_timing.log $(ENGINE_OUT)/logs/$(1)_shift_timing.log
endef
$(eval $(call engine_routed_timing,10_route))
$(eval $(call engine_routed_timing,final))

# ECO on the routed database where its extracted timing misses, then the final database
$(eval $(call engine_layout,eco,$(ENGINE_OUT)/final.odb,$(ENGINE_OUT)/10_route.odb \
  $(ENGINE_OUT)/reports/10_route_shift_summary.txt $(ENGINE_LIBS_FF),$(ENGINE_CORNERS_ENV),\
  $(ENGINE_OUT)/reports/10_route_func_summary.txt $(ENGINE_OUT)/10_route.spef))

# GDS with the slices' own layout, from the final DEF
ENGINE_CELL_GDS = $(PLATFORM_DIR)/gds/asap7sc7p5t_28_L_220121a.gds
SLICE_GDS ?= $(BUILD)/rpm_slice/final.gds
$(ENGINE_STAMPS)/gds: $(ENGINE_OUT)/final.odb $(SLICE_GDS) $(SLICE_LEF) FORCE
	@$(PYTHON) scripts/stamp.py $@ -- $(ENGINE_OUT)/final.def scripts/merge_gds.py $(PLATFORM_DIR)/KLayout/asap7.lyt \
	  $(ENGINE_LEFS) $(ENGINE_CELL_GDS) $(SLICE_GDS)

$(ENGINE_OUT)/final.gds: $(ENGINE_STAMPS)/gds
	klayout -zz -r scripts/merge_gds.py -rd tech=$(PLATFORM_DIR)/KLayout/asap7.lyt -rd def=$(ENGINE_OUT)/final.def \
	  -rd lefs="$(ENGINE_LEFS)" -rd gds="$(ENGINE_CELL_GDS)" \
	  -rd blocks="$(SLICE_GDS)" -rd out=$@ -rd top=rpm_engine > $(ENGINE_OUT)/logs/gds.log 2>&1 \
	  || { tail -20 $(ENGINE_OUT)/logs/gds.log; rm -f $@; exit 1; }
	@tail -1 $(ENGINE_OUT)/logs/gds.log

# Picture of the final layout; runs/rpm_engine_layout.png is a copy
ENGINE_PICTURE_ENV = PICTURE_DEF=$(ENGINE_OUT)/final.def QT_QPA_PLATFORM=offscreen

$(ENGINE_STAMPS)/pictures: $(ENGINE_OUT)/final.odb $(SLICE_LEF) FORCE
	@$(PYTHON) scripts/stamp.py $@ --words '$(OPENROAD_RUN)' '$(ENGINE_ENV)' '$(ENGINE_PICTURE_ENV)' -- \
	  $(ENGINE_OUT)/final.def $(call engine_script,pictures.tcl) $(ENGINE_LEFS) $(ENGINE_VARIANT_FILES)

$(ENGINE_OUT)/pictures/final.png: $(ENGINE_STAMPS)/pictures
	$(ENGINE_ENV) $(ENGINE_PICTURE_ENV) $(OPENROAD_RUN) \
	  $(call engine_script,pictures.tcl) > $(ENGINE_OUT)/logs/pictures.log 2>&1 || { tail -20 $(ENGINE_OUT)/logs/pictures.log; exit 1; }

# Hand-off views of the top for the chip, one corner a session, since with several corners loaded
# the fast model takes the slow clock-to-output
ENGINE_VIEWS_OUT := $(ENGINE_OUT)/views
engine_view = echo "rpm_engine views $(1)" && $(ENGINE_ENV) ENGINE_LIBS="$(ENGINE_LIBS_$(1))" VIEW_CORNER=$(1) \
  VIEW_DIR=$(ENGINE_VIEWS_OUT) $(PNR_RUN) $(call engine_script,views.tcl) > $(ENGINE_OUT)/logs/views_$(1).log 2>&1 \
  || { tail -20 $(ENGINE_OUT)/logs/views_$(1).log; exit 1; }

$(ENGINE_STAMPS)/views: $(ENGINE_OUT)/final.odb $(ENGINE_LIBS_TT) $(ENGINE_LIBS_FF) $(ENGINE_SETUP) FORCE
	$(call engine_stamp,,$(ENGINE_OUT)/final.odb $(call engine_script,views.tcl) $(ENGINE_SHIFT_SDC) $(ENGINE_LIBS_TT) \
	  $(ENGINE_LIBS_FF) $(PLATFORM_DIR)/rcx_patterns.rules $(ENGINE_SETUP))

$(ENGINE_VIEWS_OUT)/rpm_engine_FF.lib: $(ENGINE_STAMPS)/views
	@mkdir -p $(ENGINE_VIEWS_OUT)
	@$(call engine_view,SS)
	@$(call engine_view,TT)
	@$(call engine_view,FF)

engine-views: $(ENGINE_VIEWS_OUT)/rpm_engine_FF.lib

engine-final: $(ENGINE_OUT)/final.odb $(ENGINE_OUT)/reports/final_shift_summary.txt $(ENGINE_OUT)/final.gds \
  $(ENGINE_OUT)/pictures/final.png

# Flat timing across both levels, from each level's sign-off netlist and parasitics
FLAT_OUT := $(ENGINE_OUT)/flat
FLAT_TOP ?= $(BUILD)/signoff/rpm_engine
FLAT_SLICE ?= $(BUILD)/signoff/rpm_slice
flat_cells = $(foreach vt,LVT SLVT,$(ENGINE_LIB_DIR)/asap7sc7p5t_AO_$(vt)_$(1)_nldm_211120.lib.gz \
  $(ENGINE_LIB_DIR)/asap7sc7p5t_INVBUF_$(vt)_$(1)_nldm_220122.lib.gz \
  $(ENGINE_LIB_DIR)/asap7sc7p5t_OA_$(vt)_$(1)_nldm_211120.lib.gz \
  $(ENGINE_LIB_DIR)/asap7sc7p5t_SEQ_$(vt)_$(1)_nldm_220123.lib \
  $(ENGINE_LIB_DIR)/asap7sc7p5t_SIMPLE_$(vt)_$(1)_nldm_211120.lib.gz) \
  $(ENGINE_MACRO_LIBS) $(ENGINE_LIB_DIR)/fakeram_256x128.lib
FLAT_ENV = PLATFORM_DIR=$(PLATFORM_DIR) FLAT_TOP=$(FLAT_TOP) FLAT_SLICE=$(FLAT_SLICE) \
  FLAT_LIBS_SS="$(call flat_cells,SS)" FLAT_LIBS_FF="$(call flat_cells,FF)" \
  ENGINE_SDC=$(ENGINE_FUNC_SDC) ENGINE_SHIFT_SDC=$(ENGINE_SHIFT_SDC)

.PHONY: flat-timing flat-timing-fails
flat-timing:
	@mkdir -p $(FLAT_OUT)
	@for mode in func shift; do \
	  $(FLAT_ENV) FLAT_MODE=$$mode FLAT_OUT=$(FLAT_OUT) $(PNR_RUN) $(ENGINE_SCRIPTS)/flat_timing.tcl \
	    > $(FLAT_OUT)/$$mode.log 2>&1 || { tail -5 $(FLAT_OUT)/$$mode.log; exit 1; }; \
	done
	@cat $(FLAT_OUT)/func_summary.txt $(FLAT_OUT)/shift_summary.txt

# The same flat timing on the flow's own extraction of both routed levels, which needs no sign-off
# run. Sign-off's faults check runs it with the core clock cut short, and it must fail.
FLAT_FLOW := $(BUILD)/flat_flow
.PHONY: flat-timing-flow
flat-timing-flow:
	@for file in $(ENGINE_OUT)/final.v $(ENGINE_OUT)/final.spef $(BUILD)/rpm_slice/final.v $(BUILD)/rpm_slice/final.spef; do \
	  test -s $$file || { echo "flat timing: $$file is missing"; exit 1; }; done
	@rm -rf $(FLAT_FLOW) && mkdir -p $(FLAT_FLOW)/out
	@for level in top:rpm_engine slice:rpm_slice; do \
	  dir=$(FLAT_FLOW)/$${level%%:*}; mkdir -p $$dir/layout $$dir/parasitics; \
	  ln -s ../../../$${level#*:}/final.v $$dir/layout/final.v; \
	  for corner in SS FF; do ln -s ../../../$${level#*:}/final.spef $$dir/parasitics/$$corner.spef; done; \
	done
	@$(MAKE) --no-print-directory flat-timing FLAT_TOP=$(FLAT_FLOW)/top FLAT_SLICE=$(FLAT_FLOW)/slice \
	  FLAT_OUT=$(FLAT_FLOW)/out

# The same run with the slice's fast SPEF left out must stop and name the file.
FLAT_BAD := $(BUILD)/flat_timing_bad
flat-timing-fails:
	@rm -rf $(FLAT_BAD) && mkdir -p $(FLAT_BAD)/out $(FLAT_BAD)/slice/layout $(FLAT_BAD)/slice/parasitics
	@ln -s $(abspath $(FLAT_SLICE))/layout/final.v $(FLAT_BAD)/slice/layout/final.v
	@ln -s $(abspath $(FLAT_SLICE))/parasitics/SS.spef $(FLAT_BAD)/slice/parasitics/SS.spef
	@! $(FLAT_ENV) FLAT_SLICE=$(FLAT_BAD)/slice FLAT_MODE=func FLAT_OUT=$(FLAT_BAD)/out $(PNR_RUN) \
	  $(ENGINE_SCRIPTS)/flat_timing.tcl > $(FLAT_BAD)/out/func.log 2>&1
	@grep -q "flat timing: $(FLAT_BAD)/slice/parasitics/FF.spef is missing" $(FLAT_BAD)/out/func.log
	@test ! -e $(FLAT_BAD)/out/func_summary.txt
	@echo "flat timing stops on the missing $(FLAT_BAD)/slice/parasitics/FF.spef as it should"
