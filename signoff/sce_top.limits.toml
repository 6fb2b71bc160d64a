# Ecossaise-SCE top level: the specification's limits
kind = "block"
kit = "asap7"
cells = 18000                       # ceiling: twice the top level's own estimate of 9,000

[limits]
ir_drop_pct = 2.5                   # the top's share of the 3% static IR limit

[routing]
top_layer = "M7"
top_supply_layer = "M9"

[power]
macro_mw = { fakeram_256x64 = 5.0 }

# CLOCKS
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

# PORTS
[[timing.port]]
name = "ingest_*"                   # far NoC bridge
modes = ["func"]
input_ns = [0.0, 0.5]
output_ns = [0.0, 0.5]

[[timing.port]]
name = "egress_*"                   # adjacent DMA
modes = ["func"]
input_ns = [0.0, 0.4]
output_ns = [0.0, 0.4]
load_ff = 5

[[timing.port]]
name = ["sb_*", "rst_n"]            # query controller
modes = ["func"]
input_ns = [0.0, 0.45]
output_ns = [0.0, 0.45]

[[timing.port]]
name = "*"
modes = ["func"]
input_ns = [0.0, 0.5]
output_ns = [0.0, 0.5]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

# THROUGHPUT
[[goal]]
figure = "filter_pass_latency_cycles"
value = "bench_filter_cycles - 512 / bench_lanes"
max = 24

[[goal]]
figure = "project_pass_latency_cycles"
value = "bench_project_cycles - 256"
max = 24

# DIE AT RTL FREEZE
# The floorplan's die around the partitions, the selection SRAMs and the bands between them.
[[goal]]
figure = "die_area_um2"
max = 92768.5
