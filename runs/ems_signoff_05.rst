ems: sign-off after the two ECO rounds on the functional ECO's route (signoff 05)
=================================================================================

The database is ECO 04's (run ``ems_eco_04``): ECO 03's functional ECO with the
whole top routed again, then a shift-mode hold round and a sizing-only
functional round, each routed incrementally and clean. ``make ems-final`` ran
the final stage on it (10 minutes) and ``make signoff`` ran in the project's
build folder on the scripts of commit 54cef20, taking every earlier stage as
current (ECO 04's record says which stages ran on which commit). The top's
sign-off run took about 98 minutes beside the hand-off, flat timing, scan and
the function checks. Nothing was recorded (no ``--record``).

Sign-off of the top
-------------------

::

    SIGNOFF FAIL ems (not signed off): 26 passed; failed: clocks; open: slack, electrical, record;
      not applicable: frozen, antenna, rebuilt, faults

The one failure is the pending list's: every item of the clocks check passes,
and the check fails because the pending row ``ems:clocks`` no longer stands
on a miss (``nothing fails under the pending row ems:clocks: remove the
row``). The row is taken out after this run. Against ``ems_signoff_04``:

.. list-table::
   :header-rows: 1

   * - Item
     - Signoff 04
     - Signoff 05
   * - Setup, functional, SS
     - -62.0 ps, 37 endpoints, 643.9 ps in all
     - **-25.3 ps**, 8 endpoints, 113.4 ps in all (``bank_out_data[842]_reg``
       to ``return_path[0].u_return.buffer[1].word[74]_reg``)
   * - Output setup, functional, SS
     - -15.2 ps, 1 endpoint
     - passes
   * - Hold, functional, FF
     - -16.6 ps, 3 endpoints
     - passes
   * - Hold, shift, SS / FF
     - -18.8 ps, 8 endpoints / -16.6 ps, 3
     - passes / passes
   * - Clock-pin slew at TT
     - 61.22 ps, 1 pin, limit 60
     - passes
   * - Port skew
     - passes (34.9 ps)
     - passes (35.1 ps at the worst mode and corner, limit 41.7)
   * - Signal slew over 320 ps, SS / TT / FF
     - 135 / 74 / 65 pins, worst 725.8 ps
     - 124 / 63 / 51 pins, worst 744.2 ps (``_55996_/A1``)
   * - drc, lvs, routing, ir, power
     - pass
     - pass
   * - IR drop, VDD / VSS
     - 0.89% / 1.05%
     - 0.887% / 1.054%
   * - Power on the workload at SS
     - 189.5 mW
     - 189.49 mW

The partition's run in the same ``make signoff`` gave ``SIGNOFF PASS
ems_port: 28 passed``.

Why the items moved
-------------------

- Setup, hold and shift hold: the two ECO rounds (see ``ems_eco_04``). The
  eight setup endpoints left are two long crossbar nets; the worst four are
  one BUFx3 into 67.3 fF, whose slew (207 ps at SS) also makes the worst slew
  pin, ``_55996_/A1``.
- Clock-pin slew: the functional round moved the leaf buffer of
  ``return_path[7].u_return.read_select[0]_reg`` beside it.
- Slew: the pins over the limit are on nets of the functional ECO's fresh
  route; the round does not buffer for slew (see ``ems_eco_04``).

The project's own checks
------------------------

From the same ``make signoff``:

- flat timing fails on four items: ``core_clk`` setup -25.3 ps at SS (the
  sign-off path); skew 107.3 ps at SS against 100, from
  ``write_path[2].u_write_port.wi_context[18]_reg`` to
  ``bank_slot[13].u_bank.command_address[2]_reg``; and the port registers
  around the flat mean, +47.0 ps at SS and +50.7 ps at FF
  (``return_path[3].u_return.rsp_last_reg``), limit 35. Both late registers
  hang behind ECO 03's clock buffers on the leaf that the moved buffer's
  sibling drives, 16 ps later than before the move (see ``ems_eco_04``).
  Hold passes (+21.7 ps at SS, +1.6 ps at FF), insertion is at most 499.5 ps
  at SS and 349.9 ps at FF (limit 595), skew 92.8 ps at FF;
- the lane report passes all eight lanes at SS and FF: rx insertion at most
  221.9 ps at SS, spread at most 58.8 ps, setup +83.9 ps at worst;
- the scan shift simulation passes at both levels (4 and 40 chains), the
  four-state simulation passes, the drop sum passes (0.990% VDD, 1.142% VSS),
  and each rejects its bad input;
- the probe fails on seed 26, the listed miss.

Next
----

- Slew repair on the functional ECO's fresh global route, before its detailed
  route, so that no slew buffer is routed incrementally.
- The tree stage: a nearer leaf for the registers 90 to 110 um from the
  level-5 cluster ``clknet_5_10_0``, which removes ECO 03's clock buffers and
  the leaf move, and with them the flat skew and port-register misses.
- The setup cause under the last endpoints: the derate on the tree that the
  bank output and response registers do not share.
