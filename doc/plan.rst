Rugao-EMS plan
==============

Rugao-EMS is the egress metadata scratchpad of one egress slice of a 25.6 Tb/s
router. The ingress pipelines write the bridged context of every packet once,
under its 12-bit packet handle, and the block reads it back ahead of dequeue, so
the context never travels with the cells. Four write ports store 120-bit
contexts with SEC-DED check bits in sixteen 256 x 128 SRAM banks. Eight ports
each take dequeue notices on a DDR lane, read the context of each notice,
release the handle to the traffic manager once its context has been read, and
send a 160-bit header vector to the egress pipeline, which sits in the notch of
the block's L-shaped outline.

The design has two levels. The top ``ems`` holds the banks, the write path, the
read arbitration and crossbar, the registers and the register ring node. The
partition ``ems_port`` holds everything that belongs to one port. It is hardened
once and placed eight times as ``u_port0`` to ``u_port7``. The core clock runs at
1.2 GHz (833.3 ps) in ASAP7.

What is seen at the ports and registers is specified in *Rugao-EMS interface*.
This plan says how the design meets it, gives the floorplan and clocking, and
derives the main sizes and margins. Limits quoted here are those of the block
implementation specification.

Units
-----

.. list-table::
   :header-rows: 1

   * - Level
     - Unit
     - Contents
     - Cells (estimate)
   * - ``ems``
     - Write ports
     - Input and second registers, foreign-handle drop, SEC-DED encode with
       error injection, write data registers
     - 4,500
   * - ``ems``
     - Allocator
     - Request queues, blocked and busy bits, nomination, round-robin grant,
       bank command registers
     - 4,000
   * - ``ems``
     - Return path
     - Bank output registers, 128-bit read crossbar, return credits, six-entry
       return buffers, return registers
     - 14,000
   * - ``ems``
     - Registers
     - Ring node, configuration, counters
     - 2,500
   * - ``ems_port``
     - Lane receiver
     - DDR capture, framing, 16-entry asynchronous FIFO of 64-bit notices
     - 4,000
   * - ``ems_port``
     - Prefetch scheduler
     - Entry allocation, request port, handle release
     - 1,500
   * - ``ems_port``
     - Check
     - SEC-DED check and correction
     - 2,500
   * - ``ems_port``
     - Context buffer
     - ``CONTEXT_DEPTH`` entries of about 190 bits
     - 8,000
   * - ``ems_port``
     - Packer
     - Select map, header vector register, two-entry skid buffer
     - 4,000

The specification estimates 19,000 cells for the top and 20,000 for each
partition. The table above was our first count. Synthesis has since settled
the planned sizes at about 56,000 cells for the top with its six-word return
buffers and about 11,400 for a partition at a ``CONTEXT_DEPTH`` of 14. Placed,
that is about 68,000 cells in the top and 12,800 in each partition once
routed, about 170,000 in all against the specification's 179,000.

The top holds more than its estimate because the crossbar carries whole words.
Each of the eight return paths selects a 132-bit word from sixteen banks and
keeps six of them in its return buffer beside a 128-bit return register, so
the return paths alone hold about 7,500 flops and the selection about 17,000
gate inputs. The partition holds less than its estimate because its context
buffer stops at 14 entries. Neither level is padded or cut to meet the
estimates. The sign-off limits set a ceiling of 38,000 cells for the top and
check synthesis at 1.5 times it (57,000), which the top meets with about
1,300 cells to spare, and the partition stays far below its own.

Handles and banks
-----------------

A handle ``h`` has three fields. ``h[11:10]`` names the ingress pipe that owns
it, ``h[1:0]`` picks one of that pipe's four banks, and ``h[9:2]`` is the address
in the bank. The bank number is ``{h[11:10], h[1:0]}``, so write port p owns
banks 4p to 4p+3 and two write ports never meet at a bank. Consecutive handles
rotate over the pipe's four banks. For example, handles 0x404 to 0x407 of pipe 1
land at address 1 of banks 4 to 7, and 0x408 goes to address 2 of bank 4.

Each bank is one ``fakeram_256x128`` macro behind the ``ems_sram_bank`` wrapper.
A bank word holds the context in bits 119:0 and the check bits in bits 127:120.
The kit's Verilog model of the macro ORs a write into the stored word, which
would turn a rewritten handle into a multi-bit error, so all simulations use
the project's overwriting model of the macro (``sim/fakeram_256x128.v``).

Write pipeline
--------------

A write port has no ready. Each write presented while the port accepts
transfers is taken, one per cycle on each port, and passes these stages.

.. list-table::
   :header-rows: 1

   * - Stage
     - Register or action
     - Place
   * - wi
     - Input register. A write whose ``h[11:10]`` is not its port number is
       dropped here and counted in ``CNT_FOREIGN``.
     - West edge
   * - w0
     - Second register. A copy of its handle sits beside the allocator.
     - West column, handle copy in the corridor
   * - w1
     - SEC-DED encode register. The ``INJECT`` mask of the port is applied here.
     - West column
   * - w2
     - Bank command register (``addr``, ``ce``, ``we``), shared with reads, and
       the write port's data register
     - Command in the corridor, data beside the bank group
   * - w3
     - SRAM write
     - Bank

Writes have priority at the bank. A write in w1 takes its bank's command
register at the next edge, and the allocator keeps reads off that bank in that
cycle (see Allocation).

Throughput holds when each pipe spreads its writes over its four banks, as
in-order and random handles do. A pipe that writes one bank in every cycle holds
off the reads of that bank for as long as it does so.

Read pipeline
-------------

The prefetch scheduler of a port takes notices from its lane FIFO in order,
gives each a context buffer entry and sends a read request tagged with the entry
number. Requests leave the partition in notice order. The top queues up to four
requests per port and may grant them out of order across banks. Responses carry
the tag, so the context buffer fills out of order, and the packer sends header
vectors in notice order.

.. list-table::
   :header-rows: 1

   * - Edge
     - Register
     - Place
     - Path that ends at this edge
   * - 0
     - Partition request register (``req_valid``, ``req_handle``, ``req_tag``)
     - Partition north edge
     - Scheduler logic
   * - 1
     - Top request queue, 4 entries per port, registered ``req_ready``
     - Corridor, south edge of the bank field
     - Partition pin to queue, up to about 400 um for the far ports
   * - 2
     - Nominee register of the queue (bank request, address, tag)
     - Corridor, central
     - Hazard compare and nomination for the next cycle
   * - 3
     - Allocation and bank command register
     - Corridor, central
     - Need classes and round-robin grant
   * - 4
     - SRAM read
     - Bank
     - Command register to the SRAM pins, about 250 um, 55 ps of setup
   * - 5
     - Bank output register (128 bits, port, tag)
     - Channel beside the bank's pins
     - SRAM clock to output, 218 ps in the kit's typical-only Liberty
   * - 6
     - Return buffer, or bypass into the return register with beat 0 (low 64
       bits)
     - Corridor, south edge of the bank field
     - 128-bit crossbar, up to about 200 um down a channel and as much again
       along the corridor
   * - 7
     - Return register beat 1, partition response register beat 0
     - Corridor and partition north edge
     - Return register to the partition pin
   * - 8
     - Partition response register beat 1
     - Partition north edge
     - Second beat

The nominee register holds the queue's choice for the next allocation cycle.
The queue works it out one cycle ahead, once for a grant in the current cycle
and once for none, and the grant selects between the two at the register. An
entry can therefore first be nominated in the second cycle after it enters the
queue. Nominating a new request in its first cycle would put the hazard compare
and the nomination behind the wire from the far partitions in one cycle, which
missed by about 105 ps at placement (run record ``ems_place_08``).

Because ``req_ready`` comes from a register, the queue lowers it while it still
has room for the request that is already on its way.

A port may have eight words on their way back at the top, and holds a return
credit for each. A credit is taken at the grant and given back when the word
moves into the port's return register for beat 0, three edges later. A credit is
therefore away for four cycles, and at one word every two cycles two credits are
always in that loop, with their words in the bank pipeline. The other six
credits are the backlog that lets a port run ahead of its channel. Those words
wait in a six-entry return buffer in front of the return register, bypassed
when empty. The return register sends each word as two 64-bit beats.

For example, a port with its six words of backlog whose nominee then loses
six slots in a row (a bank held by writes, then lost grants) still has words
waiting, so its channel keeps sending. The port makes the slots up later with
grants in consecutive cycles.

Grants run ahead of the channel out of order across banks, and header vectors
leave in notice order. The word that a port's next vector waits for would
then often wait behind up to five younger words, while the port's context
buffer fills behind it and stops the requests that would refill the return
buffer. So the buffer is a ring read at its front, and a word whose read is
older than the front word's goes in at the front instead of the back. The word
that the next vector waits for is older than every word in the buffer, so it
always goes to the front. The request queue numbers each read as it is pushed
(five bits, modulo 32) and keeps the number with the entry and in the nominee
register. The number follows a grant in three registers beside the return
buffer, loaded at the grant edge and the two after it, because a granted word
leaves the bank output register for the return buffer exactly three edges
after its grant, with no stall on the way. At most 14 reads of a port are
outstanding, so a read is older than another exactly when the other's number
is 1 to 15 ahead of its own. The comparison is made with the front word, from
registers, and the buffer's control takes a word's arrival from the third
number register rather than from the banks' output registers, so the clock
gates of the buffer's entries see no long wire and little logic on their
enables. A word for the front takes the entry being read when the front pops in
that cycle, and the entry before the front otherwise. A full buffer takes a
word only in a cycle that also pops. A full age order over
the six entries did as well in the probe but cost about 1,500 cells more,
which the synthesis size check could not take (run record ``ems_return_01``).

The first design had four credits and a two-entry buffer, with plain
round-robin at the bank. With random handles it lost one to seven return slots
in 4,000 vectors, which the return channel can never make up, because it has no
spare rate. The probe bench traced almost every lost slot to the same pattern. A
run of writes to one bank holds the oldest reads of several ports, those ports
spend their credit on younger reads elsewhere, and then all nominate the freed
bank together. Round-robin serves one of them per cycle, so a port could lose
five or six times in a row against a backlog of about four cycles. The
allocation rules below and a fifth credit were the first fix (run record
``ems_allocation_01``). That fix held while each port took its notices from the
four pipes in turn. With every notice's handle drawn on its own, four reads of
one port can fall on one bank, the port's request queue fills with them, and
three words of backlog lost slots on about 6% of the probe's seeds. Six words,
with the word that the next vector waits for put in front, are the present fix
(run record ``ems_return_01``).

The bank output register holds a word for one cycle and the crossbar carries
whole 128-bit words into the return buffers, so a bank can be read in
consecutive cycles. If the crossbar does not fit the channels of the bank field,
a two-word output queue at each bank with a 64-bit crossbar is the fallback.
Port credits alone would not protect that queue, since one bank can be granted
to four ports in four consecutive cycles, so the fallback also limits each bank
to one read every two cycles or gives each bank two credits of its own. Its
queue would also make a grant's latency vary, so the read's number would
travel with the word instead of in registers beside the return buffer.
We tried the simpler form, one read every two cycles at each bank with the
words sent as two beats on a 64-bit crossbar. It cost 2.5% of the return slots
with random handles (2.04 to 2.05 cycles per vector in the probe bench), and it
still left 4,669 overflow on the first outline, so the 128-bit crossbar stays
and the outline gives it room (run record ``ems_groute_02``).

After both beats have arrived, the partition checks and corrects the word in one
stage and writes the context with its error flags into the entry. The handle is
released when the entry is written.

Allocation
----------

Allocation happens in one cycle, called g here. The nominations for g are
worked out in g-1 and registered.

1. Each port that holds a return credit nominates its oldest eligible request.
2. Each port tells the banks how short of words its return channel is. It is
   urgent with five or more free credits of its eight (one word left in its
   return buffer) and critical with six or more (none left).
3. Each bank grants one of its nominees, critical ports first, then urgent
   ones, then the rest, round-robin within the class.
4. A request is eligible when its blocked bit is clear. A critical port whose
   nominee lost its bank, and which has another eligible request, leaves the
   losing request out for one cycle, so that it offers another bank instead of
   waiting in line. Each request sits out at most once. Its sit-out can fall
   in the cycle in which round-robin would have served it, so within its class
   its wait is bounded by two rounds, not one.
5. A port that is not critical, and whose oldest request has been overtaken by
   two younger grants, nominates nothing while that request waits for a bank
   that is free in the next cycle. The words granted ahead of it hold context
   buffer entries in the partition until it returns, since vectors leave in
   order.

The blocked bit of a queue entry is
registered in cycle g-1 from a compare of its handle with the handles in wi and
w0 of the write port that owns it (``h[11:10]``), which are the writes in w0 and
w1 during g, and of its bank with the bank of the write in w0, which is the
write in w1 during g. A request that enters the queue at the end of g-1 is
first nominated in g+1, with the bit from the compare of its stored handle in
g. The compare at the push feeds only the sit-out rule in g. A second registered bit, from a bank compare with
wi, tells rule 5 whether the bank is free in the next cycle. The blocked bit
gives the rule that the bank pipeline
model checks. In cycle g no read is granted to bank b while a write to b is in
w1, nor to handle h while a write to h is in w0 or w1.

A read granted in g loads the command register at the end of g and reads the
SRAM one edge later. A write in w1 during g would want the same command register
at the same edge. A write in w0 during g reaches the SRAM one edge after the
read, so it would be missed. A write in w2 or later during g has already written
the SRAM when the read takes place. A read therefore sees all writes that had
reached w0 by its grant cycle, and none that was still in wi.

As an example, write port 1 presents handle 0x405 in cycle 10. The write is in
wi during 11, in w0 during 12, in w1 during 13, and bank 5 writes it at the end
of 14. A queued read of 0x405 is blocked in cycles 12 and 13 and can be granted
from 14 on, reading at the end of 15. A read of 0x409, which lives in the same
bank, is held only in cycle 13. A read of 0x405 granted in cycle 11 returns the
old word. The interface allows that, since the notice's first beat came several
cycles before the write was presented.

We compute both bits a cycle early because a compare in the allocation cycle
does not fit 833 ps (*Rugao-EMS design review*, finding R10). The allocator and
the bank command registers sit together in the corridor and are synthesized for
LVT first.

Notice lanes and flow control
-----------------------------

Each lane carries one 64-bit notice per ``rx_clk`` cycle as two 32-bit beats, the
low half at the rising edge and the high half at the following falling edge.
The lane receiver captures the rising beat and ``rx_valid`` in rising-edge flops
and the falling beat in falling-edge flops, pairs them, and pushes the notice
into a 16-entry asynchronous FIFO into ``core_clk`` with Gray-coded pointers.
A notice whose falling beat is missing is pushed with a framing flag. Lone
falling beats and notices that meet a full FIFO never reach the FIFO, so the
lane counts them in ``rx_clk`` and the core side turns the counts into
``evt_lone`` and ``evt_overflow`` pulses. The outcomes of each beat pattern are
given in *Rugao-EMS interface*, section Notice lanes.

The lane cannot be stalled. Flow control is the traffic manager's credit count
of at most 16 unreleased notices per port, which matches the FIFO depth, so the
FIFO cannot overflow in legal operation. Every notice whose rising beat is taken
into the FIFO is released exactly once. A framing error is released when it
leaves the FIFO, without a read and without a header vector. A good notice is
released when its checked context is written into its entry. At most one handle
leaves per cycle.

At full load the lane delivers one notice every two core cycles, which is also
the rate of the port's return channel and of its header vectors.

Context buffer and packer
-------------------------

A context buffer entry holds the corrected 120-bit context, the 64-bit notice
(handle and fields), the error flag and its state, about 190 bits. Entries fill
in any order and leave in notice order. ``CONTEXT_DEPTH`` sets the number of
entries (see Context buffer depth).

The packer fills the five 32-bit containers of a header vector from the head
entry through the port's select map in ``PORT_CFG`` and replaces bit 31 of
container 4 with the uncorrectable-error flag. The vector leaves through an
output register and a two-entry skid buffer, so ``hv_ready`` goes straight into a
register. A port that is disabled in ``PORT_CFG`` still reads and releases its
notices but sends no vectors.

Registers and the ring node
---------------------------

Configuration (``PORT_CFG``, ``INJECT``) and the status counters are ``core_clk``
registers of the top, placed in the west column beside the ring node. Each
partition reports its errors as one-cycle ``evt_*`` pulses, and the top counts
them. ``PORT_CFG`` reaches the partitions as ``cfg_map`` and ``cfg_enable``. The
register map, the ring frames and their timing are in *Rugao-EMS interface*,
sections Register ring and Registers.

The ring node runs on ``ring_clk`` and only carries accesses. Words it does not
take pass through in two ``ring_clk`` cycles. It takes a request frame for node 1
when it is idle, hands the access to ``core_clk`` through a request and
acknowledge handshake with two-flop synchronizers, and returns a read response
or a write acknowledgement in the first two consecutive idle output words after
the access has completed. A request for node 1 that arrives while an access is
in progress is passed on unchanged, and the master repeats it when it comes
back. Because configuration and counters live in ``core_clk``, a ring reset leaves
traffic and settings alone.

An ``INJECT`` mask is applied at w1 to the next write of its port and then clears
itself, so a reset leaves no mask to rewrite.

Resets
------

Each clock domain has a separate active-low reset. What each reset does alone, and
the first accepted transfer after it, are given in *Rugao-EMS interface*,
section Resets. Here is how each is built.

.. list-table::
   :header-rows: 1

   * - Reset
     - Synchronized by
     - Clears
   * - ``core_rst_n``
     - ``ems_reset_sync`` in ``core_clk`` at the top and in each partition, and
       in each partition's ``rx_clk``
     - Core logic, registers and counters, both FIFO pointers and the lane
       event counters
   * - ``rx_rst_nK``
     - Plain ``rx_clk`` flops, rising edge, with a falling-edge copy
     - Capture valid bits of lane K only
   * - ``ring_rst_n``
     - ``ems_reset_sync`` in ``ring_clk``
     - The ring node

The lane reset has no asynchronous assertion. It is sampled like data, so its
paths into the push and pointer logic are timed. The falling-edge copy is taken
from the rising-edge synchronizer, so falling-beat capture stops half a cycle
after rising-beat capture and a reset never splits a notice. A notice whose
beats are already captured completes into the FIFO. Note that the lane reset
needs a running ``rx_clk`` to take effect.

The reset synchronizers release on the second edge after their input rises. The
interface promises the fourth edge, which leaves margin for fanning the released
reset out. No port takes a transfer while the logic behind it is in reset, and
since the write ports have no ready, the ingress pipes wait for the fourth edge.

Only the ``ems_reset_sync`` flops are asynchronous, and they are left out of
scan. In shift, ``scan_mode`` holds all synchronized resets inactive, the lane
resets included.

Clocks and modes
----------------

.. list-table::
   :header-rows: 1

   * - Clock
     - Period
     - Source
     - Uncertainty, setup and hold
   * - ``core_clk``
     - 833.3 ps
     - Chip PLL
     - 25 ps, 8 ps
   * - ``rx_clk0`` to ``rx_clk7``
     - 1666.7 ps, both edges used
     - Forwarded with each lane, same PLL, unknown phase
     - 25 ps, 8 ps
   * - ``ring_clk``
     - 4 ns
     - Register ring
     - 120 ps, 8 ps
   * - ``scan_clk``
     - 10 ns
     - Tester
     - 300 ps, 8 ps

The clocks are asynchronous to each other. The crossings are few and all go
through synchronizers.

.. list-table::
   :header-rows: 1

   * - From
     - To
     - What crosses
   * - ``rx_clk``
     - ``core_clk``
     - FIFO write pointer (Gray) and FIFO words, lane event counts
   * - ``core_clk``
     - ``rx_clk``
     - FIFO read pointer (Gray), the core reset
   * - ``ring_clk``
     - ``core_clk``
     - Access request, with address and data held stable until acknowledged
   * - ``core_clk``
     - ``ring_clk``
     - Acknowledge, with read data held stable

There are two modes. In ``func``, ``scan_mode`` and ``scan_en`` are 0. In
``shift`` both are 1 and all flops are clocked by ``scan_clk`` through a clock mux
at the root of its domain. The top's ``core_clk`` mux sits at the root of the core
tree, so each partition's ``core_clk`` pin carries ``scan_clk`` in shift. Inside the
partition the ``rx_clk`` mux then selects the ``core_clk`` pin. The partition has
no ``scan_clk`` port, and its shift constraints create ``scan_clk`` on its
``core_clk`` port.

Scan and test
-------------

The design is full scan with SDFH (rising edge) and SDFL (falling edge) flops. A
chain holds flops of one clock domain only, and the falling-edge lane flops come first in
their chain so that each shift moves one bit per cycle.

.. list-table::
   :header-rows: 1

   * - Chains
     - Owner
     - Domain
   * - 4k
     - ``u_portk``
     - ``rx_clk``
   * - 4k+1 to 4k+3
     - ``u_portk``
     - ``core_clk``
   * - 32 to 38
     - ``ems``
     - ``core_clk``
   * - 39
     - ``ems``
     - ``ring_clk``

The RTL declares the scan ports and ties the outputs low, and the chains are
stitched after placement. The chains of one domain at one level are balanced
within 10% of each other. A domain's flop count sets the length of its chains,
so the partition's rx chain (about 1,100 flops, estimate) runs somewhat longer
than its three core chains (about 1,000 each), and the top's ring chain (about
200) is much shorter than its core chains (about 1,400).

Clock gates are ICGx1 cells behind ``ems_clock_gate``, used in all domains (FIFO
entries in ``rx_clk``, context buffer entries, configuration registers and
SRAM-side registers in ``core_clk``, the ring node's frame registers in
``ring_clk``). Their test enable is ``scan_en``.

Cells
-----

Synthesis uses LVT cells first at both levels, with SLVT only where timing needs
it, for at most 35% of the cells at each level.

Floorplan
---------

The outline is an L of about 385 x 384 um with a notch of about 154 x 192 um at
its north-east corner, where the egress pipeline sits. The notch is blocked for
placement, routing and power. The sizes are derived under Die outline.

.. list-table::
   :header-rows: 1

   * - Area
     - Size (um)
     - Contents
   * - Port buffer band
     - 8 x (36.1 x 4.1), under the partitions
     - One buffer for each lane and release port, 48 a partition
   * - Partition row
     - 8 x (36.1 x 121.0), channels of about 12 um, 5.2 um from the south edge
     - ``u_port0`` (west) to ``u_port7`` (east)
   * - Corridor
     - full width x 50, above the partitions
     - Request and return buses, request queues, allocator, bank command
       registers, return buffers and registers, core clock trunk
   * - Bank field
     - 196 x 204, north-west arm, from the corridor up
     - 16 banks in 2 rows of 8, output registers in the channels
   * - West column
     - 30 wide, between the west edge and the bank field
     - Write port registers and encoders, ring node, configuration and counters

Inside a partition the data flows from south to north. The lane pins, capture
flops and FIFO sit at the south edge, the context buffer in the middle, and the
request, response, configuration and header vector pins at the north edge, with
the ``core_clk`` pin at the centre of that edge.

Sign-off asks for a buffer at every port, and the lane and release ports get
theirs in a band under their partition, placed by script. Each buffer stands
with its partition-side pin under the partition pin that it serves, and the die
pin lies 0.18 um (five M3 tracks) further west, under the buffer's other pin.
A port then has two straight M3 wires, one on each side of its buffer, and no
two ports share a track, although the partition's pins are only 72 nm apart.
The die pins therefore keep the partition's pin order. The sizes are derived
under Port buffer band.

The banks go in pairs that face each other across a channel of about 11 um, the
left one in MY and the right one in R0, and the pairs stand back to back. Write
port p's four banks form a 2 x 2 block of one pair in each row, with group 0
nearest the west edge, so all four face one channel, which holds the write port's
data register and the four banks' output registers.

The first floorplan put each pair back to back instead (left R0, right MY), so
that the two banks of a write port faced different channels and its 128-bit
write data had to reach both. A global route of the placed top with that
floorplan left 15,109 overflow after eight congestion iterations, and 9,277 with
facing pairs, almost all of the difference on M6 over the banks (run record
``ems_groute_01``).

The top routes on M1 to M7 and the partitions on M1 to M6. The top crosses a
partition only vertically on M7, so the top's east-west buses run in the corridor
or over the bank field. The header vectors of ports 0 to 3 climb through the
corridor into the bank field and cross it on M6 over the banks to the notch's
west edge. Those of ports 4 to 7 go straight up to the notch's south edge. Pin
sides and orders are in *Rugao-EMS integration notes*.

Clock trees
-----------

``core_clk`` enters on the west edge at the corridor's height, passes its scan
mux and drives a trunk along the corridor on M6. The trunk's taps are balanced
and feed the eight partition clock pins, the bank field's channels and the top's
registers. The SRAM clock pins hang on the tree of the registers beside
them. The specification limits insertion to 595 ps and skew to 100 ps across
both levels, measured flat.

Port budgets count from the mean clock arrival at the registers. Every
``core_clk`` register on a port path, at either level, must sit within 35 ps of
the flat mean at SS and FF. This keeps a margin under the 41.7 ps (5% of the
period) to which each level is held separately, and it keeps the two levels'
budgets in step. The top's registers are balanced to the partition pins' arrival
plus the routed partition's mean insertion from its pin, measured on its
netlist and extracted parasitics (150.3 ps at SS, 88.2 ps at FF), not to an
early abstract. The partition's own report reads about 25 ps more, because it
counts the driving cell of its constraints.

Each lane's ``rx_clk`` pin sits among its data pins. The rising and falling
capture flops are placed as a cluster right behind the pins on one leaf, so the
spread of clock-to-data arrival stays within the specification's 60 ps and the
insertion within 350 ps. At the pins each beat is valid 280 ps either side of
its edge. After about 25 ps of setup and the 25 ps setup uncertainty, about 230
ps remain on the setup side and about 270 ps on the hold side for the offset
between the capture clock and its data, and for that spread. We keep the flat 5%
derate that the targets fix. *Flat and depth-based derating on short and long
paths* shows that on short paths like these a flat derate costs little in
absolute picoseconds. With a capture leaf near 80 ps of insertion it costs under
10 ps here. At the top the lane bits and the lane clock each pass a buffer of
the same size in the port buffer band, so the offset between them moves by only
about 3 ps.

The ``ring_clk`` and ``scan_clk`` trees are small and have no matching
requirement in function. In shift mode, however, ``scan_clk`` drives the ring
and core trees together, and the register ring's words reach the core registers
on ordinary paths. With a ring tree of about 80 ps against about 460 ps for the
core tree, those paths missed hold by up to 264 ps (run ``ems_signoff_01``). The
tree stage therefore puts a chain of delay buffers at the ring root, sized to
bring the ring registers to the core registers' mean at SS and FF. The ring's
own ports are timed from the tree's mean arrival, and ``ring_clk`` is
asynchronous to ``core_clk`` in function, so the extra latency costs nothing
there.

Power
-----

The partitions use M1 and M2 follow-pins, M5 and M6 straps, and block pins on
M6. The top has the same grid outside the partitions, M7 straps that land on the
partitions' M6 pins, and M8 and M9 for power only. A macro grid from M5 lands on
the banks' M4 supply pins. The top is fed at bump sites, taken as one VDD and one
VSS site per 50 x 50 um on M9 under a 16 um pad, which the integration notes
state as an assumption. Each SRAM is taken at 3.0 mW.

Sizes and margins
-----------------

Read latency
~~~~~~~~~~~~

Counting the stages of the read pipeline table, a read without bank contention
takes 8 cycles from the partition request register to the second beat in the
partition response register, and 7 to the second beat in the return register.
The specification's bound is 8 cycles, so it holds at either register.
The bound holds for a read that meets no bank contention and no word of its
own port ahead of it in the return buffer or the return register. The return
channel carries one word every two cycles, so a read behind k words of its own
port reaches its second beat 2k cycles later whatever the buffer's size. With
six words of backlog that is edge 19, and a read put behind an older word that
arrives after it waits two cycles more. Throughput needs that backlog, and the
bound does not cover such reads (*Rugao-EMS design review*, D2). The probe bench
measures the isolated case, and measured 8 cycles to the partition response
register.

The first count was 7 cycles, with one spare cycle kept for a repeater stage on
the longest route. The nominee register now takes that cycle, on every port, so
latency stays equal across ports and no cycle is left for a repeater. The
crossbar and the request and response routes must close in one cycle each.

The longest stage is the crossbar ending at edge 6, with up to about 400 um of route.
At SS a buffered route on M5 to M7 costs about 40 to 50 ps per 100 um (our
estimate from the kit's wire RC and LVT buffer tables). With the select logic and
the register overheads the stage comes to about 400 ps of the 833 ps period.

Context buffer depth
~~~~~~~~~~~~~~~~~~~~

``CONTEXT_DEPTH`` has a lower bound from throughput (*Rugao-EMS design review*,
finding R7). An entry lives from the FIFO pop to the cycle after its header
vector leaves. That is one cycle to the request register, eight to the second
response beat, one for the check, one to write the entry, one into the header
vector register, and the cycle after the vector leaves, about 13 cycles without
contention. At one notice every two cycles, six or seven entries are busy.

On top of that, the port needs an entry for each word of backlog that its return
buffer may hold (six), and the longest wait from request to grant holds its
entry and all later ones, since vectors leave in notice order. A wait of T
cycles holds T/2 further entries.

.. list-table::
   :header-rows: 1

   * - Term
     - Value
   * - Entry lifetime without contention, L
     - 13 cycles
   * - Entries busy at full rate, L/2
     - 6.5
   * - Backlog in the return buffer, B
     - 6 words (3 when the bound was first set)
   * - Longest request-to-grant wait, T
     - 8 cycles (estimate before the probe runs)
   * - Entries held by that wait, T/2
     - 4
   * - Bound, L/2 + B + T/2
     - 17 (14 with the first buffer)

The probe bench measures the wait histogram at full load. With random handles
the longest wait was 17 to 22 cycles, though waits of 16 cycles or more were
rare (51 to 306 per million requests), and the entry lifetime came out nearer
13 cycles, a cycle above the estimate of that time. Those runs came before the
nominee register added a cycle to every read. With the final allocation rules, a
depth of 12 still lost return slots for want of entries (10 lost cycles in 24
probe seeds), and 13 lost none in 24 seeds. The bound therefore rests on the
probe runs, not on the formula, which with the measured tail of the waits (T of
17 to 22 cycles) would ask for 18 to 21 entries that the runs never used. The
specification accepts 8 to 14 and the cell count chooses between the bound and
14. Both give far fewer cells than the estimate of 20,000, so we take 14, the
nearest, which also left one entry of margin over the probe's bound.

The nominee register added a cycle to every read, and that margin is spent. At
depth 14 with the nominee register and three words of return buffer, the
probe's random run lost one slot to round-robin in seed 26 (run
``ems_probe_01``), and with each notice's handle drawn on its own 12 of 200
seeds lost slots. The formula counts the buffer's backlog and the longest wait
as if they were apart, though the words in the buffer are what covers that
wait, so with six words it asks for 17 entries, beyond the specification's
range, and the runs decide instead. At depth 14 with six words no seed loses a
slot in the probe's sweeps (2,000 seeds with independent handles, 400 with
handles shared between ports and 100 at the rated lane clock), and all 14
entries are in use in about a quarter of the port-cycles (run
``ems_return_01``).

Partition area
~~~~~~~~~~~~~~

We size the partition from its cell area, not from the depth.

.. list-table::
   :header-rows: 1

   * - Item
     - Count
     - Area (um\ :sup:`2`)
   * - Context buffer flops, 12 x 190
     - 2,280
     -
   * - Lane FIFO flops, 16 x 64
     - 1,024
     -
   * - Header vector register and skid buffer, 3 x 161
     - 483
     -
   * - Response beats, 2 x 64
     - 128
     -
   * - Flops as SDFHx1 at 0.3645 um\ :sup:`2`
     - 3,915
     - 1,427
   * - Other cells at 0.08 to 0.09 um\ :sup:`2`
     - about 16,000
     - 1,280 to 1,440
   * - Cell area
     -
     - about 2,800
   * - At 58% utilization
     -
     - about 4,830

We take 38 x 130 um (4,940 um\ :sup:`2`), which starts at about 57%. The width
comes from the die width (below) and the height from the area.

Die outline
~~~~~~~~~~~

The west arm sets the width. It holds the west column (30 um), the bank field
and about 5 um of margin to the notch. The bank field is 8 banks of 16.72 um and
5 channels of 12 um, about 194 um, which is 196 um with halos, and two rows of
84 um with 24 um between them and 6 um below and above, 204 um. The arm is then 231 um wide,
and since the notch takes 40% of the width, W = 231 / 0.6 = 385 um.

The partition row must fit that width. Eight partitions of 36.1 um leave 96 um,
so the seven channels open up to the specification's 12 um, with about 5.5 um at
each end. The partition origins step by whole steps of the 0.576 um grid, which
makes all seven channels 11.682 um wide (run record ``ems_place_12``). Rounding
each origin to the grid instead gave four channels of 12.258 um, over the limit
(review finding C2).

The height adds the partition row's 5 um offset, which holds the port buffer
band (below), the partitions (121 um), the corridor (50 um), the bank field
(204 um) and 4 um at the top, so H = 384 um. The notch then measures 154 x 192
um, 40% of the width and half the height, as the specification asks. The block
covers 385 x 384 - 154 x 192 = 118,272 um\ :sup:`2`.

The corridor and the gap between the bank rows are set by routing, not by cell
area. With a corridor of 30 um and a gap of 12 um, global routing of the placed
top left 12,630 overflow, nearly all of it on the horizontal layers where the
crossbar's 16 words of 132 bits converge on the return ports. Raising them to
50 and 24 um gives the crossbar about 1,900 more horizontal tracks and brought
the overflow down to a few hundred after eight congestion iterations (run record
``ems_groute_02``), while a 64-bit crossbar on the old outline still left
4,669.

The top's cells fit with room to spare. About 10,000 flops (3,650 um\
:sup:`2`) and 15,000 other cells (about 1,280 um\ :sup:`2`) go into the corridor,
the west column, the bank channels and the strip east of the bank field. The
densest part is the corridor under the bank field, where the request queues,
allocator, return buffers and return registers of all eight ports fill about half
of it (estimate).
Half of the rows was still too much for the wires there: global routing filled
M2 to M4 over the crossbar's return logic, and detailed routing left most of
its violations in that spot (run record ``ems_route_05``). Global placement
therefore caps the cells at 30% of the rows over x 95 to 185 um, between the
partitions and the bank field, which spreads the return logic along the
corridor (run records ``ems_place_13`` and ``ems_route_06``).
Held out of the corridor, the mux trees moved up into the gap between the bank
rows, which is the centre of their sixteen banks, and the router's first two
passes then left about half of their 13,790 violations there, mostly end-of-line
and spacing faults on M2 among abutted mux cells. The same cap now covers the gap
over the same span, and every cell keeps one free site on each side in all
placement stages, so that the pins of neighbouring cells can be reached. At
global route of the placed top the cap on the gap took the busiest M2 squares
there from about 100% of their tracks to 80% (experiment at placement, before
run ``ems_route_07``).

Port buffer band
~~~~~~~~~~~~~~~~

Each partition has 48 lane and release pins on its south edge, 34 of them (the
lane's data, valid and clock) in one run at a pitch of 72 nm. A BUFx3 is 0.324
um wide, 0.432 um with its free site on each side, which is six pin pitches, so
the buffers of that run need six rows. The release buffers are BUFx6f, 0.648
um with their free sites, and the release bits next to ``rx_valid`` climb to
the ninth row. The 5 um gap leaves 13 rows between the core's edge and the
partitions' keep-out of 1.08 um, and the 4 um gap of the first floorplan had
eight.

The lane bits, ``rx_rst_n`` and ``rx_clk`` get BUFx3. Bit and clock take the
same size, so their delays follow each other over the corners, and of the sizes
tried BUFx3 left the least difference between bits. Against the straight wires
of the first floorplan the band adds 19 to 22 ps to a lane bit and 16 to 18 ps
to the clock at SS, 10 to 11 ps and 9 to 10 ps at FF. The bits then arrive
about 3 ps later against their clock, and the lane's clock-to-data spread grows
from 58.2 to at most 58.7 ps at SS (run record ``ems_band_01``). It grows
because the clock's buffer is slower on its falling edge than on its rising one
and the lane's widest pair has one flop on each edge. A release output drives
the specification's 5 fF, and BUFx6f keeps it within the 20 ps that the
partition's release budget (480 ps against the specification's 460) leaves to
the top: it adds 13 to 18 ps at SS, BUFx3 up to 21.9 ps.

The partition's pins stay at their pitch, since the band routes with them as
they are. With the lane pins 0.288 um apart, across the width of the capture
cluster, the partition routed clean but its own lane spread rose from 58.1 to
74.8 ps at SS on extracted parasitics, over the budget (run record
``ems_band_01``).

Core clock insertion
~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Segment
     - Estimate at SS
   * - Pin, scan mux and root driver
     - 40 ps
   * - Trunk along the corridor on M6 to the farthest tap, about 360 um
     - 160 ps
   * - Tap to the partition clock pin
     - 20 ps
   * - Partition tree, four buffer levels and a clock gate to about 3,000 sinks
     - 200 ps
   * - Sum, with the 5% late derate
     - about 440 ps
   * - Specification's limit
     - 595 ps

That leaves about 155 ps for detours and the balancing of the top's registers,
whose paths are shorter and are padded to the partitions' arrival. The
figures are estimates until clock tree synthesis of both levels and the flat
timing run.

IR drop split
~~~~~~~~~~~~~

The specification allows 2.5% static drop per rail, which at 0.63 V (SS) is 15.8
mV. We give 1.5% (9.5 mV) to the top and 1.0% (6.3 mV) to the partition. The two
drops add because they are in series. A partition takes its current only at its
M6 block pins, from the top's M7 straps. The top's analysis counts the drop from
the bumps to those pins, and the partition's analysis counts the drop from its
pins, taken as ideal, to its cells. A cell in a partition sees both. The top gets
the larger share because it carries the current of all partitions and of the
sixteen SRAMs (48 mW together) from the bump sites, while a partition's current
only travels a short way from its pins down to its rails. A project script
checks that the two measured drops add to 2.5% at most.

SEC-DED code
~~~~~~~~~~~~

A single-error-correcting, double-error-detecting code with r check bits can
protect up to 2\ :sup:`r-1` - r data bits when all columns of its check matrix
has odd weight. With r = 8 there are 128 odd-weight columns, just enough for
120 data bits and 8 check bits, so the word fills the 128-bit macro with nothing
left over.

We use a (128,120) Hsiao code. Check bit j has the column with only bit j set.
Data bit i has the i-th smallest 8-bit value of odd weight 3 or more (7, 11, 13,
14, 19 and so on), which gives 56 columns of weight 3, 56 of weight 5 and 8 of
weight 7. Each check bit is then the XOR of 63 data bits, six levels of XOR2,
which fits w1 easily. The code is defined once, in ``ems_secded_encode``, and the
checker ``ems_secded_check`` builds on it.

The checker recomputes the check bits and compares them with the stored ones. A
zero syndrome means a clean word. An odd-weight syndrome names one bit,
which is inverted if it is a data bit, and the word counts as corrected. An even
nonzero syndrome is a double error, and the data is delivered as read with the
error flag set. For example, inverting data bit 0 gives the syndrome 0x07, which
points back at bit 0. Inverting data bits 0 and 1 gives 0x07 XOR 0x0B = 0x0C,
which has even weight and is reported as uncorrectable.

Verification
------------

One self-checking top-level testbench, written from this plan and the interface
by someone other than the RTL's author, serves both levels. Each run is chosen
with ``+test=NAME``. The throughput figure ``cycles_per_vector`` is taken on each
port over a window of 4,000 header vectors (``+window=N`` changes it). The
``workload``, ``random_handles`` and ``independent_handles`` runs clock the lanes at 1651 ps, 0.94%
faster than two core cycles, so that the traffic manager's credit and not the
lane paces the port. A port's window opens once the credit paces its lane, with
the first vector that leaves 64 core cycles or more after its traffic manager
first waits for credit. In the bench, a port whose traffic manager never waits
opens its window at core cycle 1,200.

Vectors leave in notice order, so their times carry the spread of the read
latency, and from a cold start a port's vectors fall a few cycles further
behind over the first few hundred while it builds its read backlog. To keep
that out of the figure, each end of the window is taken at the vector that left
least late against a two-cycle grid (its core cycle less twice its index) among
the first or the last 50 vectors of the window. The figure is the core cycles
between the two ends divided by the difference of their indices, so a return
slot lost inside the window adds two cycles. The worst port counts, and the
goal is 2.0 at most.

.. list-table::
   :header-rows: 1

   * - Run
     - What it does
   * - ``workload``
     - All eight lanes at one notice per ``rx_clk`` cycle, all four write ports
       at one write per cycle with handles in order, ``hv_ready`` high. Prints
       ``FIGURE cycles_per_vector`` and the request-to-grant wait histogram, and
       gives the activity for power.
   * - ``random_handles``
     - Random handles on the write ports and the lanes, each port taking its
       notices from the four pipes in turn
   * - ``independent_handles``
     - Random handles, each notice's drawn with equal chance from the unread
       handles of all four pipes, so that several reads of one port can fall
       on one bank
   * - ``backpressure``
     - Random traffic with ``hv_ready`` dropped at random. Then each bank in
       turn is read by six ports at full rate, three times what it can serve,
       while a seventh port reads it now and then between lone reads of an
       idle bank. The rare port has its credits free and is critical, so
       round-robin lets each hot port in at most once ahead of it, and a lone
       read of the hot bank must be released at most six cycles later than
       the lone reads of the idle bank. When a hot read that is followed at
       once by a read of the idle bank loses, it sits out a cycle and the
       idle-bank read takes the grant (Allocation, rule 4). That read must be
       released at most two cycles later than a lone one, and the hot read at
       most 14 cycles later, since its sit-out can cost it a second round. In
       half of these pairs two idle-bank reads go at once ahead of the hot
       read, so that it enters the queue while its port is being granted. A
       hot port that goes 64 cycles without a release also fails the run.
   * - ``race``
     - Reads racing writes to one handle, and a handle written again after its
       release with a word that differs in every bit. Then, on each port, an
       oldest read held for its bank (Allocation, rule 5) must be released
       before a younger read that became eligible in the held cycle. Because
       the bench cannot see the port's credits, a trial fails as unchecked
       unless at least two quiet reads are released before the oldest one and
       one after the younger one.
   * - ``ecc``
     - Single and double errors through ``INJECT``, in data and check bits
   * - ``errors``
     - Framing errors, lone falling beats, foreign handles and a FIFO overflow
   * - ``ring``
     - Register reads and writes, a request that meets a busy node, broken
       frames, and a port disabled while its header vectors wait with
       ``hv_ready`` low, whose later notices must still be released
   * - ``core_reset``
     - Core reset alone in mid-traffic, with a write and a notice at the fourth
       edge after it. Before it, two overflows in a row on one port must be
       counted twice
   * - ``lane_reset``
     - Lane reset alone in mid-traffic with a notice at the fourth edge
   * - ``lane_reset_full``
     - Lane reset with the lane's FIFO full, followed by 16 releases and a
       17th notice
   * - ``ring_reset``
     - Ring reset alone with traffic running, a ring access at the fourth edge,
       then header vectors and a register read checked

The handle protocol and the bank pipeline with its allocation rules, return
credits and hazard bits are model-checked in Murphi before the allocator RTL is
written. What the models cover and leave out is in *Rugao-EMS model checking*.

Estimates and measured figures
------------------------------

The figures below were estimates when this plan was written. Each measured
value names the run under ``runs/`` that made it.

.. list-table::
   :header-rows: 1

   * - Figure
     - Estimate
     - Measured
     - Run
   * - ``ems`` cells
     - 25,000
     - 55,688 at synthesis, 67,292 placed (47,244 at synthesis with the
       three-word return buffer)
     - ``ems_rb_01`` (``ems_allocation_01``)
   * - ``ems_port`` cells
     - 20,000
     - 11,205 placed, at a depth of 14
     - ``ems_port_place_05``
   * - ``ems_port`` cell area
     - 2,800 um\ :sup:`2`
     - 2,509 um\ :sup:`2`
     - ``ems_port_place_05``
   * - ``ems_port`` outline
     - 38 x 130 um
     - 36.2 x 121.0 um (59.6% placed)
     - ``ems_port_place_05``
   * - Outline W x H
     - 385 x 384 um
     - 384.6 x 383.1 um, before the port buffer band
     - ``ems_place_11``
   * - Longest request-to-grant wait
     - 8 cycles
     - 17 to 22 cycles with random handles
     - ``ems_allocation_01`` (probe)
   * - ``cycles_per_vector``
     - 2.0 at most
     - 2.0000 in-order, random and independent handles (bench), 2.0000 on
       every seed of the probe's list and sweeps
     - bench ``workload``, ``random_handles``, ``independent_handles``;
       probe, ``ems_return_01``
   * - ``CONTEXT_DEPTH``
     - 12
     - 14 (bound 13 from the probe before the nominee register, 14 after)
     - ``ems_allocation_01``
   * - ``core_clk`` insertion, partition
     - part of 440 ps flat
     - 180 ps mean at SS
     - ``ems_port_cts_01`` (run cts_02)
   * - ``core_clk`` insertion, flat
     - 440 ps
     - 479.0 ps at SS after the tree, 501.0 ps on global-route parasitics
     - ``ems_cts_02`` (tree 06), ``ems_route_02``

RTL freeze and outline
----------------------

The RTL of both levels is frozen as it stands at commit 724f9b4, its last
change. From here on an RTL change needs a reason from a report, a review
finding or a failing test, named in its commit. Two changes have been made
since, each for a failing test: the packer takes the port's map at the stage
where the enable applies (commit 5f4dab8), and the return buffer holds six
words and gives up the oldest first (commit 1b51bb8). Review finding B8 (the
sit-out reads blocked bits a cycle old) stays open.

The outline that the layout uses, for the locked limits:

.. list-table::
   :header-rows: 1

   * - Level
     - Outline
     - Utilization it gives
   * - ``ems``
     - Bounding box 384.642 x 384.210 um from the origin (147,783 um\
       :sup:`2`), an L with the notch in the north-east corner, 153.8 x 192.0
       um from (230.796, 192.24) to (384.642, 384.21); 118,249.5 um\
       :sup:`2`
     - Banks, partitions and standard cells covered 57.4% of the L before the
       port buffer band raised it by 1.08 um (57,430.1 um\ :sup:`2` of macros
       and 10,263.2 um\ :sup:`2` of cells after the tree, run
       ``ems_cts_02``); the standard cells fill 19.0% of the rows between the
       macros
   * - ``ems_port``
     - 36.126 x 120.96 um (4,369.8 um\ :sup:`2`), core 4,201.3 um\ :sup:`2`
     - 59.6% of the core placed, 65.8% routed (runs ``ems_port_place_05``,
       ``ems_port_signoff_01``)

