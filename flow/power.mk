# Storm power by group and top-level unit, from a level's sign-off folder

POWER_DIR := $(BUILD)/power
POWER_CORNER := TT

# Runs of this file call it again with the tool layer's settings, whichever makefile includes it.
POWER_MAKEFILE := $(lastword $(MAKEFILE_LIST))
POWER_MAKE = $(MAKE) --no-print-directory -f $(POWER_MAKEFILE) BUILD=$(BUILD) PYTHON=$(PYTHON) \
  PLATFORM_DIR=$(PLATFORM_DIR) PNR_RUN="$(PNR_RUN)"

# Kit views
POWER_KIT_LEFS = $(addprefix $(PLATFORM_DIR)/lef/,asap7_tech_1x_201209.lef asap7sc7p5t_28_L_1x_220121a.lef \
  asap7sc7p5t_28_R_1x_220121a.lef asap7sc7p5t_28_SL_1x_220121a.lef asap7sc7p5t_28_SRAM_1x_220121a.lef \
  fakeram_256x128.lef fakeram_256x64.lef fakeregfile_64x64.lef)
POWER_KIT_LIBS = $(foreach vt,RVT LVT SLVT,$(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_AO_$(vt)_$(POWER_CORNER)_nldm_211120.lib.gz \
  $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_INVBUF_$(vt)_$(POWER_CORNER)_nldm_220122.lib.gz \
  $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_OA_$(vt)_$(POWER_CORNER)_nldm_211120.lib.gz \
  $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_SEQ_$(vt)_$(POWER_CORNER)_nldm_220123.lib \
  $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_SIMPLE_$(vt)_$(POWER_CORNER)_nldm_211120.lib.gz) \
  $(addprefix $(PLATFORM_DIR)/lib/NLDM/,fakeram_256x128.lib fakeram_256x64.lib fakeregfile_64x64.lib)

# One level
POWER_SIGNOFF ?= $(BUILD)/signoff/rpm_slice_r17
POWER_NAME ?= $(notdir $(POWER_SIGNOFF))
POWER_CONFIG ?= signoff/$(POWER_NAME).toml
POWER_REPORT ?= $(POWER_SIGNOFF)/report.json
POWER_DEF ?= $(POWER_SIGNOFF)/layout/final.def
POWER_SPEF ?= $(POWER_SIGNOFF)/parasitics/$(POWER_CORNER).spef
POWER_ACTIVITY ?= $(POWER_SIGNOFF)/activity/activity.tcl
POWER_OUT ?= $(POWER_DIR)/$(POWER_NAME)
POWER_CLOCKS ?= core_clk
POWER_PORT_DRIVER ?= BUFx4_ASAP7_75t_L
POWER_PORT_LOAD_FF ?= 4
POWER_MIN_ANNOTATED_PCT ?= 95
POWER_TOLERANCE_PCT ?= 1

# Partitions: MASTER=groups.json of their own run, with their abstract and timing view
POWER_PARTS ?=
POWER_PART_LEFS ?=
POWER_PART_LIBS ?=
POWER_LEFS ?= $(POWER_KIT_LEFS) $(POWER_PART_LEFS)
POWER_LIBS ?= $(POWER_KIT_LIBS) $(POWER_PART_LIBS)

.PHONY: power-groups power-groups-1.7 power-groups-1.8 power-groups-fails
power-groups:
	@mkdir -p $(POWER_OUT)
	@rm -f $(POWER_OUT)/instances.tsv
	@start=$$(date +%s); \
	POWER_TABLE=$(POWER_OUT)/instances.tsv POWER_DEF=$(POWER_DEF) POWER_SPEF=$(POWER_SPEF) \
	  POWER_ACTIVITY=$(POWER_ACTIVITY) POWER_LEFS="$(POWER_LEFS)" POWER_LIBS="$(POWER_LIBS)" \
	  POWER_CLOCKS="$(POWER_CLOCKS)" POWER_PARTS="$(foreach part,$(POWER_PARTS),$(firstword $(subst =, ,$(part))))" \
	  POWER_PORT_DRIVER=$(POWER_PORT_DRIVER) POWER_PORT_LOAD_FF=$(POWER_PORT_LOAD_FF) \
	  POWER_MIN_ANNOTATED_PCT=$(POWER_MIN_ANNOTATED_PCT) \
	  $(PNR_RUN) scripts/power_groups.tcl > $(POWER_OUT)/power.log 2>&1 \
	  || { grep -E '^Error|power-groups' $(POWER_OUT)/power.log | tail -3; \
	       echo "FAIL power-groups $(POWER_NAME): the power run failed ($(POWER_OUT)/power.log)"; exit 1; }; \
	grep '^power-groups' $(POWER_OUT)/power.log; \
	$(PYTHON) scripts/power_groups.py --name $(POWER_NAME) --table $(POWER_OUT)/instances.tsv --config $(POWER_CONFIG) \
	  --report $(POWER_REPORT) --out $(POWER_OUT) --corner $(POWER_CORNER) $(addprefix --part ,$(POWER_PARTS)) \
	  --port-driver $(POWER_PORT_DRIVER) --port-load-ff $(POWER_PORT_LOAD_FF) \
	  --tolerance-pct $(POWER_TOLERANCE_PCT) --seconds $$(( $$(date +%s) - start ))

# A release at both grades: each grade's slice, then its top, which counts the slice's groups.
# Release R reads build/signoff/rpm_LEVEL_rTAG[_1200] and the slice views of build/release_R[_1200].
power_tag = r$(subst .,,$(1))
power_release = $(POWER_MAKE) power-groups POWER_SIGNOFF=$(BUILD)/signoff/rpm_slice_$(call power_tag,$(1))$(2) \
  POWER_CLOCKS=core_clk || status=1; \
  $(POWER_MAKE) power-groups POWER_SIGNOFF=$(BUILD)/signoff/rpm_engine_$(call power_tag,$(1))$(2) \
  POWER_CLOCKS="core_clk fab_clk" POWER_PARTS=rpm_slice=$(POWER_DIR)/rpm_slice_$(call power_tag,$(1))$(2)/groups.json \
  POWER_PART_LEFS=$(BUILD)/release_$(1)$(2)/rpm_slice/views/rpm_slice.lef \
  POWER_PART_LIBS=$(BUILD)/release_$(1)$(2)/rpm_slice/views/rpm_slice_$(POWER_CORNER).lib || status=1;

power-groups-1.7:
	@status=0; $(call power_release,1.7,) $(call power_release,1.7,_1200) exit $$status

power-groups-1.8:
	@status=0; $(call power_release,1.8,) $(call power_release,1.8,_1200) exit $$status

# Failing cases: each must exit non-zero with its message.
POWER_FAILS := $(POWER_DIR)/fails
power_comma := ,
POWER_SLICE_R17 := $(BUILD)/signoff/rpm_slice_r17
power_case = { $(2); } > $(POWER_FAILS)/$(1).txt 2>&1; code=$$?; \
  if [ $$code -ne 0 ] && grep -Eq '$(3)' $(POWER_FAILS)/$(1).txt; then \
    echo "power-groups-fails: $(1) exits $$code as it should: $$(grep -Em1 '$(3)' $(POWER_FAILS)/$(1).txt)"; \
  else \
    echo "power-groups-fails: FAIL $(1) exits $$code, without /$(3)/"; tail -3 $(POWER_FAILS)/$(1).txt; status=1; \
  fi;
power_summary = $(PYTHON) scripts/power_groups.py --name $(1) --out $(POWER_FAILS)/$(1) \
  --port-driver $(POWER_PORT_DRIVER) --port-load-ff $(POWER_PORT_LOAD_FF)
power_slice_run = $(POWER_MAKE) power-groups POWER_SIGNOFF=$(POWER_SLICE_R17) POWER_OUT=$(POWER_FAILS)/$(1)
POWER_SLICE_TABLE := $(POWER_DIR)/rpm_slice_r17/instances.tsv
POWER_ENGINE_TABLE := $(POWER_DIR)/rpm_engine_r17/instances.tsv
POWER_SLICE_ARGS := --table $(POWER_SLICE_TABLE) --config signoff/rpm_slice_r17.toml --report $(POWER_SLICE_R17)/report.json

power-groups-fails: power-groups-1.7
	@rm -rf $(POWER_FAILS); mkdir -p $(POWER_FAILS)
	@sed '/^macro_mw\./d' signoff/rpm_slice.limits.toml > $(POWER_FAILS)/no_macro_mw.limits.toml
	@sed 's#^include = .*#include = "$(POWER_FAILS)/no_macro_mw.limits.toml"#' signoff/rpm_slice_r17.toml \
	  > $(POWER_FAILS)/no_macro_mw.toml
	@$(PYTHON) -c 'import json, sys; r = json.load(open(sys.argv[1])); del r["figures"]["power_mw"]; \
	  json.dump(r, open(sys.argv[2], "w"))' $(POWER_SLICE_R17)/report.json $(POWER_FAILS)/no_figure.json
	@sed 's/corner TT/corner SS/' $(POWER_SLICE_R17)/report.json > $(POWER_FAILS)/corner_ss.json
	@head -100 $(POWER_SLICE_TABLE) > $(POWER_FAILS)/cut.tsv
	@sed '50s/\t[^\t]*$$/\tsome/' $(POWER_SLICE_TABLE) > $(POWER_FAILS)/garbled.tsv
	@status=0; \
	$(call power_case,no_activity,$(call power_slice_run,no_activity) POWER_ACTIVITY=$(POWER_FAILS)/none.tcl,POWER_ACTIVITY .*none.tcl is missing) \
	$(call power_case,no_liberty,$(call power_slice_run,no_liberty) POWER_LIBS="$(filter-out %/fakeram_256x64.lib,$(POWER_KIT_LIBS))",[0-9]+ connected instances have no Liberty cell$(power_comma) such as u_table.*fakeram_256x64) \
	$(call power_case,other_activity,$(call power_slice_run,other_activity) POWER_ACTIVITY=$(BUILD)/signoff/rpm_engine_r17/activity/activity.tcl,the activity file annotates [0-9.]+% of the pins$(power_comma) under 95%) \
	$(call power_case,no_macro_mw,$(call power_summary,no_macro_mw) $(POWER_SLICE_ARGS) --config $(POWER_FAILS)/no_macro_mw.toml,FAIL power-groups no_macro_mw: 32.334 mW misses the sign-off.s 51.534 mW by -37.[0-9]+%$(power_comma) over 1.0%) \
	$(call power_case,no_figure,$(call power_summary,no_figure) $(POWER_SLICE_ARGS) --report $(POWER_FAILS)/no_figure.json,no storm power figure .KeyError) \
	$(call power_case,corner_ss,$(call power_summary,corner_ss) $(POWER_SLICE_ARGS) --report $(POWER_FAILS)/corner_ss.json,storm power is taken at corner SS$(power_comma) and this run reads TT libraries) \
	$(call power_case,cut_table,$(call power_summary,cut_table) $(POWER_SLICE_ARGS) --table $(POWER_FAILS)/cut.tsv,cut.tsv: the table is cut short) \
	$(call power_case,garbled_table,$(call power_summary,garbled_table) $(POWER_SLICE_ARGS) --table $(POWER_FAILS)/garbled.tsv,garbled.tsv:50: unparsed line) \
	$(call power_case,other_top,$(call power_summary,other_top) $(POWER_SLICE_ARGS) --report $(BUILD)/signoff/rpm_engine_r17/report.json,the table is of rpm_slice$(power_comma) and the report of rpm_engine) \
	$(call power_case,port_load,$(call power_summary,port_load) $(POWER_SLICE_ARGS) --port-load-ff 8,loads ports .* with 4.0 fF$(power_comma) and this run with 8.0 fF) \
	$(call power_case,port_driver,$(call power_summary,port_driver) $(POWER_SLICE_ARGS) --port-driver BUFx2_ASAP7_75t_L,drives ports .* with BUFx4_ASAP7_75t_L$(power_comma) and this run with BUFx2_ASAP7_75t_L) \
	$(call power_case,config_variable,$(call power_summary,config_variable) $(POWER_SLICE_ARGS) --config signoff/rpm_engine_offset.toml,includes .sources$(power_comma) a variable) \
	$(call power_case,no_config,$(call power_summary,no_config) $(POWER_SLICE_ARGS) --config $(POWER_FAILS)/none.toml,configuration .*none.toml: .*No such file) \
	$(call power_case,no_slice_groups,$(call power_summary,no_slice_groups) --table $(POWER_ENGINE_TABLE) --config signoff/rpm_engine_r17.toml --report $(BUILD)/signoff/rpm_engine_r17/report.json,counts with the run of rpm_slice: give its groups) \
	$(call power_case,missing_slice_groups,$(call power_summary,missing_slice_groups) --table $(POWER_ENGINE_TABLE) --config signoff/rpm_engine_r17.toml --report $(BUILD)/signoff/rpm_engine_r17/report.json --part rpm_slice=$(POWER_FAILS)/none.json,groups of rpm_slice .*none.json.*No such file) \
	$(call power_case,other_grade_slice,$(call power_summary,other_grade_slice) --table $(POWER_ENGINE_TABLE) --config signoff/rpm_engine_r17.toml --report $(BUILD)/signoff/rpm_engine_r17/report.json --part rpm_slice=$(POWER_DIR)/rpm_slice_r17_1200/groups.json,the groups of rpm_slice were checked against build/signoff/rpm_slice_r17_1200/report.json) \
	$(call power_case,no_slice_report,$(call power_summary,no_slice_report) --table $(POWER_ENGINE_TABLE) --config signoff/rpm_slice_r17.toml --report $(BUILD)/signoff/rpm_engine_r17/report.json --part rpm_slice=$(POWER_DIR)/rpm_slice_r17/groups.json,an instance of rpm_slice$(power_comma) which the configuration gives no report for) \
	test $$status = 0 && echo "power-groups-fails: PASS" || { echo "power-groups-fails: FAIL"; exit 1; }
