# Limay-PCE

Limay-PCE is the sparse point-cloud convolution tile of an automotive lidar perception accelerator.
It computes a submanifold 3x3x3 convolution over one spatial tile of up to 512 input points and 256
output points: a merge-path mapper pairs input and output voxels for each of the 27 kernel offsets,
a direct-mapped feature cache feeds an 8x4 weight-stationary INT8 systolic array, and a
scatter-accumulate unit sums the products into saturating INT32 rows that leave on a result stream.
It is hardened as one flat ASAP7 block, `limay_pce`, with nine SRAM macros, for a core clock of
1.1 GHz at the slow corner. The chip carries sixteen of them.

![limay_pce after detailed routing](runs/route_e2.png)

The picture is the signed-off block of run e2, which run v1 rebuilt bit for bit (die 212.5 x 177.1 um; signal wires drawn, the grid left
out): coordinate banks and feature macros on the west, the merge region in the north of the
centre under a density cap, the weight bank in the north-east and the four partial-sum register
files in a column on the east edge. Earlier pictures are under runs/.

## Targets

Figures come from run v1, the release run: `make signoff` at commit 31f442f in a fresh clone with an
empty build folder, every stage from synthesis to GDS with the timing ECO, then the own scripts
and the sign-off command in full, 5 h 42 min on this machine (runs/, run v1). It gives SIGNOFF
PASS, 28 checks passed, with every own script passing; the release bars (--release) pass on its
database too, 29 checks with the lock. Its databases equal those of run e2 (run r6's closure run
from an empty build folder, then the ECO at fc389d1) bit for bit, and runs/signoff.csv, recorded
on run e2, holds its figures. The trial synthesis (run s1) is at aa544ff. Release 1.0 is commit
31f442f.

| target | specification | measured | run |
|---|---|---|---|
| core clock, SS 0.63 V 100 C | 909 ps, WNS >= 0 at sign-off | setup slack +15.0 ps (func SS), met at every corner in both modes | v1 |
| hold | slack >= 0 in every mode and corner | +3.6 ps at FF (a scan link), +19.4 ps at SS, +13.8 ps at TT, in func and shift | v1 |
| routing | no overflow on M1 to M7, a clean detailed route | global route overflow 0; detailed route clean after 5 iterations (2 h 22 min on 14 threads); the ECO's 630 nets clean after 4 iterations (1 h 48 min); 598.8 mm | v1 |
| port register arrival | within 30 ps of the mean on each edge | own clock report west +20.3 / -12.3, east +7.9 / -14.3, south +4.7 / -4.4 ps; sign-off port skew 24.1 ps (limit 45.5) | v1 |
| clock slew | at most 60 ps | 41.4 ps worst of 13,623 register clock pins at TT; run r6 80.8 ps at 12 | v1 |
| clk insertion | about 300 ps, derived in the specification (Clock tree and Vt) | 367 ps at SS (sign-off), 392 ps mean in the own clock report, skew 102 ps | v1 |
| scan | every flop on eight clk chains and one ring_clk chain | 13,623 flops on 9 chains, ends within 1 ps of the mean arrival in the tree's estimate; flush passes on all in the final netlist | v1 |
| size | about 50,000 placed cells; plan corrected by group to 68,319 (specification, Planned size) | 72,312 synthesized, 85,347 placed, 79,539 routed | s1, v1 |
| macros | nine | nine | p1 |
| starting utilization | 46% | 46.02% (52.3% routed) | p1, v1 |
| die outline | 212.544 x 177.120 um, frozen | 212.544 x 177.120 um (37,645.8 um2) | v1 |
| aspect ratio | width 1.2 x height | 1.2000 | v1 |
| mapping of a full tile | at most 2,700 cycles | 2,362 (FIGURE map_cycles) | bench, test=workload |
| entry rate | map_entries / issue_cycles = 1 | 15,271 / 15,271 = 1.0 | bench, test=workload |
| cache hit, head to array | at most 5 cycles | 4 | compute unit bench |
| SLVT share | at most 25% | 798 of 79,530 standard cells (1.0%) | v1 |
| reserved M7 tracks | no shape within spacing | none (own check passes on the signed-off block) | v1 |
| reserved-track coupling | setup and hold met with switching wires on every reserved track | func setup +3.8 ps at SS (+13.7 without the tracks); hold +10.7 ps at SS, +0.1 ps at FF (+24.0 and +3.7 without) | v1 |
| coverage | 90% lines and branches | 99.1% lines, 99.2% branches | signoff coverage (in CI), v1 |
| mutants | 26 of 30, 14 of 20 control | 30 of 30, 20 of 20 | signoff mutants, v1 |
| gate simulation | every run on the synthesized and final netlists | 22 of 22 | signoff gatesim, v1 |
| equivalence, crossings, structure | pass | equiv 6/6, rtl 6/6, crossings 7/7, structure 7/7 | v1 |
| power | workload at 909 ps | 88.3 mW (55.1 mW macros) | v1 |
| static IR drop | at most 3% per rail at the 4 x 3 bump alignment | VDD 2.97% (20.8 mV), VSS 2.18% (15.3 mV) | v1 |
| DRC | no class of error beyond a stock block's | none | v1 |
| LVS | clean | clean | v1 |
| slew | Liberty's 320 ps | no pin over (worst 281 ps at SS) | v1 |
| hand-off views | GDS, LEF abstract, netlist, Liberty SS/TT/FF, SPEF, SDC by mode | built by make views, views check passes | v1 |

## RTL freeze

The RTL is frozen at commit b372195 (no RTL file has changed since), declared before the routed
sign-off, with coverage at 99.1% of lines and 99.2% of branches. Its outline: die 212.544 x
177.120 um (37,645.8 um2, aspect 1.2000), core 209.952 x 174.960 um (36,733.2 um2), 46.02%
starting utilization (run p1) and 52% after the clock tree and global routing (run g3). A later
RTL change names the report, review or failing test that calls for it. The record is in runs/
(RTL freeze).

## Status

The block is signed off and released as 1.0 at commit 31f442f: one `make signoff` from an empty
build folder in a fresh clone (run v1) gives SIGNOFF PASS with an empty signoff/pending and every
own script passing (scan flush, four-state reset, Vt mix, reserved tracks, floorplan targets, clock
report, reserved-track coupling, views), at the frozen outline, and the release bars pass on its
database. Release 1.0 stays buildable at 31f442f; the commits after it change the flow from the
clock tree on for release 1.1.

Release 1.1 is in progress from commit cb2f0d6 on: the same RTL, outline, pins and grid, with the
clock tree built right in its own stage and an ECO that should route only its nets (runs/, runs c1
and n1 to n3). The tree stage now puts a BUFx24 root buffer beside the clk port, moves registers
off the tap nets and leaf buffers to their registers, makes the clk tree's cells above its leaves
SLVT and brings each gated branch within 12 ps of the ungated registers' mean arrival
(specification, Clock tree and Vt). Run n3 (f970b94, every tree cell SLVT) went from the scan
database through detailed routing, the ECO, the final stage and the whole sign-off: SIGNOFF FAIL,
27 checks passed, with the VDD drop at 3.026% against 3%; setup +19.2 ps at SS, hold +26.3 /
+18.5 / +11.0 ps at SS / TT / FF, coupling run hold +7.13 ps at FF, clk insertion 312.4 ps and
skew 59.6 ps at SS in the sign-off, 334.1 ps and 63.0 ps in the own clock report, worst register
clock slew 48.6 ps at TT, and the LEF abstract equal to release 1.0's (runs/, runs n1 to n3).
Commit 2cd84ab keeps the tree's leaf drivers LVT, which the drop analysis of run n3's layout puts
at 2.98%; its run from a fresh clone is the next figure. Until then the targets above are
release 1.0's.

Closed: the specification, the interface document, the integration notes and the review table;
the reference model; the full RTL with its top-level bench, which passes all eleven runs; mutants
and coverage, with coverage in CI; constraints for the func and shift modes; the flow from
synthesis to GDS with the floorplan, pins, reserved-track blockages, power grid, scan stitching and
restitching, clock trees with split leaves, global and detailed routing, the timing ECO, fill and
GDS; the own scripts; the RTL freeze (runs/, RTL freeze); the hand-off views and their check
(`make views`). Closed in run r6 against run r5: signal slew, port skew, IR drop on both rails,
DRC, the scan inputs' hold, and the cause of the ECO's routing fault. Closed in run e2: hold at
every corner, clock slew, and the reserved-track coupling run's hold, by the ECO (runs/, run e2).
Closed in run v1: the sign-off from one clean run at one commit, and release 1.0.

Open:
- Run v1's ECO did not repeat on another machine of this kind (Intel Xeon at 2.00 GHz, 15 cores,
  47 GB, fresh clone of 2e0c9f9, the Makefile's thread counts). That run repeated run r6's route
  exactly (2,333 hold buffers at the tree stage, global route WNS +0.2 ps, fast hold +7.3 ps,
  router violations 19,422, 1,519, 702, 16, 1, 0, 597,809 um), and its ECO read the same slacks
  before repair as run e2 and made the same three clock edits, but then estimated
  clknet_6_63__leaf_clk_regs at 70.9 ps against run e2's 58.2 ps, found 319 hold endpoints
  against 400, inserted 10 slew buffers in 8 nets against 11 in 9 and 254 hold buffers against
  114, and rerouted 514 nets against 630. Its router ran at about half run v1's speed, so its
  ECO routing, final stage and sign-off were not reached. The one order in the ECO that followed
  memory addresses (the edited clock nets were sorted by their Tcl handles, which differ from run
  to run) now follows net names; it was not shown to be the cause, and a repeat from two clones
  with a clean environment has not been run yet.
- The coupling run's fast hold passes by 0.13 ps, the block's thinnest margin; the block alone
  holds +3.6 ps at FF. The sign-off command's notes on closing (asap7, at 20,000 cells and more)
  report hold inside a block 4 to 6 ps worse in flat timing than alone, which is more than this
  margin; the block has not been timed flat inside a top.
- Release 1.1's clk insertion and skew: run n3 reads 312.4 ps mean insertion and 59.6 ps skew at
  SS in the sign-off, and 334.1 ps and 63.0 ps in the own clock report, against 300 ps and 60 ps
  (specification, Clock tree and Vt). Three attempts are in: a root buffer beside the port with
  the tree's faults mended, the gated branches balanced, and SLVT tree cells (runs c1, n1 to n3).
  Six registers behind one gate (u_mapper.u_merge.out_tag[11] to [16]) make the last 9 ps of the
  own report's skew.
- Run n3 fails the VDD drop at 3.026% (limit 3%); its tree's 1,842 SLVT cells carry 14.5 mW of
  the 78.2 mW in the drop map. Commit 2cd84ab keeps the leaf drivers LVT (2.98% in a what-if on
  run n3's layout); not yet run in full.
- The ECO's detailed routing: the router counts a marker in every worker of its first two
  iterations (FlexDRWorker::initMarkers) and so visits the whole die in both, whatever the ECO
  touched. Run n3's ECO routing took 1 h 22 min (iterations of 30, 46 and 6 min; 33.4 GB), against
  1 h 48 min in run v1 and the 30 minutes aimed at. Commit 2cd84ab runs the second iteration on
  workers of 21 gcells shifted by half a worker; its time is not yet measured.
- The ECO does not route only its own nets: on run n3, make eco-untouched fails with 510 unlisted
  nets rerouted by the router's marker repair (34 of them clock nets) and 1,892 clock nets whose
  shapes are equal but whose wires' TAPER flag was written again.
- Hold buffers in release 1.1 (run n3, RSZ-0032): 2,262 at the tree stage, 309 at global route
  and 727 in the ECO, which repairs hold to 12 ps against the coupled parasitics, against release
  1.0's 2,333 and 114.
- Not yet run for release 1.1: the repeat of the ECO from a second clone with a clean environment
  (scripts/eco_repeat.sh).
- Detailed routing takes 2 h 22 min on 14 threads alone (run v1), with a peak of 33.3 GB; the whole
  `make signoff` takes 5 h 42 min.
- Power is 88.3 mW at the workload, against the specification's estimate of 55 mW. The sign-off
  counts each macro's own Liberty power at the workload's activity and adds the specification's
  figure (the locked macro_mw) on top, 55.1 mW for the nine macros against the 15.3 mW that the
  requirements give them. The IR drop is judged at that power, and VDD passes with 0.03 points
  to spare.
- The block is 59% over the requirements' cell count (79,539 routed cells against about 50,000);
  the plan is corrected by group to the trial synthesis (specification, Planned size). Area
  recovery in mapping and control is not done.
- Release 1.0's clk insertion is 367 ps at SS against the specification's aim of 300 ps, as
  derived in the specification (Clock tree and Vt).
- With the sign-off command's second mutant draw (--seed 2), one mutant survives:
  u_cache.u_feat_even.ce stuck at 1 (29 of 30 caught and 20 of 20 in control, one proved
  equivalent in each draw). No port shows it, and the sign-off command fails a bench that reaches
  inside the design. The compute unit bench checks both feature macros' enables every cycle
  against the rule in the specification (section Feature cache), and its mutants.sh shows this
  mutant failing test latency, but the sign-off's mutant score does not count that bench. The
  coverage misses are the default arms of three state machines and one list-window branch argued
  unreachable.
- The locked limits give no port budget in shift mode; signoff/limay_pce.toml adds 2 ns on every
  port there, which the specification's test-port row leaves to the project.
- The hand-off SDC's reference register is chosen over all three corners, so it reads hold 2.2 ps
  better at SS than the sources on run r5's layout. The abstract as handed over has not been
  routed over in a trial top with its supply pins as pins (runs/, closure run).

## Use

Tools the project needs, all on the machine: `signoff` (the sign-off command), OpenROAD-flow-scripts
in `$FLOW_HOME` with the ASAP7 platform, Yosys with read_slang, OpenROAD, Verilator, Icarus Verilog,
Python 3 with docutils, and ImageMagick for the layout picture.

| command | what it does |
|---|---|
| `bash .ci/run` | the test command: model self-test, case files, documents, lint, four-state reset check, the own checks' pass and fail cases, the views check's cases, `signoff --only lock,design,bench,mutants,coverage`, the flow through placement with its checks, `signoff --early` on the placed database |
| `make bench` | `signoff run signoff/limay_pce.toml --only lock,design,bench` |
| `make synth`, `make floorplan`, `make place` | the flow into build/flow |
| `make scan`, `make cts`, `make grt`, `make route` | the later stages, each from the previous stage's database |
| `make eco`, `make final` | timing ECO on the routed database against the reserved-track coupling parasitics, with clock slew repair (flow/eco_extract.tcl, flow/eco.tcl and flow/eco_clock.tcl write 5_4_eco_edit.odb; flow/eco_route.tcl routes it into 5_route.odb), then fill, final netlist, extraction and GDS |
| `make views` | hand-off views into build/views and their check (integration notes, Views) |
| `make flow-all` | every stage from synthesis to GDS, the ECO included |
| `make signoff` | `make flow-all`, then `make signoff-checks` (outside CI) |
| `make signoff-checks` | the own scripts on the final layout (scan flush, four-state reset, Vt mix, reserved tracks, floorplan, clock report, reserved-track coupling, views), then `signoff run signoff/limay_pce.toml` |
| `make scan-flush`, `make xprop` | scan flush through every chain, four-state reset check |
| `make check-floorplan` | holds the placed database and the flow settings to the floorplan and scan targets |
| `make reserved-coupling` | timing of 6_final.odb with a switching M7 wire on every reserved track (specification, Sign-off), in both modes at the flow's slow and fast corners beside the block's own figures. Track couplings count twice in late analysis and not at all in early analysis. It fails on a negative slack. Parasitics, logs and the coupled nets are written to build/reserved_coupling. |
| `bash tests/cases/scripts/coupling_gcd.sh` | the same run on ORFS's asap7 gcd, routed with the reserved-track blockages (about 3 min, outside CI). It passes at a relaxed clock and fails at one where only the track coupling makes the slack negative. |
| `python3 scripts/count_cells.py` | cells by unit against the plan's estimate |
| `scripts/eco_repeat.sh WORK_A WORK_B` | compares two runs of `make eco` (their FLOW_WORK folders): the ECO's own lines in the logs of its edit and routing steps, and the MD5 sums of 5_4_eco_edit.odb and 5_route.odb |

The flow needs only `PATH` (with the tools above) and `FLOW_HOME`; the sign-off command finds its
kits itself. A run started with `env -i PATH="$PATH" HOME="$(mktemp -d)" FLOW_HOME=/opt/orfs/flow`
sees nothing else of the caller's environment.

build/ is a working folder and is never committed.
