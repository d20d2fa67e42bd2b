ems: the functional ECO with the whole top routed again (ECO 03)
===================================================================

ECO 02's functional repair changed 1,083 cells, most of them in the crossbar
between the bank rows, and its incremental route stopped in the router's third
pass with DRT-1231 (run ``ems_eco_02``). This run, on commit 4bb8596, keeps the
repair and routes the whole top again from the repaired placement: the ECO's
session takes every signal and clock wire up and runs a fresh global route, and
a stage of its own (``eco_route.tcl``) runs the detailed router with the route
stage's passes. It starts from the shift ECO's database of ECO 01
(``eco_shift.odb``).

How it was started
------------------

``make ems-eco`` in the project's build folder. The shift ECO did not rerun:
the script change touches only the functional branch (the incremental global
route is now started in the shift branch alone, and the count of changed cells
is taken before the branch), so the shift stage's stamp was given the new
script's hash, and its date set back before ``eco_shift.odb``, by hand. A first
start of the functional stage stopped at the repair with EST-0104
("inconsistent parasitics state"): the two clock buffers had been made through
the database directly, which leaves the nets' parasitics invalid. They are now
made with the resizer's ``insert_buffer``.

Clock-pin slew
--------------

Sign-off's 110.0 ps at TT on ``bank_slot[13].u_bank.command_address[2]_reg/CLK``
(run ``ems_signoff_03``) comes from the tree stage: the tree builder hung that
register and ``return_path[3].u_return.rsp_last_reg``, 131 um apart with their
driver (bounding box), on one leaf net of its sixth level,
``clknet_6_21__leaf_u_core_clock_mux.clk_out_regs``, driven by a BUFx16f. The
net is the same in the placed, tree, global-route and routed databases. On the
shift ECO's extraction the two pins read 114.9 and 85.9 ps at SS; of the other
11,412 register clock pins none reads more than 62.7 ps at SS. The ECO gives
each register clock pin over 75 ps at SS a BUFx8 beside it, and stops if more
than eight pins are over. The tree stage itself is not changed in this run.

Repair
------

The repair is ECO 02's, on the same extraction, with the two clock buffers
first; its figures are its own, on the extracted parasitics with a placement
estimate for changed nets:

- electrical: 253 slew violations; 363 buffers on 248 nets, 8 cells resized;
- setup at SS: 301 endpoints, -75.9 ps to -30.2 ps (20 endpoints left,
  ``response_data[191]_reg``); 832 cells resized (239 up, 593 by threshold
  voltage), 49 buffers, 1 clone, 37 pin swaps;
- hold: 150 endpoints, -3.7 ps to +8.0 ps with 21 buffers;
- legalization moved 1,086 cells, at most 28.9 um.

In all 1,086 cells are new, resized or moved (ECO 02: 1,083, without the clock
buffers).

Global route
------------

Every routed signal and clock net (75,644) lost its wires, and the global
router ran as in the global-route stage, with 20 congestion iterations allowed.
It took 9 min 19 s and 12 of the iterations, and left no overflow (24.06% of
the tracks; route 10's stage: 10 iterations, 23.89%). Its wire is 1,692,347 um
(route 10: 1,678,730 um). On its parasitics:

- setup -18.6 ps at SS (TNS -26.2 ps), from ``queue[2].u_queue.critical_reg``
  to ``bank_slot[12].u_bank.command_address[6]_reg``, whose last net (a
  BUFx10 into 33.6 fF) has 175 ps of slew; route 10's stage ended at -28.3 ps;
- hold +0.7 ps at FF and +14.6 ps at SS;
- 71,652 cells, SLVT 2.2% of the cell area.

Detailed route
--------------

``eco_route.tcl`` read the global route and ran the router on 12 threads with
the route stage's passes. It was clean after ten passes, in 78 minutes with a
peak of 35.3 GB, and the antenna check found nothing::

    38,763 / 10,712 / 8,843 / 742 / 203 / 71 / 25 / 14 / 14 / 0

Route 10's route from its own global route went
38,754 / 10,328 / 8,457 / 778 / 108 / 24 / 2 / 2 / 0 in 77 minutes, so the
ECO's changes cost the router one pass. The 1,060,843 vias and the wire by
layer are in the stage's log.

After the ECO, extracted
------------------------

The written database, extracted in a session of its own, reads:

.. list-table::
   :header-rows: 1

   * - Figure
     - Before the ECO (shift ECO's route)
     - After
   * - Setup at SS
     - -91.5 ps, TNS -10,097.5 ps
     - -62.0 ps, TNS -658.8 ps
   * - Hold at FF
     - -3.7 ps
     - -18.5 ps
   * - Hold at SS
     - +21.3 ps
     - +17.5 ps
   * - Setup at FF
     - +141.6 ps
     - +195.5 ps
   * - Cells, SLVT share
     - 71,096, 1.5%
     - 71,652, 2.2%

Setup: the worst path, ``bank_out_port[56]_reg`` to ``response_data[496]_reg``,
loses about 200 ps on one NAND2x2 behind a BUFx6f that drives 54.1 fF of wire
across the crossbar, and the second, ``bank_out_data[842]_reg`` to
``return_path[0].u_return.high_half[10]_reg``, 384 ps on an OA222 behind a
BUFx3 into 67.3 fF (293 ps of slew). The fresh route laid these nets longer
than the extraction that the repair read, so a repair round on this route's
extraction is what they want next.

Hold at FF: three endpoints miss. Two are the registers that took the clock
buffers, ``bank_slot[13].u_bank.command_address[2]_reg`` (-18.5 ps, from
``bank_out_data[1563]_reg``) and ``return_path[3].u_return.rsp_last_reg``
(-7.3 ps): the buffers clock them later than the repair's placement estimate
of the two new clock nets had it. The third is an SRAM input at bank 4
(-0.2 ps). The clock-slew fix therefore belongs in the tree stage, where the
later stages see it.

The final stage
---------------

``make ems-final`` then ran on the ECO's database (10 minutes). Its clock
report, on the extracted route, against route 10's final stage:

.. list-table::
   :header-rows: 1

   * - Figure
     - Route 10
     - ECO 03
     - Limit
   * - ``core_clk`` insertion at SS, flat min / mean / max
     - 398.2 / 439.2 / 475.1 ps
     - 392.8 / 430.5 / 483.5 ps
     - 595 max
   * - Skew, flat, SS / FF
     - 76.9 / 65.2 ps
     - 90.7 / 79.1 ps
     - 100
   * - Port registers, farthest from the flat mean, SS
     - 27.1 ps (``response_data[45]``)
     - 37.7 ps early (``write_path[2].u_write_port.wi_context[18]``)
     - 35
   * - Port registers, farthest from the flat mean, FF
     - 30.1 ps (``port_map[115]``)
     - 39.2 ps late (``return_path[3].u_return.rsp_last_reg``)
     - 35

Routing the clock nets again from scratch moved the top's registers 13.1 ps
earlier than the flat mean at SS, which carries the partitions' registers
unchanged, and widened the skew by 14 ps at both corners. The FF figure is
the register behind the new clock buffer, which the buffer made 39.2 ps late.
So the next functional ECO keeps the clock nets' routes and routes again only
the signal nets and the clock nets that it changes, and the clock-pin slew fix
moves to the tree stage.
