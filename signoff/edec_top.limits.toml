# Top level: the specification's limits
kind = "block"
kit = "asap7"

# About 16,000 cells estimated at the top itself; the ceiling is twice that
cells = 32000

[limits]
# 3% at 1.25 times the non-anchor pass power, shared 0.625% partition and
# 2.375% top; drop is linear in power, so 1.9% at the workload's own power
ir_drop_pct = 1.9

[routing]
top_layer = "M7"
top_supply_layer = "M9"

[power]
mode = "func"

[timing]
max_delay_ns = 1.0

[[timing.clock]]
name = "clk"
modes = ["func", "func_iso"]
period_ns = 1.0
uncertainty_ns = [0.010, 0.030]

[[timing.clock]]
name = "clk"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.010, 0.030]

[[timing.clock]]
name = "pclk"
modes = ["func", "func_iso", "shift"]
period_ns = 10.0
uncertainty_ns = [0.010, 0.030]

[[timing.port]]
name = "prm_*"
modes = ["func", "func_iso"]
input_ns = [0.0, 0.40]
output_ns = [0.0, 0.40]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5

[[timing.port]]
name = "bs_*"
modes = ["func", "func_iso"]
input_ns = [0.0, 0.55]
output_ns = [0.0, 0.55]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5

[[timing.port]]
name = "lat_*"
modes = ["func", "func_iso"]
input_ns = [0.0, 0.45]
output_ns = [0.0, 0.45]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5

[[timing.port]]
name = "apb_*"
modes = ["func", "func_iso", "shift"]
input_ns = [0.0, 4.5]
output_ns = [0.0, 4.5]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5

# Throughput, one symbol per cycle per lane in either pass
[[goal]]
figure = "bench_anchor_rate_permille"
min = 1000

[[goal]]
figure = "bench_nonanchor_rate_permille"
min = 1000

# West edge to east edge, without contention
[[goal]]
figure = "bench_latency_cycles"
max = 21
