include = "signoff/sce_top.limits.toml"
design = "designs/sce_top.json"
# The constraint audit times each port in turn, which took over an hour at the merge unit.
patience = 6

# The build folder of the layout under judgement; signoff run ... -D build=FOLDER for another.
[vars]
build = "build"

[files]
synth = "$build/sce_top/synth/sce_top.v"
def = "$build/sce_top/signoff/final.def"
gds = "$build/sce_top/signoff/final.gds"

[[macro]]
name = "fakeram7_256x32"
model = ["tb/models/fakeram7_256x32.v"]

[[macro]]
name = "fakeram_256x64"
model = ["tb/models/fakeram_256x64.v"]

[[macro]]
name = "sce_slice"
lef = "$build/sce_slice/views/sce_slice.lef"
gds = "$build/sce_slice/signoff/final.gds"
lib = { slow = "$build/sce_slice/views/sce_slice_slow.lib", fast = "$build/sce_slice/views/sce_slice_fast.lib", typical = "$build/sce_slice/views/sce_slice_typical.lib" }

[[macro]]
name = "sce_merge"
lef = "$build/sce_merge/views/sce_merge.lef"
gds = "$build/sce_merge/signoff/final.gds"
lib = { slow = "$build/sce_merge/views/sce_merge_slow.lib", fast = "$build/sce_merge/views/sce_merge_fast.lib", typical = "$build/sce_merge/views/sce_merge_typical.lib" }

[[mode]]
name = "func"
sdc = ["constraints/sce_top.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/sce_top.sdc"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and the chains stitched after placement; the RTL ties the top's own scan_out bits low"

# ISSUE-ORDER RUN
# The design's bench already has twelve runs. The issue case adds lane patterns of the compactors and
# the slices' bank queues, with a pass time held to the cycle model.
[[extra_bench]]
top = "sce_tb"
files = ["tb/sce_tb.sv"]
plusargs = ["+test=sparse +case=issue +seed=21"]

# CORE AT RTL FREEZE
# The locked limits hold the die at freeze (377.568 x 245.7 um), around the partitions, the selection
# SRAMs and the bands between them; its core is 375.408 x 243.54 um.
[[goal]]
figure = "core_area_um2"
max = 91426.9

# HAND-OFF VIEWS
# The top's abstract and its slow and fast models in both modes, as make handoff writes them.
[[rebuilt]]
committed = "views/a0/sce_top.lef"
built = "$build/handoff/a0/sce_top.lef"

[[rebuilt]]
committed = "views/a0/sce_top_*_slow.lib"
built = "$build/handoff/a0/sce_top_*_slow.lib"

[[rebuilt]]
committed = "views/a0/sce_top_*_fast.lib"
built = "$build/handoff/a0/sce_top_*_fast.lib"
