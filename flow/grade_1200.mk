# Release 1.4: the engine at the 1.2 GHz speed grade (core_clk at 833 ps) on release 1.3's outline,
# pins and bus openings. Release 1.3's rules above stay as they are; this file adds the grade's.

G12_DIR := $(BUILD)/grade_1200
G12_SLICE_SDC := constraints/rpm_slice_1200_func.sdc
G12_ENGINE_SDC := constraints/rpm_engine_1200_func.sdc

# Measurement: slack by class of path on release 1.3's routed layouts of both levels and flat, at the
# grade's clock, from release 1.3's sign-off runs (make signoff), with no change to the layout
G12_MEASURE := $(G12_DIR)/measure
G12_NEAR ?= 20
G12_PATHS_ENV = PATHS_LIBS_SS="$(call flat_cells,SS)" PATHS_LIBS_FF="$(call flat_cells,FF)" PATHS_NEAR=$(G12_NEAR)

.PHONY: grade-1200-measure
grade-1200-measure:
	@mkdir -p $(G12_MEASURE)
	$(G12_PATHS_ENV) PATHS_LEVEL=slice PATHS_SLICE=$(BUILD)/signoff/rpm_slice_spares PATHS_SDC=$(G12_SLICE_SDC) \
	  PATHS_OUT=$(G12_MEASURE) $(PNR_RUN) flow/grade_1200/paths.tcl > $(G12_MEASURE)/slice.log 2>&1 \
	  || { tail -20 $(G12_MEASURE)/slice.log; exit 1; }
	$(G12_PATHS_ENV) PATHS_LEVEL=top PATHS_TOP=$(BUILD)/signoff/rpm_engine_spares PATHS_SDC=$(G12_ENGINE_SDC) \
	  PATHS_SLICE_LIBS_SS=$(SP_DIR)/rpm_slice/views/rpm_slice_SS.lib PATHS_SLICE_LIBS_FF=$(SP_DIR)/rpm_slice/views/rpm_slice_FF.lib \
	  PATHS_OUT=$(G12_MEASURE) $(PNR_RUN) flow/grade_1200/paths.tcl > $(G12_MEASURE)/top.log 2>&1 \
	  || { tail -20 $(G12_MEASURE)/top.log; exit 1; }
	$(G12_PATHS_ENV) PATHS_LEVEL=flat PATHS_TOP=$(BUILD)/signoff/rpm_engine_spares PATHS_SLICE=$(BUILD)/signoff/rpm_slice_spares \
	  PATHS_SDC=$(G12_ENGINE_SDC) PATHS_OUT=$(G12_MEASURE) $(PNR_RUN) flow/grade_1200/paths.tcl \
	  > $(G12_MEASURE)/flat.log 2>&1 || { tail -20 $(G12_MEASURE)/flat.log; exit 1; }
	@cat $(G12_MEASURE)/slice.csv $(G12_MEASURE)/top.csv $(G12_MEASURE)/flat.csv

