ems_port: the PORT_CFG mend laid out (runs cfg_01 to cfg_05)
==============================================================

The mend of commit 5f4dab8 delays the packer's map by a cycle, so that the
enable and the map of one ``PORT_CFG`` setting reach each header vector
together. It adds 15 flops to the partition, which was therefore laid out
again from synthesis by ``make ems_port-final ems_port-abstract`` at the
flow's four threads. It took five runs.

Run cfg_01 tried an earlier form of the mend, a copy of the map loaded into
the context buffer's retire register with the retired entry. The copy sat on
the retire gate's clock, whose leaves reach their flops up to 20 ps later than
the ungated tree's, and it drives every select of the packer through two
levels of fanout buffers. The extracted route missed setup::

    Startpoint: retire_map[6]_reg
    Endpoint: hv_data[87]_reg
                      212.1  212.1   clock network delay (propagated)
    ...
                              -9.6   slack (VIOLATED)

The input ``hv_ready`` into the enables of the skid-buffer gate copies read
-8.5 ps, and the lane took three delay stages for shift hold where it had
taken two, with a clock-to-data spread of 77.4 ps (budget 60). The retire
register is always taken at the next edge, so a plain one-cycle copy of the
map register on the ungated clock is the same at the ports. That is the form
of commit 5f4dab8.

Run cfg_02 laid out that form and met timing with room (setup +26.0 ps at SS,
hold +7.9 ps at FF, lane spread 52.4 ps), but sign-off failed it on two
items::

    fail slew/func/SS: 9 pins over; worst _11203_/C1 0.3335 ns (at most 0.32)
    fail hold/shift/FF: -0.008968 ns (at least 0), scan_in[2] to u_context_buffer.g_entry[1].notice[48]_reg/SI

The nine pins are the loads of one BUFx2 fanout buffer of the packer's map,
which the global-route repair had held to 256 ps with its 20% margin. The scan
input counts from the mean arrival, and routing moved the first flop of chain
2 19 ps further from the mean than the shift hold stage had seen (+10 ps
there). The floorplan had also derived the outline afresh from the cell area,
which the 15 flops grew by a site and a row (die 36.180 x 121.230 um). Run
cfg_03 was stopped in routing once that was found.

Run cfg_04 fixed the outline at the size that the cell area gave at RTL
freeze (core 35.046 x 119.880 um, die 36.126 x 120.960 um), put one HB4xp67
behind the pin buffer of every scan input, and kept a 30% slew margin at the
global-route repair. Every pin of its floorplan compared equal with the
floorplan that commit e21e411 gives with this machine's tools. Sign-off
passed slew and shift hold, and failed on setup by 0.2 ps and on the
recorded figures, which the new layout moves (power 5.15 mW against 4.92,
wire 121,470 um against 115,053)::

    fail setup/func/SS: -0.000239 ns (at least 0), hv_ready to u_header_output.g_skid[1].u_gate.u_icg_leaf6/ENA

That path is the partition's weak one, as in ``ems_port_signoff_01`` (+6.0
ps there) and flat at the top (-6.4 ps in ``ems_signoff_07``). Its budget
counts from the mean arrival, 220.9 ps, while the gate copy's clock pin sees
152.7 ps, and the ICGx4's setup is 53.1 ps. The SLVT ICGx4 has about 8 ps less
setup at SS, so run cfg_05 builds every clock gate that ``hv_ready`` enables
on it (the output gate and both skid gates, with their copies).

Run cfg_05 started from the clock tree stage. The global route read setup
+18.9 ps at SS (the fourth run: +12.3 ps) and the detailed route was clean
after seven passes (10,813 / 2,341 / 1,563 / 71 / 16 / 16 / 0). The final
stage's extraction::

    setup_SS_ps 10.7
    hold_FF_ps 7.2

    u_header_output.g_skid[1].u_gate.u_icg_leaf6 10.7   (worst, hv_ready)
    lane SS max clock less data min -61.8 max -5.1, spread 56.7 ps over 66 capture flops, budget 60

The whole sign-off ran once on it, with ``--record``, since the layout moves
the recorded figures::

    PASS  slack        36 of 36 items passed, 66 s
    PASS  electrical   13 of 13 items passed, 64 s
    PASS  clocks       13 of 13 items passed, 167 s
    figures: synth_cells=11404 ... wire_length_um=1.2148e+05 power_mw=5.176 ... setup_slack_ns=0.010458 hold_slack_ns=0.005719 ...
    SIGNOFF PASS ems_port: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record

Setup is +10.5 ps at SS and hold +5.7 ps at FF, the worst clock-pin slew
47.2 ps at TT (58.7 ps in ``ems_port_signoff_01``), port skew 13.3 ps at SS,
static IR drop 0.086% on VDD and 0.096% on VSS, power 5.18 mW on the workload
at SS. The scan shift simulation of the final database passes (4 chains,
longest 1,236 flops) and rejects its bad input. The release bars then passed
on the same database, with the recorded figures::

    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS ems_port: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults

.. list-table::
   :header-rows: 1

   * - Figure
     - cfg_01
     - cfg_02
     - cfg_04
     - cfg_05
   * - Setup at SS, final (ps)
     - -9.6
     - +26.0
     - -0.1
     - +10.7
   * - Hold at FF, final (ps)
     - +7.1
     - +7.9
     - +7.3
     - +7.2
   * - Cells, routed
     - 12,770
     - 12,830
     - 12,831
     - 12,842
   * - core_clk insertion at SS, mean (ps)
     - 192.9
     - 208.1
     - 203.7
     - 204.4
   * - Lane clock-to-data spread at SS (ps)
     - 77.4
     - 52.4
     - 59.3
     - 56.7
   * - Sign-off
     - not run
     - FAIL: slew, shift hold, record
     - FAIL: setup -0.2 ps, record
     - PASS

.. image:: ../doc/images/ems_port_cfg_01_final.png
   :width: 160

The lane's spread is the project's own report of the partition, and the flat
lane report of the top, which judges it, has not been run on these layouts.
The SRAM does not appear at this level.
