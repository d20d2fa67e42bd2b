ems: first whole sign-off run of the top, and flat timing on it (signoff 01, flat 03)
====================================================================================

``signoff run signoff/ems.toml`` ran whole, in both modes and at the three
corners, in a fresh clone at commit 8656083 on the final views of run record
``ems_route_05`` (the unclean first detailed route). The clone stands outside
the project's parent folder, so the lock comparison had nothing to read (N/A);
the configuration then had no ``[[crossing]]`` entries. The run took 79
minutes. Verdict: **SIGNOFF FAIL**, 20 checks passed.

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - size, design, structure, bench, equiv, coverage, rtl, placement, gatesim, mutants, grid, power, parasitics, corners, macros, exceptions, constrained, sdc, levels, goals
     - pass
   * - crossings
     - fail: 14,818 crossings between ring_clk and core_clk with no entry
       (the register ring's handshake, its held data, and the resets)
   * - routing
     - fail: the router's 23,074 violations, 4,284 shorts
   * - drc
     - fail: 19 rules on 305 of the die's 1,521 windows, among them M4.S.2
       (1,086), M4.AUX.3 (592), M4.S.1 (496), V4.S.1-2-3 (251), M5.S.2 (228),
       all in the corridor's middle and the bank field's row gap
   * - lvs
     - fail: 498 shorts, VDD to VSS among them
   * - slack
     - fail: functional setup -126.7 ps at SS (127 endpoints), output setup
       -15.0 ps at SS (``hv_data2[150]``), functional hold -7.3, -6.4 and -9.6
       ps at SS, TT and FF; shift hold -264.1 ps at SS on 971 endpoints (ring
       data into core registers, which shift on one clock), shift output hold
       -210.4 ps (ring outputs), shift removal -62.6 ps on the core reset
       synchronizer
   * - clocks
     - fail: clock-pin slew 146.9 ps at TT (limit 60) on two registers of bank 12
   * - electrical
     - fail: slew up to 904.5 ps at SS on 479 pins (crossbar nets that the
       shorts join); 376 lane and release ports without a buffer at the top
   * - ir
     - fail: 3.63% on VDD, 3.20% on VSS, limit 1.5%, worst in the bank
       field's west half
   * - record
     - error: ``runs/signoff.csv`` has no row for the top

Figures of the run: cell area 10,441 um\ :sup:`2`, wire 1,431,300 um, power
185.9 mW, 56,178 timed endpoints.

After the run, commit dcbbfa8 listed the top's crossings in its
configuration. ``signoff run --only crossings`` on the same views then gave
PASS, 9 of 9 items in 94 s (the resets into the partitions, under scheme "other", are taken on their reason); the whole run has not been repeated.

Flat timing (flat 03)
---------------------

``make flat-timing`` ran in the same clone on the same final views: the top's
netlist and extracted SPEF, and the routed partition's netlist and SPEF for
each of its eight copies.

.. list-table::
   :header-rows: 1

   * - Item (ps)
     - Limit
     - SS
     - FF
   * - ``core_clk`` insertion, max
     - 595
     - 509.4
     - 352.1
   * - Skew across the levels
     - 100
     - 87.8
     - 68.3
   * - Port registers from the flat mean
     - 35
     - **-51.6** (``write_path[1]`` ``wi_context[99]``)
     - -33.4
   * - ``core_clk`` setup
     - 0
     - **-126.7**
     - +70.4
   * - ``core_clk`` hold
     - 0
     - **-7.3**
     - **-9.6**
   * - ``rx_clk`` insertion, max of eight lanes
     - 350
     - 203.8
     - 126.0
   * - Lane capture, worst setup / hold slack of eight lanes at both edges
     - 0
     - +87.0 / +219.6
     - +184.1 / +223.0
   * - Lane clock-to-data spread, max
     - 60
     - 58.3
     - 38.1

The check again rejected its bad input (a lane 3 capture flop clocked 150 ps
late: spread 145.4 ps).
