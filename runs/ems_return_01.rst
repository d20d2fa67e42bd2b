ems: return buffer for random handles drawn on their own (return 01)
====================================================================

The throughput runs drew each port's notices from the four pipes in turn, so
four consecutive reads of a port never met at a bank. Nothing in the
specification restricts how a port's handles fall over the banks. We added an
``independent`` run to the probe, in which every notice takes a handle drawn at
random from all written handles and every pipe writes in every cycle, and a
measurement of the same kind to the bench's ``random_handles`` run. With the
three-word return buffer the probe lost slots on 12 of seeds 1 to 200::

    sweep plain seeds 1 to 200: 12 failed, 200 figures, worst cycles_per_vector 2.0010
    sweep shared seeds 1 to 200: 10 failed, 200 figures, worst cycles_per_vector 2.0008
    sweep rated seeds 1 to 40: 1 failed, 40 figures, worst cycles_per_vector 2.0002

and the bench's independent measurement failed on 19 of seeds 1 to 200 (seed
172 worst, 2.0010 on port 6).

Cause
-----

A run of writes to one bank, which random handles of a pipe give now and then,
holds that bank's reads while several ports queue reads for it. A port whose
four queue entries all wait for that bank nominates no other bank, the bank
serves each of up to seven ports about once in six cycles, and the port's three
words of backlog run dry. The return channel carries exactly the notice rate,
so a lost slot is never made up. The probe's trace of a lost slot shows the
other half of it. When the word that a port's next header vector waits for is
granted late, it waits in the return buffer behind younger words, the context
buffer fills behind it (all 14 entries), and no request comes to refill the
buffer.

Trials
------

All on the probe's independent run at full load, lanes at 1651 ps,
``CONTEXT_DEPTH`` 14. Cells are the top's count at synthesis, where one was
made. The synthesis size check allows 57,000.

.. list-table::
   :header-rows: 1

   * - Return buffer
     - Request queue
     - Seeds failing
     - Worst
     - Cells
   * - 3 words, first in first out (before)
     - 4
     - 12 of 200
     - 2.0010
     - 48,084
   * - 3 words
     - 5, 6, 8
     - 12, 10, 10 of 200
     - 2.0015
     -
   * - 3 words, nominees waiting 8 cycles first at the bank
     - 4, 8
     - 81, 133 of 200
     - 2.0018
     -
   * - 5 words
     - 4, 6, 8
     - 5 of 600, 1 of 200, 1 of 200
     - 2.0013
     -
   * - 6 words
     - 4
     - 2 of 2,000
     - 2.0003
     - 54,221
   * - 6 words, grants in age order while 3 words wait
     - 4
     - 2 of 1,000
     - 2.0013
     -
   * - 7 words, 8 words
     - 4
     - 1 of 1,000, 0 of 1,000
     - 2.0013
     -
   * - 5 words, oldest word first (age matrix)
     - 4
     - 2 of 2,000
     - 2.0003
     - 55,418
   * - 6 words, oldest word first (age matrix)
     - 4
     - 0 of 3,000
     - 2.0000
     - 57,294
   * - 6 words, a word older than the front that stays after the pop goes
       in front
     - 4
     - 1 of 2,000 (seed 1321)
     - 2.0003
     - 55,772
   * - the same, and a class for a port whose whole queue waits for one bank
     - 4
     - 1 of 2,000 (seed 1321)
     - 2.0003
     - 56,853
   * - 6 words, a word older than the present front goes in front, arrival
       from the grant's registers (chosen)
     - 4
     - 0 of 4,000
     - 2.0000
     - 55,688

A deeper queue, the age class and in-order grants did not help, because the
context buffer, not the choice of banks, then ran out. Buffer words in the
order of age matter about as much as more words. The full age order and eight
words would leave too little room under the size check, so the chosen form
keeps a ring and puts a word in front only when its read is older than the
front word's, which is always so for the word that the next header vector waits
for.

The first ring compared an arriving word with the front word that stays after
the cycle's pop. Its clock-gate enables then came through about 15 gate levels
(637 ps at placement with ideal clocks), and the clock tree stage of the layout
began its repair at -333.3 ps on them, against -118.8 ps in ``ems_cfg_02``
with the three-word buffer. The chosen form compares with the present front, a
mux of registers, and takes the arrival from the grant's registers, so the
enables no longer wait for the banks' output registers across the field. It
also lost no slot on the seed that the first ring lost.

Fix
---

Commits 1b51bb8, 75e11be and 82636f4: six return buffer words
and eight credits per port (urgent and critical still at one and no word
left), a five-bit number for each read from the request queue, carried to the
return port in three registers, and the ring with its front insertion. The
bank pipeline model stays at five credits and three entries, since the classes
count from the empty end of the buffer. At eight credits and six entries it
found no error in 7,723,563 states and 618 s, past the five minutes that
``make model`` allows.

Result
------

Probe, ``make probe`` and ``make probe-sweep`` on the committed RTL:

.. list-table::
   :header-rows: 1

   * - Run
     - Before
     - After
   * - list (14 runs, 15 after)
     - fails ``random`` 26 and ``independent`` 10, 101, 168
     - passes, with ``independent`` 1321 added
   * - independent, seeds 1 to 2,000
     - 12 of the first 200
     - 0
   * - shared handles, seeds 1 to 400
     - 10 of the first 200
     - 0
   * - rated lanes, ``hv_ready`` low first, seeds 1 to 100
     - 1 of the first 40
     - 0

The bench's ``random_handles`` run takes its second, independent measurement
with seed 172: 2.0010 on the earlier RTL and 2.0000 on this one, and its first
measurement (pipes in turn, seed 1) reads 2.0000 on both. Latency without
contention stays at 8 cycles to the partition's response register (probe
``isolated``).

Not checked here: the top's layout with the change, which starts again from
synthesis (runs from ``ems_rb_01`` on), and the bench's seeds other than 1 and
172 on the chosen form.
