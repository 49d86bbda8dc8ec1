# Release 1.8's top at 1.125 GHz with the bumps off their ideal place, for the power and ir checks
# only (make check-ir-offset-1.8). Design, layout, macros, modes and held ports are those of
# signoff/rpm_engine_r18.toml, and the feed points come from the offset bump stage.
include = ["signoff/rpm_engine.limits.toml", "$sources", "$slice_power"]
design = "designs/rpm_engine_learn_wait.json"

# The bump stage's power_sources.toml under a [power] heading, and the power of the slice's own
# sign-off run as power.macro_mw.rpm_slice. Sign-off takes that power from the slice's report only
# after a whole run of the slice, so it is given here. Each corner passes its own files with -D.
[vars]
sources = "build/ir_offset/r18/bumps/1125_zero/power.toml"
slice_power = "build/ir_offset/r18/slice_power_1125.toml"

[files]
synth = "build/release_1.8/flow/rpm_engine/synth/synth.v"
def = "build/release_1.8/rpm_engine/final.def"
gds = "build/release_1.8/rpm_engine/final.gds"

[[macro]]
name = "fakeram_256x64"

# The kit's model of the regfile has other ports than its LEF
[[macro]]
name = "fakeregfile_64x64"
model = ["sim/fakeregfile_64x64.v"]

# Inside the slice only, named at both levels
[[macro]]
name = "fakeram_256x128"

[[macro]]
name = "rpm_slice"
lef = "build/release_1.8/rpm_slice/views/rpm_slice.lef"
gds = "build/release_1.8/rpm_slice/final.gds"
lib = { slow = "build/release_1.8/rpm_slice/views/rpm_slice_SS.lib", typical = "build/release_1.8/rpm_slice/views/rpm_slice_TT.lib", fast = "build/release_1.8/rpm_slice/views/rpm_slice_FF.lib" }
report = "build/signoff/rpm_slice_r18/report.json"

[[mode]]
name = "func"
sdc = ["constraints/rpm_engine_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/rpm_engine_shift.sdc"]

[[inserted]]
hold = { scan_en = 0, "u_slice*/scan_in*" = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the top's flops and the slices' chains are stitched into eight chains after global placement; the RTL ties scan_out and the slices' scan_in low, and functional mode never reads them"
