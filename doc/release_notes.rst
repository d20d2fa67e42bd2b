Rugao-EMS release 1.0
=====================

Release 1.0 is the egress metadata scratchpad at full size: the top ``ems``
with its sixteen 256x128 SRAM banks, write path, read arbitration, read
crossbar and register ring node, and eight copies of the hardened partition
``ems_port``, in ASAP7 at 1.2 GHz. The RTL is frozen at commit 724f9b4.

@STATUS@

Levels
------

.. list-table::
   :header-rows: 1

   * - Level
     - Sign-off verdict
     - Run, commit
@LEVELS@

What is open
------------

@OPEN@

Hand-off
--------

``make handoff`` builds the views of both levels from their final databases
into ``build/handoff/``: GDS, LEF, Liberty at SS, TT and FF (each corner
written in its own session), the netlist, SPEF for each corner, the SDC of the
functional and shift modes with every delay resolved, and the pin order.
``make lane-report`` writes the per-lane report from flat timing of those
views. None of the views is kept in the repository. *Rugao-EMS integration
notes* give what the chip must provide around the block.
