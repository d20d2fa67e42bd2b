ems: sign-off of the clean route, functional mode unrepaired (signoff 03)
=========================================================================

This is the first sign-off run of the top on a clean detailed route. The
database is route 10's clean route after the shift ECO of ``ems_eco_01``
(30 hold buffers, route clean), with no functional ECO: the functional ECO of
``ems_eco_02`` wrote no database, so ``eco.odb`` was made a copy of
``eco_shift.odb`` by hand. ``make ems-final`` then ran the final stage on it
(16 minutes) and ``make signoff`` ran in the project's build folder on the
scripts of commit 07ef61a, taking every earlier stage as current. The top's
sign-off run took 117 minutes beside the hand-off, flat timing, scan and the
function checks. Nothing was recorded (no ``--record``).

Sign-off of the top
-------------------

::

    SIGNOFF FAIL ems (not signed off): 23 passed; failed: routing, ir, lvs;
      open: slack, clocks, electrical, record; not applicable: frozen, antenna, rebuilt, faults

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - lock, size, design, structure, equiv, bench, crossings, coverage, rtl,
       placement, gatesim, mutants, grid, drc, power, parasitics, corners,
       macros, exceptions, constrained, sdc, levels, goals
     - pass
   * - lvs
     - every item passes (metal and vias traced to the cells' pins; the SRAM
       taken as its LEF pins, the partition not checked inside); the check
       fails only because the pending row of the unclean route's 501 shorts
       names nothing that fails, and the row is removed
   * - routing
     - every item passes; the check fails only on the pending row of the
       unclean route's 13,655 violations, which is removed
   * - ir
     - every item passes: VDD 0.89% (5.6 mV), VSS 1.04% (6.5 mV) with the
       denser grid, against 1.5%; the check fails only on the old grid's
       pending row, which is removed
   * - slack
     - open: functional setup -91.5 ps at SS (``bank_out_port[115]_reg`` to
       ``response_data[291]_reg``, 463 endpoints, 10.1 ns in all), functional
       hold -4.3 ps at FF (12 endpoints), shift hold -0.8 ps at TT and -29.6
       ps at FF (``access_data[16]_reg`` to ``port_enable[0]_reg`` and
       ``[1]``, 2 and 26 endpoints)
   * - clocks
     - open: clock-pin slew 110.0 ps at TT against 60 ps on 2 of 11,382 pins
       (``bank_slot[13].u_bank.command_address[2]_reg/CLK``), in both modes;
       the port-register skew passes
   * - electrical
     - open: slew over 320 ps on 184 pins at SS, 85 at TT and 92 at FF, the
       worst 619.1 ps at ``bank_out_data[187]_reg/SI``
   * - record
     - open: no row in ``runs/signoff.csv``

The partition's run in the same ``make signoff`` gave ``SIGNOFF PASS
ems_port: 28 passed``.

Against ``ems_signoff_02`` (the unclean route of commit bce38cc) drc, lvs,
routing and ir now pass, the port skew miss (47.4 ps) is gone, and the shift
hold miss falls from -241.2 ps to -29.6 ps. The shift ECO's closing report
read +2.9 ps at FF on its own extraction; sign-off reads the ring's
``access_data`` registers into ``port_enable`` 29.6 ps short, a path that the
ECO's report did not list, and the TT corner, which the ECO does not time,
2 endpoints 0.8 ps short. The cause has not been read path by path.

Project checks
--------------

.. list-table::
   :header-rows: 1

   * - Step
     - Result
   * - Flat timing (hand-off views), SS
     - fails on ``core_clk`` setup alone: -97.7 ps from ``hv_ready1`` to the
       enable of ``u_port1``'s header skid clock gate. Insertion 474.8 ps max
       (mean 438.2), skew 77.6 ps, port registers 26.9 ps from the flat mean
       (``response_data[45]``)
   * - Flat timing, FF
     - fails on ``core_clk`` hold alone: -4.3 ps (``return_path[5]``
       ``write_select[1]`` to ``response_tag[0]``). Skew 67.8 ps, port
       registers 31.9 ps from the mean
   * - Lane report
     - all eight lanes within budget at SS and FF; widest spread 58.7 ps,
       ``rx_clk`` insertion 221.7 ps, worst capture setup +83.8 ps at SS (falling edge)
   * - Drop sum
     - pass: VDD 0.889% + 0.103% = 0.992%, VSS 1.035% + 0.088% = 1.123%,
       against 2.5%
   * - Scan shift, four-state, partition scan shift
     - pass
   * - Probe
     - fails on seed 26 (2.0003 cycles per vector), the listed miss

The flat worst setup path is not the top's own worst. It starts at the input
port ``hv_ready1`` and ends inside the partition, where the top's sign-off
times the partition by its Liberty view. It was the global route's worst path
of route 10 as well, through a wire buffer with 464 ps of slew at the partition
pin, and it is open with the functional ECO.
