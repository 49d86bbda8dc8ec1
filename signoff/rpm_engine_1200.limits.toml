# rpm_engine at the 1.2 GHz speed grade: the top level, with four rpm_slice instances
kind = "block"
kit = "asap7"

# Ceiling: twice the specification's estimate of 17,000 instances of the top's own
cells = 34000

# Static drop at storm power. The specification allows 3% per rail at 1.25 times
# storm power over both levels, which is 2.4% at storm power; the top's share is 1.8%.
[limits]
ir_drop_pct = 1.8

[routing]
top_layer = "M7"
top_supply_layer = "M9"

# SRAM power at full rate: the specification's figures at 1.125 GHz, scaled to 1.2 GHz
[power]
macro_mw.fakeram_256x64 = 1.92
macro_mw.fakeregfile_64x64 = 1.28

# Clocks: core_clk at 1.2 GHz, fab_clk and scan shift as at 1.125 GHz
[[timing.clock]]
name = ["core_clk"]
modes = ["func"]
period_ns = 0.833
uncertainty_ns = [0.008, 0.027]

[[timing.clock]]
name = ["fab_clk"]
modes = ["func"]
period_ns = 2.0
uncertainty_ns = [0.008, 0.027]

[[timing.clock]]
name = ["core_clk"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.027]

[[timing.clock]]
name = ["fab_clk"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.027]

[[timing.clock]]
name = ["*"]
uncertainty_ns = [0.008, 0.027]

# Port budgets in functional mode, in picoseconds as at 1.125 GHz
[[timing.port]]
name = ["fwd_*"]
modes = ["func"]
input_ns = [0.0, 0.355]
output_ns = [0.0, 0.400]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 4.0

[[timing.port]]
name = ["rev_*"]
modes = ["func"]
input_ns = [0.0, 0.445]
output_ns = [0.0, 0.320]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 4.0

[[timing.port]]
name = ["ahb_*"]
modes = ["func"]
input_ns = [0.0, 1.0]
output_ns = [0.0, 1.0]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 4.0

# Scan data ports, 30% of the core period each way when they are timed in func
[[timing.port]]
name = ["scan_*"]
modes = ["func"]
input_ns = [0.0, 0.250]
output_ns = [0.0, 0.250]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 4.0

# Clocks, resets and test controls in functional mode: drive and load only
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

# Throughput on the storm workload and reverse latency without contention
[[goal]]
figure = "bench_fwd_per_cycle"
min = 1.0

[[goal]]
figure = "bench_rev_per_cycle"
min = 1.0

[[goal]]
figure = "bench_rev_latency_max"
max = 12

# The die of the 1.125 GHz grade; it may shrink, never grow
[[goal]]
figure = "die_area_um2"
max = 89900
