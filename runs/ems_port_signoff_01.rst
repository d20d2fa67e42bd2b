ems_port: routed to GDS and signed off (route 05, final 01, signoff 01)
=======================================================================

This run took the partition from its placement through the clock trees, the
shift-mode hold repair, routing and the final views, all by ``make
ems_port-final`` from the scripts of commit d5210bf, and then ran the whole
sign-off once with ``--record``::

    SIGNOFF PASS ems_port: 26 passed; not applicable: frozen, macros, antenna, rebuilt, levels, goals, faults, record

The changes since route 04 were in repair. Extraction had read some slews on
the scan enable's leaves and on the enables of the clock gate copies up to 13%
over the limit where the placement estimate had them within it. Repair after
the tree and at global route now keeps a 20% slew and capacitance margin, with
a fanout limit of 32 for that repair alone, and frees the scan controls while it
buffers them. Each gate copy takes its test enable from the scan enable net of
its own registers, and a copy whose registers spread over more than 25 um is
split again.

Global routing had no overflow (M3 the busiest layer at 63.5%). Detailed
routing ended clean after about 30 minutes on 4 threads::

    [INFO DRT-0199]   Number of violations = 9386.
    [INFO DRT-0199]   Number of violations = 1577.
    [INFO DRT-0199]   Number of violations = 1308.
    [INFO DRT-0199]   Number of violations = 34.
    [INFO DRT-0199]   Number of violations = 5.
    [INFO DRT-0199]   Number of violations = 5.
    [INFO DRT-0199]   Number of violations = 0.

.. list-table::
   :header-rows: 1

   * - Figure
     - Clock trees
     - Global route
     - Final (own report)
     - Sign-off
   * - Setup slack at SS (ps)
     - +17.1
     - +10.9
     - +6.2
     - +6.0
   * - Hold slack at FF (ps)
     - +7.2
     - +2.9
     - +5.0
     - +6.1
   * - Cells
     - 12,233
     - 12,728
     - 12,728
     - 11,354 at synthesis
   * - Utilization
     - 64.1%
     - 65.8%
     - 65.8%
     -
   * - core_clk insertion at SS, mean (ps)
     - 178.3
     -
     - 175.7
     -
   * - Port registers from the mean, core_clk at SS (ps)
     - 11.7
     -
     - 9.7
     - 9.7 (limit 41.7)
   * - rx_clk insertion at SS, worst (ps)
     - 198.5
     -
     - 202.0
     -
   * - Lane clock-to-data spread at SS (ps)
     - 29.6
     -
     - 58.1
     -

Other sign-off figures: static IR drop 0.10% on VDD and 0.09% on VSS with
ideal supplies at the partition's 45 pin shapes on M6; power 4.92 mW on the
workload at SS; coverage 100% of lines and 98.5% of branches (the lane clock
mux's test branch is the one missed); mutants 27 of 30; worst clock slew
58.7 ps at TT against 60.

Two figures are close to their limits and need watching when the partition
changes. The setup slack at SS (+6.0 ps) is on ``hv_ready`` into the enable of
a skid-buffer gate copy, and the worst clock slew (58.7 ps) is at a lane
capture flop. The lane's clock-to-data spread rose from 29.6 ps with placement
parasitics to 58.1 ps with extraction, against the budget of 60; the spread is
measured by the project's own report, and the command's per-lane figure is not
part of its output.

.. image:: ../doc/images/ems_port_final.png
   :width: 160

The SRAM does not appear at this level. The drop is the partition's own and
must be added to the top's, which has not been run.
