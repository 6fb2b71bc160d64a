# Ecossaise-SCE

Ecossaise-SCE is the selection-compaction evaluator of an analytics query
accelerator. It runs compiled filter and projection programs over batches of
2,048 rows of four 32-bit columns, and returns the selection vector and one output
column. It is built on ASAP7 at 1.0 GHz in three levels: `sce_top` holds four
copies of the evaluation slice `sce_slice` (eight column banks and eight row lanes
each) and the compaction and merge unit `sce_merge` (four compactors, the
write-slot arbiter and eight partial-output banks), with 42 SRAMs in all.

![Placed slice: eight banks in facing pairs along the north edge, lane band below](doc/figures/sce_slice_place.png)

The design is specified in `doc/plan.rst` (units, pipeline, clocking, floorplan,
power, the B0 change) and `doc/interface.rst` (ports, packets, registers, and the
outcome where requests meet). `doc/design_review.rst` lists the faults found in
the plan and what covers each.

## Status

Every level is synthesized and placed on its designed floorplan by `make`, with
scan chains stitched, and the testbench passes. The partitions also route to GDS
(`make sce_slice-route sce_merge-route`); the top is not routed yet. The design
is **not signed off**. Figures below come from the runs named in the last
column (records in `runs/`); IR figures rest on the typical-only SRAM views and
an estimated logic power, so they are estimates.

| target | limit | measured | run |
|---|---|---|---|
| filter pass, one column, fully active | 512/8 + 24 = 88 cycles | 85 | bench `workload`, commit 898f158 |
| projection pass, fully active | 256 + 24 = 280 cycles | 272 | bench `workload`, commit 898f158 |
| two-column pass, fully active | 128 + 24 = 152 cycles | 148 | bench `twocol`, commit 898f158 |
| lanes per slice | 6 to 8 | 8 | cycle model, runs/001 |
| slice cells (synthesis) | estimate 20,000, ceiling 40,000 | 13,179 | runs/002 |
| merge cells (synthesis) | estimate 24,000, ceiling 48,000 | about 52,000 (over) | runs/002 |
| top own cells (synthesis) | estimate 9,000, ceiling 18,000 | 10,676 | runs/006 |
| setup at placement, SS, func | WNS -50 ps or better | slice +107, merge +13, top +33 ps | runs/008, runs/011 |
| static IR, estimate | top 2.5%, partition 0.5% | top 0.93%, slice 0.46%, merge 0.45% | runs/005, runs/012 |
| whole sign-off, sce_slice | SIGNOFF PASS | SIGNOFF PASS (27 checks), setup +80 ps, hold +8 ps | runs/013, commit 01e519f |
| SLVT share | at most 35% | slice 0.9%, merge 6.4%, top 0.8% | runs/003, runs/006 |

Open:

- The merge unit synthesizes to about 52,000 cells against its estimate of
  24,000 and the 48,000 named in its limits (runs/002).
- The merge unit's mutant score is 25 of 30 against 26 (signoff/pending).
- The slice is signed off on its own (runs/013). The merge unit routes to GDS,
  and its first whole sign-off run failed on 44 slew misses at SS, one 9 ps hold
  miss on a scan input and a memory kill in the RTL comparison (runs/015). The
  top is placed, not routed, so the design as a whole is not signed off.
- No flat timing across the hierarchy, clock tree at the top, B0 ECO or RTL
  freeze yet.

## Building

The project needs the installed sign-off command (`signoff`), OpenROAD-flow-scripts
in `$FLOW_HOME` with its ASAP7 platform, Verilator and Python 3.11. The
synthesis, layout, simulation and equivalence tools that the flow runs, with their
versions and the steps each one takes, are listed in `tools/README.rst`.

Make `build` a link to a scratch folder first, e.g.
`ln -s /var/cache/sce-build build`.

| command | what it does |
|---|---|
| `make test` | the CI checks (below) |
| `make place` | every level through detailed placement |
| `make sce_slice-place`, `sce_merge-place`, `sce_top-place` | one level |
| `make sce_slice-route`, `sce_merge-route` | a partition to GDS, with the inputs of a whole sign-off run |
| `make scan-shift` | the scan shift test of every level's placed netlist |
| `make early` | the sign-off command's early checks on every level |
| `make early-ir` | static IR drop on the first floorplans |
| `make cases` | regenerate `tests/cases/` from the reference model |

`make test`, which `.ci/run` calls, runs the reference model's own checks; the
sign-off command's lock, design, bench and mutant checks at every level (the
partitions are tested where they stand in the top testbench); the slice through
placement, which fails on an unconstrained endpoint, a constraint that matches
nothing, an illegal macro or an unconnected supply; the equivalence of the placed
slice netlist to the RTL; the early sign-off checks on every level; and the
floorplan check of the placed partitions.

`make test` took 14 min 44 s from a fresh clone with an empty build folder
(commit 7757fe8), with the pending rows of `signoff/pending` reported as open.
The sign-off command's mutant runner once failed to start a bench script with
"Text file busy" in such a run; it did not recur, and nothing works round it.

## Layout of the repository

| folder | contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file; `sce_pkg.sv` holds LANES and the fixed latencies |
| `tb/` | the top testbench and simulation models of the SRAMs and the clock gate |
| `model/` | the functional reference model, the cycle model and the case generator |
| `tests/cases/` | generated bench cases (`model/gen_cases.py`) |
| `constraints/` | one SDC a level, func and shift modes |
| `flow/` | floorplan, macro, pin, power grid and placement scripts, and the make rules |
| `tools/` | the tool layer (see its README) |
| `signoff/` | sign-off configurations and the specification's limits |
| `designs/` | design descriptions for the sign-off command (`flow/write_designs.py`) |
| `runs/` | the run table and a record of each run that decided something |
| `doc/` | plan, interface, design review, figures |
