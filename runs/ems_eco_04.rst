ems: two small ECO rounds on the functional ECO's route (ECO 04)
================================================================

ECO 03 routed the whole top again after its functional repair and left, by the
sign-off of that route (run ``ems_signoff_04``), setup -62.0 ps at SS on 37
endpoints, hold -16.6 ps at FF on three, shift-mode hold -18.8 ps at SS on
eight, one register clock pin at 61.22 ps of slew at TT against 60, and 135
pins over the slew limit. This run adds two rounds after that route, each
routing only what it changes (commits 5e93b96 and 54cef20):

- a shift-mode round (``ECO_MODE=post_shift``), hold only, with the clock
  gates read as sign-off reads them (commit f923782, first run here);
- a functional round (``ECO_MODE=post_func``): setup by cell sizing, Vt and
  pin swaps, hold with buffers, and the leaf clock buffer of the slow clock
  pin moved beside its one register.

How it was started
------------------

``make ems-eco`` and then ``make ems-final`` in the project's build folder.
The functional ECO's routed database of ECO 03 (``eco.odb`` of commit
4bb8596) was renamed ``eco_route.odb``, the name the route stage now writes.
The stages before it (shift ECO, functional ECO, its detailed route) did not
run again: their stamps were rewritten for the present scripts with their
databases left as they were, and the databases' dates set after the stamps,
by hand. Their databases therefore come from the scripts of commit 4bb8596 (the
shift ECO's from cb3ca36, run ``ems_eco_01``), which read the kit's Liberty in
the shift mode; a clean build runs them with the gate copies. The same was
done once more for the shift round after the functional round's script
changed (below): its database is the one this run made, and the change does
not touch the shift branch.

Shift-mode round
----------------

On the extracted functional ECO route, in the shift mode with the gate
copies: hold -18.8 ps at SS (``access_data[8]_reg/D``) and -18.5 ps at FF, 150
endpoints. Most of them are the ``SI`` pins of the return buffers' words,
behind clock gates, which the earlier shift ECO never timed. The repair
reached +8.0 ps by its own figures. Its own line says 4 hold buffers; the
database holds 145 more cells, all buffers, and 145 cells were new or moved.
The router's passes on the changed nets, 12 threads::

    307 -> 83 -> 73 -> 3 -> 3 -> 0     32 min 18 s, peak 38.6 GB

Extracted, in the shift mode: hold +4.6 ps at SS and +2.8 ps at FF. Read in
the functional mode at the start of the next round: setup -62.4 ps at SS
(TNS -678.6 ps), hold +2.8 ps at FF (was -18.5 ps: the functional miss into
``command_address[2]_reg/SI`` shares the scan path that the round buffered),
hold +21.6 ps at SS.

Functional round, first run: slew buffers
-----------------------------------------

The first run of the round (commit 5e93b96) also repaired slew, with a 10%
margin. A trial of it in a session of its own on the functional ECO's
database, stopped before routing, gave the same figures as the run:

- slew: 56 nets, 60 buffers;
- setup at SS: 23 endpoints, to -29.2 ps by its own figures (34 endpoints,
  ``response_data[291]_reg``), 177 cells resized (132 by threshold voltage),
  7 pin swaps;
- hold: 16 endpoints, 11 buffers, +8.0 ps;
- 204 cells new, resized or moved.

The router's passes: 7,607 / 573 / 319 / 13 / 3 / 3 / 0, 34 min 51 s, peak 39.1 GB.
Extracted, though, setup read **-494.4 ps at SS** (TNS -11,194.6 ps) and
-160.1 ps at FF. The worst path, ``bank_out_data[1578]_reg`` to
``response_data[234]_reg``, loses 452.7 ps on the wire of a new slew buffer
(``wire50724``, BUFx16f, 8 loads) and about 400 ps more on two other new nets.
A comparison of the extracted nets before and after the round found 72 new
nets, 39 of them over 3 kohm and the worst at 13.5 kohm for 69.7 fF; of the
nets that were already there, two more than doubled their resistance. The
incremental route laid the slew buffers' new nets where the first route had
left room, far from the estimate that the repair read. The round no longer
repairs slew (commit 54cef20); its database was set aside.

Functional round, sizing only
-----------------------------

The round as committed (54cef20), on the shift round's extracted database:

- clock: ``return_path[7].u_return.read_select[0]_reg/CLK`` reads 65.7 ps
  at SS, the one sink of ``clknet_6_20__leaf_u_core_clock_mux.clk_out_regs``,
  102.0 um from its buffer; no other leaf buffer of that level is nearer than
  92 um, so the buffer moved beside the register, and the long wire went to its
  input;
- setup at SS: 52 endpoints at the margin of 5 ps, to +5.0 ps by its own
  figures; 46 cells resized (32 by threshold voltage), 10 pin swaps;
- hold: 16 endpoints, 11 buffers, +8.0 ps;
- 48 cells new, resized or moved.

The router's passes on the changed nets, 12 threads::

    1,703 -> 137 -> 96 -> 9 -> 9 -> 0     37 min 42 s, peak 41.3 GB

Extracted, in a session of its own:

.. list-table::
   :header-rows: 1

   * - Figure
     - Functional ECO's route (ECO 03)
     - After the shift round
     - After the functional round
   * - Setup at SS
     - -62.0 ps, TNS -658.8 ps
     - -62.4 ps, TNS -678.6 ps
     - **-25.3 ps**, TNS -113.4 ps, 8 endpoints
   * - Hold at FF
     - -18.5 ps
     - +2.8 ps
     - **+0.8 ps**
   * - Hold at SS
     - +17.5 ps
     - +21.6 ps
     - +21.7 ps
   * - Shift hold, SS / FF
     - -18.8 / -18.5 ps
     - **+4.6 / +2.8 ps**
     - not read by the round
   * - Cells, SLVT share
     - 71,652, 2.2%
     - 71,797, 2.1%
     - 71,809, 2.2%

The four worst setup endpoints are one path, ``bank_out_data[842]_reg`` to
the four copies of ``return_path[0].u_return.buffer[*].word[74]_reg``: a
BUFx3 (``place31362``) drives 67.3 fF of crossbar wire with 207 ps of slew,
and the OA222 behind it, made SLVT by the round, is reached 362.9 ps later.
The round estimated the nets of the cells it changed from placement, with a
1.3 times detour, which this route's wire exceeds; the repair's own +5.0 ps
therefore reads -25.3 ps extracted.

The clock after the round
-------------------------

The final stage's clock report (``make ems-final``, 10 minutes) against ECO 03's:

.. list-table::
   :header-rows: 1

   * - Figure
     - ECO 03
     - ECO 04
     - Limit
   * - ``core_clk`` insertion at SS, flat min / mean / max
     - 392.8 / 430.5 / 483.5 ps
     - 392.1 / 430.5 / 499.5 ps
     - 595 max
   * - Skew, flat, SS / FF
     - 90.7 / 79.1 ps
     - **107.3** / 90.1 ps
     - 100
   * - Port registers, farthest from the flat mean, SS
     - 37.7 ps early (``wi_context[18]``)
     - **46.3 ps** late (``return_path[3].u_return.rsp_last_reg``)
     - 35
   * - Port registers, farthest from the flat mean, FF
     - 39.2 ps late (``rsp_last_reg``)
     - **50.2 ps** late (``rsp_last_reg``)
     - 35

The leaf buffer's move did this. ``clkbuf_6_20`` and ``clkbuf_6_21`` hang on
one level-5 net, ``clknet_5_10_0_u_core_clock_mux.clk_out_regs``, whose BUFx12f
sits at (126.3, 165.5) um. Moved beside its register at (217.5, 143.9) um,
``clkbuf_6_20`` put 91 um of wire on that net. A one-off timing run of the
two databases (late arrival at SS, derated) reads the input of
``clkbuf_6_21`` 392.3 ps before the move and 401.1 ps after, and its two far
registers, the ones behind ECO 03's clock buffers, 16 ps later:
``bank_slot[13].u_bank.command_address[2]_reg`` 517.8 to 533.8 ps and
``rsp_last_reg`` 493.8 to 509.8 ps; the fourteen registers that follow them
in that run's list of latest clock pins moved by less than 0.3 ps.
The level-5 cluster serves registers 90 to 110 um from its buffer on both
of its leaves, so the fix is in the tree stage. The move stays in the round
until then: with it, sign-off's clock-pin slew passes (run
``ems_signoff_05``); without it, that register's pin is over 60 ps at TT.
Either way one clock item misses, the flat skew here or the clock-pin slew
there.

What is left, and why
---------------------

- Setup: the four worst endpoints are one long crossbar net behind a BUFx3.
  The round's figures for the nets of the cells it changes are the
  placement estimate, not the route (the resizer's known limit after
  detailed routing, in OpenROAD's issue *RSZ/DRT: call incremental DRT when
  updating parasitics from detailed routing*), so a second sizing round would
  read the same optimism. Below that, the cause is the clock: on the
  functional ECO's route the worst path's launch register is clocked at
  445.7 ps and its capture register at 384.3 ps with the derate, and the
  credit for the tree they share is 18.5 ps. By a one-off timing run of
  that route, the late arrival at SS of the bank output registers
  (``bank_out_data``, 2,048, mean 453.4 ps) and of the response registers
  (``response_data``, 512, mean 455.4 ps) differs by 2 ps, so the loss is the
  5% derate on some 300 ps of tree that the two do not share, not their
  mean latencies.
- Slew: the sign-off command's 320 ps limit is met only where the functional
  ECO's repair ran before the fresh route; the pins over it are on nets of
  that route. A slew repair on the fresh global route's parasitics, before
  the detailed route, is the place for it, since buffers added after the
  detailed route make new nets that the incremental route lays badly (the
  first run of the functional round).
- Clock: the level-5 cluster ``clknet_5_10_0`` serves registers 90 to 110 um
  from its buffer through two leaves; ECO 03's two clock buffers and the
  clock-pin slew at ``read_select[0]_reg`` all come from it. The tree stage
  is where those registers get a nearer leaf.
