ems: the functional ECO run to its end, and the top signed on the shift ECO's route (ECO 02)
============================================================================================

ECO 01 stopped the functional ECO in its router's first pass. This run starts
it again under ``make ems-final`` on the scripts of commit cb3ca36, from the
shift ECO's database of ECO 01 (``eco_shift.odb``). The shift ECO did not
rerun: its stamp already held the committed script, whose only change from the
script the shift ECO ran is the functional repair's ``-skip_buffer_removal``
line, and the database was touched so that ``make`` took it as current.

Functional ECO
--------------

The repair is deterministic at 4 threads and repeated ECO 01's figures to the
digit: 363 slew buffers on 248 nets, setup at SS from -75.9 to -30.2 ps by its
own figures (20 endpoints left), 49 setup buffers, 832 resized cells, 21 hold
buffers, 1,083 cells new, resized or moved, and wires removed from 1,547 of the
2,100 nets on them.

The incremental global route of those nets took about 56 minutes on one core
and ended with the same GRT-0273 on ``clknet_2_2_0_u_core_clock_mux.clk_out``.
A probe in a session of its own, on the same database with no change between
``global_route -start_incremental`` and ``-end_incremental``, took 14 s and
0 s (1.8 GB), so the time is spent rerouting the changed nets, not in loading
the routes.

The router then ran on 12 threads:

.. list-table::
   :header-rows: 1

   * - Pass
     - Markers at its end
     - Time
   * - 0
     - 39,661
     - 20 min 18 s (peak 38.9 GB)
   * - 1
     - 7,052
     - 20 min 34 s (peak 39.1 GB)
   * - 2
     - 5,975 at 60%, then stopped
     - 3 min 49 s

The third pass stopped the stage::

    [ERROR DRT-1231] Pin return_path\[3\].u_return.buffer\[1\].word\[82\]_reg/SE does not have access point
    Error: eco.tcl, 183 DRT-1231

Pin access at the router's start had found an access point for every pin
(``#stdCellPinNoAp = 0``), so the router lost this one during its passes. The
shift ECO's route, with 181 changed cells, met 203 markers after its first
pass; the functional ECO's 1,083 changed cells, most of them in the crossbar
between the bank rows, met 39,661, as many as route 10's whole route after its
first pass (38,754). The functional repair is therefore too large a change to
route incrementally in the crossbar. No database was written.

What the next attempt takes from this: the change must be smaller before it
reaches the router. Most of it answers two causes that belong to earlier
stages. On the bank-output-to-response paths the clock costs about 57 ps, of
which 12 ps is skew and about 45 ps the derate on the tree that launch and
capture do not share (run ``ems_cts_07``, where a lead for the bank outputs
was tried at the tree stage and read worse at global route). And 253 pins
are over the slew limit on the clean route, which wants repair before routing
on the same wire model.

The top's sign-off on the shift ECO's route
-------------------------------------------

So that the top's sign-off reads a clean route for the first time, ``eco.odb``
was made a copy of ``eco_shift.odb``, that is, the functional mode passes
unrepaired, and ``make ems-final`` and ``make signoff`` ran on it.
The sign-off of that database is run ``ems_signoff_03``: drc, lvs, routing
and ir pass, and slack, clock-pin slew at TT and electrical stay open.
