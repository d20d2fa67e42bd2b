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

Figures come from the runs named, on the commit given. Placed figures are at
the SS corner (0.63 V, 100 C) with scan flops, clock gates, 5% OCV and the
specification's uncertainty, and ideal clocks unless a clock tree is named. The
SRAM has a typical-only model, so every figure that involves it is an estimate.

| Target (specification) | Limit | Measured | Run, commit |
|---|---|---|---|
| `core_clk` at SS, `ems_port` placed | slack >= 0 (placement goal: -42 ps, 5% of the period) | +90.6 ps | `ems_port_place_05`, e1c9252 |
| `core_clk` at SS, `ems` placed, inside the top | slack >= 0 (placement goal: -42 ps, 5% of the period) | **-93.0 ps** (allocation path, 25 levels) | `ems_place_04`, 2da7176 |
| `core_clk` at SS, `ems` placed, all endpoints | slack >= 0 | **-131.4 ps** (lane inputs, against the partition's pre-tree view) | `ems_place_04`, 2da7176 |
| Throughput, in-order handles | <= 2.0 cycles per vector | 2.0000 | bench `workload`, 8fd3b61 |
| Throughput, random handles | <= 2.0 cycles per vector | 2.0000 (seeds 1 to 12) | bench `random_handles`, 8fd3b61 |
| Read latency without contention | <= 8 cycles | 7 cycles | probe `isolated`, 8fd3b61 |
| Lane clock-to-data spread | <= 60 ps | 36.2 ps at global route, SS (`ems_port` only) | `ems_port` shift_03, working tree of this commit |
| `rx_clk` insertion | <= 350 ps | 189.6 ps at SS (`ems_port` tree, placement parasitics) | `ems_port` cts_02, working tree of this commit |
| `core_clk` insertion, flat | <= 595 ps | not measured (partition alone 180 ps mean at SS) | `ems_port` cts_02 |
| `core_clk` skew across levels | <= 100 ps | not measured | none |
| Capture slack at both `rx_clk` edges, 8 lanes | >= 0 | not measured | none |
| SLVT share | <= 35% per level | `ems_port` 0.0%, `ems` 3.0% | place runs above |
| Static IR drop | <= 2.5% (1.5% top, 1.0% partition) | partition 0.31% (estimate, flat activity); top not run | `ems_port_place_05` |
| Cells, `ems` | estimate 19,000, ceiling 38,000 | 47,244 at synthesis | `ems_allocation_01` |
| Cells, `ems_port` | estimate 20,000 | 11,205 placed, `CONTEXT_DEPTH` 14 | `ems_port_place_05` |
| Partition outline | 58% at start | 36.2 x 121.0 um, 59.6% placed | `ems_port_place_05` |
| Top outline | L, notch 40% W x 50% H | 384.6 x 351.0 um, notch 153.8 x 175.5 um | `ems_floorplan_01` |


## Status

Nothing is signed off yet: no level has a routed database, and `signoff run`
has been run whole on neither level.

Closed:
- The specification (`doc/interface.rst`), the plan with its derived sizes,
  the review table with both plan reviews and the review of the allocation
  change, and the Murphi models of the handle protocol and the bank pipeline
  (`make model`), each with its expected counterexample on the earlier rules.
- RTL of both levels at full size, and a bench of twelve runs written from the
  specification, all passing (`make ci`). Mutants pass at both levels. At
  `ems` 26 of 30 are caught, and 19 of 20 in control logic. The survivors
  are a sit-out flag and a hold-rule age bit in one request queue, which
  only reorder grants, the lost reset of a write-pointer synchronizer and of
  a context buffer flag, and a skid-buffer index bit that Verilator
  truncates.
- Both levels through global placement by `make` (the partition from a clean
  checkout in every CI run, the top by `make ems-place` in run `ems_place_04`),
  the partition's floorplan check (which fails on a deliberately bad settings
  file), and the early sign-off of both levels.

Open:
- `ems` misses the placed setup target. The allocation path (queue entry,
  nomination, need class, round-robin grant, command select) has 23 to 26
  levels since the need-class allocation went in and reads -93.0 ps. The fix is
  in the RTL: take the class and hold decisions out of the grant cycle.
- The lane inputs at the top read -131.4 ps because the partition's views were
  written before its clock tree. Views from the routed partition replace them.
- A short global route of the top estimates about 29,000 overflow, most of it
  over the bank field where the 128-bit crossbar runs. The plan's 64-bit
  fallback is not built.
- The partition's clock trees and routing are in progress (runs `ems_port_cts_01`
  and `ems_port_shift_01`); nothing is routed to GDS yet.
- The top's chains cannot meet the 10% balance while chains keep to one clock
  domain (7 core chains of 1,576 flops, one ring chain of 122).
- `ems` is 2.5 times its cell estimate and over the ceiling in its limits file
  (the synthesis size check allows 1.5 times the ceiling); `ems_port` is about
  half its estimate even at `CONTEXT_DEPTH` 14, the largest allowed.
- The Murphi bank pipeline model still checks four credits, a two-entry buffer
  and oldest-only nomination, not the need-class allocation.
- Not built yet: flat timing across the levels, the per-lane capture report,
  the IR-drop sum, the scan shift simulation and the four-state simulation.


## Building and testing

The project needs these tools on the path: `signoff` (the sign-off command,
which judges every check that it names), Yosys with `read_slang`, OpenROAD,
Verilator, Icarus Verilog, KLayout and Python 3, and the ASAP7 platform of
OpenROAD-flow-scripts in `$FLOW_HOME`. `make model` also needs `rumur`
(Debian package).

| Command | What it does |
|---|---|
| `make ci` | The test command: lock, design, bench and mutants at both levels, `ems_port` through global placement with its floorplan check, and the early sign-off of both levels |
| `make` | Both levels through global placement. The top reads the partition's views from its routed database, which takes the partition through its clock trees and routing first; `EMS_PORT_VIEW_STAGE=place` takes them from its placement instead |
| `make model` | The Murphi models of the handle protocol and the bank pipeline (outside CI) |
| `make cases` | Regenerates `tests/cases` from the reference model |
| `make probe` | The probe bench: request-to-grant waits, read latency, lost return slots |

Build results go to `build/`. Stages are redone when the content of their
inputs changes.

## Repository

| Folder | Contents |
|---|---|
| `rtl/` | Verilog, one module per file |
| `sim/` | Simulation models of the SRAM macro and the LVT clock gate |
| `tb/` | The self-checking testbench and its list of open runs |
| `model/` | Reference model, case generator and Murphi models |
| `tests/` | Cases read by the bench, and the probe bench |
| `constraints/` | SDC by level and mode |
| `flow/` | Yosys and OpenROAD scripts, one per stage, and their make rules |
| `designs/`, `signoff/` | Sign-off configuration, locked limits and the pending list |
| `doc/` | Plan, interface, design review, model checking, integration notes |
| `runs/` | Table of runs and a record of each run that decided something |
