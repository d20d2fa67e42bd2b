ems: density cap over the crossbar, judged at global route (place 13)
=====================================================================

Two passes of detailed routing on the route 04 database left 23,074
violations, 77% of them in x 100 to 180 um, y 140 to 180 um (run record
``ems_route_05``). Cell density there was not the cause: those 10 um squares
held 38 to 56% of their rows with cells, less than squares west of them that
routed with few violations. Their wires were. The guides of that global route,
counted per 10 um square and layer against the raw track count, filled the
busiest squares to 120% on M2 and 104% on M3 and M4, while M5 to M7 stood at
92, 82 and 73%. That is where the crossbar's return logic for all eight ports
sits, straight below the bank field's middle, where the banks' read words
come down.

Trials
------

Each trial ran the placement stage's script of commit 8656083 on the
``make`` database of the power grid (commit 721c677), in an OpenROAD run of
its own on 3 threads (the flow uses 4), with one edit each. Each placed
database was then routed globally with the flow's layer adjustments (0.25 on
M2 and M3, 0.15 on M4 and M5, 0.10 on M6 and M7), 20 congestion iterations and
congestion allowed, and its guides counted the same way. Clock nets are routed
as signals here, since these databases have no tree. Trial 0 is the stage's
own placement of route 04, judged the same way.

.. list-table::
   :header-rows: 1

   * - Trial
     - Edit
     - Busiest 10 squares, M2 / M3 / M4 (% of tracks)
     - Squares over 90%, M2 / M3 / M4
     - Placed setup WNS, cells
   * - 0
     - none
     - 112 / 95 / 91 (max 118 / 100 / 95)
     - 30 / 13 / 8
     - 0.0 ps, 57,827
   * - 1
     - global placement routability-driven on the global router's congestion
       (``-routability_use_grt``), adjustments 0.40 on M2 to M4 for it
     - no result: ``repair_design`` stopped on a floating-point exception in
       the legalizer (``dpl::Opendp::pointOffMacro``)
     -
     -
   * - 2
     - partial blockage of 30% over x 95 to 185 um, y 128 to 181 um, removed
       before the detailed placer (which takes it as a full blockage and
       failed with DPL-0036 when it was left in)
     - **98 / 88 / 79** (max 105 / 91 / 84)
     - **17 / 1 / 0**
     - 0.0 ps, 58,468
   * - 3
     - 2, and 40% over x 55 to 95 and x 185 to 225 um
     - 101 / 91 / 86 (max 108 / 98 / 95)
     - 17 / 5 / 2
     - -1.0 ps, 58,328
   * - 4
     - 35% over x 55 to 225 um instead
     - 103 / 92 / 87 (max 111 / 98 / 93)
     - 20 / 5 / 3
     - 0.0 ps, 58,158

None of the global routes overflowed. Trial 2 moved the return logic out of
the middle and left its busiest M2 squares at the box's flanks (x 60 to 80 and
x 190 to 200 um, 93 to 103%); capping the flanks too (trials 3 and 4) only
pushed the cells back towards the middle. Trial 2 went into the placement
stage at commit ce14243 as the crossbar density cap, with the box's bottom
taken from the partitions' top edge and its top from the bank field's bottom.

The counts are a proxy: they take each guide as one track over its length and
leave out the pin shapes and the supply grid, so they are compared between
trials and not with the router's own capacity. Whether the cap lets detailed
routing converge is judged on the route that ``make`` builds from it.
