ems: first flat timing across the levels (flat 01)
==================================================

``make flat-timing`` times the whole block flat in OpenSTA, once at SS and once
at FF: the top's netlist, the routed partition's netlist for each of the eight
``u_portK``, the partition's extracted SPEF read for each copy with
``read_spef -path``, and the top's own parasitics. The top has no routed
database yet, so this run took the top's clock-tree database of run
``ems_cts_01`` (tree 01, on the place 07 placement) and its placement-estimated
parasitics (``estimate_parasitics -spef_file``). Every top figure below is
therefore an estimate, and the check says so in its output.

Two faults of the method showed up first and are guarded now. The top's SPEF
must be read before the partitions', or every net that crosses a partition
pin loses its wiring (2,633 drivers partly annotated); the check stops on any
partly annotated driver. The tree script named the nets of its delay chains
after their buffers, which OpenSTA then read as pins; the export for this run
renamed them, and the tree script now names them apart.

.. list-table::
   :header-rows: 1

   * - Item (ps)
     - Limit
     - SS
     - FF
   * - ``core_clk`` insertion, 40,802 registers, min / mean / max
     - 595
     - 394.7 / 429.7 / 515.7
     - 254.1 / 277.6 / 338.1
   * - Partition registers, min / mean / max
     -
     - 394.7 / 421.8 / 438.6
     - 254.1 / 271.8 / 284.2
   * - Top registers, min / mean / max
     -
     - 424.2 / 450.4 / 515.7
     - 272.9 / 292.8 / 338.1
   * - Skew across the levels
     - 100
     - **121.0**
     - 84.1
   * - Port registers from the flat mean
     - 35
     - **+63.8**
     - **+51.1**
   * - ``core_clk`` setup / hold, first run
     - 0
     - **-70.4** / **-209.4**
     - +92.2 / **-168.0**
   * - ``rx_clk0`` to ``rx_clk7`` setup / hold, first run
     - 0
     - **-529** / +28.5
     - **-340** / +7.8
   * - ``core_clk`` setup / hold, with the lane crossing bounds
     - 0
     - **-70.4** / +1.0
     - +92.2 / **-5.8**
   * - ``rx_clk0`` to ``rx_clk7`` setup / hold, with the lane crossing bounds
     - 0
     - +63.4 / +28.5
     - +171.4 / +7.8
   * - Lane clock-to-data spread, setup and hold side, worst lane
     - 60
     - 58.2 / 49.8
     - 37.8 / 38.2
   * - Lane capture slack, rise / fall edge, setup, worst lane
     - 0
     - +67.8 / +63.4
     - +171.4 / +174.6
   * - ``rx_clk`` insertion, worst lane
     - 350
     - 204.6
     - 126.5

All eight lanes pass their capture and spread items at both corners.

Two causes explain the misses. The top's constraints had no bounds for the lane
FIFO's crossings between each lane clock and ``core_clk``, which the abstract
hides, so the synchronizers' first stages were timed as ordinary paths. That
gave every ``rx_clk`` setup miss and the ``core_clk`` hold miss
(``u_port2/u_notice_fifo.u_write_pointer_sync.stage1``). Added to the top's
own constraints, those bounds failed the early sign-off, which reads the
partition's views and finds no path under them::

    fail paths: 4 of 16 exceptions match no path in any mode: set_max_delay at constraints/ems_func.sdc:115 ...

So the flat check reads ``constraints/ems_flat.sdc``, the top's constraints
plus the partition's lane crossing bounds for each lane. Run again with it on
the same inputs, every lane clock passes setup (+63.4 ps worst, the lane
inputs) and hold (+28.5 ps at SS, +7.8 ps at FF), and ``core_clk`` hold passes
at SS (+1.0 ps) but misses at FF by 5.8 ps on a write-port input
(``wr_context0[53]`` into ``wi_context[53]``). Skew, the port-register spread
and the SS setup miss stand as above::

    FLAT TIMING FAIL at SS: 3 items Second, the top's
tree balanced its registers to the partition pin arrival plus the partition's
own mean insertion (448.5 ps at SS), but flat the partition's registers average
421.8 ps, about 27 ps earlier. That accounts for the skew, the port-register
spread and the SS setup miss from ``hv_ready1`` into a skid-buffer gate of
``u_port1``. The top's tree must aim at the flat arrival.

The check was seen to fail on ``tests/cases/flat_lane3_late_clock.sdc``, which
clocks one lane 3 capture flop 150 ps late::

    FAIL lane 3 clock-to-data spread, setup: clock less data -170.6 to -25.5, spread 145.1 ps over 66 capture flops, budget 60

A corner takes about two minutes on 4 threads.
