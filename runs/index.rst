Runs
====

One row for each run that decided something. Slack is at SS in func mode with
placement parasitics and ideal clocks unless the record says otherwise; area is
the standard-cell area of the scan netlist that sized the floorplan; a dash is a figure the stage does not give.

.. list-table::
   :header-rows: 1

   * - run
     - level
     - stage
     - WNS (ps)
     - TNS (ps)
     - hold (ps)
     - overflow
     - DRC
     - area (um2)
     - cells
     - record
   * - cycle model
     - all
     - model
     - -
     - -
     - -
     - -
     - -
     - -
     - -
     - 001-lane-count
   * - first synthesis
     - sce_slice
     - synthesis
     - -
     - -
     - -
     - -
     - -
     - -
     - 13,179
     - 002-first-synthesis
   * - first synthesis
     - sce_merge
     - synthesis
     - -
     - -
     - -
     - -
     - -
     - -
     - 50,960
     - 002-first-synthesis
   * - first placement
     - sce_slice
     - detailed placement
     - +66.0
     - 0
     - +18.5
     - -
     - -
     - 2,395.5
     - 15,029
     - 003-first-placement
   * - first placement
     - sce_merge
     - detailed placement
     - +24.9
     - 0
     - +15.5
     - -
     - -
     - 7,548.6
     - 57,312
     - 003-first-placement
   * - first bench
     - sce_top
     - RTL simulation
     - -
     - -
     - -
     - -
     - -
     - -
     - -
     - 004-bench-reset-edge
   * - early IR
     - all
     - floorplan
     - -
     - -
     - -
     - -
     - -
     - -
     - -
     - 005-early-ir
   * - first placement
     - sce_top
     - detailed placement
     - +31.9
     - 0
     - +39.2
     - 7 (trial)
     - -
     - -
     - 20,080
     - 006-top-placement
   * - merge global route
     - sce_merge
     - global route
     - -
     - -
     - -
     - 0
     - -
     - -
     - -
     - 007-merge-global-route
   * - scan stitched, clean build
     - sce_top
     - detailed placement
     - +32.6
     - 0
     - +1.6
     - -
     - -
     - -
     - -
     - 008-scan-chains
   * - cycle model against the RTL
     - sce_top
     - RTL simulation
     - -
     - -
     - -
     - -
     - -
     - -
     - -
     - 009-cycle-exact-model
   * - 10 ps input minimum
     - sce_merge
     - global route
     - +18.9
     - 0
     - -38.8 (at tree, before repair)
     - 0
     - -
     - -
     - -
     - 010-boundary-hold-budgets
   * - channel mouths
     - sce_slice
     - global route
     - +103.6
     - 0
     - +16.5
     - 0
     - -
     - -
     - -
     - 011-slice-channel-mouths
   * - second strap set
     - sce_merge
     - floorplan (IR 0.45%)
     - -
     - -
     - -
     - -
     - -
     - -
     - -
     - 012-merge-power-grid
   * - slice routed, whole sign-off
     - sce_slice
     - GDS, SIGNOFF PASS
     - +80.1
     - 0
     - +8.2
     - 0
     - 0
     - 2,687.4
     - -
     - 013-slice-signoff
   * - mutants, stronger cases
     - sce_merge, sce_top
     - RTL simulation
     - -
     - -
     - -
     - -
     - -
     - -
     - -
     - 014-mutants
   * - merge routed, first whole sign-off
     - sce_merge
     - GDS, sign-off failed
     - +25 (flow)
     - 0
     - -8.9 (FF)
     - 0
     - 0
     - -
     - -
     - 015-merge-first-signoff
   * - top routed
     - sce_top
     - GDS (flow report, SS and FF)
     - +10.1
     - 0
     - +8.0
     - 0
     - 0
     - -
     - -
     - 016-top-route
   * - timed sparse batches
     - all
     - RTL simulation
     - -
     - -
     - -
     - -
     - -
     - -
     - -
     - 017-timed-batches
   * - B0 bench and skew run
     - sce_merge_b0, sce_top_b0
     - RTL simulation
     - -
     - -
     - -
     - -
     - -
     - -
     - -
     - 018-b0-eco-draft
   * - B0 ECO on the routed A0
     - sce_merge_b0
     - GDS, equivalence failed
     - +13.4 (flow)
     - 0
     - +6.9 (flow)
     - -
     - 0
     - -
     - 144 added
     - 018-b0-eco-draft
   * - B0 ECO, trial A0 with whole arbiter ports
     - sce_merge_b0
     - detailed route, DRC failed
     - -58.4 (estimate)
     - -13,770
     - +9.0 (estimate)
     - -
     - 2,190
     - -
     - 161 added
     - 018-b0-eco-draft
   * - merge unit, whole sign-off
     - sce_merge
     - GDS, sign-off failed (rtl, electrical)
     - +37.7
     - 0
     - +3.2
     - 0
     - 0
     - 7,531.9
     - 50,541
     - 019-first-signoff-every-level
   * - top, whole sign-off from a clean checkout
     - sce_top
     - GDS, sign-off failed (levels; electrical open)
     - +81.2
     - 0
     - +2.8
     - 0
     - 0
     - -
     - -
     - 019-first-signoff-every-level
   * - flat timing
     - all
     - GDS, every session passed
     - +30.5
     - 0
     - +5.4 (FF)
     - -
     - -
     - -
     - 153,955
     - 019-first-signoff-every-level
   * - slice, whole sign-off from a clean checkout
     - sce_slice
     - GDS, SIGNOFF PASS
     - +81.8
     - 0
     - +3.8
     - 0
     - 0
     - 2,395.5
     - 13,179
     - 019-first-signoff-every-level
   * - merge, post-route slew repair and the arbiter's ports kept (flow report)
     - sce_merge
     - GDS
     - +25.5
     - 0
     - +4.1
     - 0
     - 0
     - -
     - 50,602
     - 020-post-route-slew-and-b0-eco
   * - slice, whole sign-off from a clean checkout of e89e5d7
     - sce_slice
     - GDS, SIGNOFF PASS
     - +81.8
     - 0
     - +3.8
     - 0
     - 0
     - 2,395.5
     - 13,179
     - 020-post-route-slew-and-b0-eco
   * - top, whole sign-off from a clean checkout of e89e5d7
     - sce_top
     - GDS, sign-off failed (outline goals, stale slew row; levels open)
     - +79.2
     - 0
     - +5.5
     - 0
     - 0
     - -
     - 10,722
     - 020-post-route-slew-and-b0-eco
   * - flat timing, commit d7d0030
     - all
     - GDS, every session passed
     - +37.4
     - 0
     - +5.3 (FF)
     - -
     - -
     - -
     - -
     - 020-post-route-slew-and-b0-eco
   * - B0 ECO on the routed A0 of d7d0030 (flow report)
     - sce_merge_b0
     - GDS, frozen, equiv and goals passed
     - +9.7
     - 0
     - +2.4
     - -
     - 0
     - -
     - 141 added
     - 020-post-route-slew-and-b0-eco
   * - merge, whole sign-off on the layout of d7d0030
     - sce_merge
     - GDS, SIGNOFF OPEN (rtl, tool)
     - +45.1
     - 0
     - +0.3
     - 0
     - 0
     - -
     - 50,594
     - 020-post-route-slew-and-b0-eco
   * - slice, make signoff from a clean checkout of 95234c6
     - sce_slice
     - GDS, SIGNOFF PASS
     - +81.8
     - 0
     - +3.8
     - 0
     - 0
     - -
     - 13,179
     - 021-whole-signoff-every-level
   * - merge, make signoff from a clean checkout of 95234c6 (three cores)
     - sce_merge
     - GDS, SIGNOFF PASS
     - +45.1
     - 0
     - +0.3
     - 0
     - 0
     - -
     - 50,594
     - 021-whole-signoff-every-level
   * - top, make signoff from a clean checkout of 95234c6
     - sce_top
     - GDS, SIGNOFF PASS
     - +80.1
     - 0
     - +10.8
     - 0
     - 0
     - -
     - 10,819
     - 021-whole-signoff-every-level
   * - flat timing, clean checkout of 95234c6
     - all
     - GDS, every session passed
     - +37.4
     - 0
     - +5.3 (FF)
     - -
     - -
     - -
     - -
     - 021-whole-signoff-every-level
   * - B0 merge unit, layout and timing checks (working build)
     - sce_merge_b0
     - GDS, SIGNOFF PARTIAL, 7 passed
     - +23.2
     - 0
     - +0.16
     - -
     - 0
     - -
     - 141 added
     - 021-whole-signoff-every-level
   * - merge port bench, mutants and proofs
     - sce_merge
     - RTL simulation
     - -
     - -
     - -
     - -
     - -
     - -
     - -
     - 022-merge-port-bench
   * - issue-order case, bounded checks of the survivors
     - sce_slice, sce_top
     - RTL simulation
     - -
     - -
     - -
     - -
     - -
     - -
     - -
     - 023-slice-top-survivors
   * - slice, whole sign-off on a rebuilt layout of 6e96b52
     - sce_slice
     - GDS, SIGNOFF PASS
     - +81.8
     - 0
     - +3.8
     - 0
     - 0
     - -
     - 13,179
     - 024-b0-whole-signoff
   * - B0 merge unit, first whole sign-off
     - sce_merge_b0
     - GDS, sign-off failed (rtl reader timed out at 15 minutes)
     - -
     - -
     - -
     - -
     - -
     - -
     - -
     - 024-b0-whole-signoff
   * - B0 merge unit, whole sign-off at 4ee1a65
     - sce_merge_b0
     - GDS, SIGNOFF PASS
     - +23.2
     - 0
     - +0.16
     - -
     - 0
     - -
     - 51,550
     - 024-b0-whole-signoff
   * - B0 top, whole sign-off at 4ee1a65
     - sce_top_b0
     - GDS, SIGNOFF PASS (levels on both partitions)
     - +80.0
     - 0
     - +10.8
     - 0
     - 0
     - -
     - 10,819
     - 024-b0-whole-signoff
   * - B0 flat timing (make flat-timing-b0)
     - all
     - GDS, every session passed
     - +9.7
     - 0
     - +5.3 (FF)
     - -
     - -
     - -
     - -
     - 024-b0-whole-signoff
   * - row-order invariants and merge pair proofs
     - sce_merge, sce_top
     - formal
     - -
     - -
     - -
     - -
     - -
     - -
     - -
     - 026-merge-survivors
   * - survivor proofs by induction
     - sce_slice, sce_top
     - RTL proof
     - -
     - -
     - -
     - -
     - -
     - -
     - -
     - 025-survivor-proofs
   * - slice, whole sign-off at 4b26dd1 with the extra benches
     - sce_slice
     - GDS, SIGNOFF PASS
     - +81.8
     - 0
     - +3.8
     - 0
     - 0
     - -
     - 13,179
     - 027-a0-whole-runs-with-new-benches
   * - merge, whole sign-off at 4b26dd1 with the extra benches
     - sce_merge
     - GDS, SIGNOFF PASS
     - +45.1
     - 0
     - +0.33
     - 0
     - 0
     - -
     - 50,594
     - 027-a0-whole-runs-with-new-benches
   * - top, whole sign-off at 4b26dd1 with the extra benches
     - sce_top
     - GDS, SIGNOFF PASS (levels included)
     - +80.1
     - 0
     - +10.8
     - 0
     - 0
     - -
     - 10,819
     - 027-a0-whole-runs-with-new-benches
   * - B0 merge mutant 21, age run by hand
     - sce_merge_b0
     - RTL simulation
     - -
     - -
     - -
     - -
     - -
     - -
     - -
     - 028-b0-mutant21
   * - B0 merge unit, whole sign-off at 20163f6 with the extra benches
     - sce_merge_b0
     - GDS, SIGNOFF PASS (mutant 21 survives)
     - +23.2
     - 0
     - +0.16
     - -
     - 0
     - -
     - 51,550
     - 029-b0-whole-runs-with-new-benches
   * - B0 top, whole sign-off at 20163f6 with the extra benches
     - sce_top_b0
     - GDS, SIGNOFF PASS (levels included)
     - +80.0
     - 0
     - +10.8
     - 0
     - 0
     - -
     - 10,819
     - 029-b0-whole-runs-with-new-benches
   * - B0 merge unit, whole sign-off at 5693155 with the age run
     - sce_merge_b0
     - GDS, SIGNOFF PASS
     - +23.2
     - 0
     - +0.16
     - -
     - 0
     - -
     - 51,550
     - 029-b0-whole-runs-with-new-benches
   * - B0 top, whole sign-off at 5693155 with the age run
     - sce_top_b0
     - GDS, SIGNOFF PASS (levels included)
     - +80.0
     - 0
     - +10.8
     - 0
     - 0
     - -
     - 10,819
     - 029-b0-whole-runs-with-new-benches
   * - top mutant 31's proof on the B0 copy (make b0-mutant-proofs)
     - sce_merge_b0
     - RTL proof
     - -
     - -
     - -
     - -
     - -
     - -
     - -
     - 029-b0-whole-runs-with-new-benches
   * - merge unit's rtl check alone, memory sampled (41.8 GB peak)
     - sce_merge
     - sign-off rtl
     - -
     - -
     - -
     - -
     - -
     - -
     - -
     - 030-merge-rtl-check-memory
   * - lock, size, placement and goals of all five configurations, new locked limits
     - all
     - sign-off (partial)
     - -
     - -
     - -
     - -
     - -
     - -
     - merge 50,368 of 102,000 planned
     - 031-release-preparation
   * - release 1.0, first attempt: A0 under the release bars from a fresh clone (B0 cut off)
     - all
     - sign-off
     - +45.1
     - -
     - +0.33
     - -
     - -
     - -
     - chip 113,878 (levels check)
     - 032-release-1.0-first-attempt
   * - release 1.0 under the release bars from b5dd790: A0 part from a fresh clone, B0 part in its build folder; SIGNOFF PASS at every level of both revisions
     - all
     - sign-off
     - A0 +45.1, B0 +23.2
     - -
     - A0 +0.33, B0 +0.16
     - -
     - -
     - -
     - chip 113,878 (A0), 114,800 (B0) (levels checks)
     - 033-release-1.0
   * - ingest ready fixed, hold repaired to 25 ps, top without full adders: whole runs at 7555dff, A0 part from a fresh clone, B0 part in its build folder; SIGNOFF PASS at every level of both revisions
     - all
     - sign-off
     - slice +83.0, merge +48.0, top +73.0, B0 merge +24.8, B0 top +73.0
     - -
     - slice +12.0, merge +16.3, top +22.3, B0 merge +16.2, B0 top +22.3
     - -
     - 0
     - -
     - chip 113,787 (A0), 114,709 (B0) (levels checks), 169,148 routed (cell counts)
     - 034-ingest-ready-and-hold-margin
   * - testbench pauses at the slice changes: whole runs at 4a21647, A0 part in a fresh clone, B0 part in its build folder; SIGNOFF PASS at every level of both revisions, figures as in 034
     - all
     - sign-off
     - slice +83.0, merge +48.0, top +73.0, B0 merge +24.8, B0 top +73.0
     - -
     - slice +12.0, merge +16.3, top +22.3, B0 merge +16.2, B0 top +22.3
     - -
     - 0
     - -
     - chip 113,787 (A0), 114,709 (B0) (levels checks)
     - 035-slice-wake-under-ingest-pauses
