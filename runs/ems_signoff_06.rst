ems: sign-off after the clock round (signoff 06)
================================================

The database is ECO 05's (run ``ems_eco_05``): ECO 03's functional ECO with the
whole top routed again, then the shift round of ECO 04, the clock round and
the functional round of ECO 05, each routed incrementally and clean. ``make
signoff`` ran in the project's build folder on the scripts of commit 72aca6e,
taking every stage up to the ECO rounds as current (the ECO records say
which stages ran on which commit); it ran the final stage (about 10 minutes),
the hand-off, flat timing, the lane report, the scan shift simulations and the
function checks, and the sign-off command on both levels. The top's sign-off
run took about 104 minutes beside them. Nothing was recorded (no
``--record``).

Sign-off of the top
-------------------

::

    SIGNOFF OPEN ems (not signed off): 27 passed; open: slack, electrical, record;
      not applicable: frozen, antenna, rebuilt, faults

Every open check stands on its pending row. Against ``ems_signoff_05``:

.. list-table::
   :header-rows: 1

   * - Item
     - Signoff 05
     - Signoff 06
   * - Setup, functional, SS
     - -25.3 ps, 8 endpoints, 113.4 ps in all
     - **-27.1 ps**, 6 endpoints, 134.8 ps in all (``bank_out_data[842]_reg``
       to ``return_path[0].u_return.buffer[1].word[74]_reg``)
   * - Hold, every mode and corner; output setup
     - pass
     - pass (functional hold +2.4 ps at its worst)
   * - Clock-pin slew at TT
     - passes
     - passes (45.9 ps, limit 60)
   * - Port skew, core_clk, worst corner
     - 35.1 ps
     - 25.5 ps at SS (``wi_context[18]_reg``), limit 41.7
   * - Signal slew over 320 ps, SS / TT / FF
     - 124 / 63 / 51 pins, worst 744.2 ps
     - 124 / 63 / 53 pins, worst 748.9 ps (``_55996_/A1``)
   * - drc, lvs, routing, ir, power, clocks
     - pass (clocks failed only on its stale pending row)
     - pass
   * - IR drop, VDD / VSS
     - 0.887% / 1.054%
     - 0.887% / 1.054%
   * - Power on the workload at SS
     - 189.49 mW
     - 189.48 mW

The partition's run in the same ``make signoff`` gave ``SIGNOFF PASS
ems_port: 28 passed``.

The project's own checks
------------------------

From the same ``make signoff``:

- flat timing fails at SS on two items: ``core_clk`` setup -27.1 ps (the
  sign-off path) and the port registers around the flat mean, -37.6 ps
  (``write_path[2].u_write_port.wi_context[18]_reg``, early), limit 35.
  Skew passes at 65.5 ps (SS) and 62.4 ps (FF), was 107.3 and 92.8;
  insertion at most 457.6 ps at SS and 319.5 ps at FF; hold +21.7 ps at SS
  and +2.4 ps at FF; flat timing at FF passes every item;
- the lane report passes all eight lanes at SS and FF: rx insertion at most
  221.9 ps at SS, spread at most 58.8 ps, setup +83.9 ps at worst;
- the scan shift simulation passes at both levels (4 and 40 chains) and
  rejects its bad input (the partition's on its final database, the top's on
  its placed database, so not on the ECO rounds' changes), the four-state simulation passes, and the drop sum
  passes (0.990% VDD, 1.142% VSS);
- the probe fails on seed 26, the listed miss.

The layout picture of the final stage is ``doc/images/ems_signoff_06_final.png``.

Next
----

- The functional ECO with a second repair on its fresh global route, before
  its detailed route (the trial in ``ems_eco_05``), so that no repaired net is
  routed incrementally after the detailed route; then the rounds on it.
- ``wi_context[18]_reg``'s leaf, to bring the earliest port register within
  35 ps of the flat mean.
