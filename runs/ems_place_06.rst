ems: the allocation cycle from registers (place 06 and 07)
==========================================================

In place 04 the worst hundred paths inside the top ran from a request queue's
``entry_valid`` register through the nomination, the need classes, the
round-robin grant and the address select into a bank command register, in 23
to 26 levels (-93.0 ps). The nomination takes about 360 ps of that and depends
only on the queue's own state and on the write pipeline, so the queue now works
it out one cycle ahead. It computes the next cycle's nominee, bank request,
address and tag twice, for a grant and for no grant, and the grant, which comes
late, only selects between the two into registers. The allocation cycle then
starts at the registered bank request.

Place 06 met the target inside the top but gave a new worst path. A request
from ``u_port7`` crosses about 450 um to its queue, and it now passed the whole
nomination in the cycle in which it was pushed::

    -115.6   21     759.8    114.3    448.6   u_port7/req_handle[10] -> bank_request[118]_reg/D
    -43.1    20     691.1    22.5     112.2   queue[0].u_queue.wi_handle_low[34]_reg/QN -> bank_request[21]_reg/D

A pushed request is younger than every entry already queued, and the hold
rule only ever holds a blocked oldest entry, which is never nominated. So the
kept entries are ranked without it, and the new request enters only the last
select, when no kept entry is eligible, behind its own hazard compare and bank
decode. Place 07 is that design.

Both versions were compared with the version before them on the probe bench
(``make probe``), which prints the request-to-grant wait histogram, lost return
slots and their causes, latency and skid-buffer use for nine runs. All 159
figures were identical, so the change keeps the grant order cycle for cycle.
No formal equivalence proof was completed: a 30-cycle bounded check and a PDR
proof of the queue against its earlier version were stopped after 20 minutes
without a result.

The partition's views came from its clock-tree database in both runs
(``EMS_PORT_VIEW_STAGE=cts``), which also removed the lane inputs' -131 ps of
place 04, where the views had been written before the partition's tree.

.. list-table::
   :header-rows: 1

   * - Figure
     - Place 04
     - Place 06
     - Place 07
   * - Worst setup slack inside the top (ps)
     - -93.0
     - -43.1
     - +1.4
   * - Worst setup slack, all endpoints (ps)
     - -131.4
     - -115.6
     - +1.4
   * - Total negative slack (ns)
     - -52.1
     - -7.3
     - 0
   * - Worst hold slack, ideal clocks (ps)
     - -73.2
     - +11.8
     - +11.6
   * - Cells at synthesis
     - 47,244
     - 47,984
     - 48,114
   * - Cells placed
     - 57,674
     - 57,773
     - 58,149
   * - SLVT share
     - 3.0%
     - 1.0%
     - 1.0%

The worst paths of place 07 are now the allocation cycle itself (the grant
into the queue's next-state select) and the hazard compare into the next
nomination, 19 to 23 levels each::

    1.4      20     693.6    26.5     39.5    queue[6].u_queue.granted_last_reg/QN -> bank_request[22]_reg/D
    2.0      23     701.2    9.9      9.8     queue[0].u_queue.credit[1]_reg/QN -> bank_request[91]_reg/D
    2.8      19     654.9    33.6     141.4   write_path[2].u_write_port.wi_handle[11]_reg/QN -> bank_request[32]_reg/D

These figures are at placement with ideal clocks, and the bank has a
typical-only model. The top has no clock tree or routing yet.
