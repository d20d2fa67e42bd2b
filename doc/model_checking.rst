Rugao-EMS model checking
========================

Two Murphi models check the parts of Rugao-EMS where requests meet on one
handle or one resource. The handle protocol model follows a handle of one port
through write, notice, read, release and reuse, message by message. The bank
pipeline model steps one bank with its request queues, allocator and return
path through every ``core_clk`` edge. Both were written from the plan before
the allocator RTL, at the smallest sizes at which requests collide. The bank
pipeline model has since been brought to the allocator as built, and both
models pass. Switches in the models put back a rule of the earlier plan, drop
an assumption or change a rule under review, and the runs with a switch set
show the counterexamples.

The models are ``model/murphi/handle_protocol.m`` and
``model/murphi/bank_pipeline.m``. ``make model`` runs them outside CI. It
translates each model with rumur (the Debian package, version 2025.02.02),
compiles the verifier with ``cc -std=c11 -O2 -mcx16``, runs it on four threads
with a limit of 300 s and keeps the logs in ``build/model``. A run passes when it ends with its expected
outcome, which is "No error found" for the models as designed and the named
error for each switch. A run that cannot be built, crashes or reaches the limit
fails.

Handle protocol model
---------------------

The traffic manager and the ingress pipe of one port share a view of each
handle: free, written or noticed. The ingress pipe writes a handle that is free
or written, as often as it likes, with a word of 0 or 1. The traffic manager
sends a notice for a written handle while it has credit and the lane is out of
reset. A notice is a rising beat followed by a falling beat that is either
valid or missing (a framing error), and a lone falling beat may come between
notices.

On the block side the model has the rising-beat register, the paired notice
waiting for its push, the lane FIFO, the context buffer and the writes still on
their way to the bank. A good notice leaving the FIFO takes a context buffer
entry and waits for its read. The read is granted once no write to its handle
is on its way, and takes the bank word. When the read returns, the entry is
filled and the handle is released. The oldest entry sends its header vector
once it is filled. A framing error is released as it leaves the FIFO. Every
rule is one message or one step, so the checker tries every interleaving. A
lane reset and a core reset can happen in any state.

.. list-table::
   :header-rows: 1

   * - Quantity
     - Design
     - Model
   * - Handles
     - 4096
     - 2
   * - Traffic manager credit per port
     - 16
     - 2
   * - Lane FIFO entries
     - 16
     - 2
   * - Context buffer entries (``CONTEXT_DEPTH``)
     - 12 to 14
     - 2
   * - Writes on their way to the bank
     - 4 per write port
     - 2
   * - Distinct context words
     - 2\ :sup:`120`
     - 2

With two credits a second notice can be sent while the first is still held, so
notices meet in the capture registers, the FIFO, the context buffer and the
read path. With two handles one can be released and written again while the
other is held.

.. list-table::
   :header-rows: 1

   * - Property
     - How the model checks it
   * - Ownership
     - A release must find its handle noticed and no longer held anywhere in
       the block. A handle is held at most once. A write must not find its
       handle held.
   * - Data
     - A read that returns carries the last word written to its handle.
   * - Order
     - Header vectors leave in the order of the good notices, which the
       traffic manager records as it sends them.
   * - Credit
     - In every state the traffic manager's count equals the number of
       notices the block holds.
   * - Deadlock
     - From every state all credits come back without a further core reset
       (a liveness property).
   * - Unexpected messages
     - A release of a handle that is not noticed, and a push into a full FIFO,
       are errors.

What we had to decide:

- A lane reset takes effect between two notices. It is sampled at rising
  edges and the falling-edge copy follows half a cycle later, so it cannot
  split a notice, and a notice whose beats are already paired still goes into
  the FIFO. The traffic manager sends nothing while the lane is in reset,
  because a notice that is not accepted would stay counted.
- A core reset resets the port and the traffic manager's count. Every handle
  goes back to the ingress pipe as unwritten, and writes still on their way are
  lost. A handle must therefore be written again after a core reset before its
  next notice. The switch ``KEEP_CONTEXTS_OVER_CORE_RESET`` shows what goes
  wrong otherwise.
- The ingress pipe writes a handle only between its release and its next
  notice. The interface also allows a write between notice and release, with
  either word returned, and the bank pipeline model covers that race.
- At this level a read waits for every write to its handle that is still on its
  way. The exact rule by stage belongs to the bank pipeline model.
- A core reset brings all credits back, which would satisfy the liveness
  property trivially. A rule can therefore end core resets for the rest of a
  run, and the property is checked from the states after it.

The model leaves out cycle timing, the Gray-coded FIFO pointers and their
synchronizers, the drop of a notice at a full FIFO with its sticky bit (the
traffic manager keeps to its credit, so the FIFO never overflows), ``hv_ready``
back-pressure (a filled entry may leave at any later step), disabled ports,
SEC-DED errors, packer maps, counters, the ring and foreign handles. It models
one port, since ports share only the banks.

Bank pipeline model
-------------------

One rule is one ``core_clk`` edge. Its parameters are the inputs at that edge: a
write on the write port or none, and a push into each of the two request
queues or none. The rule computes every register's next value from the
present state as ``ems_write_port``, ``ems_request_queue``, ``ems_allocator``,
``ems_bank`` and ``ems_return_port`` do, so the allocation cycle starts from
the registered nominees, and each queue works out the next nomination for the
grant's outcome.

.. list-table::
   :header-rows: 1

   * - RTL
     - Model state
   * - ``wi``, ``w0``, ``w1`` of the write port
     - ``wi``, ``w0``, ``w1`` (handle and word)
   * - Queue entries, ``entry_valid`` and the age matrix
     - ``queue.count`` and ``queue.entry``, oldest first
   * - ``entry_blocked``, ``entry_sat_out``
     - ``entry.blocked``, ``entry.sat_out``
   * - ``nominee`` and ``bank_request``
     - ``queue.nominee``
   * - ``overtaken``
     - ``queue.overtaken``
   * - ``credit`` and ``granted_last``
     - ``queue.credit`` (free credits before the last grant is charged) and
       ``queue.granted_last``
   * - ``last_grant`` of each bank
     - ``last_grant``
   * - Bank command register
     - ``command``, a read with port, handle and expected word, or a write
   * - SRAM access and ``read_port``
     - ``memory``, ``sram``
   * - Bank output register
     - ``output``
   * - ``buffer_full`` and its pointers
     - ``buffer_count``
   * - ``rsp_valid`` and ``rsp_last``
     - ``low_beat``

.. list-table::
   :header-rows: 1

   * - Quantity
     - Design
     - Model
   * - Read ports meeting at a bank
     - 8
     - 2
   * - Banks
     - 16
     - 1
   * - Handles in the bank
     - 256
     - 2
   * - Request queue entries per port
     - 4
     - 2
   * - Return credits per port
     - 8
     - 5
   * - Return buffer entries per port
     - 6
     - 3
   * - Write ports
     - 4
     - 1

Two ports make grants collide at the bank, and their classes and the
round-robin pointer decide between them. With two handles in the bank, a write
to one holds reads of the other only through the bank compare with w0, so the
handle and bank compares are checked apart. Two queue entries let a port
nominate a younger request past a blocked older one, let a losing nominee sit
out while the other entry is eligible, and let the oldest entry be overtaken
twice as younger entries come and go. A port is urgent with one word left in
its buffer and critical with none, counted from the empty end, so five credits
and three entries check the same class rules as the design's eight and six.
At the design's sizes the model found no error in 7,723,563 states, but it
took 618 s, past the time limit of ``make model``. The model counts the words
in a return buffer and leaves out their order, which the design keeps as a
ring with the word that a header vector waits for put at the front. No
property of the model reads that order, since every word carries its tag.

.. list-table::
   :header-rows: 1

   * - Property
     - How the model checks it
   * - Data
     - The grant records the newest word that has reached w0 (from w0, w1, the
       command register and the memory, in that order). When the read takes
       place at the SRAM, the bank word must equal it.
   * - Collisions
     - A read and a write must not load the command register at the same edge,
       and no port may receive two words in one cycle.
   * - Credit
     - No grant without credit once the last grant is charged. For each port,
       the free credits plus the words between grant and return register equal
       five, plus one while the last grant is not yet charged. The return
       buffer never overflows, and no request is pushed into a full queue.
   * - Drain
     - From every state, 13 edges without writes and requests leave every queue
       empty and every credit back, with no low beat left in a return
       register.
   * - Sit-out (switch ``CHECK_SIT_OUT_NOMINEE``)
     - A nominee that sits out leaves its port a nominee in the next cycle.

The drain is checked by a rule that leaves the state as it is and runs 13 idle
edges on a copy, so it costs one check per state. A count of idle cycles kept
in the state instead would multiply the states by up to 13. Errors on the idle edges are reported against that rule, which is why the
counterexample runs turn the drain check off, so that their traces show every
edge.

To fit in the time limit, the model takes out state that cannot change an
outcome. Every word of a handle is inverted whenever its memory word is 1,
since only a word's agreement with the others counts. Of two states that
differ only in the port numbers, the one whose port 0 has the lower key is
kept. The return register is either sending a low beat or not, because the
register acts alike when it is empty and when it sends a high beat. The count
of overtaking grants stops at 2, where the RTL's stops at 3 with the same
effect. With the reductions on, a trace may swap the port numbers from one
state to the next, so the short counterexample runs turn them off
(``REDUCE``).

What we had to decide:

- Each write inverts the newest word of its handle, so a read that misses a
  write returns the wrong word. A read that missed two writes at once would go
  unseen, but the same fault shows on the path that leaves out the older
  write.
- Queue entries are kept in age order rather than in slots. The RTL pushes into
  the lowest free slot and orders by the age matrix, and no rule reads a slot
  number, so both give the same nominations.
- The registered ``req_ready`` equals "granted in the last cycle, or the queue
  is not full", so it is computed rather than stored.
- The class of a port is read from its credit count before the last grant is
  charged, as in the RTL. A port granted in the last cycle with three credits
  counted is still critical, although only two are free.
- The model starts from reset and is never reset again. Resets are the handle
  protocol model's concern.
- Foreign writes are not modeled. They are dropped in wi, and a queue entry is
  compared only with the write port named by its ``h[11:10]``, so a foreign
  write cannot block a read.

The model leaves out:

- Further banks and queue entries. With one bank the other entry of a port
  that sits out is in the same bank, so a sit-out that offers another bank is
  not modeled, nor are two grants at two banks in one cycle. The case in which
  a sit-out and the hold for the oldest entry meet needs two banks and three
  queue entries (see Counterexamples), and the run that finds it takes 17
  minutes (see Results).
- The other write ports and the other six ports.
- Starvation under traffic that never stops. The drain is checked only once
  writes and requests stop, so a read that loses its bank to new requests for
  ever is not seen here. The probe bench fails any read that waits in the
  queue for more than 64 cycles.
- The data on the return side, tags, the partition response register, SEC-DED
  and ``INJECT``.

Results
-------

``make model`` on this machine, four threads each, 8 minutes in all:

.. list-table::
   :header-rows: 1

   * - Run
     - Switch or sizes
     - Outcome
     - States
     - Time
   * - ``handle_protocol``
     - as designed
     - no error
     - 162,420
     - 2 s
   * - ``handle_protocol_lane_flush``
     - ``FLUSH_ON_LANE_RESET``
     - credit count invariant fails
     - 92
     - 0 s
   * - ``handle_protocol_lane_flush_stop``
     - ``FLUSH_ON_LANE_RESET``, count invariant removed
     - liveness fails, the lane stops
     - 139,220
     - 2 s
   * - ``handle_protocol_core_keep``
     - ``KEEP_CONTEXTS_OVER_CORE_RESET``
     - read does not return the last write
     - 10,803
     - 0 s
   * - ``bank_pipeline``
     - as built
     - no error
     - 2,883,726
     - 186 s
   * - ``bank_pipeline_sit_out``
     - as built, ``CHECK_SIT_OUT_NOMINEE``
     - a sit-out leaves its port without a nominee
     - 1,674
     - 0 s
   * - ``bank_pipeline_sit_out_next``
     - ``CHECK_SIT_OUT_NOMINEE``, ``SIT_OUT_FROM_NEXT_BLOCKED``
     - no error
     - 2,734,998
     - 184 s
   * - ``bank_pipeline_short_buffer``
     - 2 buffer entries
     - return buffer overflow
     - 1,315,557
     - 57 s
   * - ``bank_pipeline_from_w0``
     - ``COMPARE_FROM_W0``
     - read misses a write that reached w0
     - 483
     - 0 s

State counts of the counterexample runs vary a little from run to run, because
the threads find the error in different orders.

We also ran these configurations by hand. They are not part of ``make model``.

.. list-table::
   :header-rows: 1

   * - Configuration
     - Outcome
   * - As built, drain within 12 edges
     - Drain check fails, so 13 edges is the bound at these sizes
   * - The design's 8 credits and 6 buffer entries, drain within 19 edges
     - No error, 7,723,563 states in 618 s on four threads
   * - ``SIT_OUT_FROM_NEXT_BLOCKED`` and ``CHECK_SIT_OUT_NOMINEE``, drain
       check off, 2 banks and 3 handles
     - Stopped at 600 s with 10.0 million states explored, undecided
   * - The same, writes to one handle only
     - Stopped at 1,200 s with 21.0 million states explored, undecided
   * - The same, 3 credits and 1 buffer entry
     - No error, 4,289,868 states in 249 s
   * - The same, 3 queue entries
     - A sit-out leaves its port without a nominee, 27,070,368 states in
       1,026 s

Counterexamples and tests
-------------------------

Lane reset that flushed the FIFO
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

This is the earlier plan's lane reset (*Rugao-EMS design review*, R4). A
shortest trace writes a handle, sends its rising beat without a falling beat,
and resets the lane while the framing error waits for its push. The notice is
gone, and the traffic manager still counts it. Without the count invariant, the
checker goes on to a state from which no credit comes back: after two such
resets the traffic manager has no credit left and the lane stops until a core
reset.

Test: the ``lane_reset`` run resets each lane with a notice in every capture
stage, and resets a lane with its FIFO full before expecting 16 releases and a
17th notice. On every lane one of the notices in the capture stages is a
framing error, as in that trace (at the first rising edge after the fall on
lanes 0 to 3, at the second on lanes 4 to 7), and its single release and the
``CNT_FRAMING`` increment are checked.

Write lost to a core reset
~~~~~~~~~~~~~~~~~~~~~~~~~~

This came up while we wrote the model. The trace writes handle 0 and resets the
core while the write is still on its way, so the write is lost. With the switch
set the handle still counts as written after the reset, so the traffic manager
sends its notice and the read returns a word that was never written to it. The
interface now says that a write still in the write pipeline when the reset
takes effect is lost, and that such a handle must be written again before its
next notice (*Rugao-EMS interface*, Resets).

Test: the ``core_reset`` run writes a handle on each write port one to three
cycles before ``core_rst_n`` falls, writes it again at the fourth edge after the
reset with a word that differs in every bit, and sends its notice. The read
must return the new word.

Sit-out without another nominee
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

This is finding B8 of *Rugao-EMS design review*, which the model shows with the
sit-out check as built. Both ports queue a read of handle 0, and port 1 also
queues a read of handle 1. Writes to handle 0 hold the reads until both ports
nominate their read of handle 0, and at the edge that registers those
nominations a write to handle 1 enters wi. In the next cycle both ports are
critical, with five credits free, and the bank grants port 0. Port 1's nominee
lost, and the registered blocked bit of its read of handle 1 is clear, so the
nominee sits out. The hazard compare of the same cycle finds handle 1 in wi, so
that read is blocked in the next cycle and port 1 nominates nothing. The losing
read has also spent its one sit-out.

With the check reading the next cycle's blocked bits (the hazard compare), the
run ``bank_pipeline_sit_out_next`` finds no such case and no other error, at
the model's sizes. The probe bench counts the sit-outs and those after
which the port nominates nothing (``sit_outs``, ``sit_outs_without_nominee``).
With the present request queue, seeds 1 to 45 of the ``random`` run give 291
of 1,483 sit-outs without a nominee. With the check changed in a trial copy of
the RTL they give 2 of 1,669, on seeds 7 and 24, in a case that one bank
cannot reach. The port was granted in the cycle before, so its credit falls
below critical as the last grant is charged, its oldest entry has been overtaken
twice, and that oldest entry is the nominee that lost. A write in w0 to another
handle of its bank blocks it in the next cycle, while no write in wi holds the
bank after that, so the hold for the oldest entry keeps the port from
nominating the entry that the sit-out was meant to offer. In the same trial
seed 26 no longer loses a return slot and seed 14 loses one instead (2.0003
cycles per vector), so the change leaves finding B1 where it was.

The model finds this case only with two banks (handles 0 and 2 in bank 0,
handle 1 in bank 1) and three queue entries: the oldest entry, the younger one
granted in the cycle before and the one that the sit-out offers. We cut the
credits to three and the buffer to one entry for that run, which keeps the
port critical at three counted credits and lets the charge of the last grant
take it below. It took 17 minutes, so it stays out of ``make model``.

Test: the probe bench figures above. They are reported, not failed, while B8 is
open.

Hazard compare without wi
~~~~~~~~~~~~~~~~~~~~~~~~~

This is the earlier plan's allocation rule, which took the blocked bit from w0
alone (*Rugao-EMS design review*, S1), in the form it takes with the registered
nomination: the compare leaves out the handle in wi. At edge 1 a write to
handle 0 enters wi, and both ports push a read of handle 0. The compare in the
next cycle sees no write, so both reads are nominated at edge 2, as the write
moves to w0. In the next cycle port 0 is granted, expecting the new word. At
edge 3 the read takes the command register and the write moves to w1. At edge 4
the SRAM returns the old word, and the write reaches the SRAM one edge later.

At the ports the old word is allowed here, because the write came long after
the notice's first beat (*Rugao-EMS interface*, Reads against writes). A
port-level check therefore cannot see this case. What the checked rule gives
at the top's request port is that a read returns every write taken at an
earlier edge than the request, because such a write has reached w0 by the first
cycle in which the read can be granted. A write taken at the same edge or later
may or may not be seen.

Test: the grant checks in ``ems_allocator`` assert in every simulation that no
read is granted while a write to its handle is in w0 or w1 or a write to its
bank is in w1. The ``race`` run places its writes around the notice's rising
edge, many cycles before the request reaches the top. A write at the edge at
which the top takes the request is not tested at the ports, because the bench
cannot see that edge and the interface allows either word there.

Return buffer of two entries
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

This run checks the sizing of the return buffer rather than an earlier rule.
The shortest trace, 19 edges long, grants port 0 in two of every three
cycles, with a write to the bank in the third. Its words arrive faster than
the return register sends them, one every two cycles, so its backlog grows
until all five credits are out. Then a word reaches the port while the
register sends a high beat and both buffer entries are full. With three
entries, as built, the ``bank_pipeline`` run finds no
overflow.

Test: ``ems_return_port`` asserts in every simulation that no word is pushed
into a full return buffer. The ``workload`` run is where it matters, since ports
run ahead of their channel there after losing slots to contention.
