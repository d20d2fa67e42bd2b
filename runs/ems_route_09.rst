ems: return buffers and registers above their partitions (route 09)
===================================================================

Routes 05 to 07 left most of their detailed-routing violations where the
crossbar's return logic gathered, first in the middle of the corridor and then,
once the corridor was capped, in the gap between the bank rows. The density caps
only pushed those cells from one place to the next. In this trial each port's
return buffer and return register (543 flops and clock gates a port, 4,344 in
all) were placed by script in half-filled rows just above their own partition,
4 um wider than it on each side, bit by bit, before the first global placement,
and held there through global placement as the bank output registers are. Only
the bank selection was left to the placer. The crossbar cap's lower edge moved
up to 1.5 um above those rows.

The trial ran beside route 08 on the same synthesis, floorplan and power grid
(commit 24faff1 with the placement change in a scratch copy), through global
routing, on 4 threads. Its placement script was not committed.

.. list-table::
   :header-rows: 1

   * - Figure
     - Route 08 (committed flow)
     - Route 09 (return rows)
   * - Placed setup at SS, ideal clocks
     - 0.0 ps
     - -38.4 ps (``u_port7/scan_out[1]`` to ``scan_out[29]``); -15.8 ps on the
       return words of port 7, 360 to 390 um from the bank output registers
   * - Cells after placement
     - 58,947
     - 61,555
   * - Setup / hold at SS after the tree
     - +3.6 / +14.9 ps
     - -26.0 / +19.0 ps
   * - Port registers from the flat mean, SS / FF
     - 23.9 / 23.7 ps
     - 36.2 / 44.5 ps (``write_path[3]`` context register), over the 35 ps
   * - Global route, first pass usage and wire length
     - 24.06%, 1,684,266 um
     - 28.98%, 2,014,643 um
   * - Overflow after 20 congestion iterations
     - 0
     - 14, in one column of squares at x 170 um, y 136 to 160 um (M4 10,
       M6 2, M2 1, M7 1)

The global route's guides were counted per 10 um square and layer against the
raw tracks, as in run ``ems_place_13``:

.. list-table::
   :header-rows: 1

   * - Busiest squares, M2 / M3 / M4
     - Route 08
     - Route 09
   * - Gap between the bank rows, top ten mean
     - 69 / 67 / 63%
     - 75 / 72 / 67%
   * - Gap between the bank rows, max
     - 81 / 82 / 70%
     - 93 / 81 / 74%
   * - Corridor, top ten mean
     - 90 / 81 / 76%
     - 92 / 85 / 87%
   * - Corridor, max
     - 100 / 92 / 92% (x 190 um, y 160 to 170 um)
     - 100 / 93 / 93%
   * - Corridor squares over 75%
     - 16 / 7 / 4
     - 27 / 18 / 34

With the padded cells and both caps the committed flow (route 08) already keeps
the gap between the bank rows below 75% in all but two squares, and the return
rows did not lower it further. They moved crowding into the corridor instead. Every return word now runs 132 bits wide from the bank field
down to its port, and the words of ports 4 to 7 cross the corridor eastward
under the notch. The wire length grew by a fifth, and the corridor's M4 filled
where the words meet the via stacks of an M7 strap at x 170 um. The longer words
also cost setup at placement and spread the port registers after the tree. The
return rows were therefore not adopted, and route 08 went on to detailed routing.
A return path that selects its word near its partition would need the selection
split by bank row, so that fewer wires cross the corridor; that was not tried.

.. image:: ../doc/images/ems_route_09_place.png
   :alt: placement of route 09, return rows above the partitions

.. image:: ../doc/images/ems_route_08_place.png
   :alt: placement of route 08, the committed flow, for comparison
