# rpm_slice at the 1.2 GHz speed grade: the partition, placed four times in rpm_engine
kind = "block"
kit = "asap7"

# Ceiling: twice the specification's estimate of 21,000 instances
cells = 42000

# Static drop at storm power. The specification allows 3% per rail at 1.25 times
# storm power over both levels, which is 2.4% at storm power; the slice's share is 0.6%.
[limits]
ir_drop_pct = 0.6

[routing]
top_layer = "M6"
top_supply_layer = "M6"

# SRAM power at full rate: the specification's figures at 1.125 GHz, scaled to 1.2 GHz
[power]
macro_mw.fakeram_256x128 = 3.2
macro_mw.fakeram_256x64 = 1.92

# Core clock at 1.2 GHz; uncertainty as at 1.125 GHz
[[timing.clock]]
name = ["core_clk"]
modes = ["func"]
period_ns = 0.833
uncertainty_ns = [0.008, 0.027]

[[timing.clock]]
name = ["core_clk"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.027]

[[timing.clock]]
name = ["*"]
uncertainty_ns = [0.008, 0.027]

# The outline of the 1.125 GHz grade; it may shrink, never grow
[[goal]]
figure = "die_area_um2"
max = 15400
