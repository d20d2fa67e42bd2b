Rugao-EMS design review
=======================

Before design work started, the plan was reviewed against the block
implementation specification by reviewers who had no part in writing it. Each
finding below is a failing case worked by hand through the plan, and the plan
now carries each fix. Findings R1 to R11 come from that first review. A second
review of the revised plan worked five more cases, S1 to S5. Any later change to
the architecture is reviewed the same way and added here.

Each row names what covers it: a testbench run (``+test=NAME``), one of the two
Murphi models (the handle protocol model and the bank pipeline model, described
in *Rugao-EMS model checking*), or a flow run recorded under ``runs/``. A check
that is not built yet is marked so.

The State column was read at commit 4301a46, where the bench's twelve runs and
both models pass. Findings that rest on the top's timing or layout stand as the
top's sign-off leaves them. The top is not signed off (run ``ems_signoff_02``),
so each of those findings stays open with the row of ``signoff/pending`` that
holds it.

First review
------------

.. list-table::
   :header-rows: 1
   :widths: 5 34 8 24 15 14

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
     - State
   * - R1
     - A port's lane and its return channel both run at one word every two
       cycles. With grants paced to the channel, each slot that a nominee loses
       to round-robin or to a bank held by a write (one slot in ten to one in
       seven at full load) is gone for good, and the workload comes out near 2.1
       cycles per vector against the goal of 2.0.
     - serious
     - A return buffer per port at the top, bypassed when empty. A port may be
       granted in consecutive cycles while it holds credit, and a bank may be
       read in consecutive cycles. The crossbar carries whole 128-bit words.
       S4 and later runs set five return credits per port.
     - ``workload`` (``cycles_per_vector``), bank pipeline model (return
       credit)
     - closed
   * - R2
     - With the bank taken from ``h[9:8]``, a pipe that hands out handles in
       order writes 256 of them in a row into one bank. Writes win at the bank,
       so reads of that bank wait about 256 cycles, and the port stalls behind
       them because vectors leave in notice order.
     - serious
     - Bank ``{h[11:10], h[1:0]}``, address ``h[9:2]``, so consecutive handles
       rotate over the pipe's four banks. The interface states the write
       pattern under which throughput holds.
     - ``workload`` (in-order handles on all four write ports),
       ``random_handles``
     - closed
   * - R3
     - The kit's model of ``fakeram_256x128`` ORs a write into the stored word. A
       handle written again after its release then reads back the OR of old and
       new, a multi-bit error in context and check bits that the silicon would
       not have.
     - serious
     - The project's overwriting model of the macro is used in every
       simulation.
     - ``race`` (rewrite after release with a word that differs in every bit)
     - closed
   * - R4
     - A lane reset flushed the FIFO. With the FIFO full and the traffic
       manager at its limit of 16, the flushed notices were never released, so
       the traffic manager could send nothing more and the lane stopped for
       good. Framing errors and drops leaked credits in the same way.
     - serious
     - A lane reset clears capture and framing only, and the FIFO pointers
       reset only with the core. Every notice taken into the FIFO is released
       exactly once, a framing error without a read. A drop at a full FIFO
       breaks the credit rule and is counted with a sticky bit.
     - ``lane_reset_full`` (FIFO full, 16 releases, then a 17th notice),
       ``errors`` (framing release), handle protocol model (credit count)
     - closed
   * - R5
     - The write ports have no ready. When ``core_rst_n`` rises, the
       synchronized reset stays asserted for two or three more cycles, and a
       write presented then is lost without trace. The lanes and the ring
       behave alike.
     - serious
     - The interface defines the end of each reset as the fourth rising edge
       of the port's clock after its reset inputs rise, and senders wait for
       it. No ready was added, because the specification fixes the interfaces.
     - ``core_reset``, ``lane_reset``, ``ring_reset``, each with an access at
       exactly that fourth edge
     - closed
   * - R6
     - Configuration lived in the ring domain. A ring reset cleared it, and the
       handshake then copied the defaults into ``core_clk`` under running
       traffic, changing packer maps and port enables. Injection masks had to
       be written again after each core reset.
     - moderate
     - Configuration and counters live in ``core_clk``. The ring node only
       carries accesses, one at a time. Injection masks clear themselves once
       used.
     - ``ring_reset`` (traffic running, then header vectors and a register
       read checked), ``core_reset`` (no injected error on later writes)
     - closed
   * - R7
     - An entry lives 11 to 12 cycles without contention, so six entries are
       busy at full rate. A depth of 12 absorbs about 12 cycles of contention,
       not 24, and a depth of 8 only about 4. Choosing the depth by cell count
       alone could have picked 8.
     - moderate
     - ``CONTEXT_DEPTH`` has a throughput bound from the entry lifetime, a
       two-word backlog and the measured tail of the wait histogram, expected
       to be 12. The cell count chooses only between the bound and 14, and the
       outline follows the cell area.
     - ``workload`` (longest request-to-grant wait, ``cycles_per_vector`` at
       the chosen depth)
     - closed
   * - R8
     - The allocation rules named the wrong stages. A read granted while a
       write to its bank sat in w1 met that write at the command register, and
       its tag never came back. Read literally, a check on "a read in the
       previous cycle" let two words share the bank output register.
     - moderate
     - Rules stated by stage. No read to a bank with a write in w1, none to a
       handle with a write in w0 or w1. The one-cycle bank output register and
       the return buffers make the second check unnecessary.
     - Bank pipeline model, ``race``
     - closed
   * - R9
     - A partition of 32 x 126 um at 58% holds 2,339 um\ :sup:`2` of cells. The
       named flops alone take 1,426 um\ :sup:`2`, which leaves 0.057 um\
       :sup:`2` for each of the other 16,000 cells, less than a NAND2. The real
       need of about 2,800 um\ :sup:`2` is 67 to 71% before placement.
     - serious
     - The partition is sized from its flop and cell area, about 4,900 um\
       :sup:`2` (38 x 130 um). The outline grows to about 385 x 360 um.
     - Synthesis and placement of ``ems_port`` at 58% (run
       ``ems_port_place_05``: 59.6% placed, +90.6 ps), and its sign-off
       (``ems_port_signoff_01``: 65.8% routed, SIGNOFF PASS)
     - closed (``ems_port_signoff_01``)
   * - R10
     - With the command registers out in the bank channels and the hazard
       compare in the allocation cycle, the allocation path is about 1,013 ps in
       RVT and 847 ps in LVT, against 833 ps.
     - serious
     - Allocator and command registers together in the corridor, a copy of the
       write handle beside them, a blocked bit per queue entry registered the
       cycle before, LVT first.
     - Placement of ``ems``, timed at SS with scan, clock gates, OCV and
       uncertainty (run ``ems_place_09``: +0.9 ps inside the top, -6.2 ps at
       its worst output, within the placement goal of -42 ps)
     - open: placed timing meets the goal, the routed top does not (pending
       ``ems:slack``)
   * - R11
     - Each level holds its port registers within 41.7 ps of that level's mean clock
       arrival. If the top's write-port registers were clocked 90 ps ahead of
       the partitions' port registers, both levels and the 100 ps hierarchy
       skew would pass, yet the port budgets, which count from each level's
       mean, would be off by up to 90 ps at the chip.
     - moderate
     - Every ``core_clk`` register on a port path, at either level, sits within
       35 ps of the flat mean at SS and FF. The top's taps are balanced to the
       routed partition's measured arrival.
     - Flat timing script (``make flat-timing``: insertion, skew and
       port-register spread at both corners), run on estimated top parasitics
       in ``ems_flat_01`` and ``ems_flat_02`` and on the routed top in
       ``ems_signoff_02``. The partition alone holds its port registers within
       9.7 ps at SS and 12.9 ps at FF (``ems_port_signoff_01``).
     - open again: on the clean route of ``ems_signoff_03`` the port
       registers sat 26.9 ps from the flat mean at SS and 31.9 ps at FF; after
       the functional ECO routed the clock nets again they sit 36.9 ps (SS)
       and 39.6 ps (FF) from it (``ems_signoff_04``), and after the ECO
       rounds' leaf move 47.0 ps and 50.7 ps, while sign-off's port skew
       passes (``ems_signoff_05``); after the clock round the late registers
       are in and the farthest is the earliest, ``wi_context[18]_reg`` of
       write port 2, 37.6 ps before the mean at SS (+17.6 ps at FF, run
       ``ems_signoff_06``); after ECO 06's delay in front of that subtree,
       write port 3's ``wi_context[64]_reg`` is the earliest, 35.5 ps before
       the mean at SS (+25.3 ps at FF, ``ems_eco_06``, ``ems_signoff_07``)

Second review
-------------

A second review worked five more cases through the revised plan, by reading
only. Each case was then turned into a model run, a testbench run or an
assertion and run on the design.

.. list-table::
   :header-rows: 1
   :widths: 5 34 8 24 15 14

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
     - State
   * - S1
     - In cycle g-1 a read of handle h waits unblocked, and a write of h is on
       the input pins. In g the write is in w0, but the blocked bit used in g
       was computed in g-1 from a w0 copy that did not hold h yet, so the read
       is granted, reads the SRAM one edge before the write lands, and returns
       the old context. The written rule (no read while a write to its handle
       is in w0) could not be met by a bit that sees only w1, and a model that
       checks only the written rule would pass.
     - serious
     - A write stage wi ahead of w0. Each queue entry's blocked bit is
       registered in g-1 from the handles in wi and w0 of its write port
       (exactly the writes in w0 and w1 during g), and a request entering the
       queue gets the same compare. The bank pipeline model includes the
       registered bit.
     - Bank pipeline model, whose switch with the bit taken from w0 alone
       finds this case; grant assertions in ``ems_allocator``; ``race``
     - closed
   * - S2
     - A notice with both beats valid sits in the capture flops when
       ``rx_rst_nK`` falls. The reset clears capture and framing and keeps the
       FIFO, so the notice is never read or released although the traffic
       manager counted it. Each such reset costs a credit and a handle, and
       after 16 the port stops. The planned test reset the lane with the FIFO
       full, when the capture stages are empty, and passed.
     - serious
     - The lane reset clears only the capture valid bits. A notice whose
       rising beat was taken at the first or second rising edge after the fall
       completes into the FIFO, and no beat is taken from the third edge on
       (*Rugao-EMS interface*, Resets).
     - ``lane_reset`` (a notice in each capture stage, each released exactly
       once), handle protocol model (switch with the earlier flush)
     - closed
   * - S3
     - The lane reset asserted through an asynchronous synchronizer, at any
       phase of ``rx_clk``, into framing logic whose FIFO write pointer it
       keeps. Falling in the setup window of a push while the binary pointer
       steps from 0111 to 1000, it can leave some pointer bits updated and
       others not, so the core side sees notices that were never sent or loses
       real ones. Timing does not cover the arrival and zero-delay simulation
       always gives a clean edge.
     - serious
     - Both edges of ``rx_rst_nK`` pass plain ``rx_clk`` synchronizer flops, so
       the internal lane reset asserts and releases on clock edges and its
       paths to the push and pointer logic are timed.
     - Placed timing of ``ems_port`` (the paths from the lane reset
       synchronizer are timed in ``rx_clk``); ``lane_reset``
     - closed (``ems_port_signoff_01``)
   * - S4
     - A credit taken at allocation returns when its word enters the return
       register and can be used again a cycle later, so two credits per four
       cycles carry exactly the channel's rate and no grant can run ahead. Each
       cycle lost to contention is then lost for good. With in-order handles
       shared by two lanes, each bank sees one write and one read every four
       cycles, the two stop colliding after one slip, and the workload reads
       2.0 while random handles would not.
     - serious
     - Four return credits per port, two for the credit loop and two of
       backlog, and the 2.0 limit applied to a run with random handles too.
       That run then read 2.0005, so the design now has five credits, a
       three-entry return buffer and allocation by need class (run record
       ``ems_allocation_01``).
     - ``workload``, ``random_handles`` (2.0000), probe bench (lost return
       slots), bank pipeline model (return credit, checked at five credits)
     - closed with the six-word buffer of D1 (``ems_return_01``)
   * - S5
     - The ring master sends a read to this node and, in the next slots, a
       write to a packer map. The node, still busy with the read, has no
       defined action for the write. Dropped, the write vanishes with no error
       and the packer keeps its old map, and since writes returned nothing the
       master could not pace or repeat them.
     - moderate
     - A busy node passes a request for itself on unchanged, so the master sees
       its own request come back and repeats it, and every completed write
       returns an acknowledgement frame (*Rugao-EMS interface*, Register
       ring).
     - ``ring`` (back-to-back requests), ``ring_reset``
     - closed

Review of the allocation change
-------------------------------

The five-credit allocation of ``ems_allocation_01`` changed the architecture,
so it was reviewed the same way, from the requirements and the plan only, with
a small cycle model of the stated rules.

.. list-table::
   :header-rows: 1
   :widths: 5 34 8 24 15 14

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
     - State
   * - A1
     - Ports 0 and 2 read only bank 5 at full rate, one nominating in even
       cycles and one in odd cycles, and both stay critical. Port 1 has one
       read for bank 5. Port 1 loses to port 0, sits out the next cycle while
       port 2 wins alone and moves the pointer back, and loses to port 0 again.
       The read was never granted in 400 cycles of the model.
     - serious
     - A port sits out only when it has another eligible request, and each
       request sits out at most once, which restores the round-robin bound
       within its class.
     - Probe bench, hot-bank run
     - closed
   * - A2
     - The depth section still took two words of backlog and the estimated
       wait of 8 cycles. With the measured waits its own formula asks for 18 to
       20 entries, so 14 rested only on the probe runs.
     - moderate
     - The section now says that the bound rests on the probe runs and gives
       the measured waits. The partition outline is taken from the placed cell
       area.
     - ``ems_allocation_01``, probe bench
     - closed
   * - A3
     - The class masks add about four gate levels in series before each
       bank's round-robin, as much as the compare that had to leave the
       allocation cycle, and the plan gave the cycle no timing figure.
     - moderate
     - The classes come from credit flops, and the allocation cycle is judged
       by placed timing of ``ems`` at SS.
     - Placement of ``ems``
     - open: placed timing meets the goal, the routed top does not (pending
       ``ems:slack``)
   * - A4
     - "Critical with three free credits", read literally, leaves a starved port
       with four or five free credits in the lowest class.
     - minor
     - The rule says "three or more", which is what the design does.
     - Plan text
     - closed
   * - A5
     - A read with no bank contention but three words of its own port in the
       return buffer reaches its second beat at edge 12, past the 8-cycle
       bound.
     - minor
     - The plan states the condition under which the bound holds, and the
       probe measures that case.
     - Probe bench, isolated reads
     - closed
   * - A6
     - In the fallback with a two-word queue at each bank and port credits
       only, one bank granted to four ports in four consecutive cycles
       overflows its queue.
     - minor
     - The fallback also limits each bank to one read every two cycles or
       gives each bank credits of its own. The fallback is not built.
     - Not built
     - not adopted: the fallback was dropped (``ems_groute_02``)

Review of the nominee register
------------------------------

The request queue now registers its nomination a cycle ahead, and a pushed
request is first nominated in the second cycle after its push (run record
``ems_place_08``). That adds a cycle to every read, so the change was reviewed
the same way. These cases were worked and found no fault. A read takes 7 cycles
to its second beat in the return register, where the specification counts, and
8 to the partition response register. A read that enters the queue at the edge
where a write to its handle enters wi or w0 is blocked in its first allocation
cycle, as in the plan's example for handle 0x405. A port never has more than
five words out, ``req_ready`` never admits a push into a full queue, and a core
reset in the cycle of a push leaves the queue empty. *Rugao-EMS interface*
states no latency and no first-nomination cycle. A random run of the queue alone
with these checks (200,000 cycles, three seeds) found no error, and the same
run catches the earlier queue, which nominated a request in the cycle after its
push, and a queue without the handle compare.

.. list-table::
   :header-rows: 1
   :widths: 5 34 8 24 15 14

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
     - State
   * - B1
     - Random handles at full load, probe seed 26, ``CONTEXT_DEPTH`` 14. Port 3
       loses one return slot to round-robin and reads 2.0003 cycles per vector
       against the specification's 2.0. The other 44 seeds from 1 to 45 read
       2.0000. A build with the earlier queue loses one slot on seed 15
       instead, so the loss is older than the change, which leaves it at one
       seed in 45. The depth is already at the specification's ceiling, so it
       cannot buy the slot back. The plan reports the figure without calling
       it a miss, it is not listed as pending, and the probe passes the run.
     - serious
     - The probe now fails any full-load run above 2.0 cycles per vector and
       runs seeds 15 and 26, and the miss stands in ``signoff/pending``.
     - Probe bench, ``random`` with seeds 15 and 26, which are not in the
       probe's list of runs until this review. The bench runs
       ``random_handles`` with seed 1 only.
     - closed for seed 26, which reads 2.0000 with the return buffer of D1;
       the remaining miss is D1's
   * - B2
     - *Rugao-EMS plan*, Read latency, still places the crossbar at edge 5.
       The pipeline table now has the bank output register at edge 5 and the
       crossbar on the path that ends at edge 6. The README says that latency
       is at its bound of 8 cycles, but at the return register, where the
       specification counts, a read arrives in 7.
     - minor
     - Plan and README corrected.
     - Plan text, probe ``isolated``
     - closed
   * - B3
     - *Rugao-EMS plan*, Context buffer depth, says that the measured lifetime
       of about 13 cycles makes the estimate low. The estimate is now 13, and
       the measurement came before the extra cycle. With T of 17 to 22 the
       formula now asks for 18 to 21 entries, not 18 to 20. The text gives two
       words of backlog and the table three. The probe bound of 13 under
       Estimates and measured figures comes from runs without the nominee
       register.
     - minor
     - Plan corrected. The measured figure is the probe sweep at depth 14
       with the nominee register, seeds 1 to 45 (``ems_probe_01``).
     - Probe bench at depth 13, not run again
     - closed in the plan, depth 13 not probed again
   * - B4
     - *Rugao-EMS plan*, Allocation, says that a request entering the queue in
       g-1 gets its blocked bit from the compare made as it enters. Such a
       request is no longer nominated in g. Its first nomination is in g+1,
       with the bit from the compare of its stored handle in g, and the compare
       at the push now feeds only the sit-out check.
     - minor
     - Plan corrected.
     - Grant assertions in ``ems_allocator``, ``race``
     - closed
   * - B5
     - *Rugao-EMS model checking*, Bank pipeline model, ties the model to the
       plan's edges 1 to 7, which the plan now numbers 1 to 8 with the command
       register at edge 3. The model grants a request in the cycle after it
       enters the queue, and the list of ways in which the RTL differs from
       the model leaves out the later first nomination.
     - minor
     - Model checking document corrected. The model now follows the allocator
       as built, with the later nomination.
     - Bank pipeline model, ``bank_pipeline`` run
     - closed
   * - B6
     - *Rugao-EMS plan*, Read pipeline, gives the 105 ps miss as run
       ``ems_place_06``, but it was measured in ``ems_place_08``. Its table
       gives up to about 260 um from the partition pin to the queue, while
       ``ems_place_08`` traces about 400 um from ``u_port6``, because the
       queues sit west of centre beside the allocator.
     - minor
     - Plan corrected.
     - ``ems_place_08``, ``ems_place_09``
     - closed
   * - B7
     - In ``ems_request_queue`` the registers ``entry_passed`` and
       ``entry_busy_next`` are loaded but never read, since the next
       nomination uses the sit-out and busy terms directly. Synthesis drops
       them, and no test can catch a mutant of either.
     - minor
     - Both registers removed; the probe keeps its own copies for its cause
       counts.
     - Verilator lint with ``-Wall`` (``UNUSEDSIGNAL``), not in CI
     - closed in the RTL, lint not recorded
   * - B8
     - A critical port's nominee loses in g-1 while its other request is still
       eligible, and in g-1 a write to that request's handle enters wi. The
       other request is blocked in g, yet the loser sits out in g because the
       check reads the blocked bits of g-1. The port then nominates nothing in
       g and the loser has spent its one sit-out. In the random run of the
       queue this happened in about one sit-out in eight. The check predates
       the nominee register, which kept it.
     - minor
     - The check was tried on the next cycle's blocked bits. Over random
       seeds 1 to 45 that leaves 2 of 1,669 sit-outs without a nominee, against
       291 of 1,483, but it moves the lost slots to other seeds (4 of 300
       against 7). The RTL therefore stays frozen and the throughput miss
       stays listed.
     - Bank pipeline model, ``bank_pipeline_sit_out`` (the case) and
       ``bank_pipeline_sit_out_next`` (the check on the next cycle's blocked
       bits, one bank). Probe figures ``sit_outs`` and
       ``sit_outs_without_nominee``, reported and not failed. Probe seeds 1 to
       300 and six long runs on both versions, ``ems_probe_01``.
     - not adopted (``ems_probe_01``)

Review of the taller outline and its clocking
---------------------------------------------

Commit 580347e raised the corridor from 30 to 50 um and the gap between the
bank rows from 12 to 24 um, so the outline is now 384.6 x 383.1 um with a notch
of 153.8 x 191.4 um (run record ``ems_groute_02``). The same change put the
header vector pins of ports 0 to 3 on the notch's west edge from south to north,
balanced the top's tree to the routed partition's insertion from its pin (150.3
ps at SS, 88.2 ps at FF), lowered the global routing adjustment to 0.15 on M4
and M5 and 0.10 on M6 and M7, and fed the top's drop analysis at bump sites of
its own. It was reviewed the same way, from the requirements, the plan, the
integration notes, the scripts and the databases of ``ems_place_11``.

These cases were worked and found no fault. The notch takes 40.0% of the width
and 50.0% of the height, and it is blocked on every layer. The top routes on M2
to M7 and keeps M8 and M9 for power. For the header vectors, the pin positions
give about 324 um of wire to the farthest data pin of port 0 and 280 um to its
``hv_ready``, against 321 and 277 um for port 3 and under 125 um for every
eastern port. At the plan's 40 to 50 ps per 100 um that is at most about 160
ps. With the 290 ps outside and the partition's 77 ps setup at ``hv_ready``, the
ready path keeps about 140 ps at SS, and ``ems_place_11`` meets setup at every
endpoint. The four western ready wires now differ by under 3 um, so port 0's is
not shorter than the others. The taller die adds about 32 um to the branch to
the upper bank row, about 15 ps at the plan's rate, so the plan's estimate of
440 ps stays under 595 ps. The partitions' clock pins measure about 273 ps at
SS and their registers about 423 ps, within 2 ps of the flat mean. Adding the
two levels' worst drops is a safe bound, because the voltage of a cell in a
partition is a weighted mean of its pin voltages less the partition's own drop.
This holds as long as the top's analysis draws each partition's power at its
pins.

No failing case can be shown for the lower routing adjustment without a
detailed route. The global route that found no overflow ran on the placement of
``ems_place_11`` (58,242 cells, with the core clock as one net of 4,139 pins),
while the route stage reads the clock tree database, which holds 73,488 cells,
1,798 of them hold buffers. With 0.15 on M6 the placement left 12 overflow on M6
over the lower bank row, so the demand there lies between 85% and 90% of the
tracks left by the power straps. The route stage's first run will decide.

.. list-table::
   :header-rows: 1
   :widths: 5 34 8 24 15 14

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
     - State
   * - C1
     - The clock tree stage of ``make`` on ``ems_place_11`` gives a top
       insertion of 600.2 ps at SS against the specification's 595 ps, and a
       flat skew of 204.0 ps at SS and 195.6 ps at FF against 100 ps. The port
       register ``return_path[4].u_return.rsp_valid_reg`` sits 43.4 ps (SS) and
       52.3 ps (FF) from the flat mean, against the plan's 35 ps. After repair
       hold is still -128.7 ps at SS and -162.8 ps at FF. The tree of
       ``ems_cts_01`` on ``ems_place_10`` had a maximum of 509.8 ps and skew of
       88.1 ps, and the skew of 75.3 ps that commit 580347e gives for a trial
       is not reproduced. The partitions' registers meet the new target, so
       the miss is the late tail of the top's own leaves, 176 ps above the
       flat mean.
     - serious
     - The late-leaf step had moved 80 leaves onto a few level-4
       buffers, one of which drove 40 loads. Each grandparent net now takes at
       most two moved leaves within 25 um. Tree 04 reaches 497.5 ps, skew
       101.3 ps at SS, and meets hold at both corners; skew and the
       port-register spread stay open in ``signoff/pending``.
     - The tree stage's figures for trees 03 and 04 on ``ems_place_11``
       (``ems_cts_01``), flat timing on tree 04 (``ems_flat_02``), and flat
       timing of the routed top (``ems_signoff_02``)
     - open again: port registers 26.9 ps (SS) and 31.9 ps (FF) from the
       flat mean on the clean route, and skew 77.6 ps at SS
       (``ems_signoff_03``); after the functional ECO routed the clock nets
       again, 36.9 ps and 39.6 ps from it and skew 90.7 ps at SS
       (``ems_signoff_04``); after the ECO rounds, 47.0 ps and 50.7 ps and
       skew 107.3 ps at SS, all on one level-5 cluster of the tree
       (``ems_signoff_05``); after the clock round on that cluster, skew
       65.5 ps at SS and 62.4 ps at FF, and the port registers 37.6 ps (SS,
       ``wi_context[18]_reg``, early) and 17.6 ps (FF) from the mean
       (``ems_eco_05``, ``ems_signoff_06``); after ECO 06, skew 82.4 ps at SS
       and 83.6 ps at FF, the port registers 35.5 ps (SS,
       ``wi_context[64]_reg`` of write port 3, early) and 25.3 ps (FF) from
       the mean (``ems_eco_06``, ``ems_signoff_07``)
   * - C2
     - The partition origins are snapped to the 0.576 um grid after the
       channel is set to its limit of 12 um, so the channels after
       ``u_port0``, ``u_port2``, ``u_port4`` and ``u_port6`` are 12.258 um
       wide, over the specification's 12 um, and the other three 11.682 um.
       The width did not change, so the floorplan before this change had the
       same channels. The floorplan check does not measure them.
     - moderate
     - The floorplan steps the partitions by a whole number of grid steps,
       which keeps every channel within the limit and gives seven channels of
       11.682 um (``ems_place_12``). The floorplan check now measures the
       channels, and it fails on the earlier floorplan.
     - Floorplan check, ``channels``
     - closed (floorplan check, ``ems_signoff_02``)
   * - C3
     - The bump model takes only the 50 x 50 um cells that lie wholly in the
       L, on a 7 x 7 grid centred on the bounding box. That gives 37 sites of
       each net, where one per 50 x 50 um over the block's 117,900 um\
       :sup:`2` gives 47. Bands of about 17 um along all four edges lie
       outside the grid, and the 12 cells whose corner reaches the notch are
       left out, which takes the strip from x = 217.3 to 230.8 um beside the
       notch and the strip under the notch from y = 166.6 to 191.7 um. In all,
       21.5% of the block lies in no bump cell. The nearest VDD pad to bank 15
       is 47 um away, where a site in its cell would sit about 11 um away, and
       the east end of the strip under the notch is 82 um from any VDD pad.
       The top's drop near these places will therefore reflect the gaps of the
       model more than the grid. The integration notes do not give the
       analysed positions, so the chip cannot check its bump map against them.
     - moderate
     - Every cell of a 50 um grid from the block's origin that holds
       part of the L gets its two pads in that part, 52 sites of each net, and
       the integration notes state the grid.
     - ``make ems-bumps`` keeps the committed list equal to the grid's. The
       top's ``ir`` check ran on the 52-site list in ``ems_signoff_02`` and
       failed.
     - closed: with the denser grid the top's ir check passes on the 52-site
       list, 0.89% on VDD and 1.04% on VSS (``ems_signoff_03``), 0.89%
       and 1.05% after the functional ECO (``ems_signoff_04``), and 0.887%
       and 1.054% after the ECO rounds (``ems_signoff_05``)
   * - C4
     - *Rugao-EMS plan* no longer matches the build in four places. Floorplan
       gives a partition row of 38 x 130 um partitions with 10 um channels,
       while the partitions are 36.1 x 121.0 um with channels of 11.7 and
       12.3 um. Die outline derives the row from seven 10 um channels, while
       the floorplan opens them to 12 um before snapping. Estimates and
       measured figures gives the outline as 384.6 x 351.0 um. Clock trees
       says the top's taps are balanced to the partition's arrival at its port
       registers, while the tree aims at the mean of all 3,693 of its
       registers from the pin.
     - minor
     - Plan corrected in all four places; the channel width stays open as C2.
     - Plan text
     - closed
   * - C5
     - *Rugao-EMS integration notes*, Power, counts about 44 bump sites of
       each net, while the analysis uses 37 and the stated density gives 47.
       The same section states that the block keeps its drop within 2.5%,
       1.5% in the top, although the top's drop has not been analysed.
     - minor
     - Integration notes corrected.
     - Integration notes text
     - closed

Review of the return buffer change
----------------------------------

Commits 1b51bb8, 75e11be and the change after them gave each port's return
buffer six words and eight credits, and a ring whose front takes a word older
than the word there, by a five-bit number that the request queue gives each
read (run record ``ems_return_01``). The change was reviewed from the requirements and
the plan only, with a small model of one port's credits and buffer. The first
row is the case that led to the change.

.. list-table::
   :header-rows: 1
   :widths: 5 34 8 24 15 14

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
     - State
   * - D1
     - Random handles drawn on their own for every notice, all ports and
       write ports loaded, lanes at 1651 ps. A run of writes to one bank
       holds its reads while several ports queue for it, one port's four
       queue entries all wait for that bank, and its three words of backlog
       run out. The probe lost 2 to 5 slots on 12 of seeds 1 to 200 (worst
       2.0010 cycles per vector), 10 of 200 with handles shared between
       ports, and 1 of 40 at the rated lane clock.
     - serious
     - Six words of return buffer and eight credits, with a word older than
       the buffer's front word put in front of it, which the word that the
       next header vector waits for always is. A deeper request queue, an age
       class at the bank, and holding the credit for the oldest read did not
       help in the probe.
     - Bench ``random_handles`` (its independent measurement, seed 172);
       probe list and ``make probe-sweep``
     - closed: no seed loses a slot in the probe's sweeps (2,000
       independent, 400 shared, 100 at the rated clock) or the bench
       (``ems_return_01``)
   * - D2
     - A port with six words waiting, no writes and no bank contention. Each
       new read waits about 12 cycles in the buffer and reaches its second
       beat about 19 cycles after its request, and 21 when an older read
       granted two cycles after it goes in front. The plan's latency bound
       excludes reads with words of their own port ahead of them, which the
       specification does not say.
     - serious
     - None in the design. The channel carries one word every two cycles, so
       a read behind k words of its own port waits 2k cycles at any buffer
       size, and the throughput needs the backlog. The plan states the
       condition under which the bound is measured.
     - Probe ``isolated`` (8 cycles, no other read of the port)
     - open: the reading of "without bank contention" is ours
   * - D3
     - The ``race`` run infers the order of grants under Allocation, rule 5
       from the order of releases. With words put in front of younger ones,
       a grant that broke the rule can give the same release order as one
       that kept it, and a trial can pass as checked.
     - minor
     - Check the rule on grants (an assertion on the queue or the bank
       command registers) instead of releases.
     - ``race``, which passes on the change
     - open
   * - D4
     - The plan's cell figures predate the change, its total of 160,000 does
       not say that it counts placed cells, and its size check names no
       ceiling.
     - minor
     - Plan corrected with the synthesis of the change and the limit's
       ceiling of 38,000 cells.
     - Plan text, run ``ems_return_01``
     - closed
   * - D5
     - Reads A and B of one port requested in consecutive cycles without
       contention. B finds A's second beat in the return register, waits a
       cycle in the buffer and reaches the partition's response register in
       9 cycles, against the plan's 8.
     - minor
     - Plan corrected: the bound counts reads with no word of their own port
       ahead of them in the return buffer or the return register.
     - Plan text
     - closed

The review also asked which edges load the number registers, what happens when
a full buffer pops and takes a word in one cycle, and where the number travels.
The plan now says that the registers load at the grant edge and the two after
it, that the word takes the entry being read, and that the number stays in the
request queue's entry and nominee register and then in the registers beside
the return buffer. The fallback of a bank output queue would make the grant's
latency vary, so it would carry the number with the word.
