ems: placement against the routed partition's views (place 08 and 09)
=====================================================================

Place 07 met setup with the partition's views from its clock-tree database.
Place 08 is the same RTL placed against the views written from the routed and
extracted partition (``make ems_port-abstract``, one session for each corner),
which ``make`` uses by default. It lost about 105 ps::

    -104.5   19     639.3    95.5     399.8   u_port6/req_handle[10] -> bank_request[111]_reg/D
    -75.5    0      24.4     2.2      15.7    rx_data7[16] -> u_port7/rx_data[16]
    -68.7    21     763.0    12.1     18.0    queue[0].u_queue.critical_reg/QN -> bank_request[43]_reg/D

Two causes, one in the design and one in the analysis.

The request arcs of the routed view are later than the tree view's. The view
gives ``core_clk`` to ``req_handle[10]`` as 290 ps, of which its clock tree is
153 ps, so with ideal clocks the pin switches about 140 ps after the edge. A
request from ``u_port6`` then crosses about 400 um to its queue (the queues sit
beside the allocator, west of centre) and passes the hazard compare and the
nomination in the same cycle. A pushed request now joins the nomination in the
cycle after its push, like every other entry, so the wire and the compare end
at the entry registers. That adds a cycle to every read, the plan's spare
cycle, and latency is 8 cycles to the partition response register (see the
plan, *Read latency*).

The lanes read -75 ps only because the top's clocks were ideal. The view's
capture check at ``rx_data`` counts from the ``rx_clk`` pin, and an ideal
clock takes the partition's whole lane tree (152.5 ps) back out of the
capture time::

    808.3 v u_port7/rx_clk (ems_port)
   -152.5  655.8   macro clock tree delay
   -151.4  504.4   library setup time
          -72.7   slack (VIOLATED)

The lane clocks reach the partitions by a wire, with their trees inside, so
placement now propagates them. The same path then reads +88.1 ps, the figure
that the partition's own sign-off implies for its lane (280 ps of window less
25 ps of uncertainty and a 151 ps setup arc measured from the pin).

.. list-table::
   :header-rows: 1

   * - Figure
     - Place 07 (tree views)
     - Place 08 (routed views)
     - Place 09 (routed views, new queue)
   * - Worst setup slack, all endpoints (ps)
     - +1.4
     - -104.5
     - -6.2
   * - Worst setup slack inside the top (ps)
     - +1.4
     - -68.7
     - +0.9
   * - Total negative slack (ns)
     - 0
     - -22.9
     - -0.006
   * - Worst hold slack, ideal clocks (ps)
     - +11.6
     - +11.6
     - +11.9
   * - Cells at synthesis
     - 48,114
     - 48,114
     - 48,073
   * - Cells placed
     - 58,149
     - 58,477
     - 57,941
   * - SLVT share
     - 1.0%
     - 0.9%
     - 0.8%

The worst path of place 09 is a header vector of ``u_port0`` on its way to the
notch (549 um, -6.2 ps against the 290 ps output budget), and inside the top the
allocation cycle (+0.9 ps)::

    -6.2     3      133.8    163.2    548.9   u_port0/hv_data[84] -> hv_data0[84]
    0.9      21     684.0    23.4     9.0     queue[1].u_queue.credit[1]_reg/QN -> bank_request[42]_reg/D

Placement repair ended with ``RSZ-0062`` (unable to repair all setup
violations) on that one path. The figures are at placement with ideal core and
ring clocks; the top has no clock tree and no routing, and the SRAM's model is
typical-only, so every figure here is an estimate.

Place 10 is the same RTL, less two unused queue registers, with the banks of
each pair facing one channel (see ``ems_groute_01``). Every endpoint meets
setup at placement (worst +0.4 ps, a header vector of ``u_port0`` to the notch;
+1.2 ps inside the top), with hold at +9.9 ps, 57,889 cells and 0.4% SLVT.
