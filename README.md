# Rugao-EMS

Rugao-EMS is the egress metadata scratchpad of one egress slice of a 25.6 Tb/s
deep-buffer router, in ASAP7 at 1.2 GHz. Four ingress pipelines write a
120-bit context for each 12-bit packet handle into sixteen 256x128 SRAM banks
with SEC-DED check bits. Eight ports each take dequeue notices on a 600 MHz DDR
lane, read the context of each notice, release the handle to the traffic
manager, and send a 160-bit header vector to the egress pipeline in the notch of
the block's L-shaped outline. The top `ems` holds the banks, the write path,
read arbitration, the read crossbar and the register ring node; the partition
`ems_port` is hardened once and placed eight times.

![ems at global placement](doc/images/ems_place.png)

## Targets and results

Figures come from the runs named, on the commit given. They are at the SS
corner (0.63 V, 100 C) with scan flops, clock gates, 5% OCV and the
specification's uncertainty, unless another corner is named. Placed figures of
the top use ideal core and ring clocks. The SRAM has a typical-only model, so
every figure that involves it is an estimate.

| Target (specification) | Limit | Measured | Run, commit |
|---|---|---|---|
| `core_clk` at SS, `ems_port` | slack >= 0 | +6.0 ps, routed and extracted, signed off | `ems_port_signoff_01`, d5210bf |
| Hold at FF, `ems_port` | slack >= 0 | +6.1 ps, signed off | `ems_port_signoff_01`, d5210bf |
| `core_clk` at SS, `ems` placed, all endpoints | slack >= 0 (placement goal: -42 ps, 5% of the period) | +0.4 ps (a header vector of `u_port0` to the notch) | `ems_place_10`, f5b15b1 |
| `core_clk` at SS, `ems` placed, inside the top | slack >= 0 (placement goal: -42 ps) | +1.2 ps; hold +9.9 ps with ideal clocks | `ems_place_10`, f5b15b1 |
| Throughput, in-order handles | <= 2.0 cycles per vector | 2.0000 | bench `workload`, 724f9b4 |
| Throughput, random handles | <= 2.0 cycles per vector | 2.0000 (bench seed 1); probe seeds 1 to 45 give 2.0000 except **seed 26, 2.0003** (a listed miss) | bench `random_handles` and probe, 724f9b4 |
| Read latency without contention | <= 8 cycles | 8 cycles to the partition response register, 7 to the return register | probe `isolated`, 724f9b4 |
| Lane clock-to-data spread | <= 60 ps | 58.1 ps at SS, 34.3 ps at FF (`ems_port` alone, extracted, the partition's own report) | `ems_port_signoff_01`, d5210bf |
| Capture slack at both `rx_clk` edges, 8 lanes | >= 0 | all eight lanes pass flat at SS and FF: setup +63.4 ps worst (SS, falling edge), hold +233 ps worst; spread 58.2 ps SS, 38.2 ps FF (estimate for the top's part) | `ems_flat_01`, 0ccd3a8 |
| `rx_clk` insertion | <= 350 ps | 202.0 ps at SS (`ems_port`, extracted) | `ems_port_signoff_01`, d5210bf |
| `core_clk` insertion, flat | <= 595 ps | 515.7 ps at SS, 338.1 ps at FF (estimate: top tree on the place 07 database, placement parasitics) | `ems_flat_01`, 0ccd3a8 |
| `core_clk` skew across levels | <= 100 ps | **121.0 ps** at SS, 84.1 ps at FF (same estimate) | `ems_flat_01`, 0ccd3a8 |
| Port registers from the mean | <= 35 ps (flat) | **+63.8 ps** at SS, **+51.1 ps** at FF flat (same estimate); `ems_port` alone 9.7 and 12.9 ps | `ems_flat_01`, `ems_port_signoff_01` |
| SLVT share | <= 35% per level | `ems_port` 0.1%, `ems` 0.4% (placed) | `ems_port_signoff_01`, `ems_place_10` |
| Static IR drop | <= 2.5% (1.5% top, 1.0% partition) | partition 0.10% (sign-off, ideal supplies at its M6 pins); top not run | `ems_port_signoff_01` |
| Cells, `ems` | estimate 19,000, ceiling 38,000 | 48,084 at synthesis, 57,889 placed | `ems_place_10`, f5b15b1 |
| Cells, `ems_port` | estimate 20,000 | 11,354 at synthesis, 12,728 routed, `CONTEXT_DEPTH` 14 | `ems_port_signoff_01`, d5210bf |
| Partition outline | 58% at start | 36.2 x 121.0 um, 59.6% placed, 65.8% routed | `ems_port_signoff_01` |
| Top outline | L, notch 40% W x 50% H | 384.6 x 351.0 um, notch 153.8 x 175.5 um | `ems_floorplan_01` |

## Status

`ems_port` is signed off: the whole `signoff run` gave SIGNOFF PASS on its
routed database (run `ems_port_signoff_01`, commit d5210bf; the partition's RTL
and scripts have not changed since). The top is placed and has a first clock
tree, but it does not route yet, and `signoff run` has not been run whole on
it, so the design as a whole is not signed off.

Closed:
- The specification (`doc/interface.rst`), the plan with its derived sizes,
  the review table with both plan reviews and the reviews of later
  architecture changes, and the Murphi models of the handle protocol and the
  bank pipeline (`make model`), each with its expected counterexample on the
  earlier rules.
- RTL of both levels at full size, and a bench of twelve runs written from the
  specification, all passing, with coverage and mutants in CI at both levels:
  `ems` 100% of lines and 99.4% of branches, 26 of 30 mutants caught (19 of 20
  in control logic); `ems_port` 100% and 98.5%, 27 of 30 mutants.
- Both levels placed by `make` within the placement goal at SS, the top
  against the routed partition's views (`ems_place_10`).
- `ems_port` through scan, clock trees, routing, GDS and its views for each
  corner, signed off.
- The project's own checks in CI: the floorplan and scan check of the placed
  partition, the four-state simulation (`make fourstate`) and the scan shift
  simulation of the partition's chains (`make scan-shift`), each with a bad
  input that it must reject. The scan shift simulation also passed on the
  top's 40 chains at placement (15 minutes, outside CI).

Open:
- The top's routing. A global route of the placed top (`ems_place_10`) leaves
  12,630 overflow after eight congestion iterations, almost all on horizontal
  layers over the corridor and the lower bank row between x = 100 and 150 um,
  where the 128-bit crossbar converges on the return ports. Facing the banks
  of each pair across one channel brought it down from about 15,100; the
  plan's 64-bit crossbar is the next step (`ems_groute_01`).
- The top's clock tree is a first cut (`ems_cts_01`). From `make` on the
  present placement it misses setup by 24.8 ps at SS and holds the port
  registers only within 46 to 53 ps of the mean (limit 35). Flat timing
  (`make flat-timing`, `ems_flat_01`, on an older tree with estimated top
  parasitics) shows why: the tree aims the top's registers at the partition
  pin arrival plus the partition's own insertion, but flat the partition's
  registers arrive about 27 ps earlier, so skew reads 121 ps at SS. The
  figures are in `signoff/pending`.
- The top's routing, final views and whole sign-off, and the sum of the two
  levels' IR drops. `make signoff` runs what exists and fails at the top's
  routing and sign-off.
- The nominee register took the plan's spare latency cycle: a read takes 7
  cycles to the return register, where the specification counts, and 8 to
  the partition response register, so no cycle is left for a repeater stage.
  `CONTEXT_DEPTH` 14, the largest allowed, has no entry of margin left over
  the probe's runs.
- Throughput with random handles: probe seed 26 loses one return slot to
  round-robin and reads 2.0003 cycles per vector (the earlier queue lost one on
  seed 15 instead); the other seeds from 1 to 45 read 2.0000. `make probe` runs
  both seeds and fails on them, and the miss stands in `signoff/pending`.
- `ems` is 2.5 times its cell estimate and over the ceiling in its limits file
  (the synthesis size check allows 1.5 times the ceiling); `ems_port` is about
  half its estimate even at `CONTEXT_DEPTH` 14.
- The Murphi bank pipeline model still checks four credits, a two-entry buffer
  and oldest-only nomination in the allocation cycle, not the need-class
  allocation or the registered nomination.
- Mutant survivors at `ems`: two changes to the sit-out and hold rules that only
  reorder grants, a write-pointer synchronizer's reset that a reset of the
  specified length hides, a context buffer flag's reset, and a skid-buffer
  index bit that Verilator truncates.
- The four-state simulation runs the RTL, whose `if` takes an unknown condition
  as false, so it catches a missing reset only where the unknown reaches a
  control output; a skipped ring or lane reset passes it.
- The bench's twelve runs take 29 to 36 s together on this machine, close to
  their 40 s budget.
- The RTL is not frozen.

## Building and testing

The project needs these tools on the path: `signoff` (the sign-off command,
which judges every check that it names), Yosys with `read_slang`, OpenROAD,
Verilator, Icarus Verilog, KLayout and Python 3, and the ASAP7 platform of
OpenROAD-flow-scripts in `$FLOW_HOME`. `make model` also needs `rumur`
(Debian package).

| Command | What it does |
|---|---|
| `make ci` | The test command: lock, design, bench, coverage and mutants at both levels, the four-state simulation, `ems_port` through global placement with its floorplan check and scan shift simulation, and the early sign-off of both levels |
| `make signoff` | Both levels to their last stage, `signoff run` on each, and the project's own checks (hours, outside CI) |
| `make` | Both levels through global placement. The top reads the partition's views from its routed database, which takes the partition through its clock trees and routing first; `EMS_PORT_VIEW_STAGE=place` takes them from its placement instead |
| `make model` | The Murphi models of the handle protocol and the bank pipeline (outside CI) |
| `make cases` | Regenerates `tests/cases` from the reference model |
| `make probe` | The probe bench: request-to-grant waits, read latency, lost return slots |
| `make fourstate` | Four-state simulation of the top's RTL after reset |
| `make scan-shift` | Scan shift simulation of a placed level's chains (`SCAN_LEVEL`, `SCAN_ODB`) |
| `make flat-timing` | Both levels timed flat at SS and FF: insertion, skew, port-register spread, the per-lane capture report of all eight lanes, worst slack per clock (`FLAT_TOP_NETLIST`, `FLAT_TOP_SPEF` until the top is routed) |

Build results go to `build/`. Stages are redone when the content of their
inputs changes.

## Repository

| Folder | Contents |
|---|---|
| `rtl/` | Verilog, one module per file |
| `sim/` | Simulation models of the SRAM macro and the LVT clock gate |
| `tb/` | The self-checking testbench and its list of open runs |
| `model/` | Reference model, case generator and Murphi models |
| `tests/` | Cases read by the bench, the probe bench, the four-state and scan shift simulations |
| `constraints/` | SDC by level and mode |
| `flow/` | Yosys and OpenROAD scripts, one per stage, and their make rules |
| `designs/`, `signoff/` | Sign-off configuration, locked limits and the pending list |
| `doc/` | Plan, interface, design review, model checking, integration notes |
| `runs/` | Table of runs and a record of each run that decided something |
