ems: port-buffer band on one partition column (band 01)
=======================================================

Sign-off's electrical check wants a buffer at each of the 376 lane and release
ports of the top. Run by the global placer, 46 such buffers in the 4 um gap
under each partition left the detailed router without a path (DRT-0255, runs
``ems_route_01`` and ``ems_route_02``). To find a band that routes, we built
one partition column of the top in OpenROAD outside the flow: a die 48.3 um
wide, one ``ems_port`` from its routed views (``make ems_port-abstract``,
unchanged since ``ems_port_signoff_01``), the 48 lane and release ports of lane
0 plus ``core_clk``, the top's power grid and south-gap treatment from
``pdn.tcl``, taps and keep-outs as in the floorplan, and global and detailed
routing on 4 threads. The partition sat at the site and track phase that lanes
0, 1 and 2 have in the top, which covers all eight. A trial takes under two
minutes.

Each buffer was placed by script, never by the placer. Its partition-side pin
stands under the partition pin and its other pin over the die pin, five M3
tracks (0.18 um) further west, so each port's two wires run straight up on M3
and no two nets share a track. Release buffers are mirrored to bring their
output west. Taking the lowest free row with a site on either side stacks the
48 buffers in a staircase under the partition's pin group. Buffer insertion,
``buffer_ports``, ``repair_design``, ``detailed_placement`` and
``optimize_mirroring`` left the fixed, untouched buffers where they were, and
``check_placement`` passed.

.. list-table::
   :header-rows: 1

   * - South gap
     - Buffers
     - Phases
     - Rows used
     - Violations after detailed routing
   * - 4 um
     - none, straight M3 wires as today
     - lane 0
     - none
     - 0
   * - 4 and 8 um
     - BUFx2 on all 48
     - lanes 0 to 2
     - 6
     - 0
   * - 8 um
     - BUFx3, BUFx4, BUFx4f, BUFx5 or BUFx6f on all 48
     - lane 0
     - 6 to 9
     - 0
   * - 5 and 8 um
     - BUFx3 on lane bits, reset and clock, BUFx6f on releases
     - lanes 0 to 2
     - 9
     - 0
   * - 4 um
     - BUFx3 and BUFx6f as above
     - lanes 0 to 2
     -
     - not placed: ``rel_handle0[5]`` needs a ninth row, the gap has eight

The router converged in its second or third pass in every trial, for example::

    [INFO DRT-0199]   Number of violations = 6.
    [INFO DRT-0199]   Number of violations = 0.

Timing was read on extracted parasitics, first with the partition's Liberty
view, then flat with its routed netlist and extracted parasitics, counted as the
flat timing check counts the lanes. Figures are added to the straight wire of
today's 4 um gap, late at each corner, for the chosen cells and the 5 um gap,
over the three phases.

.. list-table::
   :header-rows: 1

   * - Nets
     - Added at SS (ps)
     - Added at FF (ps)
   * - Lane bits, 33, rising / falling
     - 18.8 to 19.4 / 21.3 to 22.0
     - 10.4 to 10.6 / 10.8 to 11.0
   * - ``rx_clk``, rising / falling
     - 16.1 to 16.6 / 18.0 to 18.4
     - 9.2 to 9.5 / 9.5 to 9.7
   * - ``rx_rst_n``
     - 18.8 / 21.5
     - 10.2 / 10.6
   * - Releases, 13, from the partition's clock edge
     - 12.8 to 17.9
     - 7.0 to 8.8

The clock pin is the heavier load (6.1 fF in the view, against 1.7 fF for a
bit), so the outside driver already spent more on the clock over the straight
wire, and the band adds about 3 ps less to the clock than to the bits at SS.
The release figure counts the partition's output, which now drives a buffer
instead of the 5 fF load, and stays within the 20 ps that the partition's
release budget leaves to the top. BUFx3 gave the bits the least difference from
one another of the sizes tried: in the flat runs with the 8 um gap their added
delays lay within 0.8 ps at SS, against 2.0 ps for BUFx2, 1.3 ps for BUFx4f and
2.4 ps for BUFx6f, whose wider cells stack higher. On releases BUFx3 added up to
21.9 ps and BUFx4f 20.7 ps, so they take BUFx6f.

Flat lane timing, lane 0 column:

.. list-table::
   :header-rows: 1

   * - Figure
     - Straight wires, 4 um gap
     - Band, 5 um gap, phases 0 to 2
     - Band, 8 um gap, phases 0 to 2
   * - Clock-to-data spread at SS, setup / hold side (ps, budget 60)
     - 58.2 / 49.8
     - 58.6 to 58.7 / 49.8 to 49.9
     - 58.5 to 58.7 / 49.7 to 49.9
   * - Spread at FF (ps)
     - 37.2 / 38.1
     - 37.2 to 37.4 / 38.0 to 38.2
     - 37.5 to 37.7 / 38.3 to 38.5
   * - Capture setup slack at SS, worst edge (ps)
     - +87.0
     - +83.8 to +84.5
     - +83.7 to +85.2
   * - Capture hold slack at SS / FF, worst edge (ps)
     - +219.6 / +223.0
     - +216.3 to +217.1 / +221.4 to +221.9
     - +215.6 to +217.0 / +220.8 to +221.7

The straight-wire column gives the figures of the flat run on the routed top
(58.3 ps spread and +87.0 ps setup in ``ems_signoff_02``), so the column stands
for the top's lanes. The spread grows by 0.4 to 0.5 ps. The lane clock's buffer
is 0.8 ps slower on its falling edge than on its rising one, and the lane's
widest pair is a rising-edge flop (``rx_data[16]``) against a falling-edge one
(``rx_valid``), so that difference adds to the spread whichever size the clock
gets. A larger clock buffer moved the bits later against the clock and gave
59.2 ps.

We take a 5 um gap, which leaves 13 band rows under the keep-out, nine of them
used. The die grows to 384.642 x 384.210 um (147,783 um\ :sup:`2`, the goal is
149,000), and the bump list follows the grid.

The flow of commit b48e00a then took the top from its synthesized netlist
through floorplan, scan, power grid and placement in a build folder of its own,
with the partition views above. The place stage put all 384 buffers in rows 0
to 8 of every lane, clear of the taps, and left them fixed and untouched, with
no other cell in the band::

    port buffer band: 384 buffers in 9 rows

Placed at SS with ideal clocks: setup WNS and TNS 0.0 ps, hold +11.7 ps,
59,552 cells, 0.5% SLVT, 12 minutes on 4 threads.

The floorplan check passed all 24 items on the placed top, and the early
sign-off on it read SIGNOFF PARTIAL with placement (taps), exceptions,
constrained and sdc passed.

Spreading the partition's south pins was tried once, to see what the band
would save at the partition's cost. The 34 lane pins were placed 0.288 um apart
(9.5 um, about the width of the capture cluster) instead of 72 nm, and the
partition ran from synthesis to its final views with nothing else changed. It
routed clean, but the lane's spread on extracted parasitics broke its budget:

.. list-table::
   :header-rows: 1

   * - Partition, own report
     - Pins at 72 nm (``ems_port_signoff_01``)
     - Lane pins at 0.288 um
   * - Lane spread at SS, setup / hold side (ps, budget 60)
     - 58.1 / 49.8
     - **74.8** / **66.8**
   * - Lane spread at FF (ps)
     - 34.3 / 35.1
     - 41.7 / 39.2
   * - Lane spread at SS after the tree, placement parasitics (ps)
     - 29.6
     - 30.6
   * - ``rx_clk`` insertion at SS (ps)
     - 202.0
     - 199.6
   * - Setup / hold at SS (ps)
     - +6.2 / +25.4
     - +10.8 / +10.5

The partition's pins therefore stay at their pitch, and the band takes the
72 nm pitch as it is.

Not run: the top's clock tree, routing, extraction and sign-off with the band.
