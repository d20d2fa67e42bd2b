ems: first detailed route, ECO stages, final views and GDS of the top (route 05)
================================================================================

``make ems-final`` ran in a fresh clone of the repository at commit 8656083,
on 4 threads (12 in detailed routing), after ``make`` had built every stage
up to the clock tree there at 721c677 (run record ``ems_route_04``). The
global-route stage of 8656083 (``groute.tcl``) is the global half of the
721c677 route stage, with its commands unchanged, so its database was taken
over from route 04 and its stamp written by ``make``; every later stage was
run by ``make``.

Detailed route
--------------

The route stage ran two passes of the detailed router on the route 04
database (``route_end_iter`` 1), as the settings in ``routing.tcl`` allow for
this first full pass, and went on with the violations left:

.. list-table::
   :header-rows: 1

   * - Pass
     - Violations
     - Time, memory
   * - 0
     - 56,623
     - 18.7 minutes
   * - 1
     - 25,206 (23,074 markers in the report)
     - 35.5 minutes in all, peak 33.3 GB

The stage's summary (``route_violations.txt``), commonest kinds: end-of-line
keep-out on M2 5,026, on M4 2,402 and on M3 2,004; shorts on M2 2,075, on M3
1,234 and on M4 1,032; metal spacing on M3 1,948. By 20 um square:

.. list-table::
   :header-rows: 1

   * - Square (um)
     - Markers
   * - x 120 to 140, y 160 to 180
     - 3,818
   * - x 140 to 160, y 160 to 180
     - 3,391
   * - x 140 to 160, y 140 to 160
     - 2,428
   * - x 120 to 140, y 140 to 160
     - 2,215
   * - x 100 to 120, y 160 to 180
     - 1,863
   * - x 160 to 180, y 160 to 180
     - 1,440

These counts equal those of the trial of the same commands on the same
database in run record ``ems_route_04``: the router repeats exactly at 12
threads. Run record ``ems_place_13`` reads the cause from the global route's
guides and tries a density cap over the crossbar.

ECO stages
----------

The shift ECO first ran with repair on: hold repair in the scan shift mode
added 103 hold buffers (276 endpoints at -240.4 ps SS before, -104.0 ps
after; ``RSZ-0064``, not all within the margin). Its detailed route of the
changed nets did not keep to them: it read all 942,554 guides, counted 3.47
million violations at 60% of its first pass and held 43 GB of the machine's 47
when it was stopped. Commit 8656083 holds the ECO repair back while the route
is unclean (``eco_repair`` 0 in ``routing.tcl``), so both ECO stages report on
extracted parasitics and copy the database through. Before the ECO, on
extracted parasitics of the unclean route:

.. list-table::
   :header-rows: 1

   * - Mode, figure (ps)
     - SS
     - FF
   * - Shift, hold
     - -240.4 (``u_registers.u_request_sync.stage1_reg``, then the ring
       outputs near -197)
     - -195.3
   * - Functional, setup
     - **-126.7** (``bank_out_data[1486]_reg`` to
       ``return_path[0].u_return.high_half[14]_reg``)
     - +135.3
   * - Functional, hold
     - -7.3
     - -11.4
   * - Functional, TNS
     - -2,362.8
     -

Final stage
-----------

Fill, the database, DEF, netlist, SPEF, GDS (275 MB, the routed partition's
GDS in each of the eight instances) and the layout picture were written.
Cells 69,374, cell area 10,441.0 um\ :sup:`2`, 19.3% of the rows, SLVT 2.1%.
The final electrical report lists slew violations up to 904.5 ps against 320
on nets of the crossbar; the shorts in the unclean route join nets in
extraction, so these figures are not a design figure yet.

The top's own clock report (``final_clock.txt``):

.. list-table::
   :header-rows: 1

   * - Figure (ps)
     - SS
     - FF
   * - Top registers min / mean / max
     - 421.6 / 452.5 / 505.3
     - 276.7 / 294.8 / 343.4
   * - Partition clock pins 0 to 3, 4 to 7
     - 340.3 to 343.7, 321.3 to 323.7
     - 230.2 to 231.4, 217.4 to 218.8
   * - Flat skew
     - 88.8
     - 66.8
   * - Port registers from the flat mean
     - **-52.3**
     - -31.1

The partitions' trunk is still slower in its west half (about 20 ps at SS), as
on global-route parasitics, and the port registers of write port 1 sit
farthest from the flat mean.
