ems: routing room for the crossbar (groute 02)
===============================================

Global routing of run ``ems_place_10`` left 12,630 overflow after eight
congestion iterations, nearly all of it on M2, M4 and M6, the horizontal
layers, in a block over the corridor and the lower bank row between x = 100 and
175 um (run record ``ems_groute_01``). Total demand was only 29% of the
resource, so the die had room and the crossbar lacked it where its 16 words of
132 bits converge on the return ports. Over the banks only M6 runs east to west.

We tried three things, each in a worktree of its own from the same synthesized
netlist, with the partition's routed views, and judged each at global route with
the script of ``ems_groute_01`` (SS views, M2 to M7, ``-allow_congestion``).

64-bit crossbar
---------------

The plan's fallback in its simplest form: each bank sends a word as two
64-bit beats on consecutive cycles, the return port takes the low half on one
leg and the high half a cycle later on another, and the allocator grants no bank
in two cycles running. Latency without contention stays at 8 cycles. It halved
the crossbar's wires but left 4,669 overflow after eight iterations on the old
outline (M4 1,893, M6 1,474, M2 1,133), and the probe bench failed every random
run on throughput, since a bank that was just read refuses the next cycle's
nominee and the queue cannot see that in time::

    random.1 cycles_per_vector 2.0523
    random.2 cycles_per_vector 2.0536
    random.3 cycles_per_vector 2.0441
    random.15 cycles_per_vector 2.0422
    random.26 cycles_per_vector 2.0373

In-order handles still read 2.0000. The full fallback, an output queue at each
bank with bank credits and arbitration at the return ports, would need a new
allocation model and its checks, so the RTL was put back as it was.

A taller corridor and bank-row gap
----------------------------------

The corridor (30 um) and the gap between the bank rows (12 um) are where M2 and
M4 can run east to west beside the banks. Raising them adds horizontal tracks
across the whole crossbar, at the price of height:

.. list-table::
   :header-rows: 1

   * - Trial
     - Corridor / gap (um)
     - Outline (um)
     - Overflow, 8 iterations
     - Overflow, 20 iterations
     - Setup at placement (ps)
   * - ``ems_place_10``
     - 30 / 12
     - 384.6 x 351.0
     - 12,630
     -
     - 0.0
   * - e1
     - 45 / 20
     - 384.6 x 374.2
     - 818
     - 183
     - -18.2
   * - e2, e1 at a placement density of 0.50
     - 45 / 20
     - 384.6 x 374.2
     - 805
     -
     - -16.4
   * - e4
     - 50 / 24
     - 384.6 x 383.1
     - 554
     - 130
     - -12.3
   * - e4, header vector pins reordered
     - 50 / 24
     - 384.6 x 383.1
     - 764
     -
     - 0.0

The lower placement density changed nothing, so it stays at 0.60. The setup
misses at placement were ``hv_ready0`` (port 0's ready pin sat at the top of the
notch's west edge, about 450 um of wire from its partition) and one ring to
core crossing bound. With the header vector pins in the order 0 to 3 from the
south, port 0's bus, whose partition is the farthest from the notch, takes the
lowest pins, and placement meets setup.

What remains sits over the lower bank row around the second channel, on M6.
The router holds back a quarter of every layer for pin access
(``set_global_routing_layer_adjustment`` 0.25), which over the banks reserves
room on M5 to M7 for pins that are not there. With 0.15 on M4 to M7 the last
placement routed globally to 13 overflow after 20 iterations (M6 12, M3 1), and
with 0.15 on M4 and M5 and 0.10 on M6 and M7 to none after ten::

    Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
    M2             1620011        345886           21.35%             0 /  0 /  0
    M3             2091037        575217           27.51%             0 /  0 /  0
    M4             1794481        348311           19.41%             0 /  0 /  0
    M5             1965583        423572           21.55%             0 /  0 /  0
    M6             1789607        411814           23.01%             0 /  0 /  0
    M7             1757767        257947           14.67%             0 /  0 /  0
    Total         11018486       2362747           21.44%             0 /  0 /  0

The floorplan now has a 50 um corridor, a 24 um gap and the new pin order
(``ems_place_11``), and the route stage holds back 0.15 of M4 and M5 and 0.10
of M6 and M7. The stage still stops on
any overflow before detailed routing.
