# Ecossaise-SCE

Ecossaise-SCE is the selection-compaction evaluator of an analytics query
accelerator. It runs compiled filter and projection programs over batches of
2,048 rows of four 32-bit columns, and returns the selection vector and one
output column. It is built on ASAP7 at 1.0 GHz in three levels: `sce_top` holds
four copies of the evaluation slice `sce_slice` (eight column banks and eight
row lanes each) and the compaction and merge unit `sce_merge` (four
compactors, the write-slot arbiter and eight partial-output banks), with 42
SRAMs in all. Revision B0 is a functional ECO of the write-slot arbiter on the
routed A0 merge unit, inside the unchanged A0 top.

![The routed A0 chip from its GDS, every partition's layout merged in: four slices (banks along their north edges) on the left, the merge unit (banks on its east edge) on the right, routing metals M2 to M9](doc/figures/sce_top_chip.png)

The plan (`doc/plan.rst`), the interface (`doc/interface.rst`), the design
review (`doc/design_review.rst`) and the integration notes
(`doc/integration.rst`) describe the design.

## Targets and results

Figures that touch the SRAMs rest on their typical-only views, and power and
IR rest on estimated activity, so those are estimates.

| target | limit | measured | run, commit |
|---|---|---|---|
| filter pass, one column, fully active | 512/8 + 24 = 88 cycles | 85 | top bench, release run record 033, b5dd790 |
| projection pass, fully active | 256 + 24 = 280 cycles | 272 | top bench, release run record 033, b5dd790 |
| clock | 1.0 GHz at SS, func and shift | met at every level of A0 and B0 | whole runs, release run record 033, b5dd790 |
| setup slack | not negative | slice +81.8 ps, merge +45.1 ps, top +80.1 ps; B0 merge +23.2 ps, B0 top +80.0 ps | release run record 033, b5dd790 |
| hold slack | not negative | slice +3.8 ps, merge +0.3 ps, top +10.8 ps; B0 merge +0.16 ps, B0 top +10.8 ps | release run record 033, b5dd790 |
| flat timing, every register | met at SS and FF | setup +37.4 ps (SS func), hold +5.3 ps (FF); B0 setup +9.7 ps | `make flat-timing`, `make flat-timing-b0`, release run record 033, b5dd790 |
| static IR, sign-off ir check | top 2.5%, partition 0.5% | top 1.01%, slice 0.077%, merge 0.131%; B0 merge 0.131%, B0 top 1.01% (estimates) | whole runs, release run record 033, b5dd790 |
| cells, synthesis | slice 26,400, merge 102,000, top 18,000 | 13,179, 50,594, 10,819 | `make cell-counts`, run record 031, 0d04a62 |
| cells, placed and routed | chip about 113,000 placed | slice 15,027 / 16,349, merge 56,608 / 61,189, top 17,568 / 27,101; chip 134,284 placed, 153,686 routed (114,129 synthesized); B0 chip 153,773 routed; 113,878 in the top's levels check, 114,800 in B0's | `make cell-counts`, run record 031, 0d04a62 (the release's routed counts are the same); levels checks, release run record 033, b5dd790 |
| die at RTL freeze | slice 10,088.2, merge 23,170.4, top 92,768.5 um2 | 10,088, 23,170, 92,768 um2 | goals checks, run record 031, 50364cb |
| SLVT share, routed | at most 35% | slice 0.9%, merge 6.6%, top's own cells 4.9%, chip 3.9% | `make cell-counts`, run record 031 |
| mutants caught | 85% of 30, 70% of 20 in control | slice 29/17, merge 27/18, top 26/19; B0 merge 26/18, B0 top 26/18 | release run record 033, b5dd790; the benches that the configurations name |
| coverage, lines and branches | 90% | slice 99.2/97.4%, merge 100/100%, top 99.6/99.3%; B0 merge 100/100%, B0 top 99.6/99.3% | release run record 033, b5dd790 |
| B0 ECO cells added or moved | at most 250 | 141 added, none moved | the ECO's count, frozen and goals checks, release run record 033, b5dd790 |

## Status

Release 1.0 is commit b5dd790 (run record 033), and it is signed off: every
level of A0 and B0 ended with SIGNOFF PASS under the command's release bars,
with every own check of `make signoff` and `make signoff-b0` passing. The A0
part ran from a fresh clone with an empty build folder, and the B0 part
continued in that clone's build folder.

| level | A0 | B0 |
|---|---|---|
| sce_slice | SIGNOFF PASS under the release bars | the A0 slice |
| sce_merge | SIGNOFF PASS under the release bars | SIGNOFF PASS under the release bars |
| sce_top | SIGNOFF PASS under the release bars | SIGNOFF PASS under the release bars |

In the release the project's own scan shift, four-state reset, flat timing,
floorplan, routed equivalence and model-against-flat checks passed for A0 and
B0, and the B0 ECO added 141 cells and moved none. The top's committed hand-off
views (`views/`) passed the command's rebuilt check in the release's whole A0
and B0 top runs.
`signoff/pending` is empty. Short excerpts of the release's sign-off reports
are in `signoff/reports/`, and the run history is in `runs/`.

## Open

- Hold is thin where a partition's scan_in feeds the first flop of a chain:
  merge +0.33 ps (B0 +0.16 ps), slice +3.8 ps, against the partitions' own port
  budgets. At the top those pins are driven by the top's scan wiring, and flat
  hold is +5.3 ps.
- B0 setup at the merge unit is +23.2 ps against A0's +45.1 ps, because the A0
  issue logic was timed against a fixed-priority arbiter. A path budget around
  the arbiter in A0 was not tried.
- Some of the merge unit's pout output buffers stand about 150 um from their
  ports on the south edge. Every pin meets its limit at the top, but a buffer
  near each port would need a new floorplan.
- The merge unit's rtl check needs about 42 GB, because its RTL reader maps the
  compactors' 32-bit modulo operators as full dividers (run record 030). The
  rewrite with narrow operands is left for a later release, since the RTL is
  frozen for 1.0. Until then the merge unit's whole runs need 60 GB of memory
  and swap, which `make signoff` provides as root (it adds a swap file) or
  asks for. In the release the B0 merge unit peaked at 61.2 GB (47.1 GB
  memory, 14.1 GB of the 15 GB swap file; run record 033), so the margin on a
  47 GB machine is under a gigabyte.
- The chip has 134,284 placed cells against the specification's figure of
  about 113,000, whose synthesized count (114,129) it matches. The difference
  is mostly buffers from the timing repair during placement (16,011 more than
  synthesis, 6,749 of them in the top's own logic). The routed chip has
  153,686, with the clock trees and the hold and slew repairs.
- scan_en is held by case analysis in both modes, so sign-off times none of
  its own paths. The project's flat run of them at the shift clock (`make
  scan-en-timing`, which fails) has +3,375.6 ps of setup at SS but misses hold
  by 17.4 ps at two slice 1 flops at FF against the 0 ps minimum budget, so the
  chip must change scan_en at least 20 ps after the clock and only at shift
  speed. Capture at speed with scan_en switching is not supported.
- The top's abstract has not been through the command's macro check, because
  no level of this project places it as a macro.
- The merge unit's assertions arm on any reset pulse. This has not been seen to
  fail, and it was left under the freeze.
- Eleven surviving mutants stand on the project's own proofs
  (`make mutant-proofs`, run records 022, 025, 026), which model one reset at
  the start. A reset in the middle of a pass is not covered. Three extra
  benches, which the command does not count at a release, catch slice 0, top
  20 and 25 and B0 merge 21 (run records 023 and 028).

## Building

The project needs the installed sign-off command (`signoff`),
OpenROAD-flow-scripts in `$FLOW_HOME` with its ASAP7 platform, Verilator,
KLayout's Python module and Python 3.11. The synthesis, layout, simulation and
equivalence tools that the flow runs, with their versions and the steps each
one takes, are listed in `tools/README.rst`. Link `build` to a scratch folder
first (`ln -s /var/cache/sce-build build`).

| command | what it does |
|---|---|
| `make test` | the CI checks: the reference model, the command's function checks at every level, the slice through placement with its equivalence and scan shift, the early checks and the floorplan checks (`.ci/run` calls it with a new empty build folder) |
| `make signoff` | every level to GDS, the whole sign-off run of each A0 level, the project's own checks with their self-tests, and the B0 ECO |
| `make signoff-b0` | the whole runs of the B0 merge unit and the B0 top, and B0's scan shift, reset and flat timing checks |
| `make signoff-clean`, `make signoff-b0-clean CLEAN_RUN=...` | the same in a fresh clone of HEAD with a new empty build folder, the B0 part in the A0 part's folder |
| `make handoff` | the top's views for A0 and B0 (`doc/integration.rst`) |
| `make handoff-compare`, `make handoff-compare-selftest` | the top's models against flat timing at every port, and the same on a model without parasitics, which must fail |
| `make scan-en-timing` | scan_en's own paths, timed flat at the shift clock (fails, see Open) |
| `make cell-counts` | `runs/cell_counts.csv` |
| `make route-figures` | the pictures in `doc/figures/` |

The whole sign-off is split at the revision: `make signoff-clean` runs the A0
part (220 min in run record 033) and `make signoff-b0-clean` continues from its
build (217 min in run record 033, on a machine with 15 cores and 47 GB). A
release run
(`SIGNOFF_FLAGS=--release`) leaves out `--record`, which the command refuses
beside `--release`; the figures are recorded in a run of their own.

## Repository

| folder | contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file |
| `eco/` | the B0 change as patches to the RTL and the testbench |
| `tb/`, `tests/` | the top testbench, the generated cases, the scan shift and reset testbenches |
| `model/` | the reference model, the cycle model and the case generator |
| `constraints/` | one SDC a level, func and shift modes |
| `flow/` | the layout's scripts and make rules, the own checks and the B0 ECO |
| `signoff/` | sign-off configurations, the specification's limits, report excerpts |
| `views/` | the top's committed hand-off views |
| `tools/` | the tool layer (see its README) |
| `runs/` | the run table, run records, history and the recorded figures |
| `doc/` | plan, interface, design review, integration notes, figures |
