Rugao-EMS model checking
========================

Two Murphi models check the parts of Rugao-EMS where requests meet on one
handle or one resource. The handle protocol model follows a handle of one port
through write, notice, read, release and reuse, message by message. The bank
pipeline model steps one bank with its request queues, allocator and return
path through every ``core_clk`` edge. Both were written from the plan before
the allocator RTL, at the smallest sizes at which requests collide, and both
pass. Switches in the models put back a rule of the earlier plan or drop an
assumption, and the runs with a switch set show the counterexamples that made
us change the plan.

The models are ``model/murphi/handle_protocol.m`` and
``model/murphi/bank_pipeline.m``. ``make model`` runs them outside CI. It
translates each model with rumur (the Debian package, version 2025.02.02),
compiles the verifier with ``cc -std=c11 -O2 -mcx16``, runs it on two threads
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
write on the write port or none, and a request on each of the two read ports or
none. The rule computes every register's next value from the present state, by
the plan's tables.

.. list-table::
   :header-rows: 1

   * - Plan
     - Model state
   * - wi, w0, w1
     - ``wi``, ``w0``, ``w1`` (handle and word)
   * - Top request queue (edge 1) with its blocked bits, and the nominee register (edge 2)
     - ``queue``, ``queue_count``
   * - Busy bit of the bank
     - ``busy``
   * - Round-robin pointer
     - ``priority``
   * - Return credit
     - ``credit``
   * - Bank command register (w2, edge 3)
     - ``command``, a read with port, handle and expected word, or a write
   * - SRAM access (w3, edge 4)
     - ``memory``, ``sram``
   * - Bank output register (edge 5)
     - ``output``
   * - Return buffer (edge 6)
     - ``buffer_count``
   * - Return register, beats 0 and 1 (edges 6 to 8)
     - ``beat``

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
   * - Return credit per port
     - 4
     - 2, and 4 in the design credit run
   * - Return buffer entries per port
     - 2
     - 1, and 2 in the design credit run

Two ports make grants collide at the bank. With two handles in the bank, a write
to one holds reads of the other only through the busy bit, so the two rules
are checked apart. Two queue entries let a port nominate a younger request past
a blocked older one. Two credits are the fewest with which a port is granted in
consecutive cycles, so that a word has to wait in the return buffer. With one
credit the buffer is never used. The design credit run uses four credits and
two buffer entries, and writes only one of the two handles to stay within the
time limit.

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
     - No grant without credit. For each port, credit plus the words between
       grant and return register equals the credit limit in every state. The
       return buffer never overflows.
   * - Deadlock
     - Twelve cycles after the last write and request, every queue is empty,
       every credit is back and both return registers are empty.

Two reads cannot meet at the command register or the bank output register in
this model, because the bank grants one read per edge and each stage holds a
word for one cycle. The model carries no data beyond the SRAM, so a whole word
is checked only through the rules that keep words apart (one word per port per
cycle, and the return register rule below).

What we had to decide:

- Each write inverts the newest word of its handle, so a read that misses a
  write returns the wrong word. A read that missed two writes at once would go
  unseen, but the same fault shows on the path that leaves out the older
  write.
- The return register takes the buffer head, or the arriving word when the
  buffer is empty, at an edge where it is empty or its high half leaves. Taking
  the bypass whenever the buffer is empty would overwrite a word between its
  beats. The RTL must use this condition.
- A credit comes back at the edge where its word enters the return register,
  and a grant can use it from the next cycle.
- A port nominates only while it holds credit, and only its oldest eligible
  request. After a grant the other port has priority at that bank.
- Every queue entry's blocked bit is computed again at every edge, and the
  queue keeps age order when a grant takes an entry from the middle.
- The queue takes a request whenever it has room. The registered
  ``req_ready`` of the design lowers earlier, which only removes cases.
- Foreign writes are not modeled. They are dropped in wi, and a queue entry is
  compared only with the write port named by its ``h[11:10]``, so a foreign
  write cannot block a read.

The allocator RTL (``ems_request_queue``, ``ems_allocator``) differs from the
model in four ways, none of which changes what the model checks. It registers
each nomination a cycle ahead, so a request is first nominated in the second
cycle after it enters the queue where the model nominates it in the first. We
take that to remove interleavings rather than add any, since a request that
waits a cycle is a case the model already covers through lost grants, but the
model has not been run with the later nomination. It folds the
busy bit into each entry's blocked bit, which compares the handle with wi and
the bank with w0, and that gives the same eligibility because a write to the
handle in w1 is also a write to its bank. It charges a grant to the credit
count one cycle late and allows for that when it nominates. Its banks prefer
starving, critical and urgent ports before round-robin. Any choice among the
nominees keeps the data, collision and credit checks, but the drain bound of 12
cycles holds only for plain round-robin.

The model leaves out further banks. A second bank would add a nominee in
another bank and words from two banks for one port in one cycle, which the rule
of one nominee per port already excludes. A run with two banks and three handles
did not finish within the limit (see Results). It also leaves out the other
write ports, which never meet at a bank, the data on the return side, the
partition response register, SEC-DED encoding and ``INJECT``.

Results
-------

``make model`` on this machine, two threads each:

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
     - 3 s
   * - ``handle_protocol_lane_flush``
     - ``FLUSH_ON_LANE_RESET``
     - credit count invariant fails
     - 151
     - 0 s
   * - ``handle_protocol_lane_flush_stop``
     - ``FLUSH_ON_LANE_RESET``, count invariant removed
     - liveness fails, the lane stops
     - 139,220
     - 2 s
   * - ``handle_protocol_core_keep``
     - ``KEEP_CONTEXTS_OVER_CORE_RESET``
     - read does not return the last write
     - 9,273
     - 0 s
   * - ``bank_pipeline``
     - as designed
     - no error
     - 1,819,476
     - 87 s
   * - ``bank_pipeline_design_credit``
     - 4 credits, 2 buffer entries, one handle written
     - no error
     - 753,716
     - 30 s
   * - ``bank_pipeline_short_buffer``
     - 4 credits, 1 buffer entry, one handle written
     - return buffer overflow
     - 249,575
     - 6 s
   * - ``bank_pipeline_w0_only``
     - ``BLOCK_FROM_W0_ONLY``
     - read misses a write that reached w0
     - 1,097
     - 0 s

State counts of the counterexample runs vary a little from run to run, because
the two threads find the error in different orders.

We also ran these configurations by hand. They are not part of ``make model``.

.. list-table::
   :header-rows: 1

   * - Configuration
     - Outcome
   * - Bank pipeline, 4 credits, 2 buffer entries, both handles written,
       drain checked at 16 cycles
     - No error, 6,532,908 states in 365 s, past the limit
   * - Bank pipeline, 2 banks, 3 handles, writes to one bank only
     - Stopped at 300 s with 13.9 million states explored and 5.8 million
       waiting
   * - Bank pipeline, 2 credits, no buffer entry
     - Return buffer overflow
   * - Bank pipeline, drain within 11 cycles, 2 or 4 credits
     - Drain check fails, so 12 cycles is the bound at these sizes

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

Blocked bit from w0 alone
~~~~~~~~~~~~~~~~~~~~~~~~~

This is the earlier plan's allocation rule without wi (*Rugao-EMS design
review*, S1). At edge 1 a write to handle 0 enters w0, and both ports' requests
for handle 0 enter their queues. Their blocked bits come from w0 as it was
before the edge, which was empty. In the next cycle the write sits in w0 and
the requests are eligible, so port 0 is granted, expecting the new word. At
edge 2 the read takes the command register and the write moves to w1. At edge 3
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

Return buffer of one entry
~~~~~~~~~~~~~~~~~~~~~~~~~~

This run checks the plan's sizing of the return buffer rather than an earlier
rule. With four credits, port 0 is granted at four edges in a row. Its words
arrive at four edges in a row while the return register sends one word every
two cycles, so two words wait at once and a one-entry buffer overflows. With
two entries, as the plan has, the design credit run finds no overflow.

Test: ``ems_return_port`` asserts in every simulation that no word is pushed
into a full return buffer. The ``workload`` run is where it matters, since ports
run ahead of their channel there after losing slots to contention.
