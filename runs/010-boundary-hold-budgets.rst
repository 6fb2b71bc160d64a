Minimum input delay at the partition ports
==========================================

Runs: both partitions from synthesis through global routing, SS corner, func
mode, once with the minimum input delay of 0 and once with the new one,
everything else alike, before the scan chains were stitched.

The partitions gave every input a minimum delay of 0, counted from the mean
clock arrival. Every partition input is driven by a register in the top or in
the other partition (the scan inputs aside), so an input changes no earlier than
that register's clock-to-output. We took the figure from the FF Liberty of the
sequential cells:

- The fastest flop that can drive a port is SDFHx1_ASAP7_75t_SL. Its CLK to QN
  fall is 22.9 ps at the first entry of its table (5 ps clock slew, 0.72 fF).
  LVT and RVT are slower (26.8 and 33.3 ps), and x2 to x4 are slower too.
- With the 5% early derate this is 21.8 ps.
- The driving register may be clocked before the mean arrival of the receiving
  partition. We keep 11.8 ps for that and set the minimum input delay to 10 ps.

Both SDCs now give rst_n, slice_clk_en (slice) and every data input a minimum of
10 ps. The scan inputs keep 0, because the top's scan_in ports feed them
directly. The first value of input_ns in both [[timing.port]] entries of each
partition is now 0.01 ns. ``signoff validate`` reads both configurations.

What the top must guarantee
---------------------------

- Every partition input is driven by a rising-edge scan flop (SDFHx1 to x4,
  any threshold voltage), directly or through buffers and inverters, and never
  by a latch, a falling-edge flop or a path from another input.
- At the fast corner, with the early derate, each of those registers is clocked
  no more than 11.8 ps before the mean clock arrival of the partition that
  receives the signal. The top's tree must balance the partitions' clock pins
  against their views' latency to that figure, less the spread of the driving
  level's own port registers about its mean. The merge unit's tree spans
  17.9 ps, about 9 ps either side, which leaves the top some 3 ps. If the top
  cannot balance that closely, the minimum must come down (5 ps would leave
  the top about 8 ps), which costs little, as the results show.
- Flat timing across the hierarchy at SS and FF is the proof, since the top's
  views carry only the budgets.

Results
-------

.. list-table::
   :header-rows: 1

   * - level
     - input minimum
     - hold endpoints at the tree
     - worst hold at the tree
     - hold buffers (tree + global route)
     - overflow
     - setup at global route
   * - sce_slice
     - 0
     - 389
     - -42.5 ps
     - 738 + 35
     - 13
     - +40.0 ps
   * - sce_slice
     - 10 ps
     - 379
     - -32.5 ps
     - 637 + 107
     - 17
     - +51.1 ps
   * - sce_merge
     - 0
     - 1,492
     - -46.3 ps
     - 2,738 + 228
     - 0
     - +16.4 ps
   * - sce_merge
     - 10 ps
     - 1,372
     - -38.8 ps
     - 2,584 + 511
     - 0
     - +18.9 ps

The saving is small. The buffers at global route are the router's padding of
endpoints that meet hold narrowly, which is capped by area and varies from run to
run, so the totals hardly move (slice 773 to 744, merge 2,966 to 3,095).

Why the minimum does not remove the buffers
-------------------------------------------

Most of each port register's hold need comes from the clock tree, not from the
budget. The input delay counts from the reference register at its early arrival,
and the capturing register is timed at its late arrival, with no common-path
credit between the two. On a tree of about 300 ps the 5% derates open some
30 to 48 ps between them. In a port path of the slice at global route, before the change
(``load_data[151]`` to ``load_data_q[151]``, lines in
``tools/excerpts/partition_budgets_and_grid.rst``), the reference register is
clocked at 268.1 ps and the capturing one at 316.4 ps, and with 8 ps of
uncertainty and 9.6 ps of library hold the path needs 66 ps.
The input buffer gives 27 ps of it and two hold buffers the rest.
The same split holds in flat timing, where the two registers sit in different
partition trees, so the buffers are real under 5% OCV. A shorter partition tree
would cut them in proportion.

Not checked
-----------

- Hold at the FF corner: the flow repairs at SS only.
- The skew of the partitions' output port registers about their mean, and the
  top's balance between partitions, which the figure above relies on.
- Scan stitching was not in these runs.
