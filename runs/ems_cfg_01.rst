ems: the top on the mended partition (cfg_01)
==============================================

The top's RTL did not change with the ``PORT_CFG`` mend, but the partition
that it holds did (run ``ems_port_cfg_01``), so the top was taken from
synthesis again in the project's build folder, on a machine whose tools had
not built it before.

With the views of the partition's fourth run, the place stage stopped on the
port buffer band::

    Error: place.tcl, 175 the band has no room for the buffer of rx_data7[9]

A diagnostic copy of the band's loop, run on the power grid's database, found
that 383 of the 384 buffers fitted and that the one left over met a tap
column under partition 7: every free row there held either a tap (x 349.812
um, in alternate rows) or a neighbouring buffer. The band now takes 12 rows
where run ``ems_band_01`` took nine, so the partition's lane pins are packed
differently from the views that the band was designed on. Those views are not
kept, and the partition's floorplan of commit e21e411 gives the same pins as
the mended partition's on this machine, so the change comes with the tools
and not with the mend. The band's loop may now move one tap of a row aside,
just past the buffer's span, when a buffer finds no free row. On the power
grid's database it moved one::

    port buffer band: tap TAP_TAPCELL_ROW_0_16563 moved from x 349.812 to 350.244 um
    port buffer band: 384 buffers in 12 rows

The place stage then ran in a folder of its own on the same views (13
minutes), and again by ``make ems-place ems-check`` in the project's build
folder, from synthesis, on the views of the partition's fifth run (commit
1d38c2c):

.. list-table::
   :header-rows: 1

   * - Figure
     - ``ems_route_10``
     - cfg_01, partition run cfg_04
     - cfg_01, partition run cfg_05
   * - Setup WNS / TNS at SS, ideal clocks (ps)
     - 0.0 / 0.0
     - 0.0 / 0.0
     - 0.0 / 0.0
   * - Hold at SS, ideal clocks (ps)
     - +11.7
     - +12.0
     - +11.9
   * - Cells placed
     - 59,564
     - 59,741
     - 59,860

Synthesis gave 48,084 cells, as before. On both sets of views the band moved
the same tap and took 12 rows. The floorplan check passed all 24 items on
each placed top (40 chains, 11,378 scan flops), the early sign-off on the
first passed placement (taps), exceptions, constrained and sdc, and ``make
ems-bumps`` found the committed bump list equal to the power grid's.

What was not run: the top's clock tree, routing, ECO stages, final stage,
hand-off views, flat timing, lane report and sign-off on the mended
partition. ECO 06's database (``ems_eco_06``), which holds the partition as
released, stays the top's best routed database.
