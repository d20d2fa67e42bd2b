ems: first clock tree of the top, and its global route (cts 01, route 01)
=========================================================================

The top's clock tree stage (``flow/ems/cts.tcl``) ran once, on the placed
database of run ``ems_place_07`` (the banks still back to back, the queue
before its later first nomination), in a build folder of its own, with the
routed partition's views for SS and FF. It has not run from ``make`` on the
present placement.

How the tree is built:

- The scan clock mux stays where the floorplan put it, beside the
  ``core_clk`` pin. The tree builder had moved it 134 um away, which cost the
  input alone 180 ps. It drives one BUFx16f, and long wires get repeaters.
- The 107 synthesized clock gates are cloned as in the partition, into 903
  gates of at most 20 registers each.
- The 16 SRAM clock pins are lifted before the tree is built and hung on the
  nearest register leaf after.
- The eight partition clock pins get a symmetric tree of their own and arrive
  within 1.5 ps of each other.
- The register tree and the gates' tree are each delayed at their root by a
  buffer chain, chosen so that the top's registers arrive with the partition
  pins plus the partition's own mean insertion (175.7 ps at SS, 97.4 ps at FF).
  Early leaves get a delay buffer.

.. list-table::
   :header-rows: 1

   * - Figure (ps)
     - SS before repair
     - SS after repair
     - FF after repair
     - Limit
   * - Top registers, min / mean / max
     - 425.6 / 451.7 / 514.8
     - 424.2 / 450.4 / 515.7
     - 272.9 / 292.8 / 338.1
     -
   * - Partition pins
     - 272.4 to 273.9
     - 272.2 to 272.8
     - 179.6 to 180.1
     -
   * - Flat mean
     - 449.7
     - 448.9
     - 281.6
     -
   * - Flat insertion, worst
     - 514.8
     - 515.7
     - 338.1
     - 595
   * - Skew across both levels
     - 93.4
     - 94.5
     - 77.0
     - 100
   * - Port registers, farthest from the flat mean
     - +46.3
     - **+44.6**
     - **+47.1**
     - 35
   * - Setup WNS
     - -159.6
     - **-40.2**
     - +133.7
     -
   * - Hold WNS
     - -103.6
     - +10.6
     - **-1.5**
     -

These are the tree stage's own figures, from the partition's reported
insertion and the top's placement parasitics, not a flat analysis. Three
misses remain. The latest port registers are the write ports' input registers
in the west column (``write_path[3].u_write_port.wi_context``), on late
leaves that nothing shortens. The worst setup path runs from
``u_port6/req_handle`` into the allocation cycle, which the later first
nomination of the present RTL removes. Hold repair added 9,082 buffers, mostly
on SRAM inputs and the ``wr_context`` inputs, and took cells from 60,560 to
69,815 and SLVT from 1.1% to 2.8%; the chains were not reordered by leaf as
the partition's are.

The route stage then stopped on global-route overflow, as it is written to::

    [ERROR GRT-0116] Global routing finished with congestion.

With five congestion iterations, 22,959 overflow remained (M6 9,952, M2
6,541, M4 4,850), over the middle of the bank field and the top of partitions
2 to 4. The stage allows 20 iterations now, since each takes one to two minutes
on the top. The final stage (``flow/ems/final.tcl``) is written but has not
run.

Tree 02: from ``make``, on the present placement
------------------------------------------------

``make ems-cts`` then ran the same script on the database of run
``ems_place_10`` (facing bank pairs, the queue's later first nomination),
commit 0ccd3a8, in about 55 minutes on 4 threads, most of it in repair.

.. list-table::
   :header-rows: 1

   * - Figure (ps)
     - SS before repair
     - SS after repair
     - FF after repair
     - Limit
   * - Flat insertion, worst
     - 510.7
     - 509.8
     - 339.3
     - 595
   * - Skew across both levels
     - 88.8
     - 88.1
     - 77.9
     - 100
   * - Port registers, farthest from the flat mean
     - +46.6
     - **+46.0**
     - **+52.6**
     - 35
   * - Setup WNS
     - -99.9
     - **-24.8**
     - +145.0
     -
   * - Hold WNS
     - -89.5
     - +11.3
     - +2.9
     -

Repair inserted 7,588 hold buffers and left one setup endpoint
(``RSZ-0062``); cells went from 60,198 to 67,869 and SLVT to 1.8%. The port
registers farthest from the mean are now the return registers of port 5
(``return_path[5].u_return.rsp_valid``). As in tree 01, these figures take the
partition's registers at its pin arrival plus its own mean insertion. The flat
check (run record ``ems_flat_01``) found the partition's registers about 27 ps
earlier than that, so the balance target itself needs correcting.

Trees 03 and 04: balanced to the partition's insertion from its pin
-------------------------------------------------------------------

The partition's own clock report counts the driving cell that its constraints
put on every input, ``core_clk`` included, which adds 27.2 ps late and 23.2 ps
early at the pin. ``flow/ems/port_clock.tcl`` now measures the partition's
insertion on its routed netlist and SPEF with the pin driven as the top drives
it: 150.3 ps mean at SS and 88.2 ps at FF, against 175.7 and 97.4 in the
report. A trial on the place 10 database with that target and one new step,
which moves each late leaf up one level, gave a flat skew of 75.3 ps at SS
(flat timing with estimated top parasitics; 121.0 in ``ems_flat_01``) and
cleared the FF hold miss on ``wr_context``.

Tree 03 is the same script from ``make`` on the taller outline
(``ems_place_11``, commit 580347e). It moved 80 of 97 late leaves, and
those moves piled onto a few level-4 buffers. One BUFx12f ended up with 40
loads and 111 fF, and the output-register gates of banks 10, 11, 14 and 15
below it came 176 ps after the mean::

       40  110.6   78.6   28.0  347.1 ^ clkbuf_4_13_0_u_core_clock_mux.clk_out/Y (BUFx12f_ASAP7_75t_L)
        1    2.9   37.0  274.1  621.2 ^ clkbuf_leaf_60_u_core_clock_mux.clk_out/Y (BUFx8_ASAP7_75t_L)
       19   10.1   36.8   40.7  661.9 ^ bank_slot[11].u_bank.u_output_gate.u_icg_leaf9/GCLK (ICGx4_ASAP7_75t_L)

Their scan inputs then missed hold by 129 ps at SS, and repair gave up
(``RSZ-0064``, 1,798 hold buffers). Tree 04 bounds the move: a grandparent net
takes at most two moved leaves, each within 25 um of its driver. Two leaves
moved, and the tail went away. Tree 04 was built in a worktree with inputs
identical to the commit's, and its database is the one that ``make`` routes.

.. list-table::
   :header-rows: 1

   * - Figure (ps), after repair
     - Tree 03, SS / FF
     - Tree 04, SS / FF
     - Limit
   * - Top registers, max
     - **600.2** / 448.0
     - 497.5 / 330.6
     - 595
   * - Skew across both levels (tree-stage estimate)
     - **204.0** / **195.6**
     - **101.3** / 78.2
     - 100
   * - Port registers, farthest from the flat mean
     - **+43.4** / **+52.3**
     - **+47.5** / **+53.8**
     - 35
   * - Setup WNS
     - -7.2 / +151.9
     - +3.0 / +158.9
     -
   * - Hold WNS
     - **-128.7** / **-162.8**
     - +17.5 / +5.3
     -
   * - Cells
     - 73,488
     - 68,788
     -

Two misses stand. Skew reads 1.3 ps over its limit at SS, and the port
registers farthest from the mean are the return registers of port 4
(``return_path[4].u_return.rsp_valid``), about 13 and 19 ps too late. A leaf
of return registers hangs as deep as the bank-field leaves, and a delay buffer
(about 24 ps) is too coarse a step to pull the rest of the top after them.
