include = "signoff/rpm_slice.limits.toml"
design = "designs/rpm_slice.json"

[files]
synth = "build/rpm_slice/synth.v"
def = "build/rpm_slice/final.def"
gds = "build/rpm_slice/final.gds"

[[macro]]
name = "fakeram_256x128"

[[macro]]
name = "fakeram_256x64"

[[mode]]
name = "func"
sdc = ["constraints/rpm_slice_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/rpm_slice_shift.sdc"]

# Slice port budgets: every slice port is registered on both sides, and each side gets 400 ps of the
# 889 ps until flat timing refines the split
[[timing.port]]
name = ["core_rst_n", "epoch_tick", "lkp_*", "lrn_*", "rsp_*", "init_done"]
modes = ["func"]
input_ns = [0.0, 0.400]
output_ns = [0.0, 0.400]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 4.0

# Scan ports, 30% of the core period when they are timed in func
[[timing.port]]
name = ["scan_*"]
modes = ["func"]
input_ns = [0.0, 0.267]
output_ns = [0.0, 0.267]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 4.0

# Clock and test_mode in func: drive and load only
[[timing.port]]
name = ["*"]
modes = ["func"]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 4.0

# Scan shift at 100 MHz: every port, 30% of the shift period each way
[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 3.0]
output_ns = [0.0, 3.0]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 4.0

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the scan chains are stitched by the layout scripts after global placement; the RTL ties scan_out low"

# The slice is tested in place by the top's bench, which also needs the top's regfile macros
[[macro]]
name = "fakeregfile_64x64"
model = ["sim/fakeregfile_64x64.v"]

# The slice's own testbench drives its ports at exact cycles, which the top cannot place
[[extra_bench]]
top = "rpm_slice_tb"
files = ["tb/rpm_slice_tb.sv"]
plusargs = ["+test=basic", "+test=ager_learn", "+test=claim_invalidate", "+test=claim_restart",
            "+test=all_claimed", "+test=three_credits", "+test=early_free", "+test=write_join"]

# Design review fixes taken out of the slice RTL. They stand here because they patch only the
# slice's own files, and the slice's bench, which is the top's, must fail in the run named.
[[fault]]
patch = "tests/faults/r1_no_join.patch"
fails = "bench:run/test=learn_order"

[[fault]]
patch = "tests/faults/r3_no_wait.patch"
fails = "bench:run/test=hot_slice"

[[fault]]
patch = "tests/faults/second2_ager_clears_claimed.patch"
fails = "bench:run/test=ager_pending_fabric"

[[fault]]
patch = "tests/faults/second3_join_no_restart.patch"
fails = "bench:run/test=learn_order"

[[fault]]
patch = "tests/faults/second4_claimed_present.patch"
fails = "bench:run/test=learn_order"

[[fault]]
patch = "tests/faults/second6_credit_or.patch"
fails = "bench:run/test=pending_full"

# The reserved M6 stripes, and the project's own checks of the slice, each on a bad input. The
# floorplan through placement is rebuilt from the synthesized netlist in about 10 s.
[[fault]]
patch = "tests/faults/r7_m6_band.patch"
command = "make -o build/rpm_slice/synth.v check-floorplan"
says = "FAIL reserved: no M6 routing blockage covers the stripe"
needs = ["build/rpm_slice/synth.v"]

[[fault]]
name = "floorplan_bad_layout"
build = "cp tests/cases/check_floorplan_bad.def build/rpm_slice/final.def"
command = "make -o build/rpm_slice/final.def check-floorplan-final"
says = "FAIL macros: u_way1_key is MY"
needs = ["build/rpm_slice/final.def"]

[[fault]]
name = "scan_swapped_cells"
build = "python3 tb/scan/swap_scan_cells.py build/rpm_slice/final.v build/rpm_slice/swapped.v && mv build/rpm_slice/swapped.v build/rpm_slice/final.v"
command = "make scan-sim-slice"
says = "SCAN FAIL: 2 of 4 chains"
needs = ["build/rpm_slice/final.v"]

[[fault]]
patch = "tests/faults/xcheck_credit_no_reset.patch"
command = "make reset-xcheck"
says = "lrn_credit unknown"
needs = ["build/rpm_slice/final.v"]
