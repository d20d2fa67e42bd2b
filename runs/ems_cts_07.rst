ems: where the clock goes on the bank-output-to-response paths, and a lead for the bank outputs (tree 07)
========================================================================================================

The worst functional paths of route 10 run from the bank output registers
(``bank_out_port``, ``bank_out_data``, ``bank_out_tag``) through the read
crossbar to the response registers of the return path
(``return_path[p].u_return`` and ``response_data``). Both ends are top
registers. The reports put the launch clock at 471.4 ps and the capture at
395.3 ps at SS, which read like a late launch. They are the derated late and
early arrivals. Taken as the clock report takes them, midway between the two,
route 10's extraction gives:

.. list-table::
   :header-rows: 1

   * - Register
     - Clock at SS
   * - ``bank_out_port[115]_reg`` (launch)
     - 439.2 ps, the flat mean
   * - ``response_data[291]_reg`` (capture)
     - 427.2 ps

So the skew on the worst path is 12 ps. The clock costs the path 471.4 - 395.3
- 19.3 (the reconvergence credit) = 56.8 ps, and about 45 ps of it is the 5%
derate on the roughly 300 ps of tree that the two ends do not share: they part
at the repeater ``max_length41059`` (131.8 ps), the launch down the register
tree (``clkbuf_regs_0_``) and the capture down the clock gates' tree. Routing
adds about 27 ps to every top register, on the shared wire above the tree
roots (``clkbuf_regs_0_``: 185.8 ps at the tree stage, 212.7 ps routed).

At the tree stage nothing treats the bank output registers apart from other
leaves: every leaf is pulled to within 20 ps of the partitions' mean (423.1 ps
at SS), so bringing them to the mean gains nothing. A path whose clock term is
mostly derate gains only by clocking one end early on purpose.

The change tried
----------------

The launch side takes the lead. The bank output registers are not port
registers, so the 35 ps limit on the port registers' spread does not bind
them, and the paths into them have +163 ps of setup slack at SS at the tree
stage (+190 ps routed), those from the SRAMs +450 ps. Delaying the capture
side instead would move the response registers, which are port registers, and
about 3,800 return-path registers.

- The 128 ``bank_out_port`` registers and the 169 gate copies of the output
  registers get a third tree from the tree builder, whose root joins the core
  root beside the other two, so that all three share the repeaters from the
  west edge. With that root at its registers, in a first trial, the other
  trees came out 19 ps later, skew reached 94 ps and the port registers' spread
  41 and 53 ps.
- Branch balance aims the new tree 35 ps ahead of the partitions' registers at
  SS (22.2 ps at FF), the late- and early-leaf steps use each tree's own target,
  and grafts do not cross into or out of it. Its early leaves are held within
  12 ps instead of 20: with 20 a trial reached a minimum of 365.5 ps and 82.0
  ps of skew.

The change is ``ems_cts_07.patch`` beside this record, against the tree stage
of commit 07ef61a, and is not in the committed flow. It ran from route 10's
placement, 58 min 53 s on 3 threads, peak 5.0 GB.

At the tree stage
-----------------

.. list-table::
   :header-rows: 1

   * - Figure (placement parasitics)
     - Route 10
     - Tree 07
     - Limit
   * - Flat min / mean / max at SS
     - 395.3 / 420.0 / 447.0 ps
     - 373.9 / 420.4 / 447.1 ps
     - 595 ps
   * - Skew at SS / FF
     - 51.7 / 47.9 ps
     - 73.2 / 54.3 ps
     - 100 ps
   * - Port registers from the mean, SS / FF
     - 23.3 / 29.8 ps
     - 26.7 / 29.6 ps
     - 35 ps
   * - Setup at SS before the stage's repair, TNS
     - -47.8 ps, -4,420.8 ps
     - -38.0 ps, -2,600.3 ps
     -
   * - Setup / hold at SS after it
     - +14.6 / +21.0 ps
     - +14.8 / +13.2 ps
     -
   * - Hold at FF after it
     - +1.2 ps
     - +4.2 ps
     -
   * - Mean clock of ``bank_out_port`` / ``response_data`` at SS
     - 411.1 / 415.8 ps
     - 389.8 / 427.9 ps
     -

The response registers also came later, because the gates' tree, one level
shallower now, received a delay buffer. On the 447 register pairs that fail on
route 10 the clock term falls from a mean of 41.9 ps to 4.9 ps (37.0 ps
gained on average, 1.9 to 57.8 ps). Adding each pair's gain to its route 10
slack, with route 10's data paths held fixed, the worst pair of route 10
(``bank_out_port[115]`` to ``response_data[291]``) goes from -91.5 to
-33.8 ps, but ``bank_out_port[106]`` to ``response_data[368]`` only from -84.0
to -78.1 ps: its clock term was 27 ps, its capture leaf came 11 ps earlier,
and its data path is long. 107 of the 447 pairs stay negative in that
projection, so the lead alone does not close the class.

Not verified: routed slack, skew, the port registers' spread, hold at FF and
shift-mode hold on the routed tree. The projection is arithmetic on route 10,
not a timing run.

At global route
---------------

The global-route stage ran on the tree's database with the committed script
(35 min 38 s on 4 threads, peak 3.9 GB), with no overflow (23.87% of the
tracks). It reads worse than route 10's global route:

.. list-table::
   :header-rows: 1

   * - Figure at the end of the global-route stage
     - Route 10
     - Tree 07
   * - Setup at SS
     - -28.3 ps
     - -82.1 ps (``bank_out_data[172]_reg`` to ``response_data[428]_reg``)
   * - Hold at SS / FF
     - +19.8 / -3.7 ps
     - +16.0 / -10.7 ps
   * - Flat skew at SS
     - 84.7 ps
     - 89.3 ps
   * - Port registers from the flat mean at SS / FF
     - 38.1 ps / not read
     - 40.1 / 41.6 ps (``response_data[158]_reg``), limit 35

On the worst path the launch register is still clocked at 470.8 ps (late)
against 389.6 ps (early) at the capture, so the lead did not survive this
register's global route, and one stage of the data path takes 434.3 ps: the
OA222 after ``place33228``, a BUFx6f driving nine loads and 61.1 fF across the
crossbar. The lead is therefore not taken into the flow. What it shows is
that the class has two causes of similar size, derate on the unshared tree and
long crossbar nets, and the next attempt at the tree should give the bank
output and response registers a common branch deeper in the tree rather than a
lead on a branch of their own.
