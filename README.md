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

![ems after ECO 06: the functional ECO with its second repair and three small rounds (run ems_eco_06, 35bdcc7)](doc/images/ems_eco_06_final.png)

## Release 1.0

This is release 1.0 (see `doc/release_notes.rst`), with two RTL changes
since. The partition's packer takes the port's map a cycle later, at the
stage where the enable applies, so that a port that a `PORT_CFG` write
disables sends no header vector packed with the write's new map (commit
5f4dab8). The top's return buffer holds six words instead of three, with
eight return credits per port, and puts the word that a port's next header
vector waits for at its front, so that random handles drawn on their own for
every notice keep the throughput (commits 1b51bb8, 75e11be and 82636f4, run
record `ems_return_01`). The top is laid out again from synthesis with that
change (`ems_rb_01`, below); every layout figure of the top in this README
that names an earlier run comes from the RTL before it. The partition `ems_port` was laid out again with the mend (runs
`ems_port_cfg_01` to `ems_port_cfg_05`, commit 1d38c2c), and the sign-off
command gives SIGNOFF PASS on it (27 checks, setup +10.5 ps at SS, hold
+5.7 ps at FF), and again with its release bars. The top `ems` is **not signed off**, so the design as a whole is not signed off. On the
mended partition the top was placed (`ems_cfg_01`), taken through its clock
tree, first detailed route and a first functional ECO (`ems_cfg_02`), and
then through the functional ECO again, its detailed route, the three ECO
rounds and the final stage (`ems_cfg_03`, commit 05ccb80). There the
detailed router starts from the incremental global route that the ECO's
second repair timed (+5.1 ps at SS, no overflow, no pin over the slew and
capacitance limits), where a third full global route had laid the
header-vector outputs round the notch's inner corner (-209.0 ps once routed
and extracted); the route reads -42.9 ps at SS extracted, and the final
stage **-12.8 ps at SS** on three endpoints, hold +3.5 ps at FF, 17 pins over
the slew limit and a port register 37.2 ps before the flat mean at SS
against 35, and one clock net that the clock round's route left unrouted.
The sign-off command has not been run on it. The top's figures
from the clock tree on in the table below come from ECO 06's database
(`ems_eco_06`, commit 35bdcc7), which holds the partition as released,
before the mend, unless `ems_cfg_02` or `ems_cfg_03` is named. Its latest whole sign-off run (`ems_signoff_06`, commit 72aca6e)
gave SIGNOFF OPEN with 27 checks passing, and on ECO 06's database
sign-off's checks were run group by group with `--only` (`ems_signoff_07`,
partial): functional setup and hold pass (the top's worst setup +9.9 ps at
SS), as do routing, drc, lvs, grid, macros, placement, parasitics, power, ir,
corners, clocks, sdc, constrained and exceptions, and signal slew is over the
limit on 44 pins at SS. Flat timing on that database adds two misses at SS: a
port register 35.5 ps before the flat mean against 35, and -6.4 ps on one
input path into a partition's clock gate. What is closed and what is open is
listed under Status.

## Targets and results

Figures come from the runs named, on the commit given. They are at the SS
corner (0.63 V, 100 C) with scan flops, clock gates, 5% OCV and the
specification's uncertainty, unless another corner is named. Placed figures of
the top use ideal core and ring clocks. The SRAM has a typical-only model, so
every figure that involves it is an estimate. Route 10 ran `make signoff` in
the project's build folder from synthesis, each stage on the committed scripts
named in its record. Runs `ems_eco_03` and `ems_signoff_04` then ran the
functional ECO (`make ems-eco`) and `make signoff` in the same build folder
on commit 4bb8596, from the shift ECO's database of `ems_eco_01`, whose stage
was kept current by hand as the ECO's record says. Runs `ems_eco_04` and
`ems_signoff_05` added two ECO rounds on that route and ran `make
signoff` on commits 5e93b96 and 54cef20, and runs `ems_eco_05` and
`ems_signoff_06` a clock round between them and `make signoff` on commit
72aca6e, each with the earlier ECO stages kept current by hand, as the ECO
records say. Run `ems_eco_06` ran the functional ECO again with its second
repair, its detailed route and the three rounds on commit 35bdcc7 (the
functional ECO on the same script before two edits of the clock round, as
its record says), and `ems_signoff_07` ran the final stage, the hand-off
views, flat timing, the lane report and sign-off's check groups one by one
with `--only` on that database; no whole sign-off run has been made of it.
Those top figures hold the partition as released. The partition's figures
come from `ems_port_cfg_05`, with the mend, and the top's
placed figures from `ems_cfg_01`, both from synthesis in a fresh build folder.
Run `ems_cfg_02` took that placement on in the same folder: the clock tree
and global route on commit e5273df, the first detailed route on 0ff5620, and
the functional ECO and its detailed route on 7fd66d1.
Run `ems_cfg_03` ran the functional ECO again on `ems_cfg_02`'s first
detailed route, its detailed route, the three rounds and the final stage,
in the same folder on commit 05ccb80, then the hand-off views, flat timing
and the lane report (both stopped on an open net) and the top's scan shift
simulation on that final database.
No figure here comes from a clean checkout's `make signoff`.

| Target (specification) | Limit | Measured | Run, commit |
|---|---|---|---|
| `core_clk` at SS, `ems_port` | slack >= 0 | +10.5 ps, routed and extracted, signed off (the final stage's own report +10.7 ps; as released +6.0 ps, `ems_port_release_01`, 4d5dbc4) | `ems_port_cfg_05`, 1d38c2c |
| Hold at FF, `ems_port` | slack >= 0 | +5.7 ps, signed off (as released +6.1 ps) | `ems_port_cfg_05`, 1d38c2c |
| `core_clk` at SS, `ems` placed, all endpoints | slack >= 0 (placement goal: -42 ps, 5% of the period) | with the six-word return buffer: 0.0 ps worst, hold +11.7 ps with ideal core clock, 67,292 cells with the port buffer band; before it, on the mended partition, 0.0 ps, +11.9 ps, 59,860 cells (route 10, as released: 0.0 ps, +11.7 ps, 59,564 cells) | `ems_rb_01`, 82636f4; `ems_cfg_01`, 1d38c2c |
| `core_clk` at SS and FF, `ems` after its clock tree | slack >= 0 | setup +14.6 ps SS, hold +21.0 ps SS and +1.2 ps FF (placement parasitics); on the mended partition **-24.8 ps at SS** on three scan inputs of `u_port7`, hold +18.1 ps SS and +2.9 ps FF | `ems_route_10`, f0f413f; `ems_cfg_02`, e5273df |
| Global routing of `ems` | no overflow | **0** (23.89% of the tracks); the stage ends at setup -28.3 ps at SS and hold -3.7 ps at FF; the functional ECO's fresh global route of the repaired top: **0** (24.15%), and again after its second repair on that route: **0** (24.05%), setup -13.7 ps at SS, hold +3.7 ps at FF on its parasitics; on the mended partition: **0** (23.98%), the stage ends at -79.3 ps at SS; the functional ECO's first full global route 6 (24.35%), its second **0** (24.24%) with setup **-148.0 ps at SS** on header-vector outputs and hold -9.0 ps at FF on its parasitics; the incremental route that the second repair leaves, read from the gcell grid: **0**, setup +5.1 ps at SS, hold +8.0 ps at FF, no pin over the slew and capacitance limits; with the six-word return buffer and 0.15 and 0.10 of M4 to M7 kept back: 1 (26.56%), setup -455.8 ps at SS before the stage's repair and -175.3 ps at its end; with none kept back: **0** (22.49%), -32.0 ps before repair and **+4.9 ps at SS** at the stage's end, hold +1.3 ps at FF | `ems_route_10`, f0f413f; `ems_eco_06`, 35bdcc7; `ems_cfg_02`, 7fd66d1; `ems_cfg_03`, 05ccb80; `ems_rb_01`, 13bf31d; `ems_rb_04`, 5e55046 |
| Detailed routing of `ems` | no violation | **0** after the router's ninth pass (`ems_route_10`); the functional ECO's full route with its second repair: **0** after the tenth pass (37,953 after the first, 66 min); the three ECO rounds on that route, each routing the nets it changed: **0** after six, six and seven passes; sign-off's routing, drc and lvs checks pass on it; on the mended partition: **0** after 19 passes (74 min), and the functional ECO's full route **0** after nine (74 min); from the incremental route, **0** after ten (81 min), and the three rounds **0** after seven passes each (42, 42 and 48 min) | `ems_route_10`, 4de3a34; `ems_eco_06`, `ems_signoff_07` (partial), 35bdcc7; `ems_cfg_02`, 7fd66d1; `ems_cfg_03`, 05ccb80 |
| `core_clk` at SS and FF, `ems` routed and extracted | slack >= 0 | after ECO 06, extracted: **setup +9.9 ps at SS**, hold +5.2 ps at FF, +21.5 ps at SS; shift-mode hold +2.6 ps at FF; sign-off's slack check passes every item (run by `--only`); flat timing of the same views: **-6.4 ps at SS** from the input `hv_ready0` to the enable of `u_port0`'s output clock gate, which the top alone does not see; FF passes; on the mended partition, the functional ECO's detailed route before any round: **-209.0 ps at SS** on header-vector outputs, hold -12.8 ps at FF (`ems_cfg_02`); from the incremental route -42.9 ps at SS and hold -2.7 ps at FF, and after the rounds, in the final stage, **-12.8 ps at SS** (three endpoints of one crossbar select tree, TNS -20.6 ps), hold +3.5 ps at FF, shift-mode hold +0.2 ps at FF (`ems_cfg_03`); threshold-voltage swaps in place, tried on that database: +7.1 ps at SS, hold unchanged | `ems_eco_06`, `ems_signoff_07` (partial), 35bdcc7; `ems_cfg_02`, 7fd66d1; `ems_cfg_03`, 05ccb80 |
| Electrical, `ems` | within Liberty and SDC limits | sign-off after ECO 06: **44 pins** over the 320 ps slew limit at SS (worst 436.8 ps), 32 at TT, 39 at FF (ECO 05: 124, worst 748.9 ps); on the mended partition, the final stage's report: **17 pins** (16 loads of one net laid again by the functional round's route, 359.3 ps; one scan input, 328.7 ps) | `ems_signoff_07` (partial), 35bdcc7; `ems_cfg_03`, 05ccb80 |
| Throughput, in-order handles | <= 2.0 cycles per vector | 2.0000, worst port, with handles in order, the lanes at 1651 ps, all four write ports at one write per cycle and `hv_ready` high, over a window of 4,000 vectors placed and ended as in *Rugao-EMS plan*, section Verification | bench `workload`, 82636f4 |
| Throughput, random handles | <= 2.0 cycles per vector | 2.0000 on every run: ports taking their notices from the pipes in turn (bench seed 1, probe seeds 1 to 3, 15 and 26), each notice's handle drawn on its own from all written handles (bench seed 172, probe seeds 1 to 2,000), handles shared between ports (probe seeds 1 to 400), and the rated lane clock with `hv_ready` low until every credit is out (probe seeds 1 to 100). All with the lanes at 1651 ps unless rated, all four write ports writing in every cycle and `hv_ready` high, worst port over a window of 4,000 vectors (6,000 at the rated clock) placed and ended as in *Rugao-EMS plan*, section Verification. Before the six-word return buffer, 12 of probe seeds 1 to 200 lost slots with independent handles (worst 2.0010) | bench `random_handles`, probe and `make probe-sweep`, `ems_return_01` |
| Read latency without contention | <= 8 cycles | 8 cycles to the partition response register, 7 to the return register, for a read with no word of its own port ahead of it in the return path (review finding D2) | probe `isolated`, 82636f4 |
| Lane clock-to-data spread | <= 60 ps | 58.7 ps at SS, worst of eight lanes, flat on the routed top from its hand-off views (lane report) | `ems_signoff_07`, 35bdcc7 |
| Capture slack at both `rx_clk` edges, 8 lanes | >= 0 | all eight lanes pass at SS and FF in the lane report: setup +83.9 ps worst (SS); the depth-based derate and what it leaves uncovered per lane are in the report | `ems_signoff_07`, 35bdcc7 |
| `rx_clk` insertion | <= 350 ps | 221.9 ps at SS, worst lane, flat on the routed top | `ems_signoff_07`, 35bdcc7 |
| `core_clk` insertion, across both levels | <= 595 ps | flat on the routed top from its hand-off views: 483.0 ps max at SS (mean 436.1), 343.9 ps at FF | `ems_signoff_07`, 35bdcc7 |
| `core_clk` skew across levels | <= 100 ps | flat on the routed top: 82.4 ps at SS, 83.6 ps at FF | `ems_signoff_07`, 35bdcc7 |
| Port registers from the mean | <= 35 ps (flat), 41.7 ps at each level (sign-off) | flat on the routed top: **35.5 ps early at SS** (`wi_context[64]` of write port 3; write port 2's block, 37.6 ps early before ECO 06's delay, is within 30 ps) and 25.3 ps at FF; sign-off's port skew 39.9 ps; on the mended partition, the final stage's clock report (not flat timing, which stopped on an open net): **37.2 ps early at SS** (`wi_context[85]` of write port 0), 19.3 ps at FF | `ems_signoff_07`, 35bdcc7; `ems_cfg_03`, 05ccb80 |
| SLVT share | <= 35% per level | `ems_port` 0.3%, `ems` 2.3% after the ECO rounds | `ems_port_cfg_05`, `ems_eco_06` |
| Static IR drop | <= 2.5% (1.5% top, 1.0% partition) | top at the 260 bump sites with the denser grid, signed off: 0.887% VDD, 1.054% VSS; partition (as released) 0.10% and 0.09%; sums 0.990% and 1.142%; the mended partition 0.086% and 0.096% | `ems_signoff_06`, 72aca6e; `ems_port_signoff_01`; `ems_port_cfg_05` |
| Cells, `ems` | estimate 19,000, ceiling 38,000 (size check 1.5 x 38,000) | with the six-word return buffer 55,688 at synthesis, within the size check, and 67,292 placed; before it 48,084 at synthesis, 57,827 placed, 67,969 after the tree | `ems_rb_01`, 82636f4; `ems_place_12`, `ems_cts_02` tree 06 |
| Cells, `ems_port` | estimate 20,000 | 11,404 at synthesis, 12,842 routed, `CONTEXT_DEPTH` 14 (as released: 11,354 and 12,728) | `ems_port_cfg_05`, 1d38c2c |
| Die area | <= 149,000 um2 top, <= 4,400 um2 partition | 147,783 um2 (384.642 x 384.210 um), 4,369.8 um2 (36.126 x 120.960 um, now fixed) | `ems_route_10`, `ems_port_cfg_05` |
| Partition outline | 58% at start | 36.1 x 121.0 um, 57.2% of the core at start (cell area with scan flops), 59.8% placed, 66.1% routed | `ems_port_cfg_05` |
| Top outline | L, notch 40% W x 50% H | 384.6 x 384.2 um, notch 153.8 x 192.0 um, with the port buffer band (384.6 x 383.1 um before it) | `ems_band_01`, b48e00a; `ems_place_11`, 580347e |
| Channels between partitions | <= 12 um | 11.682 um, all seven (12.258 um for four in `ems_place_11`) | `ems_place_12`, e095619 |

## Status

Closed:
- The specification (`doc/interface.rst`), the plan with its derived sizes,
  the review table with the state of every finding (`doc/design_review.rst`),
  and the Murphi models of the handle protocol and the bank pipeline
  (`make model`, 8 minutes). The bank pipeline model follows the allocator as
  built.
- RTL of both levels at full size, frozen at commit 724f9b4 with the
  `PORT_CFG` mend of commit 5f4dab8 and the return buffer change of commits
  1b51bb8, 75e11be and 82636f4, and a bench of twelve runs written from the
  specification, all passing in about 40 s of CPU, with coverage and mutants
  in CI at both levels (figures from before the return buffer change: `ems`
  100% of lines and 99.4% of branches, 28 of 30 mutants caught; `ems_port`
  100% and 98.5%, 29 of 30; on 82636f4 sign-off's coverage and mutants groups
  pass on the top with the same three survivors).
  The five survivors change nothing at the ports, each for the reason given in
  `signoff/pending`.
- Throughput with random handles, also with every notice's handle drawn on
  its own, with handles shared between ports and at the rated lane clock:
  2.0000 on every bench run and probe seed (`ems_return_01`).
- `ems_port` with the `PORT_CFG` mend through scan, clock trees, routing,
  GDS and its views for each corner, signed off (`ems_port_cfg_05`, SIGNOFF
  PASS with 27 checks) and passing the release bars (28 checks, the
  recorded figures among them). Release 1.0's partition, before the mend, was signed
  off and passed the release bars (`ems_port_release_01`).
- The top's floorplan with the port buffer band: 384 lane and release ports
  each with its own buffer, placed by script in a 5 um band under the
  partitions (`ems_band_01`), within the die-area goal.
- The top's layout on the clean route: sign-off's drc (no rule beyond those
  that stock blocks break, with the denser grid's M8 and M9), lvs, routing
  and grid checks pass (`ems_signoff_03`), again after the functional
  ECO routed the whole top again (`ems_signoff_04`), after the three ECO
  rounds on that route (`ems_signoff_06`), and on ECO 06's database
  (`ems_signoff_07`, run with `--only`).
- The top's detailed route. With the notch fix of commit f0f413f (M3 kept off
  the last track before the notch, whose vias to M2 left route 08's six
  markers) the router ends clean after nine passes, in 77 minutes on 12
  threads (`ems_route_10`). Global routing has no overflow.
- The top's static IR drop with the denser grid, signed off: 0.887% on VDD
  and 1.054% on VSS against 1.5%, and the sums with the partition 0.990% and
  1.142% against 2.5% (`ems_signoff_06`).
- Functional setup and hold of the top at sign-off, in both modes and every
  corner, with the output setup: after ECO 06 (a second repair of slew,
  capacitance, setup and hold on the functional ECO's fresh global route,
  then the clock, shift and functional rounds on its detailed route) the
  functional round's extraction reads setup +9.9 ps at SS and hold +5.2 ps at
  FF, and sign-off's slack check passes all 45 of its items (`ems_eco_06`;
  `ems_signoff_07`, run with `--only`; ECO 05: -27.1 ps at SS).
- Sign-off's clock checks of the top, with its sdc, constrained and
  exceptions checks, pass on ECO 06's database: clock-pin slew 54.8 ps
  against 60 and port skew 39.9 ps against 41.7 (`ems_signoff_07`; 45.9 and
  25.5 ps on ECO 05's, `ems_signoff_06`).
- Shift-mode removal at the core reset synchronizer (-90.6 ps on the clean
  route), closed by the shift ECO's 30 hold buffers with a clean route of the
  changed nets (`ems_eco_01`); sign-off reads it at +4.6 ps at FF
  (`ems_signoff_03`).
- The top's clock insertion and skew on the extracted route, flat from the
  hand-off views: at most 483.0 ps at SS against 595, skew 82.4 ps at SS and
  83.6 ps at FF against 100 (`ems_signoff_07`; 65.5 and 62.4 ps on ECO 05's
  route, `ems_signoff_06`).
- `make handoff` built the views of both levels from their final databases,
  and the lane report read them: all eight lanes within budget at SS and FF
  (`ems_signoff_07`).
- The project's own checks in CI: the floorplan and scan check of the placed
  partition, the four-state simulation of the RTL and of both levels'
  synthesized netlists, and the scan shift simulation of the partition's
  chains, each with a bad input that it must reject. Outside CI: the scan
  shift simulation of the top's 40 chains, flat timing, the lane report, the
  hand-off views, the bump sites and the drop sum. `make signoff` runs the
  scan shift simulation of both levels on their final databases. The
  top's passes on `ems_cfg_03`'s final database (40 chains, longest 1,608
  flops, with the clock tree's copied gates and the ECOs' buffers and swaps
  on its scan paths); the bad-input run that follows it (a swapped chain) did
  not end before the run was stopped, so it was seen to fail only on the
  placed database (`ems_signoff_06`, `ems_signoff_07`).

Open:
- The top with the six-word return buffer, on the mended partition, laid out
  again from synthesis in the project's build folder on commit 82636f4
  (`ems_rb_01`): synthesis 55,688 cells, placement 0.0 ps at SS with ideal
  clocks and 67,292 cells, the floorplan and scan check passing (40 chains,
  15,258 scan flops, longest 2,163). After its clock tree, on placement parasitics: setup -0.4 ps at SS, hold
  +8.8 ps at SS and **-2.2 ps at FF**, 81,801 cells, flat insertion 500.6 ps
  at most and skew 93.9 ps at SS, and a port register **37.7 ps from the flat
  mean at SS and 43.5 ps at FF** against 35, the stage's own report. Global
  routing left 1 overflow (allowed 1) at 26.56% of the tracks, and on its
  parasitics before the stage's repair setup read **-455.8 ps at SS** and
  -201.7 ps at FF (`ems_cfg_02`: -167.7 ps at SS before its repair), and
  -175.3 ps at SS at the stage's end: the router's 20 congestion iterations
  took crossbar nets round detours several times their Steiner length. With
  no capacity kept back on M4 to M7 (commit 5e55046, `ems_rb_04`) the global
  route has **no overflow** at 22.49%, reads -32.0 ps at SS before repair,
  and the stage ends at **setup +4.9 ps at SS**, hold +11.9 ps at SS and
  +1.3 ps at FF, 83,014 cells; on its parasitics the flat clock skew is
  108.9 ps at SS against 100 and a port register 42.9 ps (SS) and 48.0 ps
  (FF) from the flat mean against 35. The trials on the way are in the record
  `ems_rb_01`.
  No detailed route of it has ended yet, and the ECO stages, the final stage
  and sign-off have not been run on it. It is the layout that the `PORT_CFG` mend and the
  return buffer change both go into. The ECO stages carry settings measured
  on `ems_cfg_03`'s clock tree (the clock round's two early subtrees by
  name), which stop the clock round on a tree that lacks them. The ECO
  rounds start incremental global routing before their first netlist change
  from commit 75e11be on, the mend of `ems_cfg_03`'s open clock net; it has
  not run yet.
- The top on the mended partition before the return buffer change: placed (`ems_cfg_01`), taken through
  its clock tree and first detailed route (`ems_cfg_02`), and through the
  functional ECO, its detailed route, the three rounds and the final stage
  (`ems_cfg_03`); sign-off has not been run on it. Its final stage reads
  setup **-12.8 ps at SS** on three crossbar endpoints, **17 pins over the
  320 ps slew limit** at SS (16 on one net, `net36208`, whose wire the
  functional round's route laid again after the round changed a cell on it;
  the ECO's route had one pin over) and a port register of write port 0
  **37.2 ps before the flat mean** at SS against 35 (the clock round's
  delays took write ports 1 to 3 within it, and the mean rose 4.7 ps). The
  functional round's own estimate of the nets that it changes, a Steiner
  tree at the platform's signal resistance, reads long crossbar and
  header-vector nets far slower than their wire (its figures went from
  -43.1 to -187.1 ps while the extraction after it read -12.8 ps). A last
  ECO by threshold-voltage swaps in place, which routes nothing
  (`flow/ems/eco_swap.tcl`, a stage from the commit after `ems_cfg_03`'s
  figures), took that database from -12.8 to +7.1 ps at SS in a trial with
  hold unchanged; it has not been through the final stage or sign-off. The
  slew of `net36208` and write port 0's early registers are not mended.
  The final database also has an **open clock net**: the clock round's delay
  buffer in front of `clkbuf_4_11_0`, legalized one row below it, was left
  with its output net unrouted after a clean detailed route, so flat timing
  stopped on a driver without parasitics before any figure, and the lane
  report could not be made from it. `flow/ems/open_nets.tcl` finds such a
  net (it names this one in that database and none in the ECO's route), and
  the ECO's routes stop on one from the commit after `ems_cfg_03`'s figures;
  the delay buffer's placement is not mended.
  ECO 06's database, with the partition as released, stays the top's best
  signed-off evidence, and the top's figures from the clock tree on come from
  it unless `ems_cfg_02` or `ems_cfg_03` is named.
- The top's flow is long: in `ems_cfg_03` the chain from the first detailed
  route to the final stage took 4 h 49 min, the functional ECO 28 minutes,
  its detailed route 81 minutes of routing, each of the three rounds 47 to 64 minutes (42 to
  48 of them in the router, which loads the whole top for a few nets), and
  the final stage 13 minutes; a whole sign-off run of the top took about
  104 minutes in `ems_signoff_06`. Commit 0ff5620 took the shift ECO off the
  chain (its hold repair is the shift round's after the functional ECO's
  route); its stage ran last in `ems_eco_06`'s chain (commit 35bdcc7) and
  stays in the ECO script as `ECO_MODE=shift`.
- The partition's lane pins. With this machine's tools the floorplan places
  them as commit e21e411 does, but packed so that the top's band needs 12
  rows where it was designed with nine, and one tap of the band is moved
  aside for the buffer of `rx_data7[9]` (`ems_cfg_01`). Whether the pins stand
  where release 1.0's views had them was not compared, since those views are
  not kept, so the chip's pin positions at the top's south edge may differ
  from release 1.0's.
- The partition's clock tree stage puts the gates that `hv_ready` enables on
  the SLVT cell and stops when it finds none or swaps too few, but that guard
  counts cells and would not have caught the first attempt, which swapped
  only the output gate's (`ems_port_cfg_01`). The fifth run's log lists the three
  gates, and its netlist holds 28 SLVT gate cells.
- No whole sign-off run has been made of ECO 06's database: `ems_signoff_07`
  ran its timing, routing, layout, power and ir groups one by one with
  `--only` (power and ir pass: 189.55 mW, worst rail 1.113% against 1.5%);
  the function, logic and project checks, and the project's drop sum, were
  not run on it. A clean checkout's `make signoff` takes
  about 10.5 hours from synthesis.
- Signal slew of the top: 44 pins over the 320 ps limit at SS, 32 at TT and
  39 at FF, the worst 436.8 ps at a return buffer's data pin
  (`ems_signoff_07`; 124 pins and 748.9 ps on ECO 05's route). Four repairs
  have not closed it: before the functional ECO's full route (`ems_eco_03`),
  with buffers after it (`ems_eco_04`), by driver sizing after it
  (`ems_eco_05`), and a second repair on its fresh global route, which left
  0 pins over on the incremental global route it timed and 19 on the one the
  router started from (`ems_eco_06`).
- Flat timing at SS, two items (FF passes): one input path, `hv_ready0`
  through the band's port buffer and a BUFx3 of the top to the enable of
  `u_port0`'s output clock gate, -6.4 ps, which the top alone times against
  the partition's Liberty view and does not see; and the port registers
  around the flat mean, 35.5 ps early at SS against 35
  (`wi_context[64]_reg` of write port 3). ECO 06's delay took write port 2's
  block (37.6 ps early) within 30 ps, but the flat mean rose 6.4 ps on the
  new route, and the whole level-2 write-path subtree under `clkbuf_2_2_1`
  (958 registers, 400.6 to 440.0 ps against a mean of 436.1) is early; a
  delay in front of it is the next attempt (`ems_eco_06`).
- The top's whole run is not recorded in `runs/signoff.csv`, since none has
  passed.
- The nominee register took the plan's spare latency cycle: a read takes 7
  cycles to the return register, where the specification counts, and 8 to
  the partition response register. `CONTEXT_DEPTH` 14, the largest allowed,
  has no entry of margin left over the probe's runs.
- The read latency bound is measured on reads with no word of their own port
  ahead of them in the return path. A read behind the six words of backlog
  that the throughput needs waits two cycles for each (review finding D2).
- The `race` run checks the grant rule for a held oldest read from the order
  of releases, which the return buffer's front insertion can hide (review
  finding D3).
- The four-state simulation of the RTL takes an unknown `if` condition as
  false, so a skipped ring reset passes it; the netlist run rejects it. A
  skipped lane reset is no bad input for either. The cell models' timing
  checks do not run in Icarus.
- The held-read test of the bench cannot see a port's credits, so whether the
  port is critical in the held cycle rests on the bench's timing and a guard
  that fails a trial with too few reads around the pair.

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
| `make ems-final` | The top to its final database: floorplan, scan, grid, placement, clock tree, global and detailed route, then the ECO stages (the functional repair with the whole top routed again, and a clock round, a shift-mode hold round and a functional round that each route only what they change) and the final stage's GDS, SPEF and layout picture (hours) |
| `make model` | The Murphi models of the handle protocol and the bank pipeline (outside CI) |
| `make cases` | Regenerates `tests/cases` from the reference model |
| `make probe` | The probe bench: request-to-grant waits, read latency, lost return slots |
| `make fourstate` | Four-state simulation of the top's RTL after reset |
| `make fourstate-netlist` | The same on both levels' synthesized netlists with the kit's cell models |
| `make scan-shift` | Scan shift simulation of a level's chains, on its final database unless `SCAN_ODB` names another (`SCAN_LEVEL`, `SCAN_ODB`) |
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
