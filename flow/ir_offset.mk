# Static IR of the top at both grades with the bumps off their ideal place

IR_OFFSET_DIR = $(BUILD)/ir_offset
IR_OFFSET_BUMPS = $(IR_OFFSET_DIR)/bumps

.PHONY: ir-offset-bumps ir-offset-bumps-all ir-offset-runs check-ir-offset check-ir-offset-fails

ifdef IR_BUMPS
# Offset bump stage
# Runs in a make of its own with the grade's layout settings, on the grid that the grade's released
# bumps came from. IR_BUMPS names the output folder and IR_BUMP_OFFSET the offset, x then y in um.
# Sign-off reads the sources through an include, which needs them under a [power] heading.
IR_BUMP_ENV = BUMP_OFFSET_X=$(word 1,$(IR_BUMP_OFFSET)) BUMP_OFFSET_Y=$(word 2,$(IR_BUMP_OFFSET)) BUMP_OUT=$(IR_BUMPS)

$(IR_BUMPS)/stamp: $(ENGINE_OUT)/3_pdn.odb $(ENGINE_SETUP) FORCE
	$(call engine_stamp,$(IR_BUMP_ENV),$(ENGINE_OUT)/3_pdn.odb $(call engine_script,bumps.tcl) $(ENGINE_SETUP))

$(IR_BUMPS)/power.toml: $(IR_BUMPS)/stamp
	@echo "rpm_engine bumps at offset $(IR_BUMP_OFFSET) um in $(IR_BUMPS)"
	@$(ENGINE_ENV) $(IR_BUMP_ENV) $(PNR_RUN) $(call engine_script,bumps.tcl) > $(IR_BUMPS)/bumps.log 2>&1 || \
	  { tail -20 $(IR_BUMPS)/bumps.log; exit 1; }
	@{ echo "[power]"; cat $(IR_BUMPS)/power_sources.toml; } > $@

ir-offset-bumps: $(IR_BUMPS)/power.toml

else
# Corners of the offset, x then y in um
# The chip puts each engine's origin on its placement grid of 0.144 x 0.192 um at the point nearest
# the bump array, so the bumps stand up to half a step off in each direction. The zero corner runs
# the offset configuration with the ideal bumps, and released runs the released configuration.
IR_OFFSET_CORNERS := zero sw nw se ne
ir_offset_released := 0 0
ir_offset_zero := 0 0
ir_offset_sw := -0.072 -0.096
ir_offset_nw := -0.072 0.096
ir_offset_se := 0.072 -0.096
ir_offset_ne := 0.072 0.096

# Grades
# 1125 is release 1.3 at 1.125 GHz and 1200 the 1.2 GHz grade of release 1.4, each with its released
# configuration, the one for offset sources, its final layout, its slice's sign-off report and a make
# with its layout settings for the bump stage.
IR_OFFSET_GRADES := 1125 1200
ir_offset_released_1125 := signoff/rpm_engine_spares.toml
ir_offset_config_1125 := signoff/rpm_engine_offset.toml
ir_offset_limits_1125 := signoff/rpm_engine.limits.toml
ir_offset_layout_1125 = $(SP_DIR)/rpm_engine
ir_offset_slice_1125 = $(SP_SIGNOFF_SLICE)/report.json
ir_offset_make_1125 = $(MAKE) --no-print-directory
ir_offset_released_1200 := signoff/rpm_engine_1200.toml
ir_offset_config_1200 := signoff/rpm_engine_1200_offset.toml
ir_offset_limits_1200 := signoff/rpm_engine_1200.limits.toml
ir_offset_layout_1200 = $(G12_DIR)/rpm_engine
ir_offset_slice_1200 = $(G12_SIGNOFF_SLICE)/report.json
ir_offset_make_1200 = $(G12_BUILD)
ir_offset_dir_1125 = $(IR_OFFSET_DIR)
ir_offset_dir_1200 = $(IR_OFFSET_DIR)
ir_offset_grade_1125 := 1125
ir_offset_grade_1200 := 1200

# Releases
# From release 1.7 on, a top is named by its release and grade (r17_1125) and runs in the release's
# own folder (build/ir_offset/r17), where grades, corners and files are named as above. It takes
# the limits and constraints of its grade, and its folders, configurations and layout settings
# are named after the release with a suffix for the grade.
ir_offset_suffix_1125 :=
ir_offset_suffix_1200 := _1200
ir_offset_base_1125 := flow/rpm_engine
ir_offset_base_1200 := flow/rpm_engine_1200
ir_offset_sdc_1125 := constraints/rpm_engine_func.sdc
ir_offset_sdc_1200 := $(G12_ENGINE_SDC)

# $(call ir_offset_release,RELEASE,TAG,GRADE), as in $(call ir_offset_release,1.7,r17,1200)
define ir_offset_release
IR_OFFSET_TOPS_$(1) += $(2)_$(3)
ir_offset_folder_$(1) = $$(IR_OFFSET_DIR)/$(2)
ir_offset_dir_$(2)_$(3) = $$(IR_OFFSET_DIR)/$(2)
ir_offset_grade_$(2)_$(3) := $(3)
ir_offset_released_$(2)_$(3) := signoff/rpm_engine_$(2)$(ir_offset_suffix_$(3)).toml
ir_offset_config_$(2)_$(3) := signoff/rpm_engine_$(2)$(ir_offset_suffix_$(3))_offset.toml
ir_offset_limits_$(2)_$(3) := $(ir_offset_limits_$(3))
ir_offset_layout_$(2)_$(3) = $$(BUILD)/release_$(1)$(ir_offset_suffix_$(3))/rpm_engine
ir_offset_slice_$(2)_$(3) = $$(BUILD)/signoff/rpm_slice_$(2)$(ir_offset_suffix_$(3))/report.json
ir_offset_signed_off_$(2)_$(3) = $$(BUILD)/signoff/rpm_engine_$(2)$(ir_offset_suffix_$(3))/report.json
ir_offset_pdn_$(2)_$(3) = $$(BUILD)/release_$(1)$(ir_offset_suffix_$(3))/flow/rpm_engine/3_pdn.odb
ir_offset_views_$(2)_$(3) = $$(BUILD)/release_$(1)$(ir_offset_suffix_$(3))/rpm_slice/views
ir_offset_scripts_$(2)_$(3) := flow/rpm_engine_$(2)$(ir_offset_suffix_$(3))
ir_offset_setup_$(2)_$(3) := $(sort flow/rpm_engine_$(2)$(ir_offset_suffix_$(3))/setup.tcl $(ir_offset_base_$(3))/setup.tcl \
  flow/rpm_engine/setup.tcl)
ir_offset_sdc_$(2)_$(3) := $(ir_offset_sdc_$(3))
endef

IR_OFFSET_RELEASES := 1.7 1.8
$(eval $(call ir_offset_release,1.7,r17,1125))
$(eval $(call ir_offset_release,1.7,r17,1200))
$(eval $(call ir_offset_release,1.8,r18,1125))
$(eval $(call ir_offset_release,1.8,r18,1200))
IR_OFFSET_TOPS := $(IR_OFFSET_GRADES) $(foreach release,$(IR_OFFSET_RELEASES),$(IR_OFFSET_TOPS_$(release)))

# Slice power
# Sign-off counts each slice with the power of its own run only when that run was whole, which a
# run of the slice with --only is not, and then leaves the slices' current out of the top's drop.
# The offset configurations take the figure from the slice's report instead.
ir_offset_slice_power_file = $(ir_offset_dir_$(1))/slice_power_$(ir_offset_grade_$(1)).toml
define ir_offset_slice_power
$(call ir_offset_slice_power_file,$(1)): $$(ir_offset_slice_$(1))
	@mkdir -p $$(@D)
	@$$(PYTHON) -c 'import json, sys; mw = json.load(open(sys.argv[1]))["figures"]["power_mw"]; \
	  print(f"[power]\nmacro_mw.rpm_slice = {mw!r}")' $$< > $$@ || { rm -f $$@; exit 1; }
endef
$(foreach top,$(IR_OFFSET_TOPS),$(eval $(call ir_offset_slice_power,$(top))))

# Bump stage of one grade and corner, in the grade's make
define ir_offset_bumps
$(IR_OFFSET_BUMPS)/$(1)_$(2)/power.toml: FORCE
	@$$(ir_offset_make_$(1)) ir-offset-bumps IR_BUMPS=$$(IR_OFFSET_BUMPS)/$(1)_$(2) IR_BUMP_OFFSET="$$(ir_offset_$(2))"

IR_OFFSET_BUMP_STAGES += $(IR_OFFSET_BUMPS)/$(1)_$(2)/power.toml
endef

# Bump stage of a release's top and corner
# Runs here on the PDN database of the release's layout, which it only reads. The stage has no
# rule back to that layout, so that a changed input can never start the release's layout stages
# again. Its stamp redoes it when the database, the scripts or the offset change.
ir_offset_bump_script = $(firstword $(wildcard $(ir_offset_scripts_$(1))/bumps.tcl) flow/rpm_engine/bumps.tcl)
ir_offset_bump_env = PLATFORM_DIR=$(PLATFORM_DIR) TOOL_THREADS=$(TOOL_THREADS) \
  ENGINE_RESULTS=$(patsubst %/,%,$(dir $(ir_offset_pdn_$(1)))) ENGINE_SCRIPTS=$(ir_offset_scripts_$(1)) \
  SLICE_LEF=$(ir_offset_views_$(1))/rpm_slice.lef ENGINE_SDC=$(ir_offset_sdc_$(1)) \
  ENGINE_LIBS="$(call engine_cells,SS) $(ENGINE_MACRO_LIBS) $(ir_offset_views_$(1))/rpm_slice_SS.lib"

define ir_offset_release_bumps
$(3)/stamp: FORCE
	@$$(PYTHON) scripts/stamp.py $$@ --words '$$(PNR_RUN)' '$$(call ir_offset_bump_env,$(1))' '$$(ir_offset_$(2))' -- \
	  $$(ir_offset_pdn_$(1)) $$(call ir_offset_bump_script,$(1)) $$(ir_offset_setup_$(1)) \
	  $$(ir_offset_views_$(1))/rpm_slice.lef $$(ir_offset_sdc_$(1))

$(3)/power.toml: $(3)/stamp
	@echo "rpm_engine $(1) bumps at offset $$(ir_offset_$(2)) um in $(3)"
	@$$(call ir_offset_bump_env,$(1)) BUMP_OFFSET_X=$$(word 1,$$(ir_offset_$(2))) BUMP_OFFSET_Y=$$(word 2,$$(ir_offset_$(2))) \
	  BUMP_OUT=$(3) $$(PNR_RUN) $$(call ir_offset_bump_script,$(1)) > $(3)/bumps.log 2>&1 || \
	  { tail -20 $(3)/bumps.log; exit 1; }
	@{ echo "[power]"; cat $(3)/power_sources.toml; } > $$@

IR_OFFSET_BUMP_STAGES_$(1) += $(3)/power.toml
endef

# Runs of one top and corner
# Sign-off's power and ir checks of the top, then the drop of each slice instance at 1.25 times
# storm power. A run that fails still leaves its report, and the summary judges every run, so
# neither step stops the others. Arguments: top, corner, configuration, and the files that the
# offset configuration includes.
ir_offset_run = $(call ir_offset_run_in,$(1),$(2),$(3),$(4),$(ir_offset_dir_$(1)),$(ir_offset_grade_$(1))_$(2))
define ir_offset_run_in
$(5)/stamps/$(6): $(4) FORCE
	@$$(PYTHON) scripts/stamp.py $$@ --words '$(3) $(4)' -- $(3) $(4) $$(ir_offset_limits_$(1)) \
	  $$(ir_offset_layout_$(1))/final.def $$(ir_offset_slice_$(1))

$(5)/$(6)/report.json: $(5)/stamps/$(6)
	@echo "signoff $(1) $(2): $(3)"
	@mkdir -p $(5)/logs
	@start=$$$$(date +%s); \
	signoff run $(3) $(if $(4),-D sources=$(word 1,$(4)) -D slice_power=$(word 2,$(4))) --only power,ir \
	  -j $(THREADS) --out $$(@D) > $(5)/logs/$(6).log 2>&1; \
	echo $$$$(( $$$$(date +%s) - start )) > $(5)/logs/$(6).seconds; \
	echo "signoff $(1) $(2): $$$$(tail -1 $(5)/logs/$(6).log)"

$(5)/$(6)/instances/ir_instances.csv: $(5)/$(6)/report.json
	@mkdir -p $$(@D)
	@$$(PYTHON) scripts/ir_instances.py --ir $(5)/$(6)/ir --top-scale 1.25 \
	  --def $$(ir_offset_layout_$(1))/final.def --slice-report $$(ir_offset_slice_$(1)) --out $$(@D) \
	  > $$(@D)/ir_instances.log 2>&1; echo "instances $(1) $(2): $$$$(tail -1 $$(@D)/ir_instances.log)"

IR_OFFSET_RUNS_$(1) += $(5)/$(6)/instances/ir_instances.csv
endef

ir_offset_bump_dir = $(ir_offset_dir_$(1))/bumps/$(ir_offset_grade_$(1))_$(2)
$(foreach top,$(IR_OFFSET_TOPS),\
  $(eval $(call ir_offset_run,$(top),released,$(ir_offset_released_$(top)),))\
  $(foreach corner,$(IR_OFFSET_CORNERS),\
    $(if $(ir_offset_make_$(top)),\
      $(eval $(call ir_offset_bumps,$(top),$(corner))),\
      $(eval $(call ir_offset_release_bumps,$(top),$(corner),$(call ir_offset_bump_dir,$(top),$(corner)))))\
    $(eval $(call ir_offset_run,$(top),$(corner),$(ir_offset_config_$(top)),\
      $(call ir_offset_bump_dir,$(top),$(corner))/power.toml $(call ir_offset_slice_power_file,$(top))))))

IR_OFFSET_CHECK = $(PYTHON) scripts/ir_offset_summary.py --drop-limit 1.8 --instance-limit 3 --fewest-straps 2
ir_offset_corner = --corner $(1)=$(firstword $(ir_offset_$(1))),$(lastword $(ir_offset_$(1)))

# The bump stages go one at a time, since each evaluates its grade's layout stamps, then the top runs
# two at a time at THREADS cores each. Every run goes on when another fails, and the summary fails
# on any corner over a limit and on any result that is missing or cannot be read.
ir-offset-bumps-all: $(IR_OFFSET_BUMP_STAGES)
ir-offset-runs: $(foreach grade,$(IR_OFFSET_GRADES),$(IR_OFFSET_RUNS_$(grade)))

check-ir-offset:
	@status=0; \
	$(MAKE) --no-print-directory -k -j 1 ir-offset-bumps-all || status=1; \
	$(MAKE) --no-print-directory -k -j 2 ir-offset-runs || status=1; \
	$(IR_OFFSET_CHECK) --dir $(IR_OFFSET_DIR) $(foreach grade,$(IR_OFFSET_GRADES),--grade $(grade) \
	  --released $(grade)=$(ir_offset_layout_$(grade))/bumps --slice $(grade)=$(ir_offset_slice_$(grade))) \
	  $(foreach corner,released $(IR_OFFSET_CORNERS),$(call ir_offset_corner,$(corner))) \
	  --out $(IR_OFFSET_DIR)/summary.txt || status=1; \
	exit $$status

# Releases' targets
# The same runs and summary for each release from 1.7 on, in the release's folder. A release's
# bump stages read no layout stamps, so they go two at a time like its runs. The summary also
# reads the drop of the top's whole sign-off run at each grade, and fails when the released
# corner does not give it again.
define ir_offset_release_targets
.PHONY: ir-offset-bumps-$(1) ir-offset-runs-$(1) check-ir-offset-$(1) check-ir-offset-$(1)-fails
ir-offset-bumps-$(1): $(foreach top,$(IR_OFFSET_TOPS_$(1)),$(IR_OFFSET_BUMP_STAGES_$(top)))
ir-offset-runs-$(1): $(foreach top,$(IR_OFFSET_TOPS_$(1)),$(IR_OFFSET_RUNS_$(top)))
check-ir-offset-$(1) check-ir-offset-$(1)-fails: IR_OFFSET_RELEASE := $(1)
endef
$(foreach release,$(IR_OFFSET_RELEASES),$(eval $(call ir_offset_release_targets,$(release))))

ir_offset_release_grades = $(foreach top,$(IR_OFFSET_TOPS_$(1)),--grade $(ir_offset_grade_$(top)) \
  --released $(ir_offset_grade_$(top))=$(ir_offset_layout_$(top))/bumps \
  --slice $(ir_offset_grade_$(top))=$(ir_offset_slice_$(top)) \
  --signed-off $(ir_offset_grade_$(top))=$(ir_offset_signed_off_$(top)))

$(addprefix check-ir-offset-,$(IR_OFFSET_RELEASES)):
	@status=0; \
	$(MAKE) --no-print-directory -k -j 2 ir-offset-bumps-$(IR_OFFSET_RELEASE) || status=1; \
	$(MAKE) --no-print-directory -k -j 2 ir-offset-runs-$(IR_OFFSET_RELEASE) || status=1; \
	$(IR_OFFSET_CHECK) --name $@ --dir $(ir_offset_folder_$(IR_OFFSET_RELEASE)) \
	  $(call ir_offset_release_grades,$(IR_OFFSET_RELEASE)) \
	  $(foreach corner,released $(IR_OFFSET_CORNERS),$(call ir_offset_corner,$(corner))) \
	  --out $(ir_offset_folder_$(IR_OFFSET_RELEASE))/summary.txt || status=1; \
	exit $$status

# Failing cases of the summary, on a grade of three corners (released, zero and ne) made of release
# 1.3's bump maps, with passing reports and per-instance tables written here. The untouched case must
# pass, and each fault must fail it with its own reason.
IR_OFFSET_BAD = $(BUILD)/ir_offset_bad
IR_OFFSET_CASE = $(IR_OFFSET_CHECK) --dir $(IR_OFFSET_BAD)/$(1) --grade case $(call ir_offset_corner,released) \
  $(call ir_offset_corner,zero) $(call ir_offset_corner,ne) --released case=$(IR_OFFSET_BAD)/$(1)/released \
  --slice case=$(IR_OFFSET_BAD)/$(1)/slice.json --out $(IR_OFFSET_BAD)/$(1)/summary.txt > $(IR_OFFSET_BAD)/$(1).out

define ir_offset_case_files
mkdir -p $(IR_OFFSET_BAD)/$(1)/bumps $(IR_OFFSET_BAD)/$(1)/released; \
cp $(foreach file,bump_map.csv bumps_VDD.loc bumps_VSS.loc power_sources.toml,$(IR_OFFSET_BUMPS)/1125_zero/$(file)) \
  $(IR_OFFSET_BAD)/$(1)/released/; \
echo '{"figures": {"power_mw": 51.54}}' > $(IR_OFFSET_BAD)/$(1)/slice.json; \
for corner in released zero ne; do \
  mkdir -p $(IR_OFFSET_BAD)/$(1)/case_$$corner/instances; \
  test $$corner = released || cp -r $(IR_OFFSET_BUMPS)/1125_$$corner $(IR_OFFSET_BAD)/$(1)/bumps/case_$$corner; \
  echo '{"figures": {"macro_power_mw": 241.07}, "checks": {"power": {"status": "pass"}, "ir": {"status": "pass", "items": [{"name": "drop/VDD", "status": "pass", "text": "1.38 % (at most 1.8)"}, {"name": "drop/VSS", "status": "pass", "text": "1.51 % (at most 1.8)"}]}}}' \
    > $(IR_OFFSET_BAD)/$(1)/case_$$corner/report.json; \
  { echo "instance,origin,rail,top_mv,top_pct,slice_pct,total_pct,verdict"; \
    for i in 0 1 2 3; do for rail in VDD VSS; do echo "u_slice$$i,0.0,$$rail,10.50,1.50,0.55,2.05,pass"; done; done; } \
    > $(IR_OFFSET_BAD)/$(1)/case_$$corner/instances/ir_instances.csv; \
done
endef

check-ir-offset-fails: $(IR_OFFSET_BUMPS)/1125_zero/power.toml $(IR_OFFSET_BUMPS)/1125_ne/power.toml
	@rm -rf $(IR_OFFSET_BAD) && mkdir -p $(IR_OFFSET_BAD)
	@$(call ir_offset_case_files,good)
	@$(call IR_OFFSET_CASE,good) || { cat $(IR_OFFSET_BAD)/good.out; echo "FAIL: the untouched case failed"; exit 1; }

	@$(call ir_offset_case_files,one_strap)
	@sed -i '0,/^B0_0,/{/^B0_0,/d}' $(IR_OFFSET_BAD)/one_strap/bumps/case_ne/bump_map.csv
	@! $(call IR_OFFSET_CASE,one_strap)
	@grep -qF "case ne: B0_0 (VDD) lands on 1 M9 straps of its net, fewer than 2" $(IR_OFFSET_BAD)/one_strap.out

	@$(call ir_offset_case_files,north_row)
	@sed -i '/^B[0-9]*_5,/d' $(IR_OFFSET_BAD)/north_row/bumps/case_ne/bump_map.csv
	@! $(call IR_OFFSET_CASE,north_row)
	@grep -qF "case ne: the bumps differ from the ideal array's, such as B0_5" $(IR_OFFSET_BAD)/north_row.out

	@$(call ir_offset_case_files,moved)
	@sed -i 's/^B1_0,VSS,75.072,/B1_0,VSS,75.172,/' $(IR_OFFSET_BAD)/moved/bumps/case_ne/bump_map.csv
	@! $(call IR_OFFSET_CASE,moved)
	@grep -qF "case ne: B1_0 stands at offset (0.172, 0.096), not (0.072, 0.096)" $(IR_OFFSET_BAD)/moved.out

	@$(call ir_offset_case_files,released)
	@sed -i 's/^B2_1,VSS,125.0,75.0,M9,129.300,/B2_1,VSS,125.0,75.0,M9,129.400,/' $(IR_OFFSET_BAD)/released/released/bump_map.csv
	@! $(call IR_OFFSET_CASE,released)
	@grep -qF "case zero: $(IR_OFFSET_BAD)/released/bumps/case_zero/bump_map.csv differs from" $(IR_OFFSET_BAD)/released.out

	@$(call ir_offset_case_files,no_drop)
	@sed -i 's/, {"name": "drop\/VSS"[^}]*}//' $(IR_OFFSET_BAD)/no_drop/case_ne/report.json
	@! $(call IR_OFFSET_CASE,no_drop)
	@grep -qF "case ne: no drop/VSS in the ir check of" $(IR_OFFSET_BAD)/no_drop.out

	@$(call ir_offset_case_files,high_drop)
	@sed -i 's/"1.51 % (at most 1.8)"/"1.92 % (at most 1.8)"/' $(IR_OFFSET_BAD)/high_drop/case_ne/report.json
	@! $(call IR_OFFSET_CASE,high_drop)
	@grep -qF "case ne: drop VSS 1.92% over 1.8%" $(IR_OFFSET_BAD)/high_drop.out

	@$(call ir_offset_case_files,high_instance)
	@sed -i 's/^u_slice2,0.0,VSS,10.50,1.50,0.55,2.05,pass$$/u_slice2,0.0,VSS,17.50,2.50,0.55,3.05,FAIL/' \
	  $(IR_OFFSET_BAD)/high_instance/case_ne/instances/ir_instances.csv
	@! $(call IR_OFFSET_CASE,high_instance)
	@grep -qF "case ne: u_slice2 VSS at 3.05% over 3.0%" $(IR_OFFSET_BAD)/high_instance.out

	@$(call ir_offset_case_files,no_slices)
	@sed -i 's/"macro_power_mw": 241.07/"macro_power_mw": 34.90/' $(IR_OFFSET_BAD)/no_slices/case_released/report.json
	@! $(call IR_OFFSET_CASE,no_slices)
	@grep -qF "case released: the top's macro power of 34.90 mW leaves out the slices' own 206.16 mW" $(IR_OFFSET_BAD)/no_slices.out
	@echo "ir_offset_summary fails on a pad over one strap, a map without the north row, a bump 0.1 um off its offset, a zero-offset map unlike the released one, a report without the VSS drop, a drop of 1.92%, an instance at 3.05% and a top without the slices' power, as it should"

# Failing cases of the comparison with the whole sign-off run, made as above but of the release's
# own bump maps at 1.125 GHz, in build/ir_offset/r17_bad for release 1.7. Each case adds a
# signed-off report with the drops of its released corner, and the untouched case must pass.
$(foreach release,$(IR_OFFSET_RELEASES),$(eval \
  check-ir-offset-$(release)-fails: $(call ir_offset_bump_dir,$(firstword $(IR_OFFSET_TOPS_$(release))),zero)/power.toml \
    $(call ir_offset_bump_dir,$(firstword $(IR_OFFSET_TOPS_$(release))),ne)/power.toml))
$(foreach release,$(IR_OFFSET_RELEASES),$(eval \
  check-ir-offset-$(release)-fails: IR_OFFSET_BUMPS = $(ir_offset_folder_$(release))/bumps))
$(foreach release,$(IR_OFFSET_RELEASES),$(eval \
  check-ir-offset-$(release)-fails: IR_OFFSET_BAD = $(ir_offset_folder_$(release))_bad))

IR_OFFSET_SIGNED_OFF_CASE = $(IR_OFFSET_CHECK) --dir $(IR_OFFSET_BAD)/$(1) --grade case \
  $(call ir_offset_corner,released) $(call ir_offset_corner,zero) $(call ir_offset_corner,ne) \
  --released case=$(IR_OFFSET_BAD)/$(1)/released --slice case=$(IR_OFFSET_BAD)/$(1)/slice.json \
  --signed-off case=$(IR_OFFSET_BAD)/$(1)/signed_off.json --out $(IR_OFFSET_BAD)/$(1)/summary.txt \
  > $(IR_OFFSET_BAD)/$(1).out

define ir_offset_signed_off_files
$(call ir_offset_case_files,$(1)); \
echo '{"checks": {"power": {"status": "pass"}, "ir": {"status": "pass", "items": [{"name": "drop/VDD", "status": "pass", "text": "1.38 % (at most 1.8)"}, {"name": "drop/VSS", "status": "pass", "text": "1.51 % (at most 1.8)"}]}}}' \
  > $(IR_OFFSET_BAD)/$(1)/signed_off.json
endef

$(foreach release,$(IR_OFFSET_RELEASES),check-ir-offset-$(release)-fails):
	@rm -rf $(IR_OFFSET_BAD) && mkdir -p $(IR_OFFSET_BAD)
	@$(call ir_offset_signed_off_files,good)
	@$(call IR_OFFSET_SIGNED_OFF_CASE,good) || { cat $(IR_OFFSET_BAD)/good.out; echo "FAIL: the untouched case failed"; exit 1; }

	@$(call ir_offset_signed_off_files,moved)
	@sed -i 's/"1.51 % (at most 1.8)"/"1.52 % (at most 1.8)"/' $(IR_OFFSET_BAD)/moved/signed_off.json
	@! $(call IR_OFFSET_SIGNED_OFF_CASE,moved)
	@grep -qF "case released: drop VSS 1.5100% differs from the signed-off 1.5200%" $(IR_OFFSET_BAD)/moved.out \
	  || { cat $(IR_OFFSET_BAD)/moved.out; exit 1; }

	@$(call ir_offset_signed_off_files,missing)
	@rm $(IR_OFFSET_BAD)/missing/signed_off.json
	@! $(call IR_OFFSET_SIGNED_OFF_CASE,missing)
	@grep -qF "case signed_off: no sign-off report $(IR_OFFSET_BAD)/missing/signed_off.json" $(IR_OFFSET_BAD)/missing.out \
	  || { cat $(IR_OFFSET_BAD)/missing.out; exit 1; }
	@echo "$@: ir_offset_summary fails on a released drop 0.01% off the signed-off one and without the signed-off report, as it should"
endif
