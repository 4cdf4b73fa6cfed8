# Limits of the Rhodonite-TRM top level (rhodonite_trm), from its specification.
kind = "block"
kit = "asap7"
cells = 30000                  # twice the planned 15,000 cells of the top's own logic

[limits]
ir_drop_pct = 1.9              # the top's share of the 3% static drop; each partition holds 1.0%

[routing]
top_layer = "M7"
top_supply_layer = "M9"

[power]
macro_mw.fakeram7_256x32 = 1.0

[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 1.0
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = "clk"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.030]

[[timing.port]]
name = "cluster*"
modes = ["func"]
input_ns = [0.0, 0.4]
output_ns = [0.0, 0.4]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5

[[timing.port]]
name = "frontend_*"
modes = ["func"]
input_ns = [0.0, 0.5]
output_ns = [0.0, 0.5]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5

# Sustained read rate on interleaved traffic: 3.2 lines per cycle across the four ports
[[goal]]
figure = "bench_read_lines_per_kcycle"
min = 3200

# Uncontended read latency, port to port, at the nearest and the farthest pair
[[goal]]
figure = "bench_read_latency_pair1_cycles"
max = 8

[[goal]]
figure = "bench_read_latency_pair4_cycles"
max = 8

[[goal]]
figure = "read_latency_spread_cycles"
value = "bench_read_latency_pair4_cycles - bench_read_latency_pair1_cycles"
min = 0
max = 0

# Outline at RTL freeze: 188.622 x 820.800 um, four pairs of 89.316 x 181.44 um partitions along a 9.99 um spine
[[goal]]
figure = "die_area_um2"
max = 154821
