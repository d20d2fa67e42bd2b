ems: the top with the crossbar density cap, placement to final views (route 06)
===============================================================================

``make ems-route`` and then ``make ems-final`` ran in the project's own build
folder at commit ce14243 (the routing files as at 8656083), on 4 threads (12
in detailed routing), from the floorplan on. The placement stage caps the
crossbar's cells at 30% of the rows over x 95 to 185 um during global
placement (run record ``ems_place_13``). Everything else equals route 05.

.. list-table::
   :header-rows: 1

   * - Figure
     - Route 05 (no cap)
     - Route 06 (cap)
   * - Placed setup WNS, cells
     - 0.0 ps, 57,827
     - 0.0 ps, 58,419
   * - Tree stage setup / hold SS / hold FF (ps)
     - +15.1 / +14.1 / +6.6
     - +16.2 / +19.4 / +5.0
   * - Global route
     - no overflow after 16 congestion iterations, 14.6 minutes
     - no overflow after 10, 4.7 minutes (22.30% used, 1,578,672 um)
   * - Setup at SS before / after global-route repair (ps)
     - -198.7 / -75.8
     - -32.3 / -32.3 (``u_port6`` to ``scan_out[25]``)
   * - Hold at FF after repair (ps)
     - -13.8
     - -16.4
   * - Port registers from the flat mean, global route, SS / FF (ps)
     - -41.0 / +37.9
     - **-23.4 / +18.9**
   * - Detailed-routing violations after passes 0 and 1
     - 56,623 and 25,206 (23,074 markers)
     - **43,608 and 13,790** (13,790 markers)
   * - Extracted setup SS / hold SS / hold FF (ps)
     - -126.7 / -7.3 / -11.4
     - -106.2 / +2.9 / -10.6
   * - Extracted TNS (ps)
     - -2,362.8
     - -3,645.6
   * - Shift-mode hold SS / FF (ps)
     - -240.4 / -195.3
     - -234.4 / -183.5
   * - Worst slew in the final electrical report (ps, limit 320)
     - 904.5
     - 467.2 (``bank_out_data[1126]_reg/SI``)
   * - Cells, SLVT share after repair
     - 69,374, 2.1%
     - 68,430, 1.9%

The cap took the violations out of the corridor's middle. The 20 um squares
with most markers now lie in the gap between the two bank rows (x 100 to 160
um, y 260 to 300 um: 1,595, 1,325, 1,287 and 1,245) and at the cap's east
flank (x 180 to 200, y 160 to 180 um: 828). Commonest kinds: end-of-line
keep-out on M2 3,948, on M3 1,308 and on M4 1,293; metal spacing on M3 1,332;
shorts on M2 993, on M3 617 and on M4 415.

With less detour in global routing, the partitions' clock trunk came out
only about 16 ps slower at global route than the tree stage estimated (80 ps
in route 04), and the port registers stayed within 35 ps of the flat mean on
global-route parasitics. On the extracted unclean route they do not:

.. list-table::
   :header-rows: 1

   * - Figure (ps), ``final_clock.txt``
     - SS
     - FF
   * - Top registers min / mean / max
     - 398.9 / 430.9 / 482.9
     - 259.7 / 277.5 / 326.6
   * - Partition clock pins 0 to 3, 4 to 7
     - 307.8 to 312.7, 299.3 to 302.2
     - 200.5 to 205.3, 195.4 to 197.7
   * - Flat skew
     - 84.1
     - 66.9
   * - Port registers from the flat mean
     - **-49.3** (``write_path[2]`` ``wi_context[35]``)
     - -25.0

The ECO stages copied the database through (``eco_repair`` 0). The final
stage wrote the database, DEF, netlist, SPEF, GDS and the layout picture.

Flat timing stopped before any figure: six clock nets have no parasitics in
the final SPEF (``clkbuf_6_23_0`` of the register tree and leaves 45 to 48 and
51 of the core tree), so the check refused to time the design, as it must.
Each of them is a clock buffer that drives nothing: the tree stage's
late-leaf regraft took the last loads off five leaf buffers of the core tree
and one buffer of the register tree, and the router had no net to route. The
same six stand in this run's ``cts.odb``. The tree stage now removes such
buffers after the regraft (commit c8cb8dc); the snippet, run alone on this
``cts.odb``, removed exactly these six. The stage itself has not been rerun
with it. No ``signoff run`` was made on this route.
