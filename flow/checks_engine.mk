# Floorplan check of the top: SLVT share, channels, pin sides, orientation, routing layers, die, and
# the bus stripes across both rows in the layout of both levels and in the engine's abstract

.PHONY: check-engine check-engine-fails check-sources check-sources-fails

# The layouts of releases 1.1 and 1.2 share an abstract whose bus openings stop at the stripes, an
# open item of their own list. Release 1.3 is checked against the project's pending list.
CHECK_ENGINE_PENDING ?= signoff/pending-1.2

check-engine: $(BUILD)/rpm_engine/final.def
	$(PYTHON) scripts/check_engine.py $(BUILD)/rpm_engine/final.def --slice-def $(BUILD)/rpm_slice/final.def \
	  --slice-lef $(BUILD)/rpm_slice/views/rpm_slice.lef --abstract $(BUILD)/rpm_engine/views/rpm_engine.lef \
	  --pending $(CHECK_ENGINE_PENDING)

# Each case names its abstract, since the script's default is the base build's, which a release of
# a later layout need not build. The bad case has u_slice3 upright, wide channels (12 um with the first outline), an SLVT cell, and M6 and M8 wires where they may not run.
# With its north row lowered, the spine leaves no M4 track beside the chain map. A wire of the slice
# on the middle bus stripe shows at all four instances, and an abstract without M6 obstruction opens
# M6 off the stripes (its M6 statement may carry a DESIGNRULEWIDTH). The abstract of release 1.2 stops its openings at the stripes, and a router
# keeps 72 nm from its tall obstruction bands, so no whole stripe gives 32 tracks. An opened abstract
# whose band below the south row's middle stripe is lowered by 50 nm takes in the slice wires on the
# track below it at both south instances.
BUS_RELEASE_ABSTRACT ?= views/release-1.2/rpm_engine.lef

check-engine-fails:
	@! $(PYTHON) scripts/check_engine.py tests/cases/check_engine_bad.def --slice-def $(BUILD)/rpm_slice/final.def \
	  --slice-lef $(BUILD)/rpm_slice/views/rpm_slice.lef --abstract $(BUILD)/rpm_engine/views/rpm_engine.lef \
	  > $(BUILD)/check_engine_bad.out
	@grep -q "FAIL orientation: u_slice3 is R0, required MX" $(BUILD)/check_engine_bad.out
	@grep -q "FAIL channels: north channel .* um, limit 10.0 um" $(BUILD)/check_engine_bad.out
	@grep -q "FAIL slvt_share: top 50.00% SLVT" $(BUILD)/check_engine_bad.out
	@grep -q "FAIL layers: 2 signal shapes above M7" $(BUILD)/check_engine_bad.out
	@grep -q "FAIL m6_over_slices: 2 top signal shapes on M6" $(BUILD)/check_engine_bad.out
	@sed 's/ 176040 ) N ;/ 130000 ) N ;/' tests/cases/check_engine_bad.def > $(BUILD)/check_engine_low.def
	@! $(PYTHON) scripts/check_engine.py $(BUILD)/check_engine_low.def --slice-def $(BUILD)/rpm_slice/final.def \
	  --slice-lef $(BUILD)/rpm_slice/views/rpm_slice.lef --abstract $(BUILD)/rpm_engine/views/rpm_engine.lef \
	  > $(BUILD)/check_engine_low.out
	@grep -q "FAIL channels: 0.000 um of M4 beside the chain map gives 0 tracks for 1 fwd_in and rev_out wires" \
	  $(BUILD)/check_engine_low.out
	@$(PYTHON) -c "import sys; t = open(sys.argv[1]).read(); i = t.index('+ ROUTED ', t.index('\nNETS ')); \
	  sys.stdout.write(t[:i] + '+ ROUTED M6 ( 10000 48720 ) ( 20000 48720 )\n      NEW ' + t[i + 9:])" \
	  $(BUILD)/rpm_slice/final.def > $(BUILD)/check_engine_slice_wire.def
	@! $(PYTHON) scripts/check_engine.py $(BUILD)/rpm_engine/final.def --slice-def $(BUILD)/check_engine_slice_wire.def \
	  --slice-lef $(BUILD)/rpm_slice/views/rpm_slice.lef --abstract $(BUILD)/rpm_engine/views/rpm_engine.lef \
	  > $(BUILD)/check_engine_slice_wire.out
	@grep -q "FAIL bus_tracks: 4 slice shapes on M6 bus stripes" $(BUILD)/check_engine_slice_wire.out
	@$(PYTHON) -c "import re, sys; t = open(sys.argv[1]).read(); o = t.index('\n  OBS'); \
	  i = o + re.search(r'LAYER M6[ A-Z0-9.]*;', t[o:]).start(); \
	  j = t.index('LAYER M7 ;', i); sys.stdout.write(t[:i] + t[j:])" \
	  $(BUILD)/rpm_engine/views/rpm_engine.lef > $(BUILD)/check_engine_open_m6.lef
	@! $(PYTHON) scripts/check_engine.py $(BUILD)/rpm_engine/final.def --slice-def $(BUILD)/rpm_slice/final.def \
	  --slice-lef $(BUILD)/rpm_slice/views/rpm_slice.lef --abstract $(BUILD)/check_engine_open_m6.lef \
	  > $(BUILD)/check_engine_open_m6.out
	@grep -q "FAIL bus_tracks: the abstract leaves M6 open at" $(BUILD)/check_engine_open_m6.out
	@! $(PYTHON) scripts/check_engine.py $(BUILD)/rpm_engine/final.def --slice-def $(BUILD)/rpm_slice/final.def \
	  --slice-lef $(BUILD)/rpm_slice/views/rpm_slice.lef --abstract $(BUS_RELEASE_ABSTRACT) \
	  > $(BUILD)/check_engine_release_abstract.out
	@grep -q "FAIL bus_openings: 15 of 15 whole stripes over the south row give fewer than 32 usable M6 tracks (29)" \
	  $(BUILD)/check_engine_release_abstract.out
	@grep -q "FAIL bus_openings: 15 of 15 whole stripes over the north row give fewer than 32 usable M6 tracks (29)" \
	  $(BUILD)/check_engine_release_abstract.out
	@$(PYTHON) scripts/bus_abstract.py $(BUILD)/rpm_engine/views/rpm_engine.lef --out $(BUILD)/check_engine_opened.lef \
	  --def $(BUILD)/rpm_engine/final.def --slice-def $(BUILD)/rpm_slice/final.def \
	  --slice-lef $(BUILD)/rpm_slice/views/rpm_slice.lef > /dev/null
	@$(PYTHON) -c "import sys; lines = open(sys.argv[1]).read().split('\n'); \
	  k = max((n for n, l in enumerate(lines) if l.startswith('     RECT ') and 0 < float(l.split()[2]) and float(l.split()[4]) <= 47.711), \
	    key=lambda n: float(lines[n].split()[4])); \
	  w = lines[k].split(); w[4] = '%.3f' % (float(w[4]) - 0.05); lines[k] = '     ' + ' '.join(w); sys.stdout.write('\n'.join(lines))" \
	  $(BUILD)/check_engine_opened.lef > $(BUILD)/check_engine_wide.lef
	@! $(PYTHON) scripts/check_engine.py $(BUILD)/rpm_engine/final.def --slice-def $(BUILD)/rpm_slice/final.def \
	  --slice-lef $(BUILD)/rpm_slice/views/rpm_slice.lef --abstract $(BUILD)/check_engine_wide.lef \
	  > $(BUILD)/check_engine_wide.out
	@grep -q "FAIL bus_openings: [0-9]* slice shapes inside the abstract's M6 openings, spacing included, such as u_slice[23]/" \
	  $(BUILD)/check_engine_wide.out
	@echo "check_engine fails on tests/cases/check_engine_bad.def, on it with the north row lowered, on a slice wire on a bus stripe, on an abstract with M6 open, on the abstract of release 1.2 and on an opening widened past a slice wire, as it should"

# The IR feed points that sign-off reads must be those of the grid as built.
ENGINE_CONFIG ?= signoff/rpm_engine.toml
check-sources: $(BUILD)/rpm_engine/bumps/bump_map.csv
	$(PYTHON) scripts/check_sources.py $(ENGINE_CONFIG) $(BUILD)/rpm_engine/bumps/power_sources.toml

# A copy whose first VSS point stands 100 um further right must fail on VSS alone.
check-sources-fails: $(BUILD)/rpm_engine/bumps/bump_map.csv
	@mkdir -p $(BUILD)/check_sources_bad
	@$(PYTHON) -c 'import sys; t = open(sys.argv[1]).read(); i = t.index("[", t.index("sources.VSS") + 15) + 7; \
	  print(t[:i] + str(int(t[i:t.index(".", i)]) + 100) + t[t.index(".", i):], end="")' \
	  $(BUILD)/rpm_engine/bumps/power_sources.toml > $(BUILD)/check_sources_bad/power_sources.toml
	@! $(PYTHON) scripts/check_sources.py $(ENGINE_CONFIG) $(BUILD)/check_sources_bad/power_sources.toml \
	  > $(BUILD)/check_sources_bad/out.txt
	@grep -q "^FAIL VSS" $(BUILD)/check_sources_bad/out.txt
	@grep -q "^pass VDD" $(BUILD)/check_sources_bad/out.txt
	@echo "check_sources fails on a moved VSS point as it should"

# Hold buffers of both final layouts by cause
.PHONY: hold-causes
hold-causes: $(BUILD)/rpm_slice/final.odb $(ENGINE_OUT)/final.odb
	@for level in rpm_slice rpm_engine; do \
	  HOLD_DB=$(BUILD)/$$level/final.odb $(PNR_RUN) scripts/hold_causes.tcl > $(BUILD)/$$level/hold_causes.log 2>&1 \
	    || { tail -20 $(BUILD)/$$level/hold_causes.log; exit 1; }; \
	  grep -q "hold cause: total" $(BUILD)/$$level/hold_causes.log || { echo "$$level: no hold count"; exit 1; }; \
	  echo "$$level:"; grep "hold cause" $(BUILD)/$$level/hold_causes.log; \
	done
