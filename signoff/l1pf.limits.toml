# Variscite-L1PF, flat level l1pf: the specification's limits for both revisions.
kind = "block"
kit = "asap7"
cells = 106000                      # ceiling: twice the final drop's estimate of 53,000 placed cells

[timing]

# CLOCKS
[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 1.0416                  # 960 MHz
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = "axi_clk"
modes = ["func"]
period_ns = 2.0832                  # 480 MHz, clk divided by two
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0                    # scan shift, 100 MHz
uncertainty_ns = [0.008, 0.030]

# PORT BUDGETS, share of the period used outside the block
[[timing.port]]
name = ["lookup*"]
modes = ["func"]
input_ns = [0.0, 0.68]
output_ns = [0.0, 0.68]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4.0

[[timing.port]]
name = ["train*"]
modes = ["func"]
input_pct = [0, 40]
output_pct = [0, 40]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4.0

[[timing.port]]
name = ["fill*"]
modes = ["func"]
input_pct = [0, 45]
output_pct = [0, 45]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4.0

[[timing.port]]
name = ["l2_*", "mc_*"]
modes = ["func"]
input_pct = [0, 50]
output_pct = [0, 50]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4.0

[[timing.port]]
name = ["axi_*"]
modes = ["func"]
input_pct = [0, 45]
output_pct = [0, 45]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4.0

[[timing.port]]
name = ["*"]
modes = ["func"]
input_pct = [0, 50]
output_pct = [0, 50]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4.0

[[timing.port]]
name = ["*"]
modes = ["shift"]
input_pct = [0, 50]
output_pct = [0, 50]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4.0

[limits]
ir_drop_pct = 3

[routing]
top_layer = "M7"
top_supply_layer = "M9"

[power]
macro_mw = { fakeram_256x128 = 3.0, fakeram7_64x256 = 3.0, fakeram7_128x64 = 1.5 }

# THROUGHPUT, from the sustained workload
[[goal]]
figure = "bench_train_interval"
max = 2.0

[[goal]]
figure = "bench_issue_interval"
max = 2.0

[[goal]]
figure = "bench_delivery_interval"
max = 2.0

# LATENCY, largest over all runs
[[goal]]
figure = "bench_max_lookup_latency"
max = 6

[[goal]]
figure = "bench_max_prefetch_latency"
max = 8

# OUTLINE, from the utilization of 54% at the final drop: the routed base holds 10,553 um2 of cells and
# taps, the final drop about 8% more, and the macros 18,544 um2, so the 2:1 core is about 281.9 x 140.9 um
# (522 rows of 0.27 um), the base near 50%, and the die within 41,000 um2 with its margins.
[[goal]]
figure = "die_area_um2"
max = 41000
