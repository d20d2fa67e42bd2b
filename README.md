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

![ems placed (run ems_place_11)](doc/images/ems_place.png)

![ems routed, unclean (run ems_signoff_02, make signoff from a clean checkout at bce38cc)](doc/images/ems_final.png)

![ems after the router's 64 passes, 6 markers left (run ems_route_08, d530c8f)](doc/images/ems_route_08_routed.png)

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
| `core_clk` at SS, `ems` placed, all endpoints | slack >= 0 (placement goal: -42 ps, 5% of the period) | 0.0 ps worst, hold +9.8 ps with ideal core clock | `ems_place_12`, e095619 |
| `core_clk` at SS and FF, `ems` after its clock tree | slack >= 0 | setup +3.6 ps SS, hold +14.9 ps SS and +3.8 ps FF (placement parasitics, padded cells, delayed ring tree, denser grid) | `ems_route_08`, 24faff1 |
| Detailed routing of `ems` | no violation | **6** after the router's 64 passes (42,311 after pass 0, 713 after pass 3), all M2 spacing between obstructions on the notch's west edge, with no wire among them; 14,185 after two passes from the clean checkout | `ems_route_08`, d530c8f; `ems_signoff_02`, bce38cc |
| `core_clk` at SS and FF, `ems` routed and extracted (unclean route) | slack >= 0 | sign-off: **setup -97.5 ps at SS** (230 endpoints), **hold -7.5 ps at FF** (29), **shift hold -241.2 ps at SS** (969), shift output hold -182.1 ps, shift removal -63.7 ps | `ems_signoff_02`, bce38cc |
| Global routing of `ems` | no overflow | **0**; repair on global-route parasitics reached setup +10.0 ps and hold +10.0 ps, and the stage ends at **setup -33.8 ps at SS** (a partition chain output to `scan_out[29]` across the die) and **hold -3.0 ps at FF** after legalization and the incremental route (route 07's -283.7 ps did not recur) | `ems_route_08`, d530c8f |
| Throughput, in-order handles | <= 2.0 cycles per vector | 2.0000 | bench `workload`, 724f9b4 |
| Throughput, random handles | <= 2.0 cycles per vector | 2.0000 (bench seed 1); probe seeds 1 to 45 give 2.0000 except **seed 26, 2.0003**, and 7 of seeds 1 to 300 lose one slot (a listed miss) | bench `random_handles` and probe, 724f9b4; `ems_probe_01` |
| Read latency without contention | <= 8 cycles | 8 cycles to the partition response register, 7 to the return register | probe `isolated`, 724f9b4 |
| Lane clock-to-data spread | <= 60 ps | 58.1 ps at SS, 34.3 ps at FF (`ems_port` alone, extracted, the partition's own report) | `ems_port_signoff_01`, d5210bf |
| Capture slack at both `rx_clk` edges, 8 lanes | >= 0 | all eight lanes pass flat on the routed top at SS and FF: setup +87.0 ps worst (SS, falling edge), hold +219.6 ps worst; spread 58.3 ps SS | `ems_signoff_02` (flat timing), bce38cc |
| `rx_clk` insertion | <= 350 ps | 202.0 ps at SS (`ems_port`, extracted) | `ems_port_signoff_01`, d5210bf |
| `core_clk` insertion, across both levels | <= 595 ps | flat, routed top: 481.0 ps at SS (mean 438.9), 323.2 ps at FF | `ems_signoff_02` (flat timing), bce38cc |
| `core_clk` skew across levels | <= 100 ps | flat, routed top: 81.5 ps at SS, 57.0 ps at FF | `ems_signoff_02` (flat timing), bce38cc |
| Port registers from the mean | <= 35 ps (flat) | flat, routed top: **-38.8 ps at SS** (`write_path[2]` context), -19.2 ps at FF; route 08 tree 23.9 ps SS, 23.7 ps FF (placement parasitics), 27.9 and 24.6 ps at the end of its global-route stage; `ems_port` alone 9.7 and 12.9 ps | `ems_signoff_02` (flat timing), `ems_route_08`, `ems_port_signoff_01` |
| SLVT share | <= 35% per level | `ems_port` 0.1%, `ems` 1.9% routed | `ems_port_signoff_01`, `ems_route_06` |
| Static IR drop | <= 2.5% (1.5% top, 1.0% partition) | partition 0.10% (sign-off, ideal supplies at its M6 pins); top at the 260 bump sites, old grid: **5.60% VDD, 3.27% VSS**, so the sum is **5.70%**; new grid, own analysis on route 05 (not a sign-off figure): 0.91% VDD, 1.02% VSS | `ems_port_signoff_01`, `ems_signoff_02`, `ems_ir_01` |
| Cells, `ems` | estimate 19,000, ceiling 38,000 (size check 1.5 x 38,000) | 48,084 at synthesis, within the size check; 57,827 placed, 67,969 after the tree | `ems_place_12`, `ems_cts_02` tree 06 |
| Cells, `ems_port` | estimate 20,000 | 11,354 at synthesis, 12,728 routed, `CONTEXT_DEPTH` 14 | `ems_port_signoff_01`, d5210bf |
| Partition outline | 58% at start | 36.2 x 121.0 um, 59.6% placed, 65.8% routed | `ems_port_signoff_01` |
| Top outline | L, notch 40% W x 50% H | 384.6 x 384.2 um, notch 153.8 x 192.0 um, with the port buffer band (384.6 x 383.1 um before it) | `ems_band_01`, b48e00a; `ems_place_11`, 580347e |
| Channels between partitions | <= 12 um | 11.682 um, all seven (12.258 um for four in `ems_place_11`) | `ems_place_12`, e095619 |

## Status

`ems_port` is signed off: the whole `signoff run` gave SIGNOFF PASS on its
routed database (run `ems_port_signoff_01`, commit d5210bf), and again, with
the same figures, in fresh clones of this repository at b9f2450, 50feea7 and
bce38cc, whose partition files are unchanged since d5210bf.

`make signoff` has run to its end once from a clean checkout (run
`ems_signoff_02`, commit bce38cc): both levels from their sources to GDS, the
sign-off command on each, flat timing, both scan shift simulations, the
four-state simulation, the probe and the drop sum. The top's run reads
SIGNOFF OPEN (not signed off) with 21 checks passed, and every miss stands in
`signoff/pending`. Its detailed route is not clean: two router passes leave
14,185 violations (13,790 in `ems_route_06`, 23,074 without the crossbar
density cap in `ems_route_05`), most of them in the gap between the two bank
rows. The design as a whole is not signed off.

Route 08 took the padded cells, the crossbar cap over the bank-row gap, the
delayed ring tree and the denser power grid of commit 22d8b2c through global
routing with no overflow, and its detailed route runs the router's stock 64
passes (`ems_route_08`). Placing each port's return buffer and register above
its partition was judged at global route and not adopted (`ems_route_09`). Two
changes came after route 08 and have not been through the top's flow: the port
buffer band under the partitions, which raises the outline by 1.08 um (commit
b48e00a, placed and routed on one partition column and placed on the top in
`ems_band_01`), and partition views whose clock-to-output arcs are no longer
14 ps slow at SS (commit 5488e33). The figures of this README come from the runs named in
them, at the commits named. The RTL is frozen at commit 724f9b4 (see the plan,
*RTL freeze and outline*).

Closed:
- The specification (`doc/interface.rst`), the plan with its derived sizes,
  the review table with both plan reviews and the reviews of later
  architecture changes, and the Murphi models of the handle protocol and the
  bank pipeline (`make model`, 8 minutes), each with its expected
  counterexample on the earlier rules. The bank pipeline model follows the
  allocator as built: need classes, the registered nomination, five credits,
  the three-entry return buffer, the sit-out and the hold for the oldest entry.
- RTL of both levels at full size, and a bench of twelve runs written from the
  specification, all passing, with coverage and mutants in CI at both levels:
  `ems` 100% of lines and 99.4% of branches, 27 of 30 mutants caught (19 of 20
  in control logic); `ems_port` 100% and 98.5%, 29 of 30 mutants. The bench's
  twelve runs take about 21 s.
- Both levels placed within the placement goal at SS, the top against the
  routed partition's views (`ems_place_11` from `make`; `ems_place_12`, with
  unbuffered lane nets and channels of 11.682 um, from the same scripts in a
  clean worktree). The floorplan check measures the partition channels too
  (review finding C2).
- The top's routing room. A 50 um corridor and a 24 um gap between the bank
  rows, with less capacity held back on M4 to M7, take the global route from
  12,630 overflow to none (`ems_groute_02`). A 64-bit crossbar was tried and
  dropped: it cost 2.5% of the return slots with random handles.
- The top's clock tree aims at the partition's insertion measured from its
  pin (150.3 ps at SS, not the 175.7 ps of its own report, which counts a
  driving cell). Late leaves hang on the core-tree net that brings them
  nearest that target, and each bank clock pin has a buffer of its own.
  Tree 06 meets setup and hold at SS and FF after repair, skew (83.5 ps) and
  the port-register spread (20.6 ps) on placement parasitics (`ems_cts_02`).
- `ems_port` through scan, clock trees, routing, GDS and its views for each
  corner, signed off.
- The first full pass of the top: scan, clock trees, global and detailed
  routing (unclean), the ECO stages, fill, final views and GDS with the eight
  partitions' layout, by `make` (`ems_route_05`, `ems_route_06`), and one
  whole `signoff run` in both modes at every corner (`ems_signoff_01`), whose
  every miss stands in `signoff/pending`. Flat timing, the bump sites and the
  drop figures were taken on it.
- `make signoff` from a clean checkout, start to end in 4.5 hours
  (`ems_signoff_02`, commit bce38cc): the partition signed off again, the top
  SIGNOFF OPEN with 21 checks passed and every miss pending. The drop sum
  script then took the ir check's "open" status for a check that had not run;
  it now reads the drops of a pending miss and still fails on a drop that was
  not measured.
- The project's own checks in CI: the floorplan and scan check of the placed
  partition, the four-state simulation of the RTL (`make fourstate`) and of
  both levels' synthesized netlists (`make fourstate-netlist`, a minute after
  synthesis), and the scan shift simulation of the partition's chains
  (`make scan-shift`), each with a bad input that it must reject. Outside CI:
  the scan shift simulation of the top's 40 chains (15 minutes), flat timing (`make flat-timing`), the bump sites for
  the top's drop analysis (`make ems-bumps`) and the sum of the two levels'
  drops (`make ir-sum`).

Open:
- The top's detailed route. The flow now runs the router's stock 64 passes
  (`routing.tcl`). On route 08 they took the markers from 42,311 after the
  first pass to 713 after the fourth and 6 from the 23rd on, all M2 spacing
  between obstructions at three places on the notch's west edge, whose cause
  has not been found (`ems_route_08`, 70 minutes on 12 threads). Route 08 has
  not been through the ECO and final stages or sign-off. Earlier runs stopped
  after two passes. Without a density cap, 77% of the 23,074 violations sat in the middle of the corridor,
  where the crossbar's return logic for all eight ports is packed
  (`ems_route_05`). With that logic capped at 30% of the rows there, the
  violations fell to 13,790 and 14,185 (`ems_route_06`, `ems_signoff_02`),
  now mostly in the gap between the two bank rows, where the mux trees moved,
  and at the cap's east flank. Padded cells and the same cap over the gap
  (commit 082d7bc) keep the gap's M2 squares at 81% of their tracks at most
  at global route, with two squares over 75%, while the corridor at the cap's
  east flank (x 190 um, y 160 to 170 um) reaches 100% on M2 and 92% on M3 and
  M4 (`ems_route_08`). The sign-off's drc (M4 spacing and bends, V4
  spacing, all in the gap), lvs (501 shorts) and routing checks fail on the
  unclean route (`ems_signoff_02`).
- The ECO stages copy the database through while the route is unclean: on it
  the router's ECO pass took up the whole top (3.47 million violations,
  43 GB) instead of the changed nets. Timing is therefore unrepaired on
  extracted parasitics: setup -97.5 ps at SS, hold -7.5 ps at FF; shift-mode
  hold -241.2 ps at SS on 969 endpoints (ring data into core registers),
  shift output hold -182.1 ps (ring outputs) and removal -63.7 ps on the core
  reset synchronizer (`ems_signoff_02`). The delayed ring tree of commit
  082d7bc brings the ring registers to the core registers' mean at the tree
  stage (`ems_route_07`) and has not been signed off.
- Flat timing on the routed top (`ems_signoff_02`): insertion, skew and all
  eight lanes pass; the port registers sit 38.8 ps from the flat mean at SS
  (limit 35, a write port's context register), setup misses by 97.5 ps at SS
  and hold by 7.5 ps at FF.
- The top's static IR drop with the old grid is 5.60% on VDD and 3.27% on VSS
  against its 1.5%, worst in the rail row above the lower bank row, which the
  bank grid's halo left without a via, so the sum of both levels is 5.70%
  against 2.5%
  (`ems_signoff_02`). The new grid of commit 22d8b2c (denser M8 and M9, M5
  straps every 3.6 um, a bank halo that no longer drops a rail row) reads
  0.91% and 1.02% in our own analysis of route 05 (`ems_ir_01`), which is no
  sign-off figure. Route 08 placed and globally routed it; the sign-off drc has
  not seen its M8 and M9, which are 64% metal at the wide-metal spacing.
- Sign-off's electrical check: up to 114 pins over the 320 ps slew limit
  (453.7 ps at SS) and one output over its capacitance limit by 0.9 fF, on
  nets of the unclean route (`ems_signoff_02`); on that route the 376 lane
  and release ports go straight to their partition's pins. The port buffer
  band of commit b48e00a gives each its own buffer, placed by script in a
  5 um gap. One partition column routed with no violation, and the lane's
  clock-to-data spread went from 58.2 to 58.7 ps at SS against 60; the top
  has been placed with it but not routed (`ems_band_01`). Sign-off's clock check: one bank
  output register on a port path is clocked 47.4 ps after the mean at SS
  (limit 41.7 ps); the clock-pin slew of the first run now passes
  (`ems_signoff_02`).
- The top's whole run is not recorded in `runs/signoff.csv`, since
  `make signoff` runs the command without `--record`.
- The nominee register took the plan's spare latency cycle: a read takes 7
  cycles to the return register, where the specification counts, and 8 to
  the partition response register, so no cycle is left for a repeater stage.
  `CONTEXT_DEPTH` 14, the largest allowed, has no entry of margin left over
  the probe's runs.
- Throughput with random handles: probe seed 26 loses one return slot to
  round-robin and reads 2.0003 cycles per vector. Over seeds 1 to 300, seven
  seeds lose one slot each, when two critical ports move in step over the same
  banks or a bank is hot. Three attempts have not closed it; the last, a fix of
  review finding B8, moved the losses to four other seeds and was not adopted
  (`ems_probe_01`). `make probe` runs seeds 15 and 26 and fails on seed 26, and
  the miss stands in `signoff/pending`.
- Review finding B8: a critical port's sit-out reads blocked bits a cycle old,
  so a port can be left without a nominee for a cycle. The bank pipeline model
  shows it, and the probe counts 291 such sit-outs in 1,483 over random seeds
  1 to 45. Reading the next cycle's blocked bits passes the model at one bank
  and leaves 2 in 1,669 in the probe, where the sit-out meets the hold for the
  oldest entry (found in the model by hand with two banks and three queue
  entries). It does not raise throughput (`ems_probe_01`), so the RTL keeps
  the old check.
- Mutants: 27 of 30 caught at `ems` and 29 of 30 at `ems_port`. Five of the
  six survivors change nothing at the ports (two resets that the reset
  synchronizer covers, a reset that a clock edge covers, a skid index bit that
  Verilator truncates, a lane clock select that matters only in shift mode);
  one, a changed age bit of the request queue, only moves one younger read a
  cycle ahead and has no test yet. Each stands in `signoff/pending` with its
  reason.
- The four-state simulation of the RTL takes an unknown `if` condition as
  false, so a skipped ring reset passes it; the netlist run rejects it. A
  skipped lane reset is no bad input for either, because the lane reset gates
  only the capture valid bits and the lane FIFO's core side is reset from
  `core_rst_n`. The cell models' timing checks do not run in Icarus.

## Building and testing

The project needs these tools on the path: `signoff` (the sign-off command,
which judges every check that it names), Yosys with `read_slang`, OpenROAD,
Verilator, Icarus Verilog, KLayout and Python 3, and the ASAP7 platform of
OpenROAD-flow-scripts in `$FLOW_HOME`. `make model` also needs `rumur`
(Debian package).

| Command | What it does |
|---|---|
| `make ci` | The test command: lock, design, bench, coverage and mutants at both levels, the four-state simulation of the RTL and of both netlists, `ems_port` through global placement with its floorplan check and scan shift simulation, and the early sign-off of both levels |
| `make signoff` | Both levels to their last stage, `signoff run` on each, and the project's own checks (hours, outside CI) |
| `make` | Both levels through global placement. The top reads the partition's views from its routed database, which takes the partition through its clock trees and routing first; `EMS_PORT_VIEW_STAGE=place` takes them from its placement instead |
| `make model` | The Murphi models of the handle protocol and the bank pipeline (outside CI) |
| `make cases` | Regenerates `tests/cases` from the reference model |
| `make probe` | The probe bench: request-to-grant waits, read latency, lost return slots |
| `make fourstate` | Four-state simulation of the top's RTL after reset |
| `make fourstate-netlist` | The same on both levels' synthesized netlists with the kit's cell models |
| `make scan-shift` | Scan shift simulation of a placed level's chains (`SCAN_LEVEL`, `SCAN_ODB`) |
| `make handoff` | The hand-off views of both levels from their final databases: GDS, LEF, Liberty at SS, TT and FF, netlist, SPEF, SDC of both modes and the pin order, in `build/handoff/` (see the integration notes) |
| `make flat-timing` | Both levels timed flat at SS and FF from the hand-off netlists, SPEF and SDC: insertion, skew, port-register spread, the capture items of all eight lanes, worst slack per clock. Until the top is routed, `make handoff-timing ems_HANDOFF_FROM=STEM` takes its netlist and estimated SPEF from `STEM.v` and `STEM.spef`, with `FLAT_TOP_ESTIMATED=1` here |
| `make lane-report` | The lane report of the hand-off (`build/handoff/lane_report.rst`) from the same flat timing: slack at both `rx_clk` edges, arrivals, spread and insertion of every lane at SS and FF, with a depth-based derate beside the flat one; fails on a lane out of budget |
| `make ems-bumps` | Writes the top's bump sites from its power grid and fails when `signoff/ems_power.toml` differs |
| `make ir-sum` | Adds the two levels' IR drops from their sign-off reports |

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
