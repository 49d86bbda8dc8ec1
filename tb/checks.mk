# Scan shift through every chain and reset X checks, at both levels

include tools/check_sim.mk

CHECK_DIR := $(BUILD)/scan_checks
CHECK_TIMEOUT := 600

SLICE_STITCHED := $(BUILD)/rpm_slice/final.v
SLICE_STITCH_LOG := $(BUILD)/rpm_slice/logs/9_cts.log
ENGINE_SCAN_DB := $(BUILD)/rpm_engine/final.odb
ENGINE_SCAN_REPORT := $(BUILD)/rpm_engine/scan_chains.txt

.PHONY: scan-sim scan-sim-slice scan-sim-engine scan-sim-fails reset-xcheck reset-xcheck-fails

# Cell models
# Functional models come from the kit's typical Liberty files, because the kit's Verilog models
# are RVT only. Liberty gives the clock gate no function, so the latch-and-AND model of tb/models
# stands in for it (its SE input holds it open in shift).
CHECK_LIB_DIR := $(PLATFORM_DIR)/lib/NLDM
CHECK_CELL_LIBS := $(foreach vt,LVT SLVT,$(addprefix $(CHECK_LIB_DIR)/asap7sc7p5t_, \
  AO_$(vt)_TT_nldm_211120.lib.gz INVBUF_$(vt)_TT_nldm_220122.lib.gz OA_$(vt)_TT_nldm_211120.lib.gz \
  SEQ_$(vt)_TT_nldm_220123.lib SIMPLE_$(vt)_TT_nldm_211120.lib.gz))
CHECK_CELLS := $(CHECK_DIR)/models/cells.v
CHECK_MODELS := $(CHECK_CELLS) tb/scan/physical_cells.v tb/models/ICGx1_ASAP7_75t_L.v tb/scan/ICGx1_ASAP7_75t_SL.v \
  tb/models/fakeram_256x128.v tb/models/fakeram_256x64.v sim/fakeregfile_64x64.v

$(CHECK_CELLS):
	rm -rf $(@D) && mkdir -p $(@D)
	for lib in $(CHECK_CELL_LIBS); do \
	  zcat -f $$lib > $(@D)/$$(basename $$lib .gz) || exit 1; \
	done
	yosys -q -l $(@D)/yosys.log -p "$(foreach lib,$(CHECK_CELL_LIBS),read_liberty -ignore_miss_func \
	  $(@D)/$(notdir $(lib:.gz=));) write_verilog -noattr $@.part"
	mv $@.part $@

# Runs
# $(call check_sim,DIR,TOP,DEFINES,FILES) leaves run.log and the exit status in DIR. A run that
# cannot start, does not compile or passes the time-out never leaves a pass line.
check_sim = mkdir -p $(1) && printf '%s\n' $(4) > $(1)/files.f && start=$$(date +%s) && \
  { timeout $(CHECK_TIMEOUT) $(call SIM_CHECK_RUN,$(1)/files.f,$(2),$(3),$(1)/cache) > $(1)/run.log 2>&1; \
    echo $$? > $(1)/status; } && echo "$$(( $$(date +%s) - start )) s" > $(1)/time
check_passed = test "$$(cat $(1)/status)" = 0 && tail -n 1 $(1)/run.log | grep -q '^$(2)' && \
  ! grep -qi '^error\|: error' $(1)/run.log
check_failed = ! test "$$(cat $(1)/status)" = 0 && grep -q '^$(2)' $(1)/run.log && \
  ! grep -qi ': error:' $(1)/run.log
check_verdict = if $(call check_passed,$(1),$(2)); then echo "$(3): pass ($$(cat $(1)/time))"; \
  else grep -v '^ *Time:' $(1)/run.log | tail -n 20; echo "$(3): FAIL ($(1)/run.log)"; exit 1; fi
need = test -f $(1) || { echo "missing $(1)"; exit 1; }

# The slice flow can rewrite its netlist while a check runs, so each check takes a copy of the
# netlist and its stitch log together.
take_slice = $(call need,$(SLICE_STITCHED)) && $(call need,$(SLICE_STITCH_LOG)) && mkdir -p $(1) && \
  cp $(SLICE_STITCHED) $(SLICE_STITCH_LOG) $(1)/

# Scan shift
# Chain lengths come from the stitch reports, independent of the netlist under test, and each
# chain must invert exactly when its length is odd.
scan-sim: scan-sim-slice scan-sim-engine

SCAN_SLICE_DIR := $(CHECK_DIR)/scan_slice
scan-sim-slice: $(CHECK_CELLS)
	@$(call take_slice,$(SCAN_SLICE_DIR))
	@$(PYTHON) tb/scan/scan_chains.py --slice-log $(SCAN_SLICE_DIR)/9_cts.log --out $(SCAN_SLICE_DIR)/chains.sv
	@$(call check_sim,$(SCAN_SLICE_DIR),scan_shift_tb,,$(SCAN_SLICE_DIR)/chains.sv $(CHECK_MODELS) \
	  $(SCAN_SLICE_DIR)/final.v tb/scan/scan_shift_tb.sv)
	@$(call check_verdict,$(SCAN_SLICE_DIR),SCAN PASS,scan-sim-slice)

# The top's netlist is written from its final layout, whose chains the clock tree stage stitched
# again, and each slice instance runs the slice's final netlist, so the chains through the slices
# are real.
SCAN_ENGINE_DIR := $(CHECK_DIR)/scan_engine
scan-sim-engine: $(CHECK_CELLS)
	@$(call need,$(ENGINE_SCAN_DB)) && $(call need,$(ENGINE_SCAN_REPORT))
	@$(call take_slice,$(SCAN_ENGINE_DIR))
	@CHECK_DB=$(ENGINE_SCAN_DB) CHECK_NETLIST=$(SCAN_ENGINE_DIR)/engine_final.v \
	  $(PNR_RUN) tb/scan/write_netlist.tcl > $(SCAN_ENGINE_DIR)/netlist.log 2>&1 && \
	  $(call need,$(SCAN_ENGINE_DIR)/engine_final.v) || { tail -n 20 $(SCAN_ENGINE_DIR)/netlist.log; exit 1; }
	@$(PYTHON) tb/scan/scan_chains.py --slice-log $(SCAN_ENGINE_DIR)/9_cts.log \
	  --engine-report $(ENGINE_SCAN_REPORT) --out $(SCAN_ENGINE_DIR)/chains.sv
	@$(call check_sim,$(SCAN_ENGINE_DIR),scan_shift_tb,SCAN_ENGINE,$(SCAN_ENGINE_DIR)/chains.sv \
	  $(CHECK_MODELS) $(SCAN_ENGINE_DIR)/final.v $(SCAN_ENGINE_DIR)/engine_final.v tb/scan/scan_shift_tb.sv)
	@$(call check_verdict,$(SCAN_ENGINE_DIR),SCAN PASS,scan-sim-engine)

# Bad input: the slice netlist with the scan inputs of two cells swapped, which cuts chain 1
# short, must fail on the pattern and not on a compile error.
SCAN_BAD_DIR := $(CHECK_DIR)/scan_bad
scan-sim-fails: $(CHECK_CELLS)
	@$(call take_slice,$(SCAN_BAD_DIR))
	@$(PYTHON) tb/scan/swap_scan_cells.py $(SCAN_BAD_DIR)/final.v $(SCAN_BAD_DIR)/swapped.v
	@$(PYTHON) tb/scan/scan_chains.py --slice-log $(SCAN_BAD_DIR)/9_cts.log --out $(SCAN_BAD_DIR)/chains.sv
	@$(call check_sim,$(SCAN_BAD_DIR),scan_shift_tb,,$(SCAN_BAD_DIR)/chains.sv $(CHECK_MODELS) \
	  $(SCAN_BAD_DIR)/swapped.v tb/scan/scan_shift_tb.sv)
	@grep -v '^ *Time:' $(SCAN_BAD_DIR)/run.log
	@if $(call check_failed,$(SCAN_BAD_DIR),SCAN FAIL); then echo "scan-sim-fails: the swapped cells fail as they must"; \
	else echo "scan-sim-fails: FAIL, the bad netlist was not caught ($(SCAN_BAD_DIR)/run.log)"; exit 1; fi

# Reset X check
# The RTL runs with the design's own file list and the bench's macro models, the slice netlist
# with the cell models.
design_files = $(shell $(PYTHON) -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(1))
XCHECK_DIR := $(CHECK_DIR)/xcheck
XCHECK_RTL_MODELS := sim/fakeregfile_64x64.v $(wildcard tb/models/*.v)
XCHECK_RUNS := engine_rtl slice_rtl slice_netlist
XCHECK_ENGINE_DESIGN ?= designs/rpm_engine.json
XCHECK_SLICE_DESIGN ?= designs/rpm_slice.json

# All three runs go ahead when one fails.
reset-xcheck: $(CHECK_CELLS)
	@$(call check_sim,$(XCHECK_DIR)/engine_rtl,reset_xcheck_tb,, \
	  $(call design_files,$(XCHECK_ENGINE_DESIGN)) $(XCHECK_RTL_MODELS) tb/reset_xcheck_tb.sv)
	@$(call check_sim,$(XCHECK_DIR)/slice_rtl,reset_xcheck_tb,XCHECK_SLICE, \
	  $(call design_files,$(XCHECK_SLICE_DESIGN)) $(XCHECK_RTL_MODELS) tb/reset_xcheck_tb.sv)
	@mkdir -p $(XCHECK_DIR)/slice_netlist && echo 1 > $(XCHECK_DIR)/slice_netlist/status
	@if $(call take_slice,$(XCHECK_DIR)/slice_netlist) > $(XCHECK_DIR)/slice_netlist/run.log; then \
	  $(call check_sim,$(XCHECK_DIR)/slice_netlist,reset_xcheck_tb,XCHECK_SLICE, \
	  $(CHECK_MODELS) $(XCHECK_DIR)/slice_netlist/final.v tb/reset_xcheck_tb.sv); fi
	@status=0; for run in $(XCHECK_RUNS); do \
	  ( $(call check_verdict,$(XCHECK_DIR)/$$run,XCHECK PASS,reset-xcheck $$run) ) || status=1; \
	done; exit $$status

# Bad input: a copy of the RTL whose credit counter keeps no reset value, so lrn_credit stays
# unknown. The run must fail on that output.
XCHECK_BAD_DIR := $(XCHECK_DIR)/slice_bad
reset-xcheck-fails:
	@rm -rf $(XCHECK_BAD_DIR) && mkdir -p $(XCHECK_BAD_DIR)/rtl && cp rtl/*.sv $(XCHECK_BAD_DIR)/rtl/
	@sed -i "/if (!rst_n) begin/,/end else/{/^ *owed_q <= '0;$$/d}" $(XCHECK_BAD_DIR)/rtl/rpm_slice_credit.sv
	@! cmp -s rtl/rpm_slice_credit.sv $(XCHECK_BAD_DIR)/rtl/rpm_slice_credit.sv || \
	  { echo "reset-xcheck-fails: the reset of owed_q was not found in rpm_slice_credit.sv"; exit 1; }
	@$(call check_sim,$(XCHECK_BAD_DIR),reset_xcheck_tb,XCHECK_SLICE, \
	  $(addprefix $(XCHECK_BAD_DIR)/,$(call design_files,designs/rpm_slice.json)) $(XCHECK_RTL_MODELS) tb/reset_xcheck_tb.sv)
	@grep -v '^ *Time:' $(XCHECK_BAD_DIR)/run.log
	@if $(call check_failed,$(XCHECK_BAD_DIR),XCHECK FAIL) && grep -q 'lrn_credit unknown' $(XCHECK_BAD_DIR)/run.log; \
	then echo "reset-xcheck-fails: the copy without the reset fails as it must"; \
	else echo "reset-xcheck-fails: FAIL, the copy without the reset was not caught ($(XCHECK_BAD_DIR)/run.log)"; exit 1; fi
