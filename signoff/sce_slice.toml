include = "signoff/sce_slice.limits.toml"
design = "designs/sce_slice.json"

# The build folder of the layout under judgement; signoff run ... -D build=FOLDER for another.
[vars]
build = "build"

[files]
synth = "$build/sce_slice/synth/sce_slice.v"
def = "$build/sce_slice/signoff/final.def"
gds = "$build/sce_slice/signoff/final.gds"

[[macro]]
name = "fakeram7_256x32"
model = ["tb/models/fakeram7_256x32.v"]

# The selection macros stand in the rest of the top, which the bench needs around this partition.
[[macro]]
name = "fakeram_256x64"
model = ["tb/models/fakeram_256x64.v"]

[[mode]]
name = "func"
sdc = ["constraints/sce_slice.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/sce_slice.sdc"]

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

# ISSUE-ORDER RUN
# The design's bench already has twelve runs. The issue case puts two rows into bank 6 while lane 2's
# idx_row lies in the slice's upper half, which no other case does.
[[extra_bench]]
top = "sce_tb"
files = [
  "rtl/sce_sram_256x64.sv",
  "rtl/sce_merge.sv",
  "rtl/sce_merge_compactor.sv",
  "rtl/sce_merge_queue.sv",
  "rtl/sce_merge_word_buffer.sv",
  "rtl/sce_merge_write_arbiter.sv",
  "rtl/sce_top.sv",
  "rtl/sce_top_clock_enable.sv",
  "rtl/sce_top_drain.sv",
  "rtl/sce_top_ingest.sv",
  "rtl/sce_top_mask.sv",
  "rtl/sce_top_program.sv",
  "rtl/sce_top_reset.sv",
  "rtl/sce_top_sequencer.sv",
  "rtl/sce_top_store.sv",
  "tb/sce_tb.sv",
]
plusargs = ["+test=sparse +case=issue +seed=21"]

# CORE AT RTL FREEZE
# The locked limits hold the die at freeze (100.44 um square). The floorplan sized the core at the
# specification's 54% utilization: 2,395.5 um2 of standard cells in the synthesized scan netlist and
# 2,809.0 um2 of banks, on a 98.28 um square core.
[[goal]]
figure = "core_area_um2"
max = 9659.0
