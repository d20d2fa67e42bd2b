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
     - not signed off: SIGNOFF OPEN after the functional ECO, with the top
       routed again (26 checks passed, drc, lvs, routing and ir among them;
       slack, clocks, electrical and record open, each on the pending list)
     - ``ems_signoff_04``, 4bb8596

What is open
------------

Each open item stands in the pending list of the sign-off configuration with
its best figure and cause.

- Functional timing of the top: setup -62.0 ps at SS on 37 endpoints, output
  setup -15.2 ps on one port, hold -16.6 ps at FF on 3 endpoints, 135 pins
  over the slew limit at SS and clock-pin slew of 61.22 ps at TT on one pin
  (``ems_signoff_04``). The functional ECO routes the whole top again after
  its repair; the route is clean (``ems_eco_03``). Flat timing also finds the
  port registers 36.9 ps from the flat mean at SS and 39.6 ps at FF, against
  35, after the clock nets were routed again. Most of the remaining setup
  miss is the derate on tree that the bank output and response registers do
  not share (``ems_cts_07``).
- Shift-mode hold at sign-off: -18.8 ps at SS on 8 ring endpoints and
  -16.6 ps at FF (``ems_signoff_04``). The ECO stages did not time registers
  behind clock gates in the shift mode; the change that does has not run.
- Random-handle throughput: probe seed 26 reads 2.0003 cycles per vector
  against 2.0, after three attempts (``ems_probe_01``).
- The hand-off views of both levels and the lane report were built from the
  final databases of ``ems_signoff_04``, and all eight lanes are within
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
