# Ecossaise-SCE

Ecossaise-SCE is the selection-compaction evaluator of an analytics query
accelerator. It runs compiled filter and projection programs over batches of
2,048 rows of four 32-bit columns, and returns the selection vector and one output
column. It is built on ASAP7 at 1.0 GHz in three levels: `sce_top` holds four
copies of the evaluation slice `sce_slice` (eight column banks and eight row lanes
each) and the compaction and merge unit `sce_merge` (four compactors, the
write-slot arbiter and eight partial-output banks), with 42 SRAMs in all.

![Routed slice: eight banks in facing pairs along the north edge, the lane band below](doc/figures/sce_slice_route.png)

The design is specified in `doc/plan.rst` (units, pipeline, clocking, floorplan,
power, the B0 change) and `doc/interface.rst` (ports, packets, registers, and the
outcome where requests meet). `doc/design_review.rst` lists the faults found in
the plan and what covers each.

## Status

Every level is built from RTL to GDS by `make layout`: scan chains stitched by
location, a clock tree at every level, zero global-route overflow and no DRC
marker in the router's own check. The RTL is frozen at commit a9dd492 (see
`doc/plan.rst`, RTL freeze), and the outlines at freeze are goals of the sign-off
configurations. The design is **not signed off**: each level has had a whole
sign-off run, and the misses that remain stand in `signoff/pending` with their
figures. Short excerpts of the runs' reports are in `signoff/reports/`. Figures below come from the runs named in the last column (records in
`runs/`); figures that touch the SRAMs rest on their typical-only views, and IR
and power rest on estimated activity, so those are estimates.

| level | whole sign-off run | result | misses (`signoff/pending`) |
|---|---|---|---|
| sce_slice | `make signoff`, clean checkout of 0dd5c17 | SIGNOFF PASS, 28 passed | none |
| sce_merge | flow of 01bb04b, the same DEF as 0dd5c17 | SIGNOFF FAIL, 26 passed | slew on one scan_en leaf (10 pins, 0.328 ns against 0.32); rtl check killed for memory (a fault of the command on this 47 GB machine, with the project's routed equivalence standing in) |
| sce_top | `make signoff`, clean checkout of 0dd5c17 | SIGNOFF FAIL, 27 passed | slew on scan_en leaves (12 pins, 0.324 ns against 0.32); levels, because the merge unit has not passed |

| target | limit | measured | run |
|---|---|---|---|
| filter pass, one column, fully active | 512/8 + 24 = 88 cycles | 85 | bench `workload`, commit 898f158 |
| projection pass, fully active | 256 + 24 = 280 cycles | 272 | bench `workload`, commit 898f158 |
| two-column pass, fully active | 128 + 24 = 152 cycles | 148 | bench `twocol`, commit 898f158 |
| lanes per slice | 6 to 8 | 8 | cycle model, runs/001 |
| setup, sign-off | met | slice +81.8 ps, merge +37.7 ps, top +81.2 ps | runs/019 |
| hold, sign-off | met | slice +3.8 ps, merge +3.2 ps, top +2.8 ps | runs/019 |
| flat timing, all registers | met at SS and FF, func and shift | setup +30.5 ps (SS func), hold +5.4 ps (FF) | runs/019 |
| clock skew over the chip's 26,469 registers | none set | 37.6 ps at SS, 29.3 ps at FF | runs/019, `make clock-report` |
| slice cells (synthesis) | ceiling 40,000 (the command passes 1.5 times) | 13,179 | runs/002 |
| merge cells (synthesis) | ceiling 48,000 (the command passes 1.5 times) | 50,541 (over the ceiling) | runs/019 |
| top own cells (synthesis) | ceiling 18,000 (the command passes 1.5 times) | 10,676 | runs/006 |
| outline at freeze | goals | slice 100.44 x 100.44 um, merge 120.528 x 192.24 um, top 377.568 x 245.70 um | doc/plan.rst |
| SLVT share, routed | at most 35% | slice 0.9%, merge 4.9%, top 6.4% | runs/019 |
| static IR, estimate | top 2.5%, partition 0.5% | top 0.93%, slice 0.46%, merge 0.45% (floorplan) | runs/005, runs/012 |
| mutants caught | 26 of 30 all, 14 of 20 control | slice 29/17, merge 27/17, top 26/19 | runs/017 |
| coverage, lines / branches | 90% / 90% | slice 99.2/97.3%, merge 100/100%, top 99.6/99.3% | runs/017 |

The project's own checks on the routed levels pass: scan shift through all 24
chains from the top's ports and 4 in each partition, the four-state reset check
at every level, flat timing in all four sessions, the floorplan checks, and the
routed equivalence of both partitions to their RTL; each has a self-test that
was seen to fail on a broken input (runs/019).

Open:

- The slew misses of the merge unit and the top are on scan_en leaves, where
  the command's extraction reads 20% to 25% more slew than the flow's own. A
  wider repair margin did not cure the merge unit's. Sizing its one driver up
  on a copy of the routed database cleared the check in a trial by hand
  (runs/019); it must become a scripted ECO stage at both levels, followed by
  new whole runs.
- The command's rtl check cannot read the merge unit's RTL within this
  machine's memory (killed at 39.5 GB). The project's routed equivalence check
  stands in.
- The B0 ECO is a draft (runs/018): its layout meets the frozen check and the
  cell limit (144 cells), but it is not equivalent to the B0 RTL, because A0
  synthesis drops slice 0's grant ports from the kept write-slot arbiter. A0
  must keep the arbiter's ports and hold its cells in the kept room, and the
  ECO must be run again on the current A0, which has changed since.
- The merge unit's assertions arm on any reset pulse, as the slice's did before
  a9dd492; not seen to fail, and left because any edit of the merge RTL moves
  its netlist.
- The merge unit synthesizes to 50,541 cells against the ceiling of 48,000 in
  its limits. The command's size check passes up to 1.5 times the ceiling, so
  it does not show this; it is listed here, not in `signoff/pending`.
- `make signoff` from a clean checkout of commit 0dd5c17 built every level to
  GDS in 10 minutes, byte for byte the DEFs of the working build, passed the
  slice, failed the top on levels with its slew row open, and passed every own
  check and self-test (runs/019). Its merge run, last in the order because its
  constraint audit takes over an hour, was stopped in that audit at hand-in, so
  this `make signoff` did not finish; the merge figures above come from a whole
  run on the same DEF.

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
| `make signoff` | every level to GDS, the sign-off command at every level, and the project's own checks on the routed levels with their self-tests (outside CI: about 10 minutes of layout, 13 of the slice's run, an hour of the top's and 75 minutes of the merge unit's) |
| `make layout` | every level to GDS |
| `make place` | every level through detailed placement |
| `make sce_slice-place`, `sce_merge-place`, `sce_top-place` | one level |
| `make sce_slice-route`, `sce_merge-route`, `sce_top-route` | one level to GDS, with the inputs of a whole sign-off run |
| `make signoff-sce_slice` (`-sce_merge`, `-sce_top`) | one level's whole sign-off run, recorded in `runs/signoff.csv` |
| `make flat-timing`, `make clock-report` | flat timing of the routed chip at SS and FF in both modes, and clock latency and skew over all its registers |
| `make routed-scan-shift`, `make routed-reset-check` | scan shift and the four-state reset check on the routed netlists (`make scan-shift`, `make reset-check` on the placed ones) |
| `make sce_slice-equivalence-routed`, `sce_merge-equivalence-routed` | a partition's routed netlist proved equal to its RTL |
| `make route-figures` | the routed pictures in `doc/figures/` |
| `make eco-b0-bench`, `make eco-b0-merge` | the B0 bench on the patched RTL, and the draft B0 ECO on the routed merge unit |
| `make early` | the sign-off command's early checks on every level |
| `make early-ir` | static IR drop on the first floorplans |
| `make cases` | regenerate `tests/cases/` from the reference model |

`make test`, which `.ci/run` calls, runs the reference model's own checks; the
sign-off command's lock, design, bench, coverage and mutant checks at every
level (the partitions are tested where they stand in the top testbench); the
slice through placement, which fails on an unconstrained endpoint, a constraint
that matches nothing, an illegal macro or an unconnected supply; the equivalence
of the placed slice netlist to the RTL; the early sign-off checks on every
level; the floorplan check of every placed level; and the scan shift test of
the placed slice with its self-test.

`make test` took 13 min 28 s from a fresh clone with an empty build folder and
an empty HOME (commit 7943620), and passed. At commit 4e47f97 it passed in
22 min 31 s, with the top's sign-off run beside it on the machine.

![Routed top: the four slices and the merge unit as abstracts, the top's own wires on M2 to M7](doc/figures/sce_top_route.png)

## Layout of the repository

| folder | contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file; `sce_pkg.sv` holds LANES and the fixed latencies |
| `eco/` | the B0 change as patches to the RTL and the testbench |
| `tb/` | the top testbench and simulation models of the SRAMs and the clock gate |
| `model/` | the functional reference model, the cycle model and the case generator |
| `tests/` | generated bench cases (`tests/cases/`, by `model/gen_cases.py`), the scan shift and reset testbenches |
| `constraints/` | one SDC a level, func and shift modes |
| `flow/` | floorplan, macro, pin, power grid, placement and clock-tree scripts, the make rules, the own checks (`flow/checks/`) and the B0 ECO script (`flow/eco/`) |
| `tools/` | the tool layer (see its README) |
| `signoff/` | sign-off configurations and the specification's limits |
| `designs/` | design descriptions for the sign-off command (`flow/write_designs.py`) |
| `runs/` | the run table and a record of each run that decided something |
| `doc/` | plan, interface, design review, figures |
