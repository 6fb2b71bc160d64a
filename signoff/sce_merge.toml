include = "signoff/sce_merge.limits.toml"
design = "designs/sce_merge.json"
# The constraint audit times each of the 2,430 ports in turn and was cut off at 60 minutes, about nine
# tenths through, at a patience of 3.
patience = 6

# The build folder of the layout under judgement; signoff run ... -D build=FOLDER for another.
[vars]
build = "build"

[files]
synth = "$build/sce_merge/synth/sce_merge.v"
def = "$build/sce_merge/signoff/final.def"
gds = "$build/sce_merge/signoff/final.gds"

[[macro]]
name = "fakeram7_256x32"
model = ["tb/models/fakeram7_256x32.v"]

# The selection macros stand in the rest of the top, which the bench needs around this partition.
[[macro]]
name = "fakeram_256x64"
model = ["tb/models/fakeram_256x64.v"]

[[mode]]
name = "func"
sdc = ["constraints/sce_merge.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/sce_merge.sdc"]

# PORT BUDGETS
# Each partition port is registered at both ends and gets half the period outside. An input changes no
# earlier than 10 ps after the mean clock arrival, from the clock-to-output of the register that drives
# it (derived in the constraints). The scan inputs keep 0 there, which this bound allows.
[[timing.port]]
name = "*"
modes = ["func"]
input_ns = [0.01, 0.5]
output_ns = [0.0, 0.5]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.01, 4.0]
output_ns = [0.0, 4.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and the chains stitched after placement; the RTL ties scan_out low"

# MERGE PORT BENCH
# The merge unit alone, with the top and the slices modelled at its ports. Through the top a pass needs
# a config packet and 1,024 load beats after a reset, so only this bench starts a pass in the first
# cycle out of reset, or reads the partial outputs back right after one.
[[extra_bench]]
top = "sce_merge_tb"
files = ["tb/sce_merge_tb.sv"]
plusargs = ["+seed=1", "+seed=2", "+seed=3"]

# CORE AT RTL FREEZE
# The locked limits hold the die at freeze (120.528 x 192.24 um). The floorplan sized the core at the
# specification's 46% utilization: 7,531.9 um2 of standard cells in the synthesized scan netlist and
# 2,809.0 um2 of banks, on a 118.368 x 190.08 um core.
[[goal]]
figure = "core_area_um2"
max = 22499.4
