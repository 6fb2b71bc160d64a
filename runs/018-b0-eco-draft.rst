B0 write-slot arbiter, first ECO runs
=====================================

Runs, each in a build folder of its own:

- ``make BUILD_DIR=<folder> eco-b0-bench`` and ``eco-b0-skew-selftest``, on the
  RTL patched by ``eco/b0/rtl.patch`` and the bench patched by
  ``eco/b0/tb.patch``.
- ``make BUILD_DIR=<folder> eco-b0-synth``, the whole merge unit from the B0 copy.
- ``make BUILD_DIR=<folder> ECO_B0_A0_RESULTS=<A0 results> ECO_B0_A0_CHAINS=<A0
  chain record> eco-b0-merge`` on a copy of the routed A0 merge unit of the
  current flow (synthesized from the current RTL, setup +26.9 ps, hold +6.9 ps,
  no DRC marker). This runs ``flow/eco/merge_b0.tcl``, the flow's report and GDS
  steps, and ``signoff run signoff/sce_merge_b0.toml --only frozen,equiv,goals``.

Bench
-----

The B0 bench passes at both levels: the twelve runs of the design (15 of 15
items, with ``+revision=B0`` so that the timed batches of the sparse case are
held to their B0 times) and the skew run, which has a design file of its own
because the bench takes twelve runs at most. In the skew case slices 0 to 2
project only their bank 0 rows, so bank 0 is asked for in every cycle, and slice 3
needs it once. B0 serves slice 3 within a few cycles and ends the pass with bank
0's last write:

::

    PASS  bench        4 of 4 items passed
    figures: bench_skew_cycles=209

Around the A0 merge unit the same run fails on the pass time alone, as the
cycle model predicts (272 cycles under A0, 209 under B0):

::

    FAIL  bench        0 of 1 items passed
            fail run/test=skew,cases=cases,revision=B0: BENCH FAIL (1 errors), after: ERROR cycle 4060:
            skewed projection: 272 cycles, expected 209 (slice 3 waited for bank 0)

The first draft of the patch indexed the request bits with a signed sum modulo
SLICES, which the equivalence reference reports as a read that may pass the end
of the vector. The slice number is now a two-bit variable that wraps by itself.
B0 synthesis gives 50,068 cells and 8,586 registers. The arbiter has 152 cells
with its two pointer flops, against 46 in A0.

ECO on the routed A0 database
-----------------------------

The script takes out the A0 arbiter, builds the B0 arbiter from the synthesized
module, places the new cells in the room kept around the old one, joins the two
pointer flops to the nearest clock leaves and puts them into chain 0, and routes
the touched nets again. Three faults of the first draft showed on this database:

- The router's repair had given ten loads in slice 0's compactor (bank 5) to an
  inverter inside the arbiter, and one more (bank 2) to an inverter outside it
  fed by an inner net. Taking out the arbiter left them undriven, and the
  sign-off equivalence check found 183 registers of slice 0 that differed. The
  script now traces each inner net with outside loads back through buffers and
  inverters to a request or a grant, and gives its loads the B0 signal of that
  name.
- The draft removed nine buffers and inverters outside the arbiter that had fed
  only it, which the frozen check refuses (``placement: 9 changes:
  rebuffer5463 (removed), ...``). Such cells now stay in place, and one of them
  serves the B0 arbiter.
- Threshold-voltage repair over the whole design swapped 3,604 cells and took the
  wires off 7,488 nets. Swapping a few cells at a time reaches the same slack
  with about 200.

.. list-table::
   :header-rows: 1

   * - figure
     - A0
     - B0 after the ECO
   * - setup slack, flow report
     - +26.9 ps
     - +13.4 ps
   * - TNS
     - 0
     - 0
   * - hold slack, flow report
     - +6.9 ps
     - +6.9 ps
   * - routing violations
     - 0
     - 0
   * - cells added / moved
     - -
     - 144 / 0 (limit 250)
   * - cells resized (threshold voltage only) / removed
     - -
     - 199 / 46 (all of the A0 arbiter)
   * - nets routed again
     - -
     - 976
   * - scan chain 0
     - 2,146 flops
     - 2,148 flops

Before timing repair the new arbiter misses setup by 92 ps on the global-route
estimate, from ``u_write_arbiter/pointer[1]`` (fanout 23) through the arbiter
into the lane heads of slice 0. Under A0 slice 0's grant was its request, so
that compactor's issue logic had never carried an arbiter delay.

The sign-off command gives:

::

    PASS  frozen       7 of 7 items passed
    FAIL  equiv        5 of 6 items passed
            fail registers: 51 of 8594 registers' next states differ from the synthesised netlist:
            g_slice[0].u_compactor.g_lane[1].u_lane.count[0], ... and 46 more
    PASS  goals        1 of 1 items passed
    figures: eco_cells=144

The 51 registers are the queues, ``idx_valid``, ``older`` and ``round`` bits of
lanes 1 and 3 of slice 0. The compactor issues a row in a projection when
``grant[head_bank]`` is set, and its request is ``want & room_one``. With
``grant = request`` for slice 0, A0 synthesis could see that a lane's own head
makes ``want`` true and left the grant out of these two lanes' issue logic. No
net of the A0 layout carries the grant there, so a script that only exchanges
the arbiter's cells cannot give the B0 function. Synthesis lets a pass-through
cross the boundary of a module that it only keeps.

Trial: arbiter ports kept whole
-------------------------------

In a trial build of A0 the arbiter was synthesized with its ports kept as
written, so that nothing crosses its boundary (the keep option of the
synthesis script, changed in a copy outside the project). That A0 routed clean
(setup +27.0 ps, hold +4.1 ps, 50,602 cells), and all 32 grants stood on the
port, but the repair then took out six of the eight slice 0 grant buffers. The
ECO ran on it after the two changes above and a third: a chain link may run
through an inverter pair. The arbiter had been placed at (48.6, 21.2) um
instead of (20.9, 155.6) um, away from the room that the floorplan keeps, and
the ECO added 161 cells and left 2,190 routing violations and -58 ps of setup,
so that extraction refused the layout. Its netlist is equivalent to the B0
synthesis:

::

    PASS  equiv        6 of 6 items passed
            note: compared only with scan_en = 0

So the function comes right once the grants stand on the port, and what is left
on that trial is the placement of the arbiter.

Open
----

- The ECO is not equivalent to the B0 RTL on the current A0 layout. Keeping the
  arbiter's ports whole in A0 synthesis made it equivalent on the trial, and the
  arbiter's cells must then also be held in the kept room. Both change the A0
  netlist and layout before it is frozen.
- The equivalence checker's own job (``make eco-b0-equivalence``) is refused
  before it starts, because the reference of sce_merge holds an x
  (``x Index in sce_merge``). The A0 RTL gives the same finding, so the merge
  unit has no equivalence run of its own yet. The sign-off equiv check above
  stands in.
- Run on the B0 layout: ``make eco-b0-scan-shift`` (all four chains shift,
  chain 0 through 2,148 flops) and ``make eco-b0-reset-check`` (all 43 control
  outputs known after reset). Not run: the whole sign-off, the SLVT share and
  the sign-off's timing at both corners. Timing above is the flow's report.
- The A0 database is the routed merge unit with a slew margin of 20% in
  repair. The flow now keeps 35%, so the ECO must be run again on the A0 that
  this gives.
- Both new pointer flops joined chain 0, which is two flops longer than the
  others. One A0 inverter that fed only the old arbiter is left without a load.
- A build folder given as an absolute path stops the partition flow at its
  first step (the netlist path gets the project folder in front), so the trial
  A0 was built with a relative path to the same folder.
