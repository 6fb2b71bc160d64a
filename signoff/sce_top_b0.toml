include = "signoff/sce_top.limits.toml"
design = "$design"
# As in A0: the constraint audit and the RTL reader need six times the default patience.
patience = 6

# The build folder of the layout under judgement; signoff run ... -D build=FOLDER for another.
# -D design=designs/sce_top.json puts the A0 top under the B0 bench.
[vars]
build = "build"
design = "$build/eco/b0/designs/sce_top.json"

# The B0 top is the A0 top around the B0 merge unit, whose views come from the ECO's layout.
[files]
synth = "$build/sce_top_b0/synth/sce_top.v"
def = "$build/sce_top_b0/signoff/final.def"
gds = "$build/sce_top_b0/signoff/final.gds"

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
lef = "$build/sce_merge_b0/views/sce_merge.lef"
gds = "$build/sce_merge_b0/signoff/final.gds"
lib = { slow = "$build/sce_merge_b0/views/sce_merge_slow.lib", fast = "$build/sce_merge_b0/views/sce_merge_fast.lib", typical = "$build/sce_merge_b0/views/sce_merge_typical.lib" }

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

# SKEW RUN
# The design's bench already has twelve runs. This one fails on A0, where slice 3 waits for bank 0 until
# slices 0 to 2 have finished.
[[extra_bench]]
top = "sce_tb"
files = ["$build/eco/b0/tb/sce_tb.sv"]
plusargs = ["+test=skew +cases=$build/eco/b0/tests/cases +revision=B0"]

# ISSUE-ORDER RUN
# As in A0, with the issue case's B0 pass time.
[[extra_bench]]
top = "sce_tb"
files = ["$build/eco/b0/tb/sce_tb.sv"]
plusargs = ["+test=sparse +case=issue +seed=21 +revision=B0"]

# LANE AGE RUN
# As in the B0 merge unit.
[[extra_bench]]
top = "sce_tb"
files = ["$build/eco/b0/tb/sce_tb.sv"]
plusargs = ["+test=sparse +case=age +seed=21 +cases=$build/eco/b0/tests/cases +revision=B0"]

# CORE AT RTL FREEZE
# As in A0; the locked limits hold the die.
[[goal]]
figure = "core_area_um2"
max = 91426.9

# HAND-OFF VIEWS
# As in A0, from the B0 top; its abstract is the A0 top's, since only the merge unit changed.
[[rebuilt]]
committed = "views/b0/sce_top.lef"
built = "$build/handoff/b0/sce_top.lef"

[[rebuilt]]
committed = "views/b0/sce_top_*_slow.lib"
built = "$build/handoff/b0/sce_top_*_slow.lib"

[[rebuilt]]
committed = "views/b0/sce_top_*_fast.lib"
built = "$build/handoff/b0/sce_top_*_fast.lib"
