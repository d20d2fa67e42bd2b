ems: the top with the six-word return buffer, from synthesis (rb_01)
=====================================================================

The return buffer change (run ``ems_return_01``) is RTL of the top, so the top
was taken from synthesis again in the project's build folder, on commit
82636f4, with the mended partition's views (``ems_port_cfg_05``). The earlier
layout of the top on the mended partition (``ems_cfg_01`` to ``ems_cfg_03``)
holds the three-word buffer, and its databases were set aside.

A first attempt on commit 75e11be placed the top at 67,888 cells with setup
met at SS on ideal clocks, but the clock tree stage began its repair at
-333.3 ps on 1,392 endpoints, the worst on the return buffer entries'
clock-gate enables. The enable paths came through about 15 gate levels from
the buffer's state registers (637 ps at placement, +131.8 ps with ideal
clocks, which the gates' early clock then took). The stage was stopped, and the
buffer's comparison and arrival were moved to registers (commit 82636f4, see
``ems_return_01``). On the new placement the worst enable arrives at 512.7 ps
(+255.9 ps with ideal clocks), and the clock tree stage began its repair at
-146.7 ps on 733 endpoints.

.. list-table::
   :header-rows: 1

   * - Figure
     - ``ems_cfg_01`` / ``ems_cfg_02`` (three words)
     - rb_01
   * - Cells at synthesis
     - 48,084
     - 55,688
   * - Setup WNS at SS, placed, ideal clocks (ps)
     - 0.0
     - 0.0
   * - Hold at SS, placed, ideal clocks (ps)
     - +11.9
     - +11.7
   * - Cells placed, cell area (um\ :sup:`2`)
     - 59,860, 10,002.7
     - 67,292, 11,887.3
   * - Clock tree stage, repair start at SS (ps, endpoints)
     - -118.8, 350
     - -146.7, 733
   * - After the tree: setup at SS, hold at SS and FF (ps)
     - -24.8, +18.1, +2.9
     - -0.4, +8.8, -2.2
   * - Cells after the tree, hold buffers inserted
     - 70,211
     - 81,801, 11,340
   * - Flat ``core_clk`` insertion at SS: mean, max, skew (ps)
     -
     - 446.0, 500.6, 93.9
   * - Port registers farthest from the flat mean, SS and FF (ps)
     -
     - +37.7, +43.5 (limit 35)

The floorplan and scan check passed all 24 items on the placed top (40
chains, 15,258 scan flops, the longest 2,163 against 1,608 before, within 10%
of each other in the core domain).

The clock figures are the clock tree stage's own report, on placement
parasitics, with the partitions' registers at their measured insertion from
the pin. The tree meets setup within 0.4 ps at SS, where ``ems_cfg_02``'s
left -24.8 ps on three scan inputs of ``u_port7``, but its hold repair left
-2.2 ps at FF and the port registers spread further from the flat mean than
the 35 ps allowed (a request queue register of port 7 at SS, an input
register of write port 3 at FF, both after the mean). Those are for the ECO stages, whose clock round is set
for ``ems_cfg_02``'s tree and must be measured again on this one.

Global routing (stage started 02:23, same settings as ``ems_cfg_02``) ended
with 1 overflow, on M6 in one gcell of the bank field, which the stage allows,
at 26.56% of the tracks (``ems_cfg_02``: 0 at 23.98%) and 1,879,409 um of wire
(1,681,663 um)::

    M6             1792439        495768           27.66%             1 /  0 /  1
    Total         10914074       2898391           26.56%             1 /  0 /  1

On its parasitics, before the stage's repair, setup read -455.8 ps at SS and
-201.7 ps at FF (TNS -177,567 ps at SS), hold -37.3 ps at SS and -43.6 ps at
FF, against -167.7, +17.7, -4.0 and -6.3 ps in ``ems_cfg_02``. That first
run of the stage was stopped during its repair. The stage was run again from
the same clock tree database on commit 13bf31d, which only adds reports of the
paths, endpoints and clock arrivals before the repair; its global route
repeated the first exactly.

The stage's end
---------------

The repair fixed 464 slew violations with 724 buffers (70 minutes), then
setup by its own figures from -340.4 to +6.6 ps, and inserted 1,024 hold
buffers. The incremental global route of the repaired netlist then read::

    setup_SS_ps -175.3
    hold_SS_ps 8.7
    setup_FF_ps 56.1
    hold_FF_ps -10.4
    tns_ps -2714.4
    cells 83632

and flat ``core_clk`` skew at SS of 119.9 ps (limit 100), 533.0 ps at most,
on the global route's parasitics of the clock nets (93.9 ps on placement
parasitics). The stage wrote ``groute.odb`` at 06:14 after 2 h 17 min. The
detailed route was not started, since the stage ends far from timing.

What the global route does
--------------------------

Each worst path before repair runs from a bank output register through the
crossbar into a return buffer word, and loses its time on two or three nets
whose global route is several times their Steiner length. The worst one::

    9   90.7   69.9   50.1  674.4 ^ place36297/Y (BUFx6f_ASAP7_75t_L)
    1    1.5   62.0  646.7 1321.1 ^ _61396_/Y (OA222x2_ASAP7_75t_L)

``place36297`` at (153.1, 204.7) drives eight OR-tree gates of the crossbar
at (107 to 113, 259 to 262) um and one scan input at (204.2, 211.4) um, about
150 um of tree, but its route carries 90.7 fF, about 500 um of wire, on M2 and
M3, and 646.7 ps of wire delay.

The detours come from the router's congestion iterations, not from the
placement. Global routes of the same clock tree database with fewer
iterations, timed on their own parasitics before any repair (the stage's
layer adjustments and settings, and ``-allow_congestion``):

.. list-table::
   :header-rows: 1

   * - Congestion iterations
     - Overflow left
     - Wire (mm)
     - Setup at SS (ps)
     - TNS at SS (ps)
   * - 0
     - 8,235
     - 1,754
     - -36.0
     -
   * - 2
     -
     -
     - -22.9
     -
   * - 5
     - 1,125
     - 1,798
     - -46.9
     - -1,696
   * - 20 (the stage)
     - 1
     - 1,879
     - -455.8
     - -177,567

The same first pass on ``ems_cfg_03``'s clock tree database (the three-word
buffer) leaves 5,764 gcells over capacity. The new buffer's words went up the
bank field: 930 of port 0's return path flops and 929 of port 1's stand above
the field's lower edge (y 182 um), in the west column and the channel of
banks 0 and 1, 80 to 150 um north of their partitions (cfg_03: 327 and 253),
and the row gap holds 1,043 return path flops (511). The first pass's
overflow grew most over the lower bank row (horizontal, 1,568 against 814),
in the row gap (vertical, 1,851 against 1,066) and at the notch's inner
corner (916 against 476).

After five iterations, 1,013 of the 1,125 gcells still over capacity lie on
seven nets, from the scan input buffers on the west edge to the ``scan_in``
pins of partitions 1 to 4, which stand on the partition's west side at 60 to
73 um: the nets run straight east through partitions 0 to 3, where no
horizontal layer has a track. The other 112 are at the notch's inner corner
(vertical, port 0's header vector coming up the 7 um between bank 13 and the
notch) and over the lower bank row (horizontal M6, crossbar and clock nets).

Trials that did not help, each one global route of the same clock tree
database with 20 iterations, timed before repair:

.. list-table::
   :header-rows: 1

   * - Trial
     - Overflow left
     - Setup at SS (ps)
     - TNS at SS (ps)
   * - ``-critical_nets_percentage 10``
     - 1
     - -514.3
     - -242,380
   * - the same and ``-resistance_aware``
     - 1
     - -519.4
     - -125,137
   * - ``-use_cugr``
     -
     - -3,206.1
     - -2,608,726
   * - the 48 cells on nets to a partition's side pins moved beside the pin
     - 18
     - -493.1
     - -275,450

Two placements held the return buffer words in the corridor over their own
partition, all six words of a bit side by side in 66 rows 40 um wide, fixed
through global placement and freed for legalization, in a trial copy of the
placement script that is not in the tree: with the block at the top of
the corridor (``ems_rb_02``) placement ended at -36.4 ps with 70,504 cells
and the first global route pass left 7,848 gcells over capacity at 29.04% of
the tracks (the placement of this run, timed the same way: 7,835 at 24.25%);
with the block at the bottom (``ems_rb_03``) placement ended at -38.6 ps with
70,341 cells. Neither lowers the congestion, and both add wire and lose
placed timing, so neither is taken.

Global routing with no capacity kept back on M4 to M7
-----------------------------------------------------

The stage keeps back 0.15 of M4 and M5 and 0.10 of M6 and M7 for the
detailed router, and the router warned at its end::

    [WARNING GRT-0704] Try reduce the layer adjustment from 10% to 0%

Over the banks those layers carry straight buses with no pins beneath them.
A global route of the same clock tree database with nothing kept back on M4
to M7 (M2 and M3 keep their 0.25) reached no overflow after 17 iterations,
with 1,772 mm of wire and -33.6 ps at SS before repair. Commit 5e55046 takes
that into the stage and into the ECO's global routes, and the stage ran a
third time from the clock tree database (``ems_rb_04``):

.. list-table::
   :header-rows: 1

   * - Figure
     - kept back 0.15 / 0.10 (13bf31d)
     - none on M4 to M7 (``ems_rb_04``, 5e55046)
   * - Overflow, usage
     - 1, 26.56%
     - 0, 22.49%
   * - Setup at SS before repair (ps), TNS
     - -455.8, -177,567
     - -32.0, -1,330
   * - Hold at SS and FF before repair (ps)
     - -37.3, -43.6
     - -7.5, -20.1
   * - Slew violations repaired, buffers
     - 464, 724
     - 102, 103
   * - Setup at SS at the stage's end (ps), TNS
     - -175.3, -2,714
     - **+4.9**, 0
   * - Hold at SS and FF at the stage's end (ps)
     - +8.7, -10.4
     - +11.9, +1.3
   * - Cells
     - 83,632
     - 83,014
   * - Stage time
     - 2 h 17 min
     - 1 h 26 min

On the global route's parasitics the clock reads a flat skew of 108.9 ps at
SS (limit 100; 82.9 ps at FF), 515.4 ps at most, and port registers 42.9 ps
at SS and 48.0 ps at FF from the flat mean against 35. Those are for the
ECO's clock round, measured on the extracted route.

The detailed route started from this database at 08:53.

Not run when this record was written: the ECO stages, the final stage, the
hand-off views, flat timing, the lane report, the scan shift simulation and
sign-off of this layout. The detailed route had not ended.
