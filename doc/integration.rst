Rugao-EMS integration notes
===========================

Rugao-EMS is placed once in each egress slice as a hard block with an L-shaped
outline of 384.6 x 384.2 um. The egress pipeline that takes the header vectors
sits in the notch at the north-east corner, 153.8 x 192.0 um, which the block leaves free of cells, routes and
power. Ports, registers, ring frames and resets are specified in *Rugao-EMS
interface*. These notes cover what the chip must provide and respect around the
block.

Pins
----

Pins are listed from south to north on vertical edges and from west to east on
horizontal ones. Buses run from bit 0 upward in that direction.

.. list-table::
   :header-rows: 1

   * - Edge
     - Stretch
     - Pins in order
   * - West
     - At the height of the corridor, about y = 127 to 175 um
     - ``core_rst_n``, ``core_clk``, ``scan_clk``, ``scan_mode``, ``scan_en``,
       ``scan_in[39:0]``, ``scan_out[39:0]``
   * - West
     - Beside the bank field, about y = 177 to 383 um
     - ``ring_clk``, ``ring_rst_n``, ``ring_in_valid``, ``ring_in_data``,
       ``ring_out_valid``, ``ring_out_data``, then write ports 0, 1, 2 and 3,
       each as ``wr_validP``, ``wr_handleP``, ``wr_contextP``
   * - South
     - Under ``u_portK``, about x = 5 + 48K to 43 + 48K um
     - Each pin 0.18 um west of the partition pin that it serves, in the
       partition's order: ``rx_rst_nK``, ``rel_handleK`` bits 4, 8 and 2,
       ``rx_dataK[15:0]``, ``rx_clkK``, ``rx_dataK[31:16]``, ``rx_validK``,
       ``rel_handleK`` bits 9, 7 and 5, ``rel_validK``, ``rel_handleK`` bits 3,
       11, 1, 6, 0 and 10
   * - Notch, west edge
     - x = 230.8 um, y = 192.2 to 384.2 um
     - Header vector ports 0, 1, 2 and 3, each as ``hv_validK``, ``hv_readyK``,
       ``hv_dataK``
   * - Notch, south edge
     - y = 192.2 um, x = 231 to 385 um
     - Header vector ports 4, 5, 6 and 7, each as ``hv_validK``, ``hv_readyK``,
       ``hv_dataK``

Port 0's header vector is the southmost on the notch's west edge because its
partition is the farthest from the notch, which keeps its ``hv_ready`` wire
short enough for the 290 ps budget. The lane and release pins sit 5 um below
their partition, each 0.18 um (five M3 tracks) west of its partition pin. The
port's buffer stands between the two, so that no wire jogs in the gap, and each
lane's clock sits among its data pins and passes the same size of buffer. Pins on the west and notch west edges use M4
and M6, those on the notch south edge M5 and M7, and the lane and release
pins on the south edge M3, the layer of the partition pins above them. Every
pin sits on a routing track of its layer.

Clocks
------

.. list-table::
   :header-rows: 1

   * - Clock
     - Pin
     - What the chip must match
   * - ``core_clk``
     - West
     - Insertion inside the block is at most 595 ps, the neighbours' figure,
       so the chip tree can drive this pin at the same arrival as the
       neighbours' clock pins. The measured insertion at SS and FF comes with
       the hand-off views.
   * - ``rx_clkK``
     - South, among lane K's data
     - Route the clock and its 33 data and valid bits as one group, so each bit
       is valid from 280 ps before to 280 ps after each clock edge at the
       block's pins. Insertion inside the block (at most 350 ps) needs no
       matching.
   * - ``ring_clk``
     - West
     - Asynchronous, nothing to match
   * - ``scan_clk``
     - West
     - Shift only, nothing to match

Core-side port budgets count from the mean clock arrival at the block's
registers, as for the neighbours. ``rx_clkK`` must keep running while
``rx_rst_nK`` is low, because the lane reset is sampled by that clock.

Power
-----

The block uses M8 and M9 for power only and expects the chip's bumps above it.
Its IR analysis assumes one VDD and one VSS bump site in every cell of a 50 um
grid that starts at the block's origin, 52 cells of the L in all, each site a
16 um pad on an M9 strap of its net. In a cell that the notch or an edge cuts,
the two pads sit in the part of the cell that lies in the L, side by side, or one
above the other where that part is less than 32 um wide. The analysed feed points
are listed in ``signoff/ems_power.toml``. Each SRAM is taken at 3.0 mW, 48 mW
for the sixteen. The drop is budgeted at 1.5% of the supply in the top and 1.0%
in the partitions, 2.5% in all. The partition's share is met (0.10% at its
pins); the top's has not been analysed yet. A sparser bump map, or SRAMs that
draw more, needs the top's share checked again.

Register ring
-------------

The block is node 1 on the register ring. Its ring ports are on the west edge and
run on ``ring_clk`` at 250 MHz with 1.8 ns of budget at the input and the output.

Traffic manager
---------------

The traffic manager must respect these rules on each port.

- It holds at most 16 notices that it has sent and that have not been released,
  counting framing errors, which are released too.
- It sends a notice only for a handle whose write has been presented, at the
  latest at the ``rx_clk`` rising edge that carries the notice's first beat.
- It has at most one unreleased notice for each handle.
- It sends no notice while ``core_rst_n`` or that lane's ``rx_rst_nK`` is low,
  and sends the first notice after either rises at the fourth ``rx_clk`` rising
  edge or later.
- After a core reset it restarts its count at zero, because notices held in the
  block are lost and never released.
- It accepts releases in any order, one per cycle and port at most.

Ingress pipelines
-----------------

Each ingress pipe must respect these rules on its write port.

- Pipe p writes only handles whose bits 11:10 equal p. Other writes are
  dropped and counted.
- Writes spread over the pipe's four banks, as in-order or random handles do.
  A pipe that writes one bank in every cycle holds off reads of that bank for as
  long as it does so.
- There is no ready. The pipe writes nothing while ``core_rst_n`` is low and
  resumes at the fourth ``core_clk`` edge after it rises or later.
- A write that falls between a handle's notice and its release may be read
  either way, so a new use of a handle is written after the release.

Egress pipeline
---------------

Each header vector port is a valid/ready pair with 290 ps of budget on
``hv_validK``, ``hv_dataK`` and ``hv_readyK``. ``hv_readyK`` goes straight into a
register, and ``hv_dataK`` holds while ``hv_validK`` is high and ``hv_readyK`` is
low. Each port can send one vector every two core cycles.

Scan
----

The 40 scan chains are shifted at up to 100 MHz with ``scan_mode`` and ``scan_en``
high. Chains 4K to 4K+3 belong to port K, chain 4K being its lane's, and chains
32 to 39 to the top. In the functional mode both controls are held low.
