ems: the port buffer band, the corrected partition views and the notch fix, from synthesis to the final stage (route 10)
========================================================================================================================

Route 10 is the first top run with the port buffer band under the partitions
(commit b48e00a) and the partition views whose clock-to-output arcs are no
longer slow (commit 5488e33). Both changes reach back to synthesis, so
``make signoff`` rebuilt the top from its RTL in the project's build folder:
the stages through global routing on 4 threads, the detailed route on 12. The
scripts are those of commit f0f413f up to global routing and of commit
4301a46 from the ECO on (a change to an ECO script reruns nothing before it).

The notch
---------

Route 08 ended its 64 passes with six markers, which its record took for
spacing between two obstructions. The router's report lists a net among the
sources of each marker::

    violation type: Metal Spacing
        srcs: obstruction: ... obstruction:  net:net30556
        bbox = (230.7830, 239.6700) - (230.7960, 239.6880) on Layer M2

Reading the net's wire in route 08's database showed where it comes from. The
net runs on M3 on the last track before the notch's west edge (x 230.769 um).
That is legal on M3, but each of its vias to M2 has a landing that ends at
x 230.783 um, 13 nm from the notch's M2 obstruction at x 230.796 um, and the
router cannot move either shape once it has chosen the track::

    M2 230.544 239.67 230.778 239.688
    via VIA23 230.755 239.665 230.783 239.693

The floorplan now keeps M3 off every track within one pitch of the notch's
west edge (an M3 obstruction from x 230.760 um), so that an M2 landing next to
the notch keeps its spacing.

Placement, tree and global route
--------------------------------

.. list-table::
   :header-rows: 1

   * - Stage
     - Route 08
     - Route 10
   * - Placement, setup / hold at SS, ideal clocks
     - 0.0 / +11.6 ps, 58,947 cells
     - 0.0 / +11.7 ps, 59,564 cells
   * - Tree, setup / hold at SS, hold at FF
     - +3.6 / +14.9 / +3.8 ps
     - +14.6 / +21.0 / +1.2 ps, 70,352 cells
   * - Tree, port registers from the flat mean, SS / FF
     - 23.9 / 23.7 ps
     - 23.3 / 29.8 ps; flat skew 51.7 ps at SS, 47.9 ps at FF
   * - Global route, overflow
     - 0 (24.06% of the tracks)
     - 0 (23.89%)
   * - Setup at SS before repair on global-route parasitics
     - -302.7 ps
     - -53.6 ps
   * - Repair's own figures
     - setup +10.0 ps, hold +10.0 ps
     - setup -43.2 ps (``scan_out[25]``, one endpoint left), hold +10.0 ps
       (419 buffers)
   * - End of the stage, setup at SS / hold at FF
     - -33.8 / -3.0 ps
     - -28.3 / -3.7 ps, TNS -62.0 ps

Setup before repair is -53.6 ps at SS against route 08's -302.7 ps. The band
and the partition views both changed, and we have not separated their shares.
The repair left one endpoint, a partition chain output to ``scan_out[25]``,
timed in the functional mode. The worst
path at the end of the stage is ``hv_ready1`` from the notch to ``u_port1``,
whose wire buffer drives 49.3 fF and reaches the partition pin with 464 ps of
slew. At that point 73 pins were over the 320 ps slew limit, all on long nets
of placement buffers whose wires grew at global route. Their repair on the
extracted route is in the ECO stage, which now also runs ``repair_design``.

Detailed route
--------------

The router ran on 12 threads and was clean after nine passes, in 77 minutes
with a peak of about 36 GB. Route 08's six notch markers did not come back::

    38,754 / 10,328 / 8,457 / 778 / 108 / 24 / 2 / 2 / 0

ECO stages
----------

The first attempt at the shift ECO inserted 30 hold buffers and then met
1,396,114 markers at 20% of the router's first pass, with 41 GB in use, and was
stopped. The ECO had extracted the routed database in the session that then
routed, and extraction drops the router's patches from the loaded database, so the router
saw a missing patch at nearly every wire end. The same order most likely caused
the 3.47 million markers of route 05, which was not rerun. The ECO stages now
take their parasitics from a session of their own (``extract.tcl``) and write their database before the
closing extraction.

.. list-table::
   :header-rows: 1

   * - ECO
     - Before, extracted
     - Repair
     - Router passes
   * - Shift mode (hold)
     - hold -90.6 ps at SS (removal at the core reset synchronizer's first
       stage), -64.7 ps at FF
     - 30 hold buffers
     - 203 / ... / 2 / 2 / 0, clean
   * - Functional mode
     - setup -91.5 ps at SS (``bank_out_port[115]_reg`` to
       ``response_data[291]_reg``), hold -3.7 ps at FF, 253 slew violations
     - 234 buffers on 248 nets for slew, 223 cells resized for setup (repair's
       own figure +5.0 ps), 160 hold buffers
     - 18,075 / 1,761 / 1,188 / 367 / ... / 49 / 33, then 30 from the
       14th pass on

After the shift ECO its closing report gives shift-mode hold +15.0 ps at SS and
+8.0 ps at FF (see below on what that report reads).

The worst functional path before the ECO loses 76 ps to the clock tree: the
bank output register is clocked at 471.4 ps and the port's response register at
395.3 ps. Its data crosses a chain of six buffers fanning one bank output bit
out to the eight ports' return multiplexers. The repair reached +5.0 ps by
resizing alone, with the new buffers' nets timed without wire (OpenROAD's
repair has no estimate for a net it creates on a routed database), so the
closing extraction is the figure that counts.

Final stage
-----------

The final stage extracted the ECO's database again, and the setup figure
changed by almost a nanosecond::

    setup_SS_ps -956.1
    hold_SS_ps 20.5
    hold_FF_ps -1.0
    slvt_share 0.019

    bank_out_port[120]_reg/QN  ->  place40184 (BUFx5, 44.7 fF)
      -> place40183 (BUFx6f, 101.9 fF)  -> place40181 (BUFx2, 680.6 ps)
      -> ... -> wire49988 (BUFx2, 76.4 fF, 568.3 ps at the next gate)
      -> return_path[0].u_return.high_half[27]_reg/D      -956.1 ps

The functional repair ran on a routed database whose parasitics came from
SPEF. Every net that it created or changed then had no parasitics of its own,
and OpenROAD said so (``EST-0027 no estimated parasitics. Using wire load
models.``), so it buffered and sized as if those nets had no wire. The
ECO's own closing report (+5.0 ps, +8.0 ps) equals the repair's figures, so it
most likely was not read from the new extraction either. The 30 router markers
sit in the square where the new buffers cluster. The shift ECO's figures
(+15.0 and +8.0 ps) come from the same kind of closing report, so they too are
unconfirmed until a shift-mode timing run reads the final extraction. The fix to try next is to give the repair a
placement or global-route estimate for the nets it changes while the others
keep their SPEF, and to read the closing extraction back before reporting.

The clock figures of the final stage's own report, on the extracted route:

.. list-table::
   :header-rows: 1

   * - Figure
     - SS
     - FF
     - Limit
   * - ``core_clk`` insertion, flat min / mean / max
     - 398.2 / 439.2 / 475.1 ps
     - 249.4 / 279.2 / 314.6 ps
     - 595 max
   * - Skew, flat
     - 76.9 ps
     - 65.2 ps
     - 100
   * - Port registers, farthest from the flat mean
     - 27.1 ps (``response_data[45]``)
     - 30.1 ps (``port_map[115]``)
     - 35
   * - ``ring_clk`` insertion, mean
     - 427.2 ps
     - 243.3 ps
     -

Hand-off, flat timing and the lane report
-----------------------------------------

``make signoff`` then built the hand-off views of both levels from their final
databases (``make handoff``), and flat timing and the lane report read them.
Flat timing fails on ``core_clk`` alone; every clock and lane item passes::

    PASS core_clk insertion: min 397.2 mean 438.5 max 475.1 ps over 40802 registers, limit 595
    PASS core_clk skew across the levels: 78.0 ps ..., limit 100
    PASS core_clk port registers around the flat mean: ... farthest +27.9 ps (response_data[45]_reg) from 438.5 ps, limit 35
    FAIL core_clk setup: worst slack -956.1 ps from bank_out_port[120]_reg/QN to return_path[0].u_return.high_half[27]_reg/D
    FAIL core_clk setup (FF): worst slack -573.2 ps, same path
    FAIL core_clk hold (FF): worst slack -1.1 ps from bank_out_data[760]_reg/QN to bank_out_data[693]_reg/SI
    LANES PASS at SS: all eight lanes within budget
    LANES PASS at FF: all eight lanes within budget

Across the eight lanes the worst capture slack is +83.8 ps at SS (lane 2, falling
edge), the widest clock-to-data spread 58.7 ps against 60, and the worst
``rx_clk`` insertion 221.7 ps against 350. The depth-based derate, beside the
flat one, leaves 10.6 to 10.7 ps of each lane's worst setup path uncovered at
SS (5 data and 4 clock stages). The flat check rejects its bad input (lane 3's
clock late) as before.

Not done on route 10: the top's sign-off run was started by ``make signoff``
after the final stage and stopped, unfinished, when the work was landed. By
then its lock, size, design, equiv, structure, bench, placement, coverage, rtl,
gatesim, mutants and crossings checks had passed, and two layout checks had
reported::

    PASS  grid         7 of 7 items passed, 1324 s
    FAIL  drc          3 of 4 items passed, 1702 s
            fail pending/*: nothing fails under the pending row ems:drc: remove the row
            note: the deck ran on 305 of the die's 1521 windows; --seed draws others
            note: 337935 markers lie in 17 rules that stock blocks break too, and are not judged

So the deck finds no rule broken beyond those that stock blocks break, on the
305 windows it drew, M8 and M9 of the denser grid included, and its only
failure is the pending row that no longer applies, which is removed. The
remaining 1,216 windows were not drawn in this run. Routing, lvs, slack,
clocks, electrical and ir had not reported when the run was stopped. The layout
picture is ``doc/images/ems_route_10_final.png``.
