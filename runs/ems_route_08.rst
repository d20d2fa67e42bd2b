ems: the denser power grid through global routing, and the router run to its end (route 08)
==========================================================================================

Route 08 is the committed flow of route 07 (padded cells, the crossbar cap over
the corridor and the bank-row gap, the delayed ring tree) with the denser top
grid of commit 22d8b2c. It ran from synthesis in the project's build folder on
4 threads, the global-route stage at commit d530c8f and the detailed route at
12 threads. The outline is the one without the port buffer band, and the
partition's views are those written before commit 5488e33, whose
clock-to-output arcs were 14 ps slow at SS.

.. list-table::
   :header-rows: 1

   * - Stage
     - Route 07
     - Route 08
   * - Placement, setup / hold at SS, ideal clocks
     - 0.0 / +11.7 ps
     - 0.0 / +11.6 ps, 58,947 cells
   * - Tree, setup / hold at SS, hold at FF
     - +12.0 / +23.7 / +3.5 ps
     - +3.6 / +14.9 / +3.8 ps, 69,643 cells
   * - Tree, port registers from the flat mean, SS / FF
     - 29.0 / 31.7 ps
     - 23.9 / 23.7 ps
   * - Global route, overflow after 20 iterations
     - 1
     - 0 (24.06% of the tracks)
   * - Setup at SS before repair on global-route parasitics
     - -164.5 ps
     - -302.7 ps, -56.1 ps after the electrical repair (259 buffers on 197
       nets)
   * - Repair's own figures
     - setup -10.5 ps
     - setup +10.0 ps (189 endpoints repaired), hold +10.0 ps (457 buffers)
   * - End of the stage, setup at SS / hold at FF
     - -283.7 / -0.2 ps
     - -33.8 / -3.0 ps, TNS -196.1 ps
   * - End of the stage, port registers from the flat mean, SS / FF
     - not written
     - 27.9 / 24.6 ps; flat skew 83.5 ps at SS

Setup at the end of the stage
-----------------------------

The large loss of route 07 did not come back. With the same placement, tree and
repair script, route 08's stage loses 44 ps between the repair and its end, in
the legalization (2,021 um of displacement in all, at most 21.7 um for one
cell) and the incremental global route. The worst path is a chain output of
``u_port7`` that crosses the die to ``scan_out[29]`` on the west edge, timed in
the functional mode against 30% of the period outside. Two of its wire
buffers take 148 and 110 ps while driving 26 and 13 fF, so the delay is in the
long wires between them. The next paths are return words of ports 4 and 7 from
bank output registers, at -14.5 ps and better.

We tried to write the slack and the worst path's wires after each step of the
stage. Any timing query between the repair and the incremental global route
stopped OpenROAD with a segmentation fault (twice, once with and once without
re-estimating the parasitics), so the stage keeps its stock order. The query
after the database was written returned no path, so the worst path's wire
lengths were not written either.

Global route
------------

The guides were counted per 10 um square and layer against the raw tracks, as
in run ``ems_place_13``. In the gap between the bank rows the busiest M2
squares reach 81% (top ten mean 69%) and M3 82%, and only two squares pass 75%
on either layer. The corridor is the hot spot. At the crossbar cap's east flank
(x 190 um, y 160 to 170 um) M2 reaches 100%, M3 and M4 92%, and 16 corridor
squares pass 75% on M2.

.. image:: ../doc/images/ems_route_08_place.png
   :alt: placement of route 08

Detailed route
--------------

The router runs its stock 64 passes on 12 threads, with a marker report every
eight. Its counts per pass, against route 06 (the crossbar cap over the corridor
only, no padding, the old grid):

.. list-table::
   :header-rows: 1

   * - Pass
     - Route 06
     - Route 08
     - Time, route 08
   * - 0
     - 43,608
     - 42,311
     - 22 min
   * - 1
     - 13,790
     - 10,052
     - 19 min
   * - 2
     - not run
     - 8,923
     -
   * - 3
     - not run
     - 713
     -
   * - 4 / 5
     - not run
     - 178 / 58
     -
   * - 6 to 21
     - not run
     - 14 falling to 8
     -
   * - 22 to 63
     - not run
     - 6
     - about 25 s a pass

The whole run took 70 minutes, with a peak of 35.7 GB. The count fell by more
than a decade between passes 2 and 4, once the router's later passes moved
wires further than the first ones may, so two passes were no verdict on the
floorplan. The six markers left from pass 22 on are metal spacing on M2
between obstructions, with no wire among them, in three places on the notch's
west edge (x 230.78 to 230.80 um, y 239.53, 239.60 and 263.97 um). The notch is
blocked on every layer from x 230.796 um; what the blockage meets 13 nm west of
its edge has not been found, and the router cannot move either shape. The
antenna check found nothing.

.. list-table::
   :header-rows: 1

   * - Kind, route 08 after 64 passes
     - Markers
   * - Metal spacing on M2, x 220 to 240 um, y 220 to 240 um
     - 4
   * - Metal spacing on M2, x 220 to 240 um, y 260 to 280 um
     - 2

.. image:: ../doc/images/ems_route_08_routed.png
   :alt: route 08 after detailed routing

Not run on route 08: the ECO, fill and final stages, extraction, flat timing
and sign-off. The routed database reads the partition views of before commit
5488e33 and the outline without the port buffer band, so the next route, with
both, is the one to take to sign-off.
