Rugao-EMS interface
===================

Rugao-EMS keeps the bridged context of every packet in an egress slice. Four
ingress pipelines write a 120-bit context for each 12-bit packet handle. Eight
ports each receive dequeue notices on a DDR lane, read the context of each
notice, release the handle to the traffic manager once it has been read, and
send a 160-bit header vector to the egress pipeline. This document gives what
is seen at the ports and registers of the top ``ems`` and of the partition
``ems_port``, and is the reference for the testbench and the reference model.

All core-side interfaces are sampled on the rising edge of ``core_clk``. A
transfer on a valid/ready pair takes place at each rising edge at which both are
high. Indices in port names follow the port or lane number.

Top ports
---------

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Clock
     - Meaning
   * - ``core_clk``
     - in
     - 1
     -
     - Core clock, 1.2 GHz
   * - ``core_rst_n``
     - in
     - 1
     - async
     - Core reset, active low
   * - ``wr_valid0..3``
     - in
     - 1
     - core_clk
     - Context write on write port p
   * - ``wr_handle0..3``
     - in
     - 12
     - core_clk
     - Handle of the write
   * - ``wr_context0..3``
     - in
     - 120
     - core_clk
     - Context of the write
   * - ``rx_clk0..7``
     - in
     - 1
     -
     - Forwarded lane clock, 600 MHz
   * - ``rx_rst_n0..7``
     - in
     - 1
     - async
     - Lane reset, active low
   * - ``rx_data0..7``
     - in
     - 32
     - rx_clk, both edges
     - Notice beats
   * - ``rx_valid0..7``
     - in
     - 1
     - rx_clk, both edges
     - Beat valid
   * - ``rel_valid0..7``
     - out
     - 1
     - core_clk
     - Handle release to the traffic manager
   * - ``rel_handle0..7``
     - out
     - 12
     - core_clk
     - Released handle
   * - ``hv_valid0..7``
     - out
     - 1
     - core_clk
     - Header vector valid
   * - ``hv_data0..7``
     - out
     - 160
     - core_clk
     - Header vector, five 32-bit containers
   * - ``hv_ready0..7``
     - in
     - 1
     - core_clk
     - Egress pipeline ready
   * - ``ring_clk``
     - in
     - 1
     -
     - Register ring clock, 250 MHz
   * - ``ring_rst_n``
     - in
     - 1
     - async
     - Ring node reset, active low
   * - ``ring_in_valid``, ``ring_in_data``
     - in
     - 1, 32
     - ring_clk
     - Ring words from the previous node
   * - ``ring_out_valid``, ``ring_out_data``
     - out
     - 1, 32
     - ring_clk
     - Ring words to the next node
   * - ``scan_clk``
     - in
     - 1
     -
     - Scan shift clock, 100 MHz
   * - ``scan_mode``
     - in
     - 1
     - static
     - 1 in the shift mode
   * - ``scan_en``
     - in
     - 1
     - static
     - Scan enable, also the clock gates' test enable
   * - ``scan_in``, ``scan_out``
     - in, out
     - 40
     - scan_clk
     - Scan chains; chains 4k to 4k+3 belong to port k, 32 to 39 to the top

In the functional mode ``scan_mode`` and ``scan_en`` are 0.

Handles and banks
-----------------

A handle ``h`` is 12 bits. ``h[11:10]`` is the ingress pipe that owns it, and
only write port ``h[11:10]`` may write it. The handle is stored in bank
``{h[11:10], h[1:0]}`` at address ``h[9:2]``, so consecutive handles rotate over
the pipe's four banks. A handle that was never written reads as undefined data,
and the traffic manager never sends a notice for one.

Context writes
--------------

A write is presented for one cycle with ``wr_validP`` high. There is no ready:
every write that is presented while the port accepts transfers is taken, one
per cycle on each port. The write stores ``wr_contextP`` and 8 check bits for
``wr_handleP``, replacing the earlier word.

A write whose ``wr_handleP[11:10]`` is not ``P`` (a foreign handle) is dropped,
stores nothing and increments ``CNT_FOREIGN`` of port P.

Throughput holds when each pipe spreads its writes over its four banks, as
in-order or random handles do. A pipe that writes one bank in every cycle holds
reads of that bank for as long as it does so, because writes have priority.

Notice lanes
------------

A notice is 64 bits carried in one ``rx_clk`` cycle. The beat at a rising edge
carries ``notice[31:0]`` and the beat at the following falling edge
``notice[63:32]``. ``rx_valid`` is asserted with both beats. ``notice[11:0]`` is
the handle and ``notice[63:12]`` are the notice fields. At the pins each beat is
valid from 280 ps before to 280 ps after its edge.

.. list-table::
   :header-rows: 1

   * - Rising beat valid
     - Falling beat valid
     - Outcome
   * - 1
     - 1
     - Notice. Its context is read, its handle is released, and its header
       vector is sent.
   * - 1
     - 0
     - Framing error. The handle is released without a read, no header vector
       is sent, and ``CNT_FRAMING`` is incremented.
   * - 0
     - 1
     - Lone falling beat. It is ignored and ``CNT_LONE`` is incremented.
   * - 0
     - 0
     - Idle.

The lane cannot be stalled. It may deliver one notice in every ``rx_clk``
cycle. The traffic manager holds at most 16 notices per port that it has sent
and that have not been released, and the lane's FIFO into ``core_clk`` is 16
deep, so it cannot overflow in legal operation. A notice that arrives with the
FIFO full breaks that rule. It is dropped, is never released, increments
``CNT_OVERFLOW`` and sets the port's bit in ``STICKY_OVERFLOW``. A framing
error that meets a full FIFO is dropped in the same way and counted in
``CNT_OVERFLOW``, not in ``CNT_FRAMING``. Only a core reset clears the sticky
bit and brings the traffic manager's count back in step.

Handle release
--------------

``rel_validK`` is high for one cycle with the released handle on
``rel_handleK``. Every notice whose rising beat is taken is released exactly
once. A notice is released once its context has been read and checked, at an
earlier ``core_clk`` edge than the transfer of its header vector. Releases of
different notices may come in any order, because reads are granted out of order
across banks. A framing error is released when it leaves the lane FIFO. At most
one handle is released per cycle on each port.

Header vectors
--------------

Header vectors of port K leave on ``hv_validK``/``hv_dataK`` with
``hv_readyK`` in the order in which the port received its notices, skipping
framing errors and dropped notices. ``hv_validK`` stays high until the transfer
(or a core reset), and ``hv_dataK`` holds its value while ``hv_validK`` is high
and ``hv_readyK`` is low. Each port sustains one header vector every two core
cycles with ``hv_ready`` high, all ports and all write ports loaded.

Container ``c`` (0 to 4) is ``hv_data[32c+31:32c]``. Each container takes one
32-bit source word, chosen by the port's packer map in ``PORT_CFG``. Bit 31 of
container 4 is replaced by the uncorrectable-error flag.

.. list-table::
   :header-rows: 1

   * - Select
     - Source word
   * - 0
     - ``context[31:0]``
   * - 1
     - ``context[63:32]``
   * - 2
     - ``context[95:64]``
   * - 3
     - ``{8'h00, context[119:96]}``
   * - 4
     - ``notice[43:12]``
   * - 5
     - ``{12'h000, notice[63:44]}``
   * - 6
     - ``{20'h00000, notice[11:0]}``
   * - 7
     - zero

The context is the stored word after SEC-DED correction. With one bit in error
(data or check bit) the context is corrected and ``CNT_CORRECTED`` is
incremented. With two bits in error the context is delivered as read, without
correction, the error flag is set and ``CNT_UNCORRECTABLE`` is incremented. A
port that is disabled in ``PORT_CFG`` still reads and releases every notice but
sends no header vectors. A change of ``PORT_CFG`` applies to every header
vector packed after the register write has taken effect. Up to four vectors
that were already packed (with ``hv_ready`` low, they wait in the port) leave
with the earlier setting. With ``hv_ready`` high, every vector that leaves from
16 core cycles after the acknowledgement carries the new setting.

Reads against writes
--------------------

A read returns the context of the last write to its handle that was presented
at the write port no later than the ``rx_clk`` rising edge that carried the
notice's first beat. The traffic manager sends a notice only after the
handle's write, so this is the case that matters. For a write presented after
that edge and before the handle is released, either the old or the new context
may be returned, whole. A write presented after the release belongs to the next
use of the handle.

Two ports that read the same bank in one cycle are served in an order that the
block chooses, so the order between them is free.
A write and a read that meet at a bank are ordered with the write first. Two
write ports never meet at a bank.

Register ring
-------------

The ring carries frames of two consecutive words with ``ring_in_valid`` high on
both. A word with valid low is idle. The first valid word after an idle word, or
after the second word of a frame, is a frame's header, and the next word is its
data. A header followed by an idle word is a broken frame and is passed on
unchanged.

.. list-table::
   :header-rows: 1

   * - Header bits
     - Field
   * - ``[31:30]``
     - Operation: 0 read request, 1 write request, 2 read response, 3 write
       acknowledgement
   * - ``[29:24]``
     - Node number. This block is node 1.
   * - ``[23:16]``
     - Zero
   * - ``[15:0]``
     - Register address

Every word that the node does not take reaches ``ring_out`` unchanged exactly
two ``ring_clk`` cycles after it arrived. A word sampled from ``ring_in`` at one
``ring_clk`` edge is driven on ``ring_out`` at the next.

The node takes a read or write request frame with node number 1 when it has no
access in progress, and leaves two idle words in its place. It carries out one
access at a time in ``core_clk``, and each access completes within 10
``ring_clk`` cycles of its take. It then sends a response frame with the same
node number and address, operation 2 with the read data, or operation 3 with
the request's data word, in the first two consecutive idle output words after
the access has completed. A request frame for node 1 that arrives while an
access is in progress is passed on unchanged, so the master sees its own
request come back and repeats it. An access is in progress from the take of its
request until the ``ring_clk`` edge at which the node drives the data word of
its response, and a request that arrives at that edge or later is taken.
Accesses are carried out in the order in which the node takes them.

An access that the node takes while the core is in reset is carried out once
the core leaves reset. It completes within 10 ``ring_clk`` cycles of the eighth
``core_clk`` edge after ``core_rst_n`` rises.

Registers
---------

Registers are 32 bits. Addresses that are not listed read as zero and ignore
writes, and are acknowledged as usual. Counters are 16 bits, held at 65535
once they reach it, and cleared by any write.

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Reset
     - Meaning
   * - ``0x00 + K``
     - ``PORT_CFG`` K
     - read/write
     - ``0x0001_5688``
     - ``[2:0]`` select of container 0, ``[5:3]`` container 1, ``[8:6]``
       container 2, ``[11:9]`` container 3, ``[14:12]`` container 4,
       ``[16]`` port enable. Other bits read as zero.
   * - ``0x08 + P``
     - ``INJECT`` P
     - read/write
     - 0
     - ``[6:0]`` first bit, ``[7]`` first enable, ``[14:8]`` second bit,
       ``[15]`` second enable. Other bits read as zero. The first write on
       port P to reach the encoder after the register write has taken effect
       has the enabled bits of its 128-bit stored word inverted (bits 0 to 119
       are the context, 120 to 127 the check bits). When both fields name one
       bit, it is inverted once. A foreign write does not take the injection.
       The register then clears itself. A value with neither enable set
       injects nothing and is kept. A write presented after the
       acknowledgement always qualifies. One presented while the register
       access is in progress may take the injection, so a sender that needs a
       known target leaves the port idle until the acknowledgement.
   * - ``0x10 + P``
     - ``CNT_FOREIGN`` P
     - read, write clears
     - 0
     - Writes dropped for a foreign handle
   * - ``0x18 + K``
     - ``CNT_FRAMING`` K
     - read, write clears
     - 0
     - Framing errors
   * - ``0x20 + K``
     - ``CNT_LONE`` K
     - read, write clears
     - 0
     - Lone falling beats
   * - ``0x28 + K``
     - ``CNT_OVERFLOW`` K
     - read, write clears
     - 0
     - Notices dropped with the FIFO full
   * - ``0x30 + K``
     - ``CNT_CORRECTED`` K
     - read, write clears
     - 0
     - Words with one bit corrected
   * - ``0x38 + K``
     - ``CNT_UNCORRECTABLE`` K
     - read, write clears
     - 0
     - Words with an uncorrectable error
   * - ``0x40``
     - ``STICKY_OVERFLOW``
     - read
     - 0
     - ``[7:0]`` set by a FIFO overflow on port K, cleared only by a core reset

The reset value of ``PORT_CFG`` enables the port with the identity map
(containers 0 to 3 take the four context words, container 4 takes
``{12'h000, notice[63:44]}``).

Resets
------

Each reset input is asynchronous and active low. A reset sets the valid outputs
of its domain low at the first rising edge of its clock after it falls. Every
clock keeps running while a reset is asserted, for at least four of its cycles.
The first cycle in which a port accepts transfers is the fourth rising edge of
its clock after the reset inputs behind it have risen. Before that a transfer
may be lost, so senders wait.

.. list-table::
   :header-rows: 1

   * - Reset
     - Alone it does
     - First accepted transfer after it rises
   * - ``core_rst_n``
     - Resets the core logic of the top and of every port, the registers and
       counters, and both pointers of every lane FIFO. Notices in the FIFOs and
       reads in flight are lost and never released, so the traffic manager
       restarts its count at zero. Writes still in the write pipeline are lost,
       so a handle written within three cycles before the reset must be
       written again before its next notice. Words already in the banks are
       kept. Writes and notices are not accepted while it is asserted, and
       outputs hold ``rel_valid``, ``hv_valid`` low. A ring access in
       progress when it falls is answered. If it is a write, it may take
       effect before the reset, which then clears it, or after the reset.
     - Writes at the fourth ``core_clk`` edge, notices at the fourth
       ``rx_clk`` rising edge.
   * - ``rx_rst_nK``
     - Resets lane K's capture and framing only. It takes effect at the third
       ``rx_clk`` rising edge after it falls: a notice whose rising beat is
       sampled at the first or second rising edge after the fall is still
       taken whole, and no beat is taken from the third on. The FIFO keeps its
       notices, which are read and released as usual.
     - Notices at the fourth ``rx_clk`` rising edge.
   * - ``ring_rst_n``
     - Resets the ring node. Words passing through the node and an access in
       progress are lost (a write that has already reached the core stays
       done) and no response is sent. Registers and counters are untouched and
       traffic is not disturbed.
     - Ring words at the fourth ``ring_clk`` edge.

Partition ports
---------------

``ems_port`` is hardened once and placed eight times. Its lane, release and
header vector ports are those of the top without the index. Its other ports
face the top.

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Meaning
   * - ``core_clk``, ``core_rst_n``
     - in
     - 1
     - Core clock from the top's tree (``scan_clk`` in shift), raw core reset
   * - ``rx_clk``, ``rx_rst_n``, ``rx_data``, ``rx_valid``
     - in
     - 1, 1, 32, 1
     - Notice lane
   * - ``rel_valid``, ``rel_handle``
     - out
     - 1, 12
     - Handle release
   * - ``hv_valid``, ``hv_data``, ``hv_ready``
     - out, out, in
     - 1, 160, 1
     - Header vector
   * - ``req_valid``, ``req_handle``, ``req_tag``
     - out
     - 1, 12, 4
     - Read request, from registers
   * - ``req_ready``
     - in
     - 1
     - Request accepted, from a register of the top
   * - ``rsp_valid``, ``rsp_last``, ``rsp_tag``, ``rsp_data``
     - in
     - 1, 1, 4, 64
     - Read response beat, from registers of the top
   * - ``cfg_map``, ``cfg_enable``
     - in
     - 15, 1
     - ``PORT_CFG`` fields
   * - ``evt_framing``, ``evt_lone``, ``evt_overflow``, ``evt_corrected``,
       ``evt_uncorrectable``
     - out
     - 1 each
     - One-cycle event pulses in ``core_clk``, counted by the top
   * - ``scan_mode``, ``scan_en``, ``scan_in``, ``scan_out``
     - in, in, in, out
     - 1, 1, 4, 4
     - Scan; chain 0 is the lane's ``rx_clk`` chain

A request is sent with ``req_valid`` and taken at an edge where ``req_ready`` is
high. ``req_tag`` is the context buffer entry. A response is a 128-bit word in
two consecutive beats with ``rsp_valid`` high: the low 64 bits with
``rsp_last`` low, then the high 64 bits with ``rsp_last`` high, both with the
request's tag. The top returns at most one word every two cycles on each port,
in any order, and never more words than the port has requests outstanding.
