kind = "block"
kit = "asap7"
cells = 44000                      # twice the partition's estimate of 22,000

[limits]
ir_drop_pct = 1.0                  # the partition's share of the 3% per rail; the top holds 2.0%

[routing]
top_layer = "M6"
top_supply_layer = "M6"

[power]
corner = "SS"
macro_mw = { fakeram_256x128 = 3.0, fakeregfile_64x64 = 1.0 }

# CLOCKS
[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 1.111                  # 900 MHz
uncertainty_ns = [0.008, 0.035]

[[timing.clock]]
name = "clk"
modes = ["shift"]
period_ns = 10.0                   # scan shift, 100 MHz
uncertainty_ns = [0.008, 0.035]

# OUTLINE, fixed at RTL freeze: the partition at 53% starting utilization
[[goal]]
figure = "die_area_um2"
max = 17900
