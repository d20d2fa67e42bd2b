ems: sign-off after the functional ECO with the top routed again (signoff 04)
================================================================================

The database is ECO 03's (run ``ems_eco_03``): route 10's clean route, the
shift ECO of ``ems_eco_01``, and the functional ECO's repair with the whole top
routed again, clean after ten router passes. ``make ems-final`` ran the final
stage on it (10 minutes) and ``make signoff`` ran in the project's build folder
on the scripts of commit 4bb8596, taking every earlier stage as current. The
top's sign-off run took 110 minutes beside the hand-off, flat timing, scan and
the function checks. Nothing was recorded (no ``--record``).

Sign-off of the top
-------------------

::

    SIGNOFF OPEN ems (not signed off): 26 passed; open: slack, clocks, electrical, record;
      not applicable: frozen, antenna, rebuilt, faults

Every check that failed is on the pending list. Against ``ems_signoff_03``
(the shift ECO's route, functional mode unrepaired):

.. list-table::
   :header-rows: 1

   * - Item
     - Signoff 03
     - Signoff 04
   * - Setup, functional, SS
     - -91.5 ps, 463 endpoints
     - -62.0 ps, 37 endpoints, 643.9 ps in all
       (``bank_out_port[56]_reg`` to ``response_data[496]_reg``)
   * - Output setup, functional, SS
     - passes
     - -15.2 ps, 1 endpoint (``u_port0/hv_data[84]`` to ``hv_data0[84]``)
   * - Hold, functional, FF
     - -4.3 ps, 12 endpoints
     - -16.6 ps, 3 endpoints (``bank_out_data[1563]_reg`` to
       ``bank_slot[13].u_bank.command_address[2]_reg/SI``)
   * - Hold, shift, SS
     - passes
     - -18.8 ps, 8 endpoints (``read_data[8]_reg`` to ``access_data[8]_reg/D``)
   * - Hold, shift, FF
     - -29.6 ps, 26 endpoints (``access_data[16]`` to ``port_enable[1]``)
     - -16.6 ps, 3 endpoints, the functional mode's path
   * - Clock-pin slew at TT
     - 110.0 ps, 2 pins
     - 61.22 ps, 1 pin (``return_path[7].u_return.read_select[0]_reg/CLK``),
       limit 60
   * - Port skew
     - passes
     - passes (34.9 ps at the worst mode and corner, limit 41.7)
   * - Signal slew over 320 ps, SS / TT / FF
     - 184 / 85 / 92 pins, worst 619.1 ps
     - 135 / 74 / 65 pins, worst 725.8 ps (``_52741_/B1``)
   * - drc, lvs, routing
     - pass
     - pass
   * - IR drop, VDD / VSS
     - 0.89% / 1.04%
     - 0.89% / 1.05% (6.6 mV)
   * - Power on the workload at SS
     - 185.9 mW
     - 189.5 mW (140.8 mW of it the banks' estimate)

The partition's run in the same ``make signoff`` gave ``SIGNOFF PASS
ems_port: 28 passed``.

Why the items moved
-------------------

- Setup: ECO 03's repair and the slew buffers took 426 of the 463 failing
  endpoints. The 37 left are bank-output paths across the crossbar whose nets
  the fresh route laid longer than the extraction that the repair read (see
  the ECO's record).
- Functional hold at FF: the two registers behind the ECO's clock-pin slew
  buffers, now clocked later (see the ECO's record).
- Shift hold: the miss of signoff 03 into ``port_enable`` sat behind a clock
  gate, which the ECO stages did not time in the shift mode: with the kit's
  Liberty a gate with its test enable held at 1 passes no clock edge in
  OpenSTA. A one-corner timing run of signoff 03's views found no path into
  ``port_enable[1]_reg/D`` with the kit's files and -29.56 ps with the
  condition taken out of the gates' falling arc, as in the sign-off command's
  copy of the files. On the rerouted clock that path now passes, and the ring's
  own ``read_data`` to ``access_data`` paths miss at SS instead: the shift ECO
  repaired them on the earlier route.
- Clock-pin slew: the two pins of signoff 03 are fixed by the ECO's buffers;
  ``return_path[7].u_return.read_select[0]_reg/CLK`` read 62.4 ps at SS before
  the ECO and is now 1.22 ps over the limit at TT on the new clock wires.
- Signal slew: 253 pins were repaired before the fresh route; the 135 now over
  are on nets of the new route.

The project's own checks
------------------------

From the same ``make signoff``:

- flat timing fails on four items: ``core_clk`` setup -62.0 ps at SS (the
  sign-off path), hold -16.6 ps at FF (the sign-off path), and the port
  registers around the flat mean, -36.9 ps at SS
  (``write_path[2].u_write_port.wi_context[18]_reg``) and +39.6 ps at FF
  (``return_path[3].u_return.rsp_last_reg``, behind an ECO clock buffer),
  limit 35. The path from ``hv_ready1`` into ``u_port1``, -97.7 ps in
  signoff 03, is no longer the worst; it reads +172.0 ps at FF. Insertion is
  at most 483.5 ps at SS and 338.8 ps at FF, skew 90.7 ps at SS and 81.7 ps at
  FF (limits 595 and 100);
- the lane report passes all eight lanes at SS and FF: rx insertion at most
  221.9 ps at SS and 136.1 ps at FF, spread at most 58.8 ps at SS and 38.2 ps
  at FF, setup +83.9 ps at worst;
- the scan shift simulation passes at both levels (4 and 40 chains), the
  four-state simulation passes, the drop sum passes (0.990% VDD, 1.142% VSS),
  and each rejects its bad input;
- the probe fails on seed 26, the listed miss.

Next
----

- The ECO stages read the clock gates' Liberty as sign-off does (the change
  after this run, not yet run), so the shift ECO sees the paths behind clock
  gates.
- The functional ECO keeps the clock nets' routes and routes again only the
  signal nets and the clock nets that it changes; the clock-pin slew fix
  moves to the tree stage.
- A second repair round on the rerouted extraction for the 37 setup endpoints
  and the slew pins, small enough to route incrementally.
