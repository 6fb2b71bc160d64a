Memory of the merge unit's rtl check
====================================

The merge unit's whole run has needed about 42 GB, all in its rtl check, where
the slice's needs a few hundred megabytes. We ran the check alone and sampled
its processes every 5 s, then read the command's reader script in the check's
folder and ran the same steps on each merge module as the top, with Yosys's
``stat`` added after ``memory_map`` and after the last ``techmap``.

Run: ``signoff run signoff/sce_merge.toml --only rtl -v`` with its own
``--out``, at commit 50364cb, 09:35 to 10:19 UTC, nothing else heavy on the
machine. The check passed in 2,117 s, as in the whole runs (32 of 26,964
compare points on random cycles).

Where the memory goes
---------------------

.. list-table::
   :header-rows: 1

   * - phase
     - minutes
     - process
     - peak RSS
   * - RTL reader (Yosys with read_slang, the command's script)
     - 0 to 17.5
     - yosys
     - 39.7 GB
   * - the command reads the reader's netlist and builds the AIG
     - 18 to 36
     - python3
     - 32.0 GB
   * - ABC's fraig and sat, then 64 random runs
     - 36 to 44
     - yosys-abc, python3
     - under 1 GB beyond the above

The machine's memory in use peaked at 41.8 GB, in the reader's phase. The two
large phases follow each other and do not overlap.

The script flattens the RTL and maps every word-level cell to single gates
(``techmap`` with the check's own maps, then the default one), with no
constant folding after the mapping. On single modules:

.. list-table::
   :header-rows: 1

   * - top
     - cells before mapping
     - ``$mod`` cells
     - gates after mapping
     - peak RSS
     - time
   * - sce_merge_compactor (with its word buffer and queues)
     - 8,845
     - 65
     - 2,840,940
     - 5.7 GB
     - 93 s
   * - sce_merge_word_buffer
     - 1,300
     - 27
     - 1,169,810
     - 2.4 GB
     - 29 s
   * - sce_merge_queue
     - -
     - 0
     - 478
     - 0.04 GB
     - 0.1 s
   * - sce_merge_write_arbiter
     - -
     - 0
     - 88
     - 0.04 GB
     - 0.1 s
   * - sce_slice (whole partition)
     - -
     - 0
     - 29,335
     - 0.08 GB
     - 1.7 s

The word buffer's 27 ``$mod`` cells give 1.17 million gates, about 43,000
each. They come from two functions:

- ``slot_of`` (word buffer and compactor), ``word % 3``, with ``word`` of 3 or
  4 bits,
- ``count_lane`` (compactor), ``$countones(bits) % LANES``.

The literal ``3``, the parameter ``LANES`` and the result of ``$countones``
are 32-bit ints, so each modulo is sized to 32 bits, and the reader maps it as
a full 32-bit divider. Synthesis folds the constant divisor away, so the
netlist is not affected. The four compactors hold 260 such cells, which puts
the flattened unit at about 11 to 12 million gates (four compactors at 2.84
million and the rest; the original unit was not read alone with ``stat``).

The rewrite, for a later release
--------------------------------

The RTL is frozen for 1.0, so this stays as it is and is listed as open. The
rewrite sizes both operands to the narrow width:

- ``return 2'(word % 3'd3);`` in the word buffer, ``2'(word % 4'd3)`` in the
  compactor,
- ``return lane_t'(4'($countones(bits)) % 4'(LANES));`` in the compactor.

On a scratch copy of the RTL with these three lines changed (not committed),
the same steps give:

.. list-table::
   :header-rows: 1

   * - top
     - gates after mapping
     - peak RSS
     - time
   * - sce_merge_compactor, frozen RTL
     - 2,840,940
     - 5.7 GB
     - 93 s
   * - sce_merge_compactor, narrow modulo
     - 105,740
     - 0.42 GB
     - 6 s
   * - sce_merge, narrow modulo
     - 885,297
     - 2.3 GB
     - 40 s

The check's own result with the rewrite was not run, because it needs a
changed netlist and a new layout. Synthesis should give the same netlist, but
that was not tried either.

What make signoff does now
--------------------------

The frozen RTL keeps the need at about 42 GB, on a 47 GB machine, with two
other checks beside it under ``-j 3``. The whole runs of both merge units now
start only with 60 GB of memory and swap free (41.8 GB for the check and room
for the checks beside it). Run as root, the make rule adds the missing swap in
``/var/cache/sce-signoff.swap`` and says so in its log. Otherwise, or with
``SCE_ADD_SWAP=0``, or where that file exists already, it stops with a message
that gives the shortfall. ``make signoff`` and ``make signoff-b0`` make the
same check before anything else. The machine's memory and swap in use are
sampled every 10 s beside each whole run, and the peak is printed at its end.
A check that is killed fails in the command's report, and a whole run that is
killed exits non-zero, so ``make signoff`` names it as failed.

The guard was seen to refuse (200 GB asked for with ``SCE_ADD_SWAP=0``, exit 1
with the message) and to add swap (74 GB asked for, 5 GB added, then removed
by hand). On this machine with the earlier hand-made swap file switched off,
``make signoff-clean`` added 15 GB of swap itself at its start (46 GB free,
60 GB needed).
