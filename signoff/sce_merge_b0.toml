include = "signoff/sce_merge.limits.toml"
design = "$design"
# The RTL reader passed the 15 minutes of a patience of 3 in a run that shared the machine's memory, and
# the constraint audit needed six times the default in A0.
patience = 8

# The build folder of the layout under judgement; signoff run ... -D build=FOLDER for another.
# -D design=designs/sce_merge.json puts the A0 merge unit under the B0 bench.
[vars]
build = "build"
design = "$build/eco/b0/designs/sce_merge.json"

# The B0 netlist is the patched RTL synthesized whole, and the layout is the ECO on the routed A0 merge unit.
[files]
synth = "$build/sce_merge_b0/synth/sce_merge.v"
def = "$build/sce_merge_b0/signoff/final.def"
gds = "$build/sce_merge_b0/signoff/final.gds"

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
# As in A0.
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

# SKEW RUN
# The design's bench already has twelve runs. This one fails on A0, where slice 3 waits for bank 0 until
# slices 0 to 2 have finished.
[[extra_bench]]
top = "sce_tb"
files = [
  "$build/eco/b0/rtl/sce_sram_256x64.sv",
  "$build/eco/b0/rtl/sce_slice.sv",
  "$build/eco/b0/rtl/sce_slice_bank.sv",
  "$build/eco/b0/rtl/sce_slice_lane.sv",
  "$build/eco/b0/rtl/sce_top.sv",
  "$build/eco/b0/rtl/sce_top_clock_enable.sv",
  "$build/eco/b0/rtl/sce_top_drain.sv",
  "$build/eco/b0/rtl/sce_top_ingest.sv",
  "$build/eco/b0/rtl/sce_top_mask.sv",
  "$build/eco/b0/rtl/sce_top_program.sv",
  "$build/eco/b0/rtl/sce_top_reset.sv",
  "$build/eco/b0/rtl/sce_top_sequencer.sv",
  "$build/eco/b0/rtl/sce_top_store.sv",
  "$build/eco/b0/tb/sce_tb.sv",
]
plusargs = ["+test=skew +cases=$build/eco/b0/tests/cases +revision=B0"]

# LANE AGE RUN
# Lanes 3 and 5 of slice 0 want one bank in the same cycle of a timed projection, so a wrong age
# between them moves the pass time.
[[extra_bench]]
top = "sce_tb"
files = [
  "$build/eco/b0/rtl/sce_sram_256x64.sv",
  "$build/eco/b0/rtl/sce_slice.sv",
  "$build/eco/b0/rtl/sce_slice_bank.sv",
  "$build/eco/b0/rtl/sce_slice_lane.sv",
  "$build/eco/b0/rtl/sce_top.sv",
  "$build/eco/b0/rtl/sce_top_clock_enable.sv",
  "$build/eco/b0/rtl/sce_top_drain.sv",
  "$build/eco/b0/rtl/sce_top_ingest.sv",
  "$build/eco/b0/rtl/sce_top_mask.sv",
  "$build/eco/b0/rtl/sce_top_program.sv",
  "$build/eco/b0/rtl/sce_top_reset.sv",
  "$build/eco/b0/rtl/sce_top_sequencer.sv",
  "$build/eco/b0/rtl/sce_top_store.sv",
  "$build/eco/b0/tb/sce_tb.sv",
]
plusargs = ["+test=sparse +case=age +seed=21 +cases=$build/eco/b0/tests/cases +revision=B0"]

# MERGE PORT BENCH
# As in A0. Its checks hold under either write-slot order.
[[extra_bench]]
top = "sce_merge_tb"
files = ["tb/sce_merge_tb.sv"]
plusargs = ["+seed=1", "+seed=2", "+seed=3"]

# FROZEN A0 LAYOUT
# The outline is kept: the locked die goal applies to B0 as it is, and the core is A0's.
[frozen]
start = "$build/sce_merge_b0/signoff/a0.def"
keep = ["ports", "pins", "pin_order", "outline", "clock_tree", "placement"]
except = ["u_write_arbiter/*"]
reason = "the B0 write-slot arbiter replaces the A0 one's cells; its two pointer flops join existing clock leaves"

# DISTURBANCE
[[goal]]
figure = "eco_cells"
value = "cells_added + cells_moved"
max = 250
