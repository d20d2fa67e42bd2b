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
FF, against -167.7, +17.7, -4.0 and -6.3 ps in ``ems_cfg_02``. The paths were
not read before this record was written; the setup miss at FF points to slew
on heavily loaded nets, and the clock tree stage had already found 287 slew
and 7 capacitance violations, the crossbar's nets now loading six buffer
entries each where they loaded three. The stage's repair of slew and
capacitance was still in its first pass over 86,349 nets after 20 minutes,
and the stage was stopped there at 03:25 so that the work could land between
runs; no global route database was written.

Not run: the detailed route, the ECO stages, the final stage, the hand-off
views, flat timing, the lane report, the scan shift simulation and sign-off of
this layout.
