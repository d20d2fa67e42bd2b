ems: flat timing on tree 04 (flat 02)
=====================================

``make flat-timing`` ran at SS and FF on the top's clock-tree database of tree
04 (run record ``ems_cts_01``, commit 8633804, on ``ems_place_11``), with the
top's netlist and placement-estimated parasitics exported from that database
(``FLAT_TOP_ESTIMATED=1``) and the routed partition's netlist and SPEF for each
of the eight copies. Every top figure is therefore an estimate. The top is not
routed yet.

.. list-table::
   :header-rows: 1

   * - Item (ps)
     - Limit
     - ``ems_flat_01``, SS / FF
     - This run, SS / FF
   * - ``core_clk`` insertion, max
     - 595
     - 515.7 / 338.1
     - 497.5 / 330.6
   * - Partition registers, mean
     -
     - 421.8 / 271.8
     - 422.1 / 272.0
   * - Top registers, mean
     -
     - 450.4 / 292.8
     - 422.4 / 278.0
   * - Skew across the levels
     - 100
     - **121.0** / 84.1
     - **102.3** / 76.1
   * - Port registers from the flat mean
     - 35
     - **+63.8** / **+51.1**
     - **+48.2** / **+51.1**
   * - ``core_clk`` setup
     - 0
     - **-70.4** / +92.2
     - **-47.6** / +100.6
   * - ``core_clk`` hold
     - 0
     - +1.0 / **-5.8**
     - +16.0 / +4.9
   * - Lane capture slack, worst of eight lanes and both edges, setup
     - 0
     - +63.4 / +171.4
     - +63.6 / not printed (pass)
   * - Lane clock-to-data spread, worst lane
     - 60
     - 58.2 / 38.2
     - 58.0 / pass

The top's registers now arrive with the partitions' (mean 422.4 against 422.1
ps at SS), so the 27 ps offset of ``ems_flat_01`` is gone. The skew left comes
from a few top leaves, the latest a return buffer of port 2, and the
port-register miss from the return registers of port 4
(``return_path[4].u_return.rsp_valid``, +48.2 ps at SS). The setup miss at SS
runs from ``scan_in[29]`` on the west edge to a scan input of ``u_port7`` at the
east end, a functional-mode scan path that is timed with 30% of the period
outside and is not yet buffered for the 380 um. All eight lanes pass their
capture slack and spread at both corners. The check rejected
``tests/cases/flat_lane3_late_clock.sdc`` again::

    FAIL lane 3 clock-to-data spread, setup: clock less data -170.6 to -25.3, spread 145.3 ps over 66 capture flops, budget 60
