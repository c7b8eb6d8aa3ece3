kind = "block"
kit = "asap7"
cells = 32000                      # twice the top's estimate of 16,000

[limits]
ir_drop_pct = 2.0                  # the top's share of the 3% per rail; the partitions hold 1.0%

[routing]
top_layer = "M7"

[power]
corner = "SS"

# CLOCKS
[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 1.111                  # 900 MHz
uncertainty_ns = [0.008, 0.035]

[[timing.clock]]
name = "fclk"
modes = ["func"]
period_ns = 2.5                    # 400 MHz, asynchronous to clk
uncertainty_ns = [0.008, 0.035]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0                   # scan shift, 100 MHz
uncertainty_ns = [0.008, 0.035]

# PORT BUDGETS, fixed in ps when the core clock rises
[[timing.port]]
name = ["rx_*", "ack_*", "tx_*", "cmd_*"]
modes = ["func"]
input_ns = [0.0, 0.430]
output_ns = [0.0, 0.430]

[[timing.port]]
name = "axi_*"
modes = ["func"]
input_ns = [0.0, 0.580]
output_ns = [0.0, 0.580]

[[timing.port]]
name = "ahb_*"
modes = ["func"]
input_ns = [0.0, 1.1]              # against fclk
output_ns = [0.0, 1.1]

[[timing.port]]
name = "*"
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5

# THROUGHPUT AND LATENCY
[[goal]]
figure = "bench_contexts_per_kcycle"     # FIGURE contexts_per_kcycle, workload run
min = 1000

[[goal]]
figure = "bench_hit_latency_cycles"      # FIGURE hit_latency_cycles, idle latency run
max = 10

# OUTLINE, fixed at RTL freeze: the 2.5:1 rectangle around two rows of four partitions with 12 um channels
[[goal]]
figure = "die_area_um2"
max = 259000
