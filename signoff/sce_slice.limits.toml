# Ecossaise-SCE slice partition: the specification's limits
kind = "block"
kit = "asap7"
cells = 26400                       # ceiling: twice the planned size of 13,200 at eight lanes (estimate 20,000, corrected at first synthesis)

[limits]
ir_drop_pct = 0.5                   # the partition's share of the 3% static IR limit

[routing]
top_layer = "M5"
top_supply_layer = "M5"

[power]
macro_mw = { fakeram7_256x32 = 3.0 }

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

# OUTLINE AT RTL FREEZE
# 54% utilization: the synthesized scan netlist's standard cells and the eight banks over the core.
[[goal]]
figure = "die_area_um2"
max = 10088.2
