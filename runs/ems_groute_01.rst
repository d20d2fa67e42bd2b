ems: first global routes of the placed top (groute 01)
======================================================

We routed the placed top of run ``ems_place_07`` globally on M2 to M7 with the
flow's layer settings, allowing congestion, to see where the top cannot route.
The script was run by hand outside the flow, since the top has no routing
stage yet. Two congestion iterations left 31,091 overflow, and eight left
16,873, so the router was still reducing it, slowly (about two minutes an
iteration on 4 threads)::

    Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
    M2             1351549        383818           28.40%             8 /  1 / 2604
    M3             1747803        611019           34.96%             1 / 10 / 345
    M4             1349111        351468           26.05%             7 /  0 / 5252
    M5             1491402        467057           31.32%             1 /  8 / 341
    M6             1221575        473325           38.75%             5 /  0 / 8212
    M7             1195607        228705           19.13%             1 /  3 / 119
    Total          8357047       2515392           30.10%            23 / 22 / 16873

Almost all of it is horizontal. Summed over 50 um squares of the die (x to the
right, y up, in um), the overflow after eight iterations lies in one block over
the lower bank row, the corridor and the top of partitions 2 and 3:

.. list-table::
   :header-rows: 1

   * - y \\ x
     - 0
     - 50
     - 100
     - 150
     - 200
   * - 200
     - 0
     - 235
     - 2,870
     - 1,355
     - 17
   * - 150
     - 0
     - 199
     - 3,104
     - 2,642
     - 0
   * - 100
     - 0
     - 15
     - 1,204
     - 2,509
     - 0
   * - 50
     - 57
     - 0
     - 347
     - 397
     - 0

Over the banks only M5 to M7 are free, so M6 is the one horizontal layer
there. Three kinds of net meet in that block, going by the named nets of the
congestion report (most nets there are repair buffers' and unnamed):

- the crossbar, whose 16 words of 132 bits converge on the return ports beside
  the allocator (``crossbar_word`` is the most frequent named net);
- the write data of each bank group. The plan pairs the banks back to back (R0
  on the left, MY on the right), so the two banks of a pair face different
  channels, and each write port's 128-bit data must reach two channels
  (``u_sram.wdata`` is the second most frequent);
- the header vectors of ports 0 to 3, 644 wires, on their way from the
  partitions' north edges to the notch's west edge.

Facing the two banks of a pair across one channel (MY on the left, R0 on the
right) puts each bank group's write data and output registers into a single
channel. We tried that on the RTL of run ``ems_place_09`` in a build of its own,
with only the bank placement changed (the channel inside each pair is 10.9 um),
and routed both placements the same way:

.. list-table::
   :header-rows: 1

   * - Figure
     - Pairs back to back (place 09)
     - Pairs facing (trial)
   * - Overflow after 8 iterations
     - 15,109
     - 9,277
   * - M6 overflow
     - 7,545
     - 3,833
   * - M4 overflow
     - 4,400
     - 3,132
   * - Routing demand (gcell edges)
     - 2,503,876
     - 2,383,703
   * - Worst setup slack at placement (ps)
     - -6.2
     - 0.0
   * - Worst hold slack at placement (ps)
     - +11.9
     - +9.9

With facing pairs the overflow left is in one place, over the corridor and the
lower bank row between x = 100 and 150 um, where the return ports and the
crossbar's ends sit:

.. list-table::
   :header-rows: 1

   * - y \\ x
     - 50
     - 100
     - 150
   * - 200
     - 143
     - 1,445
     - 72
   * - 150
     - 25
     - 2,769
     - 389
   * - 100
     - 12
     - 1,804
     - 1,028
   * - 50
     - 0
     - 448
     - 434

The floorplan now faces the pairs. Run ``ems_place_10`` placed the top that
way from ``make`` (its RTL differs from the trial's only by two unused queue
registers, which synthesis removed anyway), and the same global route left
12,630 overflow after eight iterations (M6 5,110, M4 4,670, M2 2,322). The
placements differ enough between runs that the trial's 9,277 and this 12,630
bracket what the facing pairs give; both are well below the 15,109 of the
pairs back to back. The rest needs the crossbar itself to
shrink or spread: the 64-bit crossbar with an output queue at each bank, which
the plan keeps as its fallback, halves its wires.
