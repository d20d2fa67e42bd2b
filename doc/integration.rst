Rugao-EMS integration notes
===========================

Rugao-EMS is placed once in each egress slice as a hard block with an L-shaped
outline. The egress pipeline that takes the header vectors sits in the notch at
the north-east corner. Ports, registers, ring frames and resets are specified
in *Rugao-EMS interface*, and the floorplan is derived in *Rugao-EMS plan*,
Floorplan. These notes give what the chip must provide and respect around the
block.

The partition ``ems_port`` is signed off with the ``PORT_CFG`` mend of commit 5f4dab8
(run ``ems_port_cfg_05``), on the outline of release 1.0. The top ``ems`` is not signed off, and its
layout holds the partition as released, before the mend. Its detailed route
is clean, also after the functional ECO routed it again and three small ECO
rounds routed what they changed, and its sign-off run on that route (run
``ems_signoff_06``) passes drc, lvs, routing, the IR drop, every hold item
and its clock checks, while its setup (-27.1 ps at SS) and signal slew stay
open. On the route of the ECO after it (run ``ems_eco_06``), sign-off's
check groups run one by one (run ``ems_signoff_07``) pass setup and hold in
every mode and corner, and slew stays open on 44 pins; flat timing there
misses by 6.4 ps at SS on the input ``hv_ready0`` into ``u_port0``'s output
clock gate. Figures below name their run. The SRAM macro has a typical Liberty view only, and the figures that
rest on it are marked as estimates.

Outline
-------

.. list-table::
   :header-rows: 1

   * - Level
     - Outline
     - Placement
   * - ``ems``
     - Bounding box 384.642 x 384.210 um (147,783 um\ :sup:`2`) from the
       origin. The notch runs from (230.796, 192.240) to the north-east
       corner, 153.846 x 191.970 um.
     - Routes on M1 to M7. The notch is kept free of cells, routes and power
       on every layer.
   * - ``ems_port``
     - 36.126 x 120.960 um
     - Eight copies in one row, 5.184 um above the south edge, ``u_portK``
       from x = 6.912 + 47.808K um, with channels of 11.682 um (run
       ``ems_place_12``). Routes on M1 to M6.

The outline holds a band of port buffers along the south edge, under the
partitions, which made it 1.08 um taller than the first layout (383.130 um)
and stays within the die-area goal of 149,000 um\ :sup:`2`. The band is placed and
routed on the whole top in run ``ems_route_10``.

Pins
----

Pins are listed from south to north on vertical edges and from west to east on
horizontal ones, and buses run from bit 0 upward in that direction. The
floorplan spreads each group evenly over its stretch in this order, and the
global route stage then moves each pin along its edge onto the nearest track of
its layer.

.. list-table::
   :header-rows: 1

   * - Edge
     - Stretch (um)
     - Layers
     - Pins in order
   * - West
     - y = 127.0 to 175.0, beside the corridor
     - M4, M6 alternating
     - ``core_rst_n``, ``core_clk``, ``scan_clk``, ``scan_mode``,
       ``scan_en``, ``scan_in``, ``scan_out``
   * - West
     - y = 177.0 to 383.2, beside the bank field
     - M4, M6 alternating
     - ``ring_clk``, ``ring_rst_n``, ``ring_in_valid``, ``ring_in_data``,
       ``ring_out_valid``, ``ring_out_data``, then write ports 0 to 3, each as
       ``wr_validP``, ``wr_handleP``, ``wr_contextP``
   * - South
     - Under each ``u_portK``
     - M3
     - Lane K and release K, 48 pins (below)
   * - Notch, west edge
     - x = 230.796, y = 193.2 to 383.2
     - M4, M6 alternating
     - Header vector ports 0 to 3, each as ``hv_validK``, ``hv_readyK``,
       ``hv_dataK``
   * - Notch, south edge
     - y = 192.24, x = 231.8 to 383.6
     - M5, M7 alternating
     - Header vector ports 4 to 7, each as ``hv_validK``, ``hv_readyK``,
       ``hv_dataK``

Port 0's header vector takes the lowest pins on the notch's west edge because
its partition is the farthest from the notch, which keeps its ``hv_ready`` wire
short enough for the 290 ps budget.

Each lane and release pin of the top stands 5 um below the partition pin that
it serves and 0.18 um (five M3 tracks) west of it, with the port's buffer
between the two, so the south edge follows the partition's own south-edge
order and no wire jogs in the band. The lane's 32 data bits and valid form one group with ``rx_clk`` in the
middle, from west to east ``rx_data[0]`` to ``rx_data[15]``, ``rx_clk``,
``rx_data[16]`` to ``rx_data[31]`` and ``rx_valid``. The pin placer puts
``rx_rst_n``, ``rel_valid`` and ``rel_handle`` beside that group, and places the
partition's pins again after its global placement, so their order is made by
the build and is not repeated here. ``make ems_port-place`` writes it into
``build/ems_port/place.odb``, from which it reaches the partition's abstract
(``build/ems_port/ems_port.lef``, from ``make ems_port-abstract``). The top's
final DEF (``build/ems/final.def``, PINS section, from ``make ems-final``)
holds every top pin at its final place and layer.

Inside the partition the south edge carries the lane, its reset and the
release, and the north edge carries ``core_clk`` (at its centre),
``core_rst_n`` and the request, response, configuration, event and header
vector pins, all on M3. The scan pins are on its west edge on M4.

Clocks
------

.. list-table::
   :header-rows: 1

   * - Clock
     - Pin
     - What the chip must provide
   * - ``core_clk``, 1.2 GHz
     - West
     - A pin arrival at which the block's registers, at the mean insertion
       below, are clocked together with the neighbours' registers. The
       insertion stays within the 595 ps that the neighbours are built to.
   * - ``rx_clkK``, 600 MHz DDR
     - South, among lane K's data
     - The clock and its 33 data and valid bits routed as one group, so that
       each bit is valid from 280 ps before to 280 ps after each clock edge at
       the block's pins. The insertion inside the block needs no matching.
   * - ``ring_clk``, 250 MHz
     - West
     - Asynchronous to ``core_clk``. The ring ports count from the mean
       arrival at the ring registers.
   * - ``scan_clk``, 100 MHz
     - West
     - Shift mode only

The top's tree is balanced so that its registers arrive with the partitions'.
Its target is the arrival at each partition's clock pin plus the routed
partition's mean insertion from that pin, which the flow measures on the
partition's netlist and extracted parasitics with the pin driven as the top's
tree drives it. Flat timing then measures both levels together.

.. list-table::
   :header-rows: 1

   * - Figure (ps)
     - SS
     - FF
     - Limit
     - Run
   * - Partition insertion from its ``core_clk`` pin, mean
     - 150.3
     - 88.2
     -
     - ``ems_cts_02``
   * - ``core_clk`` insertion from the block's pin, min / mean / max
       (estimate)
     - 400.6 / 436.1 / 483.0
     - 260.3 / 286.1 / 343.9
     - 595 max
     - ``ems_signoff_07``
   * - ``core_clk`` skew across both levels (estimate)
     - 82.4
     - 83.6
     - 100
     - ``ems_signoff_07``
   * - Port registers, farthest from the flat mean (estimate)
     - -35.5 (over the limit)
     - +25.3
     - 35
     - ``ems_signoff_07``
   * - ``rx_clk`` insertion, worst of eight lanes
     - 221.9
     - 136.1
     - 350
     - ``ems_signoff_07``
   * - Lane clock-to-data spread, worst of eight lanes
     - 58.7
     - 38.2
     - 60
     - ``ems_signoff_07``
   * - ``ring_clk`` registers, mean
     - about 140
     - about 78
     -
     - ``ems_route_07`` (route 06's tree)

The ``core_clk`` figures of the top are estimates because the sixteen bank
clock pins and the banks' timing arcs come from the typical view at every
corner. The port register farthest from the mean (``wi_context`` of write
port 2, 38.8 ps early at SS) misses the 35 ps that keeps the two levels'
budgets in step, and stands open with the top's route. The tree of run
``ems_route_07`` delays the ring tree's root to the core registers' mean
(427.6 ps at SS, 248.6 ps at FF, placement parasitics) to fix hold in the
shift mode. That tree has not been routed, and with it the ring ports will
count from the later mean.

Port budgets
------------

Each budget is the delay outside the block. On ``core_clk`` and ``ring_clk``
it counts from the mean clock arrival at the block's registers, so the chip
times its side from the block's pin arrival plus the mean insertion above.
The lane is timed at the pins against its forwarded clock.

.. list-table::
   :header-rows: 1

   * - Interface
     - Ports
     - Clock
     - Functional mode
     - Shift mode
   * - Notice lanes
     - ``rx_dataK``, ``rx_validK``
     - ``rx_clkK``, both edges
     - Valid from 280 ps before to 280 ps after each edge (input delay
       553.3 ps max, 280 ps min)
     - 3 ns
   * - Context writes
     - ``wr_*``
     - ``core_clk``
     - Input 415 ps max, 0 min
     - 3 ns
   * - Handle release
     - ``rel_*``
     - ``core_clk``
     - Output 460 ps max, 0 min
     - 3 ns
   * - Header vectors
     - ``hv_validK``, ``hv_dataK``
     - ``core_clk``
     - Output 290 ps max, 0 min
     - 3 ns
   * - Header vector ready
     - ``hv_readyK``
     - ``core_clk``
     - Input 290 ps max, 0 min
     - 3 ns
   * - Register ring
     - ``ring_in_*``, ``ring_out_*``
     - ``ring_clk``
     - Input and output 1.8 ns max, 0 min
     - 3 ns
   * - Resets
     - ``core_rst_n``, ``ring_rst_n``, ``rx_rst_nK``
     - none
     - Asynchronous, no budget outside the block
     - 3 ns
   * - Scan data
     - ``scan_in``, ``scan_out``
     - Its chain's clock
     - 250 ps, chains held
     - 3 ns on ``scan_clk``
   * - Scan controls
     - ``scan_mode``, ``scan_en``
     - static
     - Both held at 0
     - Both held at 1

The constraints take a setup uncertainty of 25 ps on ``core_clk`` and
``rx_clk``, 120 ps on ``ring_clk`` and 300 ps on ``scan_clk``, a hold
uncertainty of 8 ps, a flat 5% derate (10% on the banks), a BUFx4_ASAP7_75t_R
driving every input and 5 fF on every output. In the functional mode a scan
chain's ports are timed against the clock it runs on, ``rx_clkK`` for chain
4K, ``ring_clk`` for chain 39 and ``core_clk`` for the rest.

In run ``ems_signoff_01`` ``hv_data2[150]`` missed its output budget by 15.0 ps
at SS, and in run ``ems_signoff_04`` ``hv_data0[84]`` by 15.2 ps; in run
``ems_signoff_05`` and ``ems_signoff_06`` every output item passes at SS, TT
and FF, and in ``ems_signoff_07`` the slack check passes every item. Input
paths end at registers and clock gates and are judged with the block's own
setup. Flat timing of ``ems_signoff_07`` reads -6.4 ps at SS on one input,
``hv_ready0``, through the top to the enable of ``u_port0``'s output clock
gate, with the chip taking the 290 ps of that input's budget.

Resets
------

Each reset is asynchronous and active low, and is released through a
synchronizer in the block. A reset must stay low for at least four cycles of
each clock that it reaches, and every clock must keep running meanwhile.
``rx_clkK`` must run during a core reset too, because the lane FIFO's write
pointer is reset in that clock. No port accepts a transfer while a reset behind
it is low. A transfer is counted at the rising edge that samples it, edge 1
being the first rising edge of the port's clock after the reset has risen, and
the senders may start at the fourth edge.

.. list-table::
   :header-rows: 1

   * - Reset
     - What it does alone
     - Port
     - Senders start at
     - RTL takes from
   * - ``core_rst_n``
     - Resets the core logic of the top and of every partition, the registers
       and counters, and both pointers of every lane FIFO. Notices in the
       FIFOs and reads in flight are lost and never released. Writes still in
       the write pipeline are lost, and words already in the banks are kept.
       ``rel_valid`` and ``hv_valid`` stay low. A ring access taken meanwhile
       is carried out after the reset.
     - Context writes
     - 4th ``core_clk`` edge
     - 3rd
   * -
     -
     - Notice lanes
     - 4th ``rx_clkK`` edge
     - 2nd
   * - ``rx_rst_nK``
     - Resets lane K's capture and framing only, from the third ``rx_clkK``
       rising edge after it falls. Notices already captured and those in the
       FIFO are read and released as usual.
     - Notice lane K
     - 4th ``rx_clkK`` edge
     - 3rd
   * - ``ring_rst_n``
     - Resets the ring node only. Words passing through it and an access in
       progress are lost, and no response is sent. Registers, counters and
       traffic are untouched.
     - Register ring (a frame's header word)
     - 4th ``ring_clk`` edge
     - 3rd

The fourth edge is the one that the testbench uses after each reset, in mid
traffic (runs ``core_reset``, ``lane_reset``, ``lane_reset_full`` and
``ring_reset`` of the bench check, passed in ``ems_signoff_02``). The last
column follows from the RTL, where each reset leaves its two-flop synchronizer
at the second edge and the first input register then samples at the next one.
A notice after a core reset is taken one edge earlier, because the lane's
capture register is not reset by it and only the FIFO's write pointer waits
for the synchronizer. We checked the column with a short Icarus simulation of
the frozen RTL that presents one transfer at edge 1 to 5 after each reset and
looks for its effect (a write by the context that a later read returns, a
notice by its release and header vector, a ring read by its response). That
simulation is not part of the bench. The margin of an edge is not part of the
interface, and senders must not rely on it.

Power
-----

The block uses M8 and M9 for power only and expects the chip's bumps above it.
Its drop analysis assumes one VDD and one VSS bump site in every cell of a
50 um grid that starts at the block's origin, 52 cells of the L in all. Each
site is a 16 um pad on an M9 strap of its net, fed at five points along the
strap, 260 feed points for each net. In a cell that the notch or an edge cuts,
the two pads sit in the part of the cell that lies in the L, side by side, or
one above the other where that part is less than 32 um wide. ``make
ems-bumps`` computes the sites from the power grid and fails when the
committed list (``signoff/ems_power.toml``) differs.

Each SRAM is taken at 3.0 mW, 48 mW for the sixteen. Sign-off adds that to the
power that the macro's typical view gives, so the top's drop and power are
estimates. The static drop of 2.5% per rail is shared because the drops of the
two levels add.

.. list-table::
   :header-rows: 1

   * - Figure
     - Limit
     - VDD
     - VSS
     - Run
   * - Partition drop, fed at its M6 pins
     - 1.0%
     - 0.10%
     - 0.09%
     - ``ems_port_signoff_01``
   * - Top drop at the bump sites (estimate)
     - 1.5%
     - 0.887%
     - 1.054%
     - ``ems_signoff_06``
   * - Sum of the two levels (estimate)
     - 2.5%
     - 0.99%
     - 1.14%
     - ``ems_signoff_06``
   * - Power on the workload at SS, whole block (estimate)
     -
     - 185.9 mW
     -
     - ``ems_signoff_01``

A sparser bump map, or SRAMs that draw more than 3.0 mW, need the top's share
checked again.

Neighbours
----------

The traffic manager must respect these rules on each port (*Rugao-EMS
interface*, Notice lanes and Handle release).

- It holds at most 16 notices that it has sent and that have not been
  released, counting framing errors, which are released too.
- It sends a notice only for a handle whose write has been presented, at the
  latest at the ``rx_clk`` rising edge that carries the notice's first beat,
  and it has at most one unreleased notice for each handle.
- After a core reset it restarts its count at zero, because notices held in the
  block are lost and never released.
- It accepts releases in any order, at most one per cycle and port.

Each ingress pipe must respect these rules on its write port (*Rugao-EMS
interface*, Context writes and Reads against writes).

- Pipe p writes only handles whose bits 11:10 equal p. Other writes are
  dropped and counted.
- Writes spread over the pipe's four banks, as in-order or random handles do.
  A pipe that writes one bank in every cycle holds off reads of that bank for
  as long as it does so.
- A handle written within three cycles before a core reset is written again
  before its next notice.
- A new use of a handle is written after its release.

Each header vector port sends one vector every two core cycles at full load.
``hv_readyK`` goes straight into a register, and ``hv_dataK`` holds
while ``hv_validK`` is high and ``hv_readyK`` is low.

The block is node 1 on the register ring.

Scan
----

The 40 scan chains shift at up to 100 MHz with ``scan_mode`` and ``scan_en``
high and the lane clocks held low. Chains 4K to 4K+3 belong to port K, chain
4K being its lane's, and chains 32 to 39 to the top, chain 39 in the ring
domain. In the functional mode both controls are held low.

Hand-off views
--------------

``make handoff`` writes the views of both levels into ``build/handoff/`` from
their final databases, and ``make lane-report`` adds the lane report. None of
them is kept in the repository. The partition's views are the ones the top
was timed against, so an integrator who keeps ``ems`` as one block needs only
the ``ems`` files.

.. list-table::
   :header-rows: 1

   * - File
     - Contents
   * - ``ems.gds``, ``ems_port.gds``
     - Layout, the top with the eight partitions' layout in it
   * - ``ems.lef``, ``ems_port.lef``
     - Abstracts, with the occupied layers blocked
   * - ``ems_SS.lib``, ``ems_TT.lib``, ``ems_FF.lib`` and the same for ``ems_port``
     - Timing models, one per corner
   * - ``ems.v``, ``ems_port.v``
     - Netlists without fill and taps
   * - ``ems_SS.spef``, ``ems_TT.spef``, ``ems_FF.spef`` and the same for ``ems_port``
     - Parasitics. ASAP7 has one set of extraction rules, so the three
       files of a level hold the same extraction.
   * - ``ems_func.sdc``, ``ems_shift.sdc`` and the same for ``ems_port``
     - Constraints of each mode
   * - ``ems_pins.txt``, ``ems_port_pins.txt``
     - Pin order by edge, with layer and position
   * - ``lane_report.rst``
     - Capture slack at both ``rx_clk`` edges, clock and data arrival,
       clock-to-data spread and ``rx_clk`` insertion of every lane at SS and FF

The constraints are written by OpenSTA after it has read the project's SDC on
the routed database, so every loop and query has been replaced by its result.
The core-side port delays count from the mean clock arrival, which the file
gives as a ``-reference_pin`` on the register nearest that mean at SS and FF.
The clock groups carry OpenSTA's ``-allow_paths``, which keeps the crossing
bounds in force, and a tool without that option needs the groups replaced by
the bounds alone. The timing models are written without the constraints'
driving cell, because the model would otherwise count it into every arc.

The lane report also gives each lane's worst paths with a depth-based derate
in place of the flat 5%, after *Flat and depth-based derating on short and
long paths* (worked example). The lane paths have few stages, so that derate
is larger than the flat one, and the report shows how much of the capture
window the flat derate may leave uncovered. It is a sensitivity and not part
of sign-off.
