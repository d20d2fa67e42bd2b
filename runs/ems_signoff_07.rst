ems: sign-off checks on ECO 06's database, group by group (signoff 07, partial)
==============================================================================

The database is ECO 06's (run ``ems_eco_06``): the functional ECO with its
second repair and full route, then the clock, shift and functional rounds,
each routed clean, on the scripts of commit 35bdcc7. This is **not a whole
sign-off run**: ``make ems-final`` ran the final stage, and then, side by side
in the project's build folder, each with its own ``--out``:

- ``signoff run signoff/ems.toml --only routing``;
- ``signoff run signoff/ems.toml --only timing`` (the timing group);
- ``make handoff``, ``make flat-timing`` and ``make lane-report``;
- after the timing group, ``--only drc,lvs,antenna,placement,macros,grid,parasitics``,
  then the top's scan shift simulation (on the placed database, below) and
  ``--only power,ir``.

Each partial run ends in SIGNOFF PARTIAL. The function, logic and project
checks (bench, coverage, mutants, gatesim, size, equivalence, RTL, structure,
crossings, lock, levels, goals, record) were not run on this database; the RTL
and the partition are those of ``ems_signoff_06``, where they passed. The
pending list was as in commit 35bdcc7, with ECO 05's rows.

The timing group
----------------

.. list-table::
   :header-rows: 1

   * - Check
     - Signoff 06 (ECO 05)
     - Signoff 07 (ECO 06)
   * - slack
     - open: setup -27.1 ps at SS, 6 endpoints
     - **every item passes** (45 of 46; the 46th: "nothing fails under the
       pending row ems:slack: remove the row", and the row is removed)
   * - electrical
     - open: slew over 320 ps on 124 pins at SS, 63 at TT, 53 at FF, worst
       748.9 ps
     - open: **44 pins at SS, 32 at TT, 39 at FF**, in both modes, worst
       436.8 ps at ``return_path[7].u_return.buffer[2].word[109]_reg/D``
   * - parasitics
     - pass
     - pass
   * - corners
     - pass
     - pass
   * - clocks
     - pass: clock-pin slew 45.9 ps, port skew 25.5 ps
     - pass (13 of 13): clock-pin slew 54.8 ps (limit 60), port skew 39.9 ps
       (limit 41.7)
   * - sdc, constrained, exceptions
     - pass
     - pass (30, 19 and 3 items)

The group's figures: setup +9.9 ps (functional, SS), +118.5 ps (TT),
+183.2 ps (FF); functional hold +22.8 ps (SS), +13.7 ps (TT), +5.2 ps (FF);
shift hold +5.7 ps (SS), +12.7 ps (TT), +5.2 ps (FF); 56,550 timed endpoints.
The group's verdict line read SIGNOFF FAIL only for the stale pending row of
the slack check. The group took 3,142 s.

The routing check passes (6 of 6 items, 938 s).

The layout group (``--only drc,lvs,antenna,placement,macros,grid,parasitics``)
passes: drc 3 of 3 items, lvs 7 of 7, grid 7 of 7, macros 11 of 11,
placement 4 of 4, parasitics 3 of 3; antenna is not applicable (the kit has
no antenna rules). The top's scan shift simulation (``make scan-shift
SCAN_LEVEL=ems``) passes: 40 chains, longest 1,608 flops, 1,864 bits each,
and rejects its bad input (two swapped scan inputs on chain 32). It read the
top's placed database (``build/ems/place.odb``), as ``make signoff`` then
did, and not ECO 06's, so the scan paths' changes after placement (the clock
tree's copied gates and every ECO's buffers and swaps) were not simulated.
The partition's run read its final database.

``--only power,ir`` passes: power 13 of 13 items, 189.55 mW on the workload
at SS (``ems_signoff_06``: 189.48 mW); ir 2 of 2 items, the worst rail's
static drop 1.113% (7.0 mV) against 1.5% (``ems_signoff_06``: 0.887% VDD,
1.054% VSS). The project's drop sum across the levels (``make ir-sum``) was
not run on this database.

Flat timing and the lane report
-------------------------------

From the hand-off views of both levels (``build/flat/flat_timing_SS.log``,
``flat_timing_FF.log``); ECO 06's record gives the paths and causes.

- FF: ``FLAT TIMING PASS at FF``; core_clk setup +181.6 ps, hold +5.2 ps;
  port registers +25.3 ps from the mean; skew 83.6 ps.
- SS: ``FLAT TIMING FAIL at SS: 2 items``: core_clk setup **-6.4 ps** from
  ``hv_ready0`` to ``u_port0/u_header_output.u_output_gate.u_icg_leaf2/ENA``,
  and the port registers **-35.5 ps** from the flat mean of 436.1 ps
  (``write_path[3].u_write_port.wi_context[64]_reg``), limit 35. Hold
  +22.5 ps, insertion at most 483.0 ps, skew 82.4 ps; every lane item passes.
- The lane report: ``LANES PASS at SS`` and ``at FF``, all eight lanes
  within budget; worst spread 58.7 ps, ``rx_clk`` insertion 221.9 ps,
  capture setup +83.9 ps (SS). Its bad input (lane 3's clock made late) is
  rejected, as is flat timing's.
