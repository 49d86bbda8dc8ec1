# Checks of the hand-off folders, of the slice's hold arcs and of the own rows in signoff/pending

.PHONY: check-handoff check-handoff-fails check-lib-hold check-lib-hold-fails check-pending check-pending-fails

HANDOFF_CHECK_OUT := $(BUILD)/handoff_check
HANDOFF_FOLDERS = $(BUILD)/handoff $(BUILD)/handoff_1200
# The GDS reads need KLayout's Python module, which PYTHON_EXE carries on the flow machines.
GDS_PYTHON ?= $(or $(PYTHON_EXE),$(PYTHON))
comma := ,

# Hand-off folders
# Every view that the chip's requirements name: the slice's GDS, abstract and timing models at SS,
# TT and FF, the top's GDS with its four slices, the bump map and the per-instance IR at 1.25 times
# storm power. The top's GDS takes about 2 s to read.
check-handoff:
	@status=0; \
	for folder in $(HANDOFF_FOLDERS); do \
	  $(GDS_PYTHON) scripts/check_handoff.py $$folder || status=1; \
	done; \
	exit $$status

# Failing cases on copies of one hand-off folder. The copies are hard links, so a planted file is
# always removed and written anew, never edited in place, which would change the hand-off itself.
HANDOFF_CHECK_FROM ?= $(BUILD)/handoff
handoff_scratch = rm -rf $(HANDOFF_CHECK_OUT)/$(1) $(HANDOFF_CHECK_OUT)/$(1).out && mkdir -p $(HANDOFF_CHECK_OUT) && \
  cp -al $(HANDOFF_CHECK_FROM) $(HANDOFF_CHECK_OUT)/$(1) && rm $(HANDOFF_CHECK_OUT)/$(1)/MANIFEST && \
  cp $(HANDOFF_CHECK_FROM)/MANIFEST $(HANDOFF_CHECK_OUT)/$(1)/MANIFEST
handoff_must_fail = $(GDS_PYTHON) scripts/check_handoff.py $(HANDOFF_CHECK_OUT)/$(1) > $(HANDOFF_CHECK_OUT)/$(1).out 2>&1; \
  test $$? = 1 || { cat $(HANDOFF_CHECK_OUT)/$(1).out; echo "check-handoff-fails: case $(1) did not fail"; exit 1; }
handoff_says = grep -qF -- "$(2)" $(HANDOFF_CHECK_OUT)/$(1).out || \
  { cat $(HANDOFF_CHECK_OUT)/$(1).out; echo "check-handoff-fails: case $(1) does not say: $(2)"; exit 1; }
# A row of the MANIFEST starts with the file's name.
handoff_drop_row = grep -v '^$(2) ' $(HANDOFF_CHECK_FROM)/MANIFEST > $(HANDOFF_CHECK_OUT)/$(1)/MANIFEST && \
  test $$(grep -c '^$(2) ' $(HANDOFF_CHECK_FROM)/MANIFEST) = 1
# One GDS rewrite per call: drop one rpm_slice placement from the top, or empty the slice cell.
GDS_DROP_SLICE = import klayout.db as db, sys; layout = db.Layout(); layout.read(sys.argv[1]); \
  [inst for inst in layout.cell("rpm_engine").each_inst() if inst.cell.name == "rpm_slice"][0].delete(); layout.write(sys.argv[2])
GDS_EMPTY_SLICE = import klayout.db as db, sys; layout = db.Layout(); layout.read(sys.argv[1]); \
  layout.cell("rpm_slice").clear(); layout.write(sys.argv[2])

check-handoff-fails:
	@test -s $(HANDOFF_CHECK_FROM)/MANIFEST || { echo "check-handoff-fails: no hand-off in $(HANDOFF_CHECK_FROM) (make handoff)"; exit 1; }

# The fast slice model gone, file and row
	@$(call handoff_scratch,no_ff_lib)
	@rm $(HANDOFF_CHECK_OUT)/no_ff_lib/rpm_slice_FF.lib
	@$(call handoff_drop_row,no_ff_lib,rpm_slice_FF.lib)
	@$(call handoff_must_fail,no_ff_lib)
	@$(call handoff_says,no_ff_lib,FAIL rpm_slice_FF.lib (partition timing abstract at FF): not listed in the MANIFEST)
	@$(call handoff_says,no_ff_lib,FAIL rpm_slice_FF.lib (partition timing abstract at FF): no such file in the folder)

# The fast slice model present but not listed
	@$(call handoff_scratch,unlisted_ff_lib)
	@$(call handoff_drop_row,unlisted_ff_lib,rpm_slice_FF.lib)
	@$(call handoff_must_fail,unlisted_ff_lib)
	@$(call handoff_says,unlisted_ff_lib,FAIL rpm_slice_FF.lib (partition timing abstract at FF): not listed in the MANIFEST)
	@! grep -q "no such file" $(HANDOFF_CHECK_OUT)/unlisted_ff_lib.out

# Wrong content in views that are all present and listed
	@$(call handoff_scratch,wrong_content)
	@cd $(HANDOFF_CHECK_OUT)/wrong_content && rm rpm_engine.gds rpm_slice_FF.lib rpm_slice_TT.lib rpm_slice.lef \
	  ir_instances.csv bump_map.csv rpm_engine_clock_TT.rpt MANIFEST
	@$(GDS_PYTHON) -c '$(GDS_DROP_SLICE)' $(HANDOFF_CHECK_FROM)/rpm_engine.gds $(HANDOFF_CHECK_OUT)/wrong_content/rpm_engine.gds
	@cp $(HANDOFF_CHECK_FROM)/rpm_slice_SS.lib $(HANDOFF_CHECK_OUT)/wrong_content/rpm_slice_FF.lib
	@sed 's/^  cell ("rpm_slice") {$$/  cell ("rpm_slice_old") {/' $(HANDOFF_CHECK_FROM)/rpm_slice_TT.lib \
	  > $(HANDOFF_CHECK_OUT)/wrong_content/rpm_slice_TT.lib
	@sed 's/^MACRO rpm_slice$$/MACRO rpm_slice_old/; s/^END rpm_slice$$/END rpm_slice_old/' $(HANDOFF_CHECK_FROM)/rpm_slice.lef \
	  > $(HANDOFF_CHECK_OUT)/wrong_content/rpm_slice.lef
	@grep -v '^u_slice3,\|^u_slice1,.*,VDD,' $(HANDOFF_CHECK_FROM)/ir_instances.csv \
	  | sed 's/^\(u_slice0,.*,VSS,[^,]*,[^,]*,[^,]*\),[^,]*,/\1,n\/a,/' > $(HANDOFF_CHECK_OUT)/wrong_content/ir_instances.csv
	@grep -v ',VSS,' $(HANDOFF_CHECK_FROM)/bump_map.csv > $(HANDOFF_CHECK_OUT)/wrong_content/bump_map.csv
	@sed 's/ at 1\.25 times storm power$$/ at storm power/' $(HANDOFF_CHECK_FROM)/MANIFEST > $(HANDOFF_CHECK_OUT)/wrong_content/MANIFEST
	@grep '^bump_map.csv ' $(HANDOFF_CHECK_FROM)/MANIFEST >> $(HANDOFF_CHECK_OUT)/wrong_content/MANIFEST
	@echo "rpm_engine_notes.txt" >> $(HANDOFF_CHECK_OUT)/wrong_content/MANIFEST
	@echo "not a view" > $(HANDOFF_CHECK_OUT)/wrong_content/rpm_engine_extra.txt
	@$(call handoff_must_fail,wrong_content)
	@$(call handoff_says,wrong_content,top cell rpm_engine places rpm_slice 3 times$(comma) not 4)
	@$(call handoff_says,wrong_content,FAIL rpm_slice_FF.lib (partition timing abstract at FF): library rpm_slice_SS is at 0.63 V$(comma) 100.0 C$(comma) not the FF corner's 0.77 V$(comma) 0 C)
	@$(call handoff_says,wrong_content,FAIL rpm_slice_TT.lib (partition timing abstract at TT): library rpm_slice_TT has no cell rpm_slice)
	@$(call handoff_says,wrong_content,FAIL rpm_slice.lef (partition abstract): no MACRO rpm_slice with its END)
	@$(call handoff_says,wrong_content,its MANIFEST row does not say 1.25 times storm power)
	@$(call handoff_says,wrong_content,u_slice0 VSS: total_pct 'n/a' is not a number)
	@$(call handoff_says,wrong_content,3 instances (u_slice0$(comma) u_slice1$(comma) u_slice2)$(comma) not 4)
	@$(call handoff_says,wrong_content,u_slice1 without a row on both VDD and VSS)
	@$(call handoff_says,wrong_content,FAIL bump_map.csv (bump-to-grid map): no bump on VSS)
	@$(call handoff_says,wrong_content,FAIL rpm_engine_clock_TT.rpt: listed in the MANIFEST)
	@$(call handoff_says,wrong_content,is listed twice)
	@$(call handoff_says,wrong_content,not understood: rpm_engine_notes.txt)
	@$(call handoff_says,wrong_content,FAIL rpm_engine_extra.txt: in the folder but not listed in the MANIFEST)

# Views that cannot be read, and a MANIFEST without its column header
	@$(call handoff_scratch,unreadable)
	@cd $(HANDOFF_CHECK_OUT)/unreadable && rm rpm_engine.gds rpm_slice.gds rpm_slice_SS.lib ir_instances.csv bump_map.csv MANIFEST
	@$(GDS_PYTHON) -c '$(GDS_EMPTY_SLICE)' $(HANDOFF_CHECK_FROM)/rpm_engine.gds $(HANDOFF_CHECK_OUT)/unreadable/rpm_engine.gds
	@ln $(HANDOFF_CHECK_FROM)/rpm_engine.gds $(HANDOFF_CHECK_OUT)/unreadable/rpm_slice.gds
	@head -1000 $(HANDOFF_CHECK_FROM)/rpm_slice_SS.lib > $(HANDOFF_CHECK_OUT)/unreadable/rpm_slice_SS.lib
	@sed '1s/total_pct/total/' $(HANDOFF_CHECK_FROM)/ir_instances.csv > $(HANDOFF_CHECK_OUT)/unreadable/ir_instances.csv
	@touch $(HANDOFF_CHECK_OUT)/unreadable/bump_map.csv
	@grep -v '^file  *corner/mode' $(HANDOFF_CHECK_FROM)/MANIFEST > $(HANDOFF_CHECK_OUT)/unreadable/MANIFEST
	@$(call handoff_must_fail,unreadable)
	@$(call handoff_says,unreadable,FAIL MANIFEST: no column header line)
	@$(call handoff_says,unreadable,cell rpm_slice is placed 4 times but holds no layout)
	@$(call handoff_says,unreadable,FAIL rpm_slice.gds (partition GDS): top cells rpm_engine$(comma) expected rpm_slice alone)
	@$(call handoff_says,unreadable,FAIL rpm_slice_SS.lib (partition timing abstract at SS): cannot be read as Liberty)
	@$(call handoff_says,unreadable,FAIL ir_instances.csv (per-instance IR at 1.25 times storm power): has no column total_pct)
	@$(call handoff_says,unreadable,FAIL bump_map.csv (bump-to-grid map): empty file)

# No MANIFEST, a GDS that is no GDS and a top GDS with the slice alone
	@$(call handoff_scratch,no_manifest)
	@cd $(HANDOFF_CHECK_OUT)/no_manifest && rm MANIFEST rpm_slice.gds rpm_engine.gds
	@echo "not a layout" > $(HANDOFF_CHECK_OUT)/no_manifest/rpm_slice.gds
	@ln $(HANDOFF_CHECK_FROM)/rpm_slice.gds $(HANDOFF_CHECK_OUT)/no_manifest/rpm_engine.gds
	@$(call handoff_must_fail,no_manifest)
	@$(call handoff_says,no_manifest,FAIL MANIFEST: no such file)
	@$(call handoff_says,no_manifest,FAIL rpm_slice.gds (partition GDS): cannot be read)
	@$(call handoff_says,no_manifest,top cells rpm_slice$(comma) no rpm_engine)
	@rm -rf $(HANDOFF_CHECK_OUT)/no_folder
	@$(call handoff_must_fail,no_folder)
	@$(call handoff_says,no_folder,FAIL $(HANDOFF_CHECK_OUT)/no_folder: no such folder)
	@echo "check_handoff fails on each planted fault in copies of $(HANDOFF_CHECK_FROM), as it should"

# Hold arcs of the slice models
# Every data input of the slice needs a hold_rising arc against core_clk. scan_en and test_mode
# carry none, because they are held by case analysis in the SDC the models are written with (0)
# and in shift (1), so they are exempt only while both files hold them constant.
LIB_HOLD_CORNERS := SS FF
LIB_HOLD_MODELS = $(foreach folder,$(R17_DIR) $(R17_1200_DIR),\
  $(foreach corner,$(LIB_HOLD_CORNERS),$(folder)/rpm_slice/views/rpm_slice_$(corner).lib))
LIB_HOLD_SHIFT_SDC := constraints/rpm_slice_shift.sdc
lib_hold_check = $(PYTHON) scripts/check_lib_hold.py $(1) --clock core_clk \
  --case-analysis $(dir $(1))rpm_slice_views_$(2).sdc --case-analysis $(LIB_HOLD_SHIFT_SDC)

check-lib-hold:
	@status=0; \
	$(foreach model,$(LIB_HOLD_MODELS),\
	  $(call lib_hold_check,$(model),$(patsubst rpm_slice_%.lib,%,$(notdir $(model)))) || status=1;) \
	exit $$status

# A copy of the 1.125 GHz SS model without the hold arcs of one bus bit must fail on that pin.
LIB_HOLD_BAD := $(HANDOFF_CHECK_OUT)/lib_hold
LIB_HOLD_PIN := lkp_key[37]
LIB_HOLD_FROM = $(R17_DIR)/rpm_slice/views/rpm_slice_SS.lib
check-lib-hold-fails:
	@rm -rf $(LIB_HOLD_BAD) && mkdir -p $(LIB_HOLD_BAD)
	@cp $(dir $(LIB_HOLD_FROM))rpm_slice_views_SS.sdc $(LIB_HOLD_BAD)/
	@awk -v pin='pin("$(LIB_HOLD_PIN)")' ' \
	  /^ *(pin|bus)\(/ { inside = index($$0, pin) > 0 } \
	  inside && /^ *timing\(\) \{/ { group = $$0 "\n"; depth = 1; next } \
	  depth > 0 { group = group $$0 "\n"; depth += gsub(/\{/, "{") - gsub(/\}/, "}"); \
	    if (depth == 0 && group !~ /timing_type : hold_rising;/) printf "%s", group; next } \
	  { print }' $(LIB_HOLD_FROM) > $(LIB_HOLD_BAD)/rpm_slice_SS.lib
	@test $$(grep -c 'timing_type : hold_rising;' $(LIB_HOLD_FROM)) = $$(( $$(grep -c 'timing_type : hold_rising;' $(LIB_HOLD_BAD)/rpm_slice_SS.lib) + 1 )) \
	  || { echo "check-lib-hold-fails: the copy does not lack exactly one hold arc"; exit 1; }
	@$(call lib_hold_check,$(LIB_HOLD_BAD)/rpm_slice_SS.lib,SS) > $(LIB_HOLD_BAD)/check.out 2>&1; \
	  test $$? = 1 || { cat $(LIB_HOLD_BAD)/check.out; echo "check-lib-hold-fails: the copy did not fail"; exit 1; }
	@grep -qF "FAIL $(LIB_HOLD_PIN): data input without a hold_rising arc against core_clk" $(LIB_HOLD_BAD)/check.out \
	  || { cat $(LIB_HOLD_BAD)/check.out; exit 1; }
	@test $$(grep -c '^FAIL ' $(LIB_HOLD_BAD)/check.out) = 1 || { cat $(LIB_HOLD_BAD)/check.out; exit 1; }
	@echo "check_lib_hold fails on a model without the hold arcs of $(LIB_HOLD_PIN), as it should"

# Own rows of the pending list
# A row whose key has no colon is an own open item, and its key is the make target of the check
# that misses. The row stands while that target fails with a verdict (a FAIL line with its figure),
# and each standing row is printed as a listed miss with that line.
PENDING_CHECK_OUT := $(BUILD)/pending_check
check-pending:
	@$(PYTHON) scripts/check_pending.py signoff/pending --logs $(PENDING_CHECK_OUT)/pending

# A list run against a make file of its own, so that the test needs no layout: a row whose check
# passes, a key that is no target, a check that fails with no FAIL line, the hold bar on a log that
# does not exist and a row whose check misses with both a FAIL and an ERROR line must each fail the
# list, and only the row that misses with its figure stands. The sign-off's row with a colon is
# left alone.
PENDING_FIXTURE := $(PENDING_CHECK_OUT)/fixture.mk
check-pending-fails:
	@rm -rf $(PENDING_CHECK_OUT)/pending_bad_logs && mkdir -p $(PENDING_CHECK_OUT)
	@printf '%s\n' "check-passes:" "	@echo 'fixture: 3 hold buffers, at most 4'" \
	  "check-no-verdict:" "	@exit 1" \
	  "check-no-log:" "	@$(PYTHON) scripts/hold_bar.py $(PENDING_CHECK_OUT)/no_such.log:4" \
	  "check-half-run:" "	@echo 'fixture: FAIL a.log: 5 hold buffers, above 4'; echo 'fixture: ERROR b.log: no total'; exit 1" \
	  "check-misses:" "	@echo 'fixture: FAIL c.log: 5 hold buffers, above 4'; exit 1" > $(PENDING_FIXTURE)
	@printf '%s\n' "check-passes            a check that passes" \
	  "check-no-such-target    a check that was never written" \
	  "check-no-verdict        a check that fails without a verdict" \
	  "check-no-log            a check whose log is missing" \
	  "check-half-run          a check that misses on one log and cannot read the other" \
	  "check-misses            a check that misses" \
	  "rpm_engine:drc          belongs to the sign-off command" > $(PENDING_CHECK_OUT)/pending_bad
	@$(PYTHON) scripts/check_pending.py $(PENDING_CHECK_OUT)/pending_bad --logs $(PENDING_CHECK_OUT)/pending_bad_logs \
	  --make "$(MAKE) --no-print-directory -f $(PENDING_FIXTURE)" > $(PENDING_CHECK_OUT)/pending_bad.out 2>&1; \
	  test $$? = 1 || { cat $(PENDING_CHECK_OUT)/pending_bad.out; echo "check-pending-fails: the list did not fail"; exit 1; }
	@for line in "FAIL row check-passes: its check passes, the row must leave" \
	  "FAIL row check-no-such-target: no make target of that name" \
	  "FAIL row check-no-verdict: its check failed without a verdict" \
	  "FAIL row check-no-log: its check could not run" \
	  "FAIL row check-half-run: its check could not run" \
	  "MISS row check-misses: make check-misses fails with its verdict" \
	  "  fixture: FAIL c.log: 5 hold buffers, above 4" \
	  "check_pending: FAIL $(PENDING_CHECK_OUT)/pending_bad: 5 of 6 own rows"; do \
	  grep -qF "$$line" $(PENDING_CHECK_OUT)/pending_bad.out \
	    || { cat $(PENDING_CHECK_OUT)/pending_bad.out; echo "check-pending-fails: no line '$$line'"; exit 1; }; \
	done
	@! grep -q "rpm_engine:drc" $(PENDING_CHECK_OUT)/pending_bad.out || { cat $(PENDING_CHECK_OUT)/pending_bad.out; exit 1; }
	@echo "check_pending fails on a row whose check passes, a key that is no target, a check without a verdict" \
	  "and checks that could not run, and lists the miss with its figure, as it should"
