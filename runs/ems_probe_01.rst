ems: the sit-out check of finding B8 and the lost return slots (probe 01)
=========================================================================

Review finding B8 says that a critical port's sit-out reads the blocked bits of
the cycle before, so a port can sit out its loser while its other request is
blocked and nominate nothing in the next cycle. The probe's seed 26 loses one
return slot (2.0003 cycles per vector), and we wanted to know whether B8 is the
cause and whether fixing it closes the throughput target.

The fix tried reads the next cycle's blocked bits, which the hazard compare
already gives, in place of the registered ones::

    assign sit_out = nominee & ~entry_sat_out & {4{critical & |(entry_valid & ~hazard[3:0] & ~nominee)}};

It removes nearly every B8 event. On seed 14, for example, the frozen queue
makes 46 sit-outs over all ports and 10 of them leave the port with no nominee,
while the fixed queue makes 56 and none leaves a port empty. Over seeds 1 to 45
the probe's later count finds 2 of 1,669 sit-outs still leaving the port empty
with the fix, where the sit-out meets the hold for the oldest entry, against 291
of 1,483 without it. It does not close the target.
The probe bench ran random seeds 1 to 300 (4,000 vectors each) and six long runs
of 100,000 vectors on both versions.

.. list-table::
   :header-rows: 1

   * - Queue
     - Seeds 1 to 45 losing a slot
     - Seeds 1 to 300 losing a slot
     - Slots lost, 300 seeds
     - Long runs losing a slot
   * - frozen (724f9b4)
     - 26
     - 26, 47, 61, 66, 77, 85, 270
     - 7
     - 4 of 6 (seeds 100, 200, 400, 500)
   * - B8 fix
     - 14
     - 14, 95, 124, 153
     - 7
     - 1 of 6 (seed 400)

Seed 26's loss on the frozen queue has no B8 event near it. Ports 1 and 3 are
both critical and hold reads for banks 6, 3 and 15 in the same order. Port 1
wins the round-robin at all three banks in a row, and each time port 3 sits out
it moves onto the bank that port 1 nominates next. The fix changes the schedule
from cycle 161 on, which is why seed 26 passes with it. The losses that remain
with the fix (seeds 95, 124 and 153, and long seed 400) are the same lockstep of
two critical ports over the same banks. Seed 14's loss is a hot bank: six or
seven ports wanted bank 2 for 24 cycles, port 3's context buffer filled while
its oldest read waited, and the first read after the buffer drained met a write
at its bank in its first nomination cycle. A queue cannot see the other ports'
nominations, so neither case can be settled in the queue.

Two further rules were tried on top of the fix, a sit-out also for an urgent
port and a sit-out only when the other eligible entry is for another bank. Over
seeds 1 to 300 they lost 10 and 12 slots, more than either version above.

With the fix the bench (25 items), coverage and mutants at ``ems`` passed. The
fix adds about five generic gate levels, two or three ASAP7 cells, on the path
from the write pipeline's handles to the bank request register. It was not
placed.

Since no change passes seeds 1 to 45, the RTL stays frozen at 724f9b4 and the
throughput miss stays listed with its cause. This is the third attempt at the
lost slot, after the request queue's rework (seed 15) and the registered
nomination (seed 26). A fix would have to coordinate critical ports in the
allocator, for example by breaking the round-robin's lockstep between two
critical ports, which is a change of the allocation rules and was not tried.
