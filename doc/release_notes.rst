Rugao-EMS release 1.0
=====================

Release 1.0 is the egress metadata scratchpad at full size: the top ``ems``
with its sixteen 256x128 SRAM banks, write path, read arbitration, read
crossbar and register ring node, and eight copies of the hardened partition
``ems_port``, in ASAP7 at 1.2 GHz. The RTL is frozen at commit 724f9b4.

Release 1.0 is **not signed off as a whole**. The partition is signed off and
passes the sign-off command's release bars. The top is routed clean and its
first sign-off run on that route passes drc, lvs, routing and the IR drop,
but its functional setup, hold and slew are open, since the functional ECO
has not yet routed. The README's table gives every target with the run and
commit behind its figure.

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
   * - ``ems``
     - not signed off: SIGNOFF FAIL on the clean route with the shift ECO
       and no functional ECO (23 checks passed, lvs, routing and ir passing
       every item; slack, clocks, electrical and record open)
     - ``ems_signoff_03``, 07ef61a

What is open
------------

Each open item stands in the pending list of the sign-off configuration with
its best figure and cause.

- Functional timing of the top: setup -91.5 ps at SS on 463 endpoints, hold
  -4.3 ps at FF, 184 pins over the slew limit at SS and clock-pin slew of
  110.0 ps at TT on two pins (``ems_signoff_03``). The functional ECO's
  repair reaches -30.2 ps by its own figures, but its router stopped in its
  third pass with DRT-1231 after 39,661 markers in the first, and it wrote no
  database (``ems_eco_02``). Most of the setup miss is the derate on tree that
  the bank output and response registers do not share (``ems_cts_07``).
- Shift-mode hold at sign-off: -29.6 ps at FF on 26 endpoints and -0.8 ps at
  TT on 2, ring registers into ``port_enable`` (``ems_signoff_03``).
- Random-handle throughput: probe seed 26 reads 2.0003 cycles per vector
  against 2.0, after three attempts (``ems_probe_01``).
- The hand-off views of both levels and the lane report were built from the
  final databases of ``ems_signoff_03``, and all eight lanes are within
  budget at SS and FF. The top's views carry its open functional timing.
- Five mutants survive and change nothing at the ports; each has its reason in
  the pending list.

Hand-off
--------

``make handoff`` builds the views of both levels from their final databases
into ``build/handoff/``: GDS, LEF, Liberty at SS, TT and FF (each corner
written in its own session), the netlist, SPEF for each corner, the SDC of the
functional and shift modes with every delay resolved, and the pin order.
``make lane-report`` writes the per-lane report from flat timing of those
views. None of the views is kept in the repository. *Rugao-EMS integration
notes* give what the chip must provide around the block.
