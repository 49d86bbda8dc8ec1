# Testbench: cases from the reference model, and every run in Verilator and in the simulator

include tools/sim.mk

BENCH_DIR := $(BUILD)/bench
BENCH_TESTS := workload latency backpressure learn_order hot_slice headers aging chain_map core_reset fab_reset pending_full ager_pending_fabric
BENCH_PERIOD := 0.889
BENCH_RTL = rtl/rpm_pkg.sv $(filter-out rtl/rpm_pkg.sv,$(sort $(wildcard rtl/*.sv)))
BENCH_MODELS := sim/fakeregfile_64x64.v $(wildcard tb/models/*.v)
BENCH_FILES = $(BENCH_RTL) $(BENCH_MODELS) tb/rpm_tb.sv
BENCH_CASES := $(foreach t,$(BENCH_TESTS),tests/cases/$(t).ops.hex tests/cases/$(t).fwd.hex tests/cases/$(t).rev.hex)

# Slice testbench: one rpm_slice driven at exact cycles
SLICE_TESTS := basic ager_learn claim_invalidate claim_restart all_claimed three_credits early_free write_join
SLICE_RTL := rtl/rpm_pkg.sv rtl/rpm_clock_gate.sv rtl/rpm_sram_256x128.sv rtl/rpm_sram_256x64.sv $(sort $(wildcard rtl/rpm_slice*.sv))
SLICE_FILES = $(SLICE_RTL) $(wildcard tb/models/*.v) tb/rpm_slice_tb.sv

# A run passes when its log ends in BENCH PASS and holds no failure.
BENCH_JUDGE = grep -v '^- ' $(1) | tail -n 1 | grep -qx 'BENCH PASS' && ! grep -q 'BENCH FAIL\|%Error\|Error:' $(1)

.PHONY: bench bench-cases bench-verilator bench-sim bench-slice-verilator bench-slice-sim

bench-cases:
	$(PYTHON) refmodel/rpm_ref.py --out tests/cases

# Both simulators run even when the first has failures.
bench:
	@status=0; $(MAKE) --no-print-directory bench-verilator || status=1; \
	$(MAKE) --no-print-directory bench-slice-verilator || status=1; \
	$(MAKE) --no-print-directory bench-sim || status=1; \
	$(MAKE) --no-print-directory bench-slice-sim || status=1; exit $$status

$(BENCH_DIR)/verilator/rpm_tb: $(BENCH_FILES)
	mkdir -p $(BENCH_DIR)/verilator
	verilator --binary --timing -j 4 --top-module rpm_tb -Wno-fatal -Wno-lint -Wno-style \
	  --Mdir $(BENCH_DIR)/verilator -o rpm_tb $(BENCH_FILES) > $(BENCH_DIR)/verilator/build.log 2>&1 \
	  || (tail -n 40 $(BENCH_DIR)/verilator/build.log; exit 1)

bench-verilator: $(BENCH_DIR)/verilator/rpm_tb $(BENCH_CASES)
	@failed=""; for t in $(BENCH_TESTS); do \
	  log=$(BENCH_DIR)/verilator/$$t.log; \
	  $(BENCH_DIR)/verilator/rpm_tb +test=$$t +period_ns=$(BENCH_PERIOD) > $$log 2>&1; \
	  if $(call BENCH_JUDGE,$$log); then echo "verilator $$t: pass"; \
	  else echo "verilator $$t: FAIL ($$log)"; failed="$$failed $$t"; fi; \
	done; test -z "$$failed" || (echo "verilator runs failed:$$failed"; exit 1)

bench-sim: $(BENCH_CASES)
	@mkdir -p $(BENCH_DIR)/sim
	@printf '%s\n' $(BENCH_FILES) > $(BENCH_DIR)/sim/files.f
	@failed=""; for t in $(BENCH_TESTS); do \
	  log=$(BENCH_DIR)/sim/$$t.log; \
	  $(SIM_RUN) $(SIM_CACHE) $(BENCH_DIR)/sim/cache -f $(BENCH_DIR)/sim/files.f --top rpm_tb \
	    $(SIM_SEED) 1 +test=$$t +period_ns=$(BENCH_PERIOD) > $$log 2>&1; \
	  status=$$?; \
	  if [ $$status -eq 0 ] && $(call BENCH_JUDGE,$$log); then echo "simulator $$t: pass"; \
	  else echo "simulator $$t: FAIL ($$log)"; failed="$$failed $$t"; fi; \
	done; test -z "$$failed" || (echo "simulator runs failed:$$failed"; exit 1)

$(BENCH_DIR)/verilator/rpm_slice_tb: $(SLICE_FILES)
	mkdir -p $(BENCH_DIR)/verilator/slice
	verilator --binary --timing -j 4 --top-module rpm_slice_tb -Wno-fatal -Wno-lint -Wno-style \
	  --Mdir $(BENCH_DIR)/verilator/slice -o ../rpm_slice_tb $(SLICE_FILES) > $(BENCH_DIR)/verilator/slice_build.log 2>&1 \
	  || (tail -n 40 $(BENCH_DIR)/verilator/slice_build.log; exit 1)

bench-slice-verilator: $(BENCH_DIR)/verilator/rpm_slice_tb
	@failed=""; for t in $(SLICE_TESTS); do \
	  log=$(BENCH_DIR)/verilator/slice_$$t.log; \
	  $(BENCH_DIR)/verilator/rpm_slice_tb +test=$$t +period_ns=$(BENCH_PERIOD) > $$log 2>&1; \
	  if $(call BENCH_JUDGE,$$log); then echo "verilator slice $$t: pass"; \
	  else echo "verilator slice $$t: FAIL ($$log)"; failed="$$failed $$t"; fi; \
	done; test -z "$$failed" || (echo "verilator slice runs failed:$$failed"; exit 1)

bench-slice-sim:
	@mkdir -p $(BENCH_DIR)/sim
	@printf '%s\n' $(SLICE_FILES) > $(BENCH_DIR)/sim/slice_files.f
	@failed=""; for t in $(SLICE_TESTS); do \
	  log=$(BENCH_DIR)/sim/slice_$$t.log; \
	  $(SIM_RUN) $(SIM_CACHE) $(BENCH_DIR)/sim/slice_cache -f $(BENCH_DIR)/sim/slice_files.f --top rpm_slice_tb \
	    $(SIM_SEED) 1 +test=$$t +period_ns=$(BENCH_PERIOD) > $$log 2>&1; \
	  status=$$?; \
	  if [ $$status -eq 0 ] && $(call BENCH_JUDGE,$$log); then echo "simulator slice $$t: pass"; \
	  else echo "simulator slice $$t: FAIL ($$log)"; failed="$$failed $$t"; fi; \
	done; test -z "$$failed" || (echo "simulator slice runs failed:$$failed"; exit 1)
