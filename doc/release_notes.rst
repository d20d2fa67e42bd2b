Rugao-EMS release 1.0
=====================

Release 1.0 is the egress metadata scratchpad at full size: the top ``ems``
with its sixteen 256x128 SRAM banks, write path, read arbitration, read
crossbar and register ring node, and eight copies of the hardened partition
``ems_port``, in ASAP7 at 1.2 GHz. The RTL is frozen at commit 724f9b4.

Release 1.0 is **not signed off as a whole**. The partition is signed off and
passes the sign-off command's release bars. The top is routed clean; its
latest whole sign-off run (``ems_signoff_06``) passes drc, lvs, routing, the
IR drop, every hold item and its clock checks, and misses setup by 27.1 ps at
SS and the slew limit on 124 pins. On the database of the ECO after it
(``ems_eco_06``), sign-off's check groups run one by one with ``--only``
(``ems_signoff_07``) pass setup and hold in every mode and corner, routing, drc, lvs,
grid, macros, placement, parasitics, power, ir, corners, clocks, sdc, constrained and
exceptions, and miss the slew limit on 44 pins; no whole run has
been made of it. The README's table gives every target with the run and commit
behind its figure.

Levels
------

.. list-table::
   :header-rows: 1

   * - Level
     - Sign-off verdict
     - Run, commit
   * - ``ems_port``
     - SIGNOFF PASS, release bars included; setup +6.0 ps at SS, hold +6.1 ps
       at FF, die 4,369.8 um\ :sup:`2`
     - ``ems_port_release_01``, 4d5dbc4
   * - ``ems_port`` with the ``PORT_CFG`` mend
     - SIGNOFF PASS, release bars included; setup +10.5 ps at SS, hold +5.7
       ps at FF, on the same outline
     - ``ems_port_cfg_05``, 1d38c2c
   * - ``ems``
     - not signed off: SIGNOFF OPEN after the functional ECO and three ECO
       rounds on its route, 27 checks passed (drc, lvs, routing, ir and
       clocks among them); slack, electrical and record open, each on the
       pending list
     - ``ems_signoff_06``, 72aca6e
   * - ``ems`` after ECO 06
     - not run whole; by ``--only``: slack, routing, drc, lvs, grid, macros,
       placement, parasitics, power, ir, corners, clocks, sdc, constrained and
       exceptions pass, electrical open (44 pins over the slew limit at SS)
     - ``ems_signoff_07``, 35bdcc7

What is open
------------

Each open item stands in the pending list of the sign-off configuration with
its best figure and cause.

- A whole sign-off run of ECO 06's database (``ems_eco_06``): its check
  groups were run one by one (``ems_signoff_07``), and functional setup of
  the top, open at -27.1 ps in ``ems_signoff_06``, passes there (+9.9 ps at
  SS by the functional round's extraction).
- Signal slew of the top: 44 pins over the limit at SS, the worst 436.8 ps
  (``ems_signoff_07``), after four repairs (``ems_eco_03`` to
  ``ems_eco_06``).
- Flat timing at SS: one input path into ``u_port0``'s output clock gate,
  -6.4 ps, and the port registers, 35.5 ps before the flat mean against 35
  (``wi_context[64]_reg`` of write port 3); FF passes, skew 82.4 ps.
- Random-handle throughput: probe seed 26 reads 2.0003 cycles per vector
  against 2.0, after three attempts (``ems_probe_01``).
- The hand-off views of both levels and the lane report were built from the
  final databases of ``ems_signoff_07``, and all eight lanes are within
  budget at SS and FF. The top's views carry its open slew and flat items.
- Five mutants survive and change nothing at the ports; each has its reason in
  the pending list.

Since release 1.0
-----------------

One mend of the partition's RTL (commit 5f4dab8). A port that a ``PORT_CFG``
write disables could send one more header vector, packed with the write's new
map, because the context buffer applied the enable a stage before the packer
applied the map. The packer now takes the map a cycle later, at the enable's
stage. The bench's ring run checks it under full traffic, and fails on the
design before the mend.

The partition was laid out again with the mend (runs ``ems_port_cfg_01`` to ``ems_port_cfg_05``, commit
1d38c2c), on a fixed outline equal to release 1.0's, with a delay cell on
every scan input, a wider slew margin at global route and SLVT cells for the
clock gates that ``hv_ready`` enables. The sign-off command gives SIGNOFF PASS on it, release bars included (setup +10.5 ps at SS, hold +5.7 ps at FF). The top was
synthesized and placed on it (``ems_cfg_01``) and has not been laid out
further, so the top's figures above still hold the partition as released.

Hand-off
--------

``make handoff`` builds the views of both levels from their final databases
into ``build/handoff/``: GDS, LEF, Liberty at SS, TT and FF (each corner
written in its own session), the netlist, SPEF for each corner, the SDC of the
functional and shift modes with every delay resolved, and the pin order.
``make lane-report`` writes the per-lane report from flat timing of those
views. None of the views is kept in the repository. *Rugao-EMS integration
notes* give what the chip must provide around the block.
