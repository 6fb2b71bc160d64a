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
| filter pass, one column, fully active | 512/8 + 24 = 88 cycles | 85 | top bench, run record 035, 4a21647 |
| projection pass, fully active | 256 + 24 = 280 cycles | 272 | top bench, run record 035, 4a21647 |
| clock | 1.0 GHz at SS, func and shift | met at every level of A0 and B0 | whole runs of A0 and B0, run record 035, 4a21647 |
| setup slack | not negative | slice +83.0 ps, merge +48.0 ps, top +73.0 ps; B0 merge +24.8 ps, B0 top +73.0 ps | whole runs of A0 and B0, run record 035, 4a21647 |
| hold slack | not negative | slice +12.0 ps, merge +16.3 ps, top +22.3 ps; B0 merge +16.2 ps, B0 top +22.3 ps | whole runs of A0 and B0, run record 035, 4a21647 |
| flat timing, every register | met at SS and FF | setup +38.2 ps (SS func), hold +14.1 ps (FF); B0 setup +9.1 ps, hold +14.1 ps | `make flat-timing`, `make flat-timing-b0`, run record 035, 4a21647 |
| static IR, sign-off ir check | top 2.5%, partition 0.5% | top 1.01%, slice 0.077%, merge 0.131%; B0 merge 0.131%, B0 top 1.01% (estimates) | whole runs of A0 and B0, run record 035, 4a21647 |
| cells, synthesis | slice 26,400, merge 102,000, top 18,000 | 13,179, 50,594, 10,728 | `make cell-counts`, run record 034, 7555dff |
| cells, placed and routed | chip about 113,000 placed | slice 15,027 / 18,523, merge 56,608 / 65,810, top 17,509 / 29,246; chip 134,225 placed, 169,148 routed (114,038 synthesized); B0 chip 169,248 routed; 113,787 in the top's levels check, 114,709 in the B0 top's | `make cell-counts`, run record 034, 7555dff |
| die at RTL freeze | slice 10,088.2, merge 23,170.4, top 92,768.5 um2 | 10,088, 23,170, 92,768 um2 | goals checks, run record 035, 4a21647 |
| SLVT share, routed | at most 35% | slice 0.8%, merge 3.9%, top's own cells 4.9%, chip 2.7% | `make cell-counts`, run record 034, 7555dff |
| mutants caught | 85% of 30, 70% of 20 in control | slice 29/17, merge 27/18, top 26/19; B0 merge 26/18, B0 top 26/18 | whole runs of A0 and B0, run record 035, 4a21647 |
| coverage, lines and branches | 90% | slice 99.2/97.4%, merge 100/100%, top 99.6/99.3%; B0 merge 100/100%, B0 top 99.6/99.3% | whole runs of A0 and B0, run record 035, 4a21647 |
| B0 ECO cells added or moved | at most 250 | 152 added, none moved | the ECO's count, frozen and goals checks, run record 035, 4a21647 |

## Status

The RTL and layout are those of commit 7555dff (run record 034), which fixed
the top's ingest ready after an accepted batch's last load beat, repaired hold
to 25 ps at every level and built the top's own logic without full adders.
Commit 4a21647 adds pauses at the slice changes of the load to the testbench,
which every level shares, and a fault test (run record 035). At 4a21647 every
level of A0 and B0 ended with SIGNOFF PASS in the command's whole runs: the A0
levels in `make signoff` in a fresh clone with an empty build folder, and the
B0 merge unit and B0 top in `make signoff-b0-clean` in the same clone and build
folder. Every own check of `make signoff` and `make signoff-b0` passed, every
self-test of `make signoff` failed as it must, and the B0 ECO added 152 cells
and moved none. Every figure equals that of run record 034.

| level | A0 at 4a21647 | B0 at 4a21647 |
|---|---|---|
| sce_slice | SIGNOFF PASS, whole run | the A0 slice |
| sce_merge | SIGNOFF PASS, whole run | SIGNOFF PASS, whole run; frozen, equiv and goals passed |
| sce_top | SIGNOFF PASS, whole run; rebuilt 5 of 5, levels 2 of 2 | SIGNOFF PASS, whole run; rebuilt 5 of 5, levels 2 of 2 |

Release 1.0 (commit b5dd790, run record 033) was signed off at every level of
A0 and B0 under the command's release bars, but it has the ingest fault and a
hold margin of 0.025 ps. No release has been cut from the current layout.
`signoff/pending` is empty. Short excerpts of the whole runs at 4a21647 are in
`signoff/reports/`, and the run history is in `runs/`.

## Open

- Hold is repaired to 25 ps, but routing and sign-off's extraction take part of
  it. Sign-off reads slice +12.0 ps, merge +16.3 ps and top +22.3 ps (B0 merge
  +16.2 ps), and flat timing +14.1 ps, so the guard band left after routing is
  12 to 22 ps, not 25 ps. A 40 ps margin left the slice at +21.2 ps and cost
  9 ps of its setup (run record 034).
- B0 setup at the merge unit is +24.8 ps against A0's +48.0 ps, because the A0
  issue logic was timed against a fixed-priority arbiter. A path budget around
  the arbiter in A0 was not tried.
- The timing model writer leaves out the full adder's arc from CON to SN, so
  the top's own logic is built without full adders. The partitions' views are
  written the same way and may also lack such an arc on a port path. Flat
  timing, which passes, is what covers the partitions' boundaries.
- The top testbench bounds the drain's start from below (START_DELAY cycles,
  or 66 when the first entry covers every row), where the RTL takes the next
  header after 91 cycles or more. A block that waited for part of the pass only
  would pass. The testbench reports its verdict with `$display`, so the
  simulator's exit code is 0 on a failed run there. The sign-off command reads
  the verdict line.
- The testbench's 40-cycle pauses at the slice changes of the load are sized
  by hand from the 16-cycle hold of the top's slice clock enables, which is
  local to the clock-enable unit. A hold above about 35 cycles would let the
  wake-up fault of `tests/faults/` pass again, and `make fault-tests` would
  then fail (run record 035).
- Some of the merge unit's pout output buffers stand about 150 um from their
  ports on the south edge. Every pin meets its limit at the top, but a buffer
  near each port would need a new floorplan.
- The merge unit's rtl check needs about 42 GB, because its RTL reader maps the
  compactors' 32-bit modulo operators as full dividers (run record 030). The
  rewrite with narrow operands has not been made, because the change since
  release 1.0 was held to the ingest fix. Until then the merge unit's whole runs need 60 GB of memory
  and swap, which `make signoff` provides as root (it adds a swap file) or
  asks for. In the release the B0 merge unit peaked at 61.2 GB (47.1 GB
  memory, 14.1 GB of the 15 GB swap file; run record 033), so the margin on a
  47 GB machine is under a gigabyte. In run record 034 the A0 merge unit's
  whole run peaked at 51.4 GB (46.5 GB memory, 4.9 GB swap) and the B0 merge
  unit's at 50.6 GB (46.6 GB memory, 4.0 GB swap), and in run record 035 at
  51.0 GB and 54.3 GB (47.2 GB memory, 7.1 GB swap).
- The chip has 134,225 placed cells against the specification's figure of
  about 113,000, whose synthesized count (114,038) it matches. The difference
  is mostly buffers from the timing repair during placement (16,043 more than
  synthesis, 6,781 of them in the top's own logic). The routed chip has
  169,148, with the clock trees and the hold and slew repairs, most of the
  rise since release 1.0 being hold buffers for the 25 ps margin.
- scan_en is held by case analysis in both modes, so sign-off times none of
  its own paths. The project's flat run of them at the shift clock (`make
  scan-en-timing`, which fails) has +2,905.1 ps of setup at SS but misses hold
  by 14.7 ps at two slice 1 flops at FF against the 0 ps minimum budget, so the
  chip must change scan_en at least 20 ps after the clock and only at shift
  speed. Capture at speed with scan_en switching is not supported.
- The top's abstract has not been through the command's macro check, because
  no level of this project places it as a macro.
- The merge unit's assertions arm on any reset pulse. This has not been seen to
  fail, and it has not been changed.
- Eleven surviving mutants stand on the project's own proofs (`make
  mutant-proofs b0-mutant-proofs`, run records 022, 025 and 026), which model
  one reset at the start. At 7555dff they passed in 63 min with every change
  that they must find found (run record 034), and the survivors are the same
  mutants as in those records. A reset in the middle of a pass is not covered.
  Three extra benches, which the command does not count at a release, catch
  slice 0, top 20 and 25 and B0 merge 21 (run records 023 and 028).

## Building

The project needs the installed sign-off command (`signoff`),
OpenROAD-flow-scripts in `$FLOW_HOME` with its ASAP7 platform, Verilator,
KLayout's Python module and Python 3.11. The synthesis, layout, simulation and
equivalence tools that the flow runs, with their versions and the steps each
one takes, are listed in `tools/README.rst`. Link `build` to a scratch folder
first (`ln -s /var/cache/sce-build build`).

| command | what it does |
|---|---|
| `make test` | the CI checks: the reference model, the command's function checks at every level, the slice through placement with its equivalence and scan shift, the early checks, the floorplan checks and the fault tests (`.ci/run` calls it with a new empty build folder) |
| `make signoff` | every level to GDS, the whole sign-off run of each A0 level, the project's own checks with their self-tests, and the B0 ECO |
| `make signoff-b0` | the whole runs of the B0 merge unit and the B0 top, and B0's scan shift, reset and flat timing checks |
| `make signoff-clean`, `make signoff-b0-clean CLEAN_RUN=...` | the same in a fresh clone of HEAD with a new empty build folder, the B0 part in the A0 part's folder |
| `make handoff` | the top's views for A0 and B0 (`doc/integration.rst`) |
| `make handoff-compare`, `make handoff-compare-selftest` | the top's models against flat timing at every port, and the same on a model without parasitics, which must fail |
| `make fault-tests`, `make fault-tests-selftest` | each fault in `tests/faults/` that once passed every test, applied to a copy of the checkout, where the top's testbench must fail; the self-test's patch changes no logic and must fail the check |
| `make scan-en-timing` | scan_en's own paths, timed flat at the shift clock (fails, see Open) |
| `make cell-counts` | `runs/cell_counts.csv` |
| `make route-figures` | the pictures in `doc/figures/` |

The whole sign-off is split at the revision: `make signoff-clean` runs the A0
part (173 min in run record 034, on a machine with 15 cores and 47 GB) and
`make signoff-b0-clean` continues from its build (144 min in run record 034). A
release run (`SIGNOFF_FLAGS=--release`) leaves out `--record`, which the command
refuses beside `--release`, so the figures are recorded in a run of their own
first.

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
