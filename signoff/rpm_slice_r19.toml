# Release 1.9: the slice at 1.125 GHz, release 1.8's slice built again from the same sources and
# scripts
include = "signoff/rpm_slice.limits.toml"
design = "designs/rpm_slice_learn_wait.json"

[files]
synth = "build/release_1.9/flow/rpm_slice/synth.v"
def = "build/release_1.9/rpm_slice/final.def"
gds = "build/release_1.9/rpm_slice/final.gds"

[[macro]]
name = "fakeram_256x128"

[[macro]]
name = "fakeram_256x64"

[[mode]]
name = "func"
sdc = ["constraints/rpm_slice_r18_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/rpm_slice_r18_shift.sdc"]

# Slice port budgets: every slice port is registered on both sides, and the top takes 400 ps of
# the period on each side. The minimum budgets are 30 ps at the inputs and 15 ps beyond the
# outputs, from the mean clock arrival (the specification, section Timing budgets).
[[timing.port]]
name = ["core_rst_n", "epoch_tick", "lkp_*", "lrn_*", "rsp_*", "init_done"]
modes = ["func"]
input_ns = [0.030, 0.400]
output_ns = [0.015, 0.400]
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

# Scan shift at 100 MHz: every port, 30% of the shift period each way, and the data ports'
# minimum budgets of functional mode
[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.030, 3.0]
output_ns = [0.015, 3.0]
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

# The slice's own testbench, with its wait limit patched to 8 and a run that puts an invalidate in
# every pending entry in turn
[[extra_bench]]
top = "rpm_slice_tb"
files = ["build/eco/learn_wait/src/tb/rpm_slice_tb.sv"]
plusargs = ["+test=basic", "+test=ager_learn", "+test=claim_invalidate", "+test=claim_restart",
            "+test=all_claimed", "+test=three_credits", "+test=early_free", "+test=write_join",
            "+test=invalidate_entries"]

# The ECO's own targets under one hot slice, and the storm and latency as released
[[goal]]
figure = "bench_hot_fwd_per_cycle"
min = 0.18

[[goal]]
figure = "bench_hot_rev_per_cycle"
min = 0.85

[[goal]]
figure = "bench_fwd_per_cycle"
min = 1.0

[[goal]]
figure = "bench_rev_per_cycle"
min = 1.0

[[goal]]
figure = "bench_rev_latency_max"
max = 10

# The slice is release 1.8's, built again from the same sources and scripts. Sign-off takes no
# [frozen] start equal to the final layout, so make check-slice-1.9 compares the two byte for byte.

# The spare stage leaving one input of a spare unconnected must fail the project's spare check.
[[fault]]
name = "spares_open_input"
patch = "tests/faults/spares_open_input.patch"
build = "make r19-spares-slice-only"
command = "make check-spares-slice-r19"
says = "FAIL 1 spare inputs not tied in their cluster, such as spare_c00_xor2/B"
needs = ["build/release_1.9/flow/rpm_slice/final.odb", "build/eco/spares/rpm_slice/final.def"]

# Design review fixes taken out of the slice RTL, in the patched copy that make writes
[[fault]]
patch = "tests/faults/r1_no_join.patch"
build = "make learn-wait-src"
fails = "bench:run/test=learn_order"

[[fault]]
patch = "tests/faults/learn_wait_r3_never_blocked.patch"
build = "make learn-wait-src"
fails = "bench:run/test=hot_slice"

[[fault]]
patch = "tests/faults/second2_ager_clears_claimed.patch"
build = "make learn-wait-src"
fails = "bench:run/test=ager_pending_fabric"

[[fault]]
patch = "tests/faults/second3_join_no_restart.patch"
build = "make learn-wait-src"
fails = "bench:run/test=learn_order"

[[fault]]
patch = "tests/faults/second4_claimed_present.patch"
build = "make learn-wait-src"
fails = "bench:run/test=learn_order"

[[fault]]
patch = "tests/faults/second6_credit_or.patch"
build = "make learn-wait-src"
fails = "bench:run/test=pending_full"
