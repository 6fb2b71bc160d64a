# History

The README gives the latest state. This page keeps what it said before the
1.0 release work, by run, with the figures of the runs named.

## Sign-off runs before 1.0

Every level is built from RTL to GDS by `make layout`: scan chains stitched by
location, a clock tree at every level, zero global-route overflow, a post-route
slew repair, and no DRC marker in the router's own check. The RTL is frozen at
commit a9dd492 (implementation plan, RTL freeze), and the outlines at freeze
are goals of the sign-off configurations.

**A0 is signed off.** `make signoff` from a clean checkout of commit 95234c6
gave SIGNOFF PASS at every level, and every own check and self-test passed
(run record 021). `signoff/pending` is empty. Short excerpts of the runs'
reports are in `signoff/reports/`. The figures below come from the runs named
in the last column (records in `runs/`, table in `runs/index.rst`). Figures
that touch the SRAMs rest on their typical-only views, and IR and power rest on
estimated activity, so those are estimates.

| level | whole sign-off run | result | time |
|---|---|---|---|
| sce_slice | `make signoff`, clean checkout of 95234c6 | SIGNOFF PASS, 28 passed | 13 min |
| sce_merge | `make signoff`, clean checkout of 95234c6 | SIGNOFF PASS, 28 passed | 2 h 48 min |
| sce_top | `make signoff`, clean checkout of 95234c6 | SIGNOFF PASS, 29 passed (levels included) | 55 min |

**B0 is signed off.** The B0 merge unit (the ECO on the routed A0 merge unit)
and the B0 top (the A0 top around it) gave SIGNOFF PASS in whole runs of
`make signoff-b0` at commit 5693155, with every extra bench of their
configurations, and B0's scan shift, reset and flat timing checks passed in the
same run (run record 029). The first B0 whole runs, at commit 4ee1a65, gave the
same figures (run record 024).

| level | whole sign-off run | result | time |
|---|---|---|---|
| sce_merge_b0 | `make signoff-b0` at 5693155 | SIGNOFF PASS, 29 passed (frozen and the ECO's cell goal included) | 1 h 15 min |
| sce_top_b0 | `make signoff-b0` at 5693155 | SIGNOFF PASS, 29 passed (levels included) | 26 min |

After the A0 runs above, the merge unit's own bench joined the A0 and B0 merge
configurations and the issue-order run the slice's, the top's and the B0
top's, as extra benches (run records 022 and 023), and the age run joined both
B0 configurations (run record 028). With them, the A0 levels gave SIGNOFF PASS
again in whole runs at commit 4b26dd1, on the rebuilt layout and with the
figures of run record 021 (slice 7 min, merge 1 h 21 min, top 27 min, run
record 027). The excerpts in `signoff/reports/` come from these A0 runs and
from the B0 runs at 5693155.

The merge unit's rtl check needs about 42 GB. On this 47 GB machine its run
was given three cores (`make signoff` does that) and the machine a 24 GB swap
file. Without them the check was killed for memory inside a whole run.

| target | limit | measured | run |
|---|---|---|---|
| filter pass, one column, fully active | 512/8 + 24 = 88 cycles | 85 | bench `workload`, commit 898f158 |
| projection pass, fully active | 256 + 24 = 280 cycles | 272 | bench `workload`, commit 898f158 |
| two-column pass, fully active | 128 + 24 = 152 cycles | 148 | bench `twocol`, commit 898f158 |
| lanes per slice | 6 to 8 | 8 | cycle model, run record 001 |
| setup, sign-off | met | slice +81.8 ps, merge +45.1 ps, top +80.1 ps (B0: merge +23.2 ps, top +80.0 ps) | run records 021, 029 |
| hold, sign-off | met | slice +3.8 ps, merge +0.3 ps, top +10.8 ps (B0: merge +0.16 ps, top +10.8 ps) | run records 021, 029 |
| flat timing, all registers | met at SS and FF, func and shift | setup +37.4 ps (SS func), hold +5.3 ps (FF) | `make flat-timing`, run record 021 |
| clock skew over the chip's 26,469 registers | none set | 32.7 ps at SS, 28.2 ps at FF (late) | `make clock-report`, run record 021 |
| slice cells (synthesis) | ceiling 40,000 (the command passes 1.5 times) | 13,179 | run record 002 |
| merge cells (synthesis) | ceiling 48,000 (the command passes 1.5 times) | 50,602 (over the ceiling) | run record 020 |
| top own cells (synthesis) | ceiling 18,000 (the command passes 1.5 times) | 10,722 | run record 020 |
| outline at freeze | goals | slice 100.44 x 100.44 um, merge 120.528 x 192.24 um, top 377.568 x 245.70 um | implementation plan, RTL freeze |
| SLVT share, routed | at most 35% | slice 0.9%, merge 6.6%, top's own cells 4.9% | `make routed-check-floorplan`, run record 021 |
| static IR, estimate | top 2.5%, partition 0.5% | top 0.93%, slice 0.46%, merge 0.45% (floorplan) | run records 005, 012 |
| mutants caught | 26 of 30 all, 14 of 20 control | slice 30/17, merge 27/18, top 28/19, with the extra benches (the design's own runs alone: slice 29/17, merge 27/18, top 26/19); B0 merge 27/18, B0 top 28/19 (alone: 26/18 both) | run records 022, 023, 029 |
| coverage, lines / branches | 90% / 90% | slice 99.2/97.3%, merge 100/100%, top 99.6/99.3% | run record 017 |
| B0 ECO cells added or moved | at most 250 | 141 added, 0 moved | `make eco-b0-merge`, run record 021 |

The project's own checks on the routed levels pass in the same `make signoff`:
scan shift through all 24 chains from the top's ports and 4 in each partition,
the four-state reset check at every level, flat timing in all four sessions,
the floorplan checks, and the routed equivalence of both partitions to their
RTL. Each has a self-test that was seen to fail on a broken input in that run.
`make signoff` took 4 h 17 min end to end.

The B0 ECO closes on the routed A0 merge unit with 141 cells added and none
moved, and no routing violation. Its whole run includes the command's frozen
check against the A0 layout and the goal of at most 250 cells added or moved.
All four chains shift through the B0 netlist, and all 43 control outputs are
known after reset (`make signoff-b0` runs both whole runs, these checks and flat
timing).


## Open items at commit 57bcddf

Open:

- B0's setup margin at the merge unit (+23.2 ps) is half of A0's, because the
  A0 issue logic was timed against a fixed-priority arbiter of one or two
  levels. A path budget around the arbiter in A0 would leave more room, but it
  has not been tried. Flat timing with the B0 merge unit
  (`make flat-timing-b0`) passes in every session, but its SS func setup is
  +9.7 ps, against +37.4 ps in A0 (run record 024).
- Hold is thin where a partition's scan_in port feeds the first flop of a chain:
  +0.33 ps at the merge unit (+0.16 ps in B0) and +3.8 ps at the slice, against
  the partitions' own port budgets. The flow's report reads +2.5 ps on the
  merge path, because its SDC takes the scan inputs' minimum delay as 0 against
  a register's clock. At the top those pins are driven by the top's scan wiring,
  and flat hold is +5.3 ps.
- Some of the merge unit's pout output buffers stand about 150 um from their
  ports on the south edge. The post-route repair sizes them up (five to
  BUFx24), and two ports still read over 0.32 ns into the unit's own 10 fF
  load, which no limit covers. At the top every pin is within its limit. A
  buffer near each port would be the better cure, but it moves the floorplan.
- The sign-off command counts eleven survivors that no test at the ports can
  show, each backed by a proof of the project's own instead
  (`make mutant-proofs`, which passed as a whole in 51 minutes, run record
  027):
  - merge 15, 94 and 102 keep one bank's copy of the slice queue through a
    reset. A proof on the compactor shows that they change no output (run
    record 022).
  - merge 16 and 19 take lane 3's head as valid in a rival term. The
    compactor's row-order invariants, proved by k-induction, make them
    equivalent within the slices' contract (run record 026).
  - top 31 resets bank 6's partial-output write enable to 1. A proof on a pair
    of merge units shows that it only adds a bank write in the cycle after a
    reset edge. The top reads partial outputs only in a drain, where a row
    that the batch did not write is unspecified, and the merge unit's own bench
    catches the same fault (run record 026).
  - slice 90, 103 and 96 and top 3 and 92 are proved by induction over twelve
    cycles not to change what the merge unit reads from a slice, under the
    merge unit's protocol (run record 025). These proofs model one reset, at
    the start, so a reset in the middle of a pass is not covered.

  The command's own proof leaves every input free and compares every output in
  every cycle, so it still counts these as survivors. The figures meet the
  required catch rates.
- The issue-order run that catches slice 0 and top 20 and 25, the merge unit's
  own bench, and the B0 age run that catches the B0 merge unit's mutant 21 are
  extra benches, which the command does not count at a release. The A0 bench's
  timed batches catch mutant 21 in A0, but under B0's rotating priority no
  timed batch of the cases moves with it (run record 028).
- At B0 the survivors are A0's: merge 15, 16, 19, 94 and 102, and top 3, 31
  and 92. The B0 patch changes only the write-slot arbiter, so the proofs of
  all but top 31 rest on units that B0 leaves as they are, and were not run
  again. Top 31's proof pairs two merge units around the arbiter, so
  `make b0-mutant-proofs` runs it on the B0 copy, where it passed, and its
  failing twin, which failed as it must (19 minutes, run record 029).
- The merge unit's assertions arm on any reset pulse, as the slice's did before
  a9dd492. This has not been seen to fail, and it was left because any edit of
  the merge RTL moves its netlist.
- The merge unit synthesizes to 50,602 cells (50,594 by the command's count)
  against the ceiling of 48,000 in its limits. The command's size check passes
  up to 1.5 times the ceiling, so it does not show this, and it is listed here,
  not in `signoff/pending`.
- The merge unit's whole run needs about 42 GB for its rtl check and took
  2 h 48 min on three cores (1 h 26 min for B0). On a machine with less memory
  it will be killed, and with the memory shared the B0 run's RTL reader timed
  out at 15 minutes (run record 024).


## CI

`make test`, which `.ci/run` calls, runs the reference model's own checks; the
sign-off command's lock, design, bench, coverage and mutant checks at every
level (the partitions are tested where they stand in the top testbench); the
slice through placement, which fails on an unconstrained endpoint, a constraint
that matches nothing, an illegal macro or an unconnected supply; the equivalence
of the placed slice netlist to the RTL; the early sign-off checks on every
level; the floorplan check of every placed level; and the scan shift test of
the placed slice with its self-test.

`make test` took 13 min 28 s from a fresh clone with an empty build folder and
an empty HOME (commit 7943620), and passed. At commit 7616488 it passed in
16 min 13 s, with a `make signoff` beside it on the machine. At commit d79f15b,
with the new benches, it passed in 12 min 30 s, with mutant proofs of other
runs beside it, at commit 5a6893f in 11 min 28 s, and at commit 5693155 in
12 min 43 s, with the B0 top's whole run beside it, and at commit fe27b9a in
11 min 30 s.

From a new empty build folder for every run (`.ci/run` since commit cdc819b),
`make test` passed at commit bee10d1 in 15 min 12 s, with a sign-off rehearsal
beside it, and at commit 1f6cbdb, with the hand-off, in 12 min 35 s. At commit
1b13164 (the release commit b5dd790 and a record), on the slower machine of run
record 033, from a fresh clone with a new empty HOME folder and nothing beside
it, `.ci/run` passed in 15 min 15 s, and at commit 04cdcb1 (the README of the
signed-off release), the same way, in 15 min 20 s.

At commit b7054f1 (the ingest fix, the 25 ps hold margin and the ECO's
reroute), from a fresh clone with an empty HOME, `.ci/run` passed in 12 min,
with layout trials beside it. At commit a4b95ac (the top without full adders
and run record 034) it passed in 17 min 1 s, with the top's whole run of run
record 034 beside it.
At commit 2352d73 (the B0 whole runs and mutant proofs of run record 034 in
the docs) it passed in 11 min 49 s, the same way, alone on the machine.
At commit 4a21647 (the testbench's pauses at the slice changes and the fault
tests) it passed in 14 min 42 s, the same way, with the first start of run
record 035's A0 sign-off beside it.
At commit c4272a4 (run record 035 and the README) it passed in 12 min 12 s,
the same way, alone on the machine.
