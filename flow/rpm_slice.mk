# rpm_slice: synthesis, layout through placement, equivalence and the early sign-off

SLICE_OUT ?= $(BUILD)/rpm_slice
SLICE_FLOW ?= flow/rpm_slice
# A variant of the flow (a speed grade) keeps its own settings in SLICE_FLOW and takes every script
# that it doesn't hold from flow/rpm_slice.
SLICE_BASE_FLOW := flow/rpm_slice
slice_script = $(firstword $(wildcard $(SLICE_FLOW)/$(1)) $(SLICE_BASE_FLOW)/$(1))
SLICE_VARIANT_FILES ?=
SLICE_FUNC_SDC ?= constraints/rpm_slice_func.sdc
SLICE_SYNTH_SDC ?= $(SLICE_FUNC_SDC)
SLICE_RTL ?= rtl/rpm_pkg.sv rtl/rpm_clock_gate.sv rtl/rpm_sram_256x128.sv rtl/rpm_sram_256x64.sv \
             $(sort $(wildcard rtl/rpm_slice*.sv))
SLICE_SDC := $(SLICE_FUNC_SDC) constraints/rpm_slice_shift.sdc
SLICE_STAMPS := $(SLICE_OUT)/stamps

# Slow corner libraries: LVT first, SLVT for critical cells, macros last
ASAP7_LIB := $(PLATFORM_DIR)/lib/NLDM
ASAP7_SS = $(foreach vt,$(1),$(ASAP7_LIB)/asap7sc7p5t_AO_$(vt)_SS_nldm_211120.lib.gz \
  $(ASAP7_LIB)/asap7sc7p5t_INVBUF_$(vt)_SS_nldm_220122.lib.gz \
  $(ASAP7_LIB)/asap7sc7p5t_OA_$(vt)_SS_nldm_211120.lib.gz \
  $(ASAP7_LIB)/asap7sc7p5t_SEQ_$(vt)_SS_nldm_220123.lib \
  $(ASAP7_LIB)/asap7sc7p5t_SIMPLE_$(vt)_SS_nldm_211120.lib.gz)
SLICE_LIBS := $(call ASAP7_SS,LVT SLVT) $(ASAP7_LIB)/fakeram_256x128.lib $(ASAP7_LIB)/fakeram_256x64.lib

# Flops without a scan twin stay out, so that every flop can be swapped for SDFH; scan flops and
# clock gates come later, from the layout's scripts and the RTL's wrapper.
SLICE_DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFLQx4* DFFASRHQNx1* DHL* DLL*

SLICE_VARIANT_ENV ?=
SLICE_ENV = $(strip SLICE_OUT=$(SLICE_OUT) FLOW_DIR=$(SLICE_FLOW) PLATFORM_DIR=$(PLATFORM_DIR) $(SLICE_VARIANT_ENV))

# Libraries and LEFs that settings.tcl names, for the stamps. The macros have one Liberty file for
# every corner.
SLICE_LIBS_FF := $(subst _SS_,_FF_,$(SLICE_LIBS))
SLICE_LIBS_TT := $(subst _SS_,_TT_,$(SLICE_LIBS))
SLICE_LEFS := $(addprefix $(PLATFORM_DIR)/lef/,asap7_tech_1x_201209.lef asap7sc7p5t_28_L_1x_220121a.lef \
  asap7sc7p5t_28_SL_1x_220121a.lef fakeram_256x128.lef fakeram_256x64.lef)
SLICE_CELL_GDS := $(addprefix $(PLATFORM_DIR)/gds/,asap7sc7p5t_28_L_220121a.gds asap7sc7p5t_28_SL_220121a.gds)

# Both levels' constraints source sign-off's SDC procedures, and synthesis reads two LEFs.
SDC_PROCS := /opt/signoff/sdc.tcl
SYNTH_LEFS := $(wordlist 1,2,$(SLICE_LEFS))

.PHONY: synth-slice floorplan-slice gpl-slice place-slice cts-slice grt-slice route-slice gds-slice views-slice \
        check-floorplan-final eq-slice early-slice early-slice-placed \
        ci-flow check-floorplan check-floorplan-fails FORCE
FORCE:

# Synthesis
$(SLICE_STAMPS)/synth: $(SLICE_RTL) $(SLICE_SDC) tools/synth.tcl FORCE
	@$(PYTHON) scripts/stamp.py $@ --words '$(SYNTH_RUN)' "$(SLICE_LIBS)" "$(SLICE_DONT_USE)" $(TOOL_THREADS) -- \
	  $(SLICE_RTL) $(SLICE_SYNTH_SDC) $(SDC_PROCS) tools/synth.tcl $(SLICE_LIBS) $(SYNTH_LEFS)

$(SLICE_OUT)/synth.v: $(SLICE_STAMPS)/synth
	@mkdir -p $(SLICE_OUT)/logs
	DESIGN_TOP=rpm_slice RTL_FILES="$(SLICE_RTL)" SYNTH_SDC=$(SLICE_SYNTH_SDC) \
	SYNTH_LIBS="$(SLICE_LIBS)" SYNTH_DONT_USE="$(SLICE_DONT_USE)" SYNTH_RESULTS=$(SLICE_OUT) \
	TOOL_THREADS=$(TOOL_THREADS) PLATFORM_DIR=$(PLATFORM_DIR) \
	$(SYNTH_RUN) > $(SLICE_OUT)/logs/1_synth.log 2>&1 || (tail -20 $(SLICE_OUT)/logs/1_synth.log; exit 1)

synth-slice: $(SLICE_OUT)/synth.v

# Layout stages: each reads the database of the one before and is redone only when the content of
# its inputs changes. The stamp takes the database that the script reads, not the DEF that make
# names as the stage's output. Stages with both corners also read the fast libraries.
SLICE_SCRIPTS_COMMON := $(SLICE_FLOW)/settings.tcl $(SLICE_FLOW)/load.tcl $(SLICE_FUNC_SDC) \
  $(SDC_PROCS) $(SLICE_LEFS) $(SLICE_LIBS) $(PLATFORM_DIR)/setRC.tcl $(SLICE_VARIANT_FILES)

define slice_stage
$(SLICE_STAMPS)/$(1): $(2) FORCE
	@$(PYTHON) scripts/stamp.py $$@ --words '$$(PNR_RUN)' '$$(SLICE_ENV)' -- $(patsubst %.def,%.odb,$(2)) $(5) \
	  $$(call slice_script,$(3).tcl) $$(SLICE_SCRIPTS_COMMON)

$(SLICE_OUT)/$(4): $(SLICE_STAMPS)/$(1)
	@mkdir -p $(SLICE_OUT)/logs $(SLICE_OUT)/reports
	$(SLICE_ENV) $(PNR_RUN) -log $(SLICE_OUT)/logs/$(1).log $$(call slice_script,$(3).tcl) > /dev/null 2>&1 \
	  || (tail -30 $(SLICE_OUT)/logs/$(1).log; exit 1)
	@test -s $$@
endef

$(eval $(call slice_stage,2_floorplan,$(SLICE_OUT)/synth.v,floorplan,2_floorplan.def))
$(eval $(call slice_stage,3_pdn,$(SLICE_OUT)/2_floorplan.def,pdn,3_pdn.def))
$(eval $(call slice_stage,4_scan_swap,$(SLICE_OUT)/3_pdn.def,scan_swap,4_scan_swap.def))
$(eval $(call slice_stage,5_gpl,$(SLICE_OUT)/4_scan_swap.def,global_place,5_gpl.def))
$(eval $(call slice_stage,6_stitch,$(SLICE_OUT)/5_gpl.def,scan_stitch,6_stitch.def))
$(eval $(call slice_stage,7_place,$(SLICE_OUT)/6_stitch.def,place,7_place.def))
$(eval $(call slice_stage,8_timing,$(SLICE_OUT)/7_place.def,timing,reports/8_summary.txt))
$(eval $(call slice_stage,9_cts,$(SLICE_OUT)/7_place.def,cts,9_cts.def,$(SLICE_LIBS_FF)))
$(eval $(call slice_stage,10_grt,$(SLICE_OUT)/9_cts.def,global_route,10_grt.def,$(SLICE_LIBS_FF)))
$(eval $(call slice_stage,11_route,$(SLICE_OUT)/10_grt.def,route,11_route.def,$(SLICE_LIBS_FF)))

# Timing of a routed stage on extracted wires, at SS and FF
define slice_routed_timing
$(SLICE_STAMPS)/$(1)_timing: $(SLICE_OUT)/$(1).def FORCE
	@$(PYTHON) scripts/stamp.py $$@ --words '$$(PNR_RUN)' '$$(SLICE_ENV)' TIMING_STAGE=$(1) -- $(SLICE_OUT)/$(1).odb \
	  $$(call slice_script,routed_timing.tcl) $(PLATFORM_DIR)/rcx_patterns.rules $$(SLICE_LIBS_FF) $$(SLICE_SCRIPTS_COMMON)

$(SLICE_OUT)/reports/$(1)_summary.txt: $(SLICE_STAMPS)/$(1)_timing
	$(SLICE_ENV) TIMING_STAGE=$(1) $(PNR_RUN) -log $(SLICE_OUT)/logs/$(1)_timing.log \
	  $$(call slice_script,routed_timing.tcl) > /dev/null 2>&1 || (tail -30 $(SLICE_OUT)/logs/$(1)_timing.log; exit 1)
	@cat $$@
endef
$(eval $(call slice_routed_timing,11_route))
$(eval $(call slice_stage,12_eco,$(SLICE_OUT)/11_route.def $(SLICE_OUT)/reports/11_route_summary.txt,eco,final.def,\
  $(SLICE_OUT)/11_route.spef $(SLICE_LIBS_FF)))
$(eval $(call slice_routed_timing,final))

# GDS from the final DEF, with the cells' own layouts
$(SLICE_STAMPS)/13_gds: $(SLICE_OUT)/final.def FORCE
	@$(PYTHON) scripts/stamp.py $@ -- $(SLICE_OUT)/final.def $(call slice_script,gds.py) \
	  $(SLICE_LEFS) $(SLICE_CELL_GDS) $(PLATFORM_DIR)/KLayout/asap7.lyt

$(SLICE_OUT)/final.gds: $(SLICE_STAMPS)/13_gds
	PLATFORM_DIR=$(PLATFORM_DIR) klayout -zz -r $(call slice_script,gds.py) -rd def_file=$(SLICE_OUT)/final.def \
	  -rd gds_file=$@ -rd top=rpm_slice > $(SLICE_OUT)/logs/13_gds.log 2>&1 || (tail -20 $(SLICE_OUT)/logs/13_gds.log; rm -f $@; exit 1)

# Picture of the final layout; runs/rpm_slice_layout.png is a copy
SLICE_PICTURE_ENV = PICTURE_DEF=$(SLICE_OUT)/final.def PICTURE_OUT=$(SLICE_OUT)/pictures/final PICTURE_RESOLUTION=0.3

$(SLICE_STAMPS)/13_picture: $(SLICE_OUT)/final.def FORCE
	@$(PYTHON) scripts/stamp.py $@ --words '$(OPENROAD_RUN)' '$(SLICE_ENV)' '$(SLICE_PICTURE_ENV)' -- \
	  $(SLICE_OUT)/final.def $(call slice_script,picture.tcl) $(SLICE_FLOW)/settings.tcl $(SLICE_LEFS) $(SLICE_VARIANT_FILES)

$(SLICE_OUT)/pictures/final.png: $(SLICE_STAMPS)/13_picture
	@mkdir -p $(SLICE_OUT)/pictures
	$(SLICE_ENV) $(SLICE_PICTURE_ENV) \
	  QT_QPA_PLATFORM=offscreen $(OPENROAD_RUN) $(call slice_script,picture.tcl) > $(SLICE_OUT)/logs/13_picture.log 2>&1 \
	  || (tail -20 $(SLICE_OUT)/logs/13_picture.log; exit 1)

# Hand-off views for the top: abstract, timing model by corner, GDS. Each corner's model is written
# in a session of its own.
SLICE_VIEWS_OUT := $(SLICE_OUT)/views

$(SLICE_STAMPS)/14_views: $(SLICE_OUT)/final.def $(SLICE_OUT)/final.gds FORCE
	@$(PYTHON) scripts/stamp.py $@ --words '$(PNR_RUN)' '$(SLICE_ENV)' -- $(SLICE_OUT)/final.odb $(SLICE_OUT)/final.gds \
	  $(call slice_script,views.tcl) $(SLICE_FLOW)/settings.tcl $(SLICE_FUNC_SDC) $(SDC_PROCS) $(SLICE_LEFS) \
	  $(SLICE_LIBS) $(SLICE_LIBS_TT) $(SLICE_LIBS_FF) $(PLATFORM_DIR)/setRC.tcl $(PLATFORM_DIR)/rcx_patterns.rules $(SLICE_VARIANT_FILES)

$(SLICE_VIEWS_OUT)/rpm_slice.gds: $(SLICE_STAMPS)/14_views
	@mkdir -p $(SLICE_VIEWS_OUT)
	@for corner in SS TT FF; do \
	  $(SLICE_ENV) VIEW_CORNER=$$corner VIEW_DIR=$(SLICE_VIEWS_OUT) $(PNR_RUN) -log $(SLICE_OUT)/logs/14_views_$$corner.log \
	    $(call slice_script,views.tcl) > /dev/null 2>&1 || { tail -20 $(SLICE_OUT)/logs/14_views_$$corner.log; exit 1; }; \
	done
	cp $(SLICE_OUT)/final.gds $@

synth: synth-slice
place: place-slice
all: route-slice views-slice gds-slice check-floorplan-final

floorplan-slice: $(SLICE_OUT)/3_pdn.def
gpl-slice: $(SLICE_OUT)/6_stitch.def
place-slice: $(SLICE_OUT)/reports/8_summary.txt
cts-slice: $(SLICE_OUT)/9_cts.def
grt-slice: $(SLICE_OUT)/10_grt.def
route-slice: $(SLICE_OUT)/final.def $(SLICE_OUT)/reports/final_summary.txt
gds-slice: $(SLICE_OUT)/final.gds $(SLICE_OUT)/pictures/final.png
views-slice: $(SLICE_VIEWS_OUT)/rpm_slice.gds

# The views are written by the same recipe as the views' GDS, which comes last.
$(SLICE_VIEWS_OUT)/rpm_slice.lef $(foreach corner,SS TT FF,$(SLICE_VIEWS_OUT)/rpm_slice_$(corner).lib): \
  $(SLICE_VIEWS_OUT)/rpm_slice.gds
	@test -s $@

# Equivalence of the stitched netlist with the RTL
$(SLICE_OUT)/eq/report.json: $(SLICE_OUT)/6_stitch.def
	EQUIV_LIBS="$(SLICE_LIBS)" $(EQUIV_RUN) $(SLICE_OUT)/eq rpm_slice $(SLICE_OUT)/6_stitch.v \
	  $(SLICE_OUT)/stages core_clk $(SLICE_RTL) > $(SLICE_OUT)/logs/9_eq.log 2>&1 \
	  || (tail -20 $(SLICE_OUT)/logs/9_eq.log; rm -f $@; exit 1)

eq-slice: $(SLICE_OUT)/eq/report.json

# Early sign-off of the placed slice
SLICE_PLACED := $(SLICE_OUT)/7_place.def

$(SLICE_OUT)/early/report.json: $(SLICE_PLACED) $(SLICE_SDC) signoff/rpm_slice.toml
	signoff run signoff/rpm_slice.toml --early $(SLICE_PLACED) --out $(SLICE_OUT)/early \
	  > $(SLICE_OUT)/logs/10_early.log 2>&1 || (tail -20 $(SLICE_OUT)/logs/10_early.log; rm -f $@; exit 1)
	@tail -1 $(SLICE_OUT)/logs/10_early.log

early-slice: $(SLICE_OUT)/early/report.json

# Floorplan and scan targets, and the check seen to fail on a bad layout and on the first outline
# (160.33 x 95.85 um). The utilization target
# holds for the final layout. The placed one lies about eight points below it, before the clock tree
# and the hold buffers, so CI takes it with a wider margin.
check-floorplan: $(SLICE_PLACED)
	$(PYTHON) scripts/check_floorplan.py $(SLICE_PLACED) --tolerance 8 --pending signoff/pending

check-floorplan-final: $(SLICE_OUT)/final.def
	$(PYTHON) scripts/check_floorplan.py $(SLICE_OUT)/final.def --tolerance 1 --pending signoff/pending

check-floorplan-fails:
	@! $(PYTHON) scripts/check_floorplan.py tests/cases/check_floorplan_bad.def > $(BUILD)/check_floorplan_bad.out
	@grep -q "FAIL macros: u_way1_key is MY" $(BUILD)/check_floorplan_bad.out
	@grep -q "FAIL reserved: a M6 strap" $(BUILD)/check_floorplan_bad.out
	@sed 's/^DIEAREA .*/DIEAREA ( 0 0 ) ( 160326 95850 ) ;/' tests/cases/check_floorplan_bad.def > $(BUILD)/check_floorplan_wide.def
	@! $(PYTHON) scripts/check_floorplan.py $(BUILD)/check_floorplan_wide.def > $(BUILD)/check_floorplan_wide.out
	@grep -q "FAIL outline: width over height 1.673" $(BUILD)/check_floorplan_wide.out
	@echo "check_floorplan fails on tests/cases/check_floorplan_bad.def as it should"

# Stamps
# A new date alone must leave a stamp as it is, and new content must rewrite it. A missing input
# and a log without the scan chain lines must stop the stamp.
STAMP_CHECK := $(BUILD)/stamp_check
.PHONY: check-stamps
check-stamps:
	@rm -rf $(STAMP_CHECK) && mkdir -p $(STAMP_CHECK)
	@echo "scan chain 0: 705 flops, last u_a" > $(STAMP_CHECK)/9_cts.log
	@$(PYTHON) scripts/stamp.py $(STAMP_CHECK)/stamp --words 4 -- --match '^scan chain [0-9]+: [0-9]+ flops' $(STAMP_CHECK)/9_cts.log
	@touch $(STAMP_CHECK)/marker && touch $(STAMP_CHECK)/9_cts.log
	@echo "[INFO] repair_timing: wall 2.74 s" >> $(STAMP_CHECK)/9_cts.log
	@$(PYTHON) scripts/stamp.py $(STAMP_CHECK)/stamp --words 4 -- --match '^scan chain [0-9]+: [0-9]+ flops' $(STAMP_CHECK)/9_cts.log
	@test ! $(STAMP_CHECK)/stamp -nt $(STAMP_CHECK)/marker || { echo "FAIL: a new date or run time rewrote the stamp"; exit 1; }
	@sed -i 's/705 flops/706 flops/' $(STAMP_CHECK)/9_cts.log
	@$(PYTHON) scripts/stamp.py $(STAMP_CHECK)/stamp --words 4 -- --match '^scan chain [0-9]+: [0-9]+ flops' $(STAMP_CHECK)/9_cts.log
	@test $(STAMP_CHECK)/stamp -nt $(STAMP_CHECK)/marker || { echo "FAIL: a new chain length left the stamp as it was"; exit 1; }
	@if $(PYTHON) scripts/stamp.py $(STAMP_CHECK)/missing -- $(STAMP_CHECK)/none.odb 2> $(STAMP_CHECK)/missing.out; then \
	  echo "FAIL: a missing input gave a stamp"; exit 1; fi
	@grep -q "missing input $(STAMP_CHECK)/none.odb" $(STAMP_CHECK)/missing.out
	@echo "[INFO] repair_timing: wall 2.74 s" > $(STAMP_CHECK)/bad.log
	@if $(PYTHON) scripts/stamp.py $(STAMP_CHECK)/bad -- --match '^scan chain [0-9]+: [0-9]+ flops' $(STAMP_CHECK)/bad.log \
	  2> $(STAMP_CHECK)/bad.out; then echo "FAIL: a log without chain lines gave a stamp"; exit 1; fi
	@grep -q "no line of $(STAMP_CHECK)/bad.log matches" $(STAMP_CHECK)/bad.out
	@test ! -e $(STAMP_CHECK)/missing && test ! -e $(STAMP_CHECK)/bad
	@echo "stamp.py keeps a stamp on a new date, rewrites it on new content, and stops on a missing input and a log without chain lines, as it should"

# CI: the slice through placement, its proof, its early sign-off, its floorplan check and the stamps
ci-flow: eq-slice early-slice check-floorplan check-floorplan-fails check-stamps
