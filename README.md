# Limay-PCE

Limay-PCE is the sparse point-cloud convolution tile of an automotive lidar perception accelerator.
It computes a submanifold 3x3x3 convolution over one spatial tile of up to 512 input points and 256
output points: a merge-path mapper pairs input and output voxels for each of the 27 kernel offsets,
a direct-mapped feature cache feeds an 8x4 weight-stationary INT8 systolic array, and a
scatter-accumulate unit sums the products into saturating INT32 rows that leave on a result stream.
It is hardened as one flat ASAP7 block, `limay_pce`, with nine SRAM macros, for a core clock of
1.1 GHz at the slow corner. The chip carries sixteen of them.

![limay_pce after detailed routing](runs/route_v2.png)

The picture is the final layout of run v2, which release 1.1's run v4 rebuilt bit for bit (die 212.5 x 177.1 um;
signal wires drawn, the grid left out): coordinate banks and feature macros on the west, the
merge region in the north of the centre under a density cap, the weight bank in the north-east and
the four partial-sum register files in a column on the east edge. Release 1.0's signed-off block
is runs/route_e2.png; earlier pictures are under runs/.

## Targets

Release 1.1 is commit 48f23e4. Its figures come from run v4: `make signoff` at that commit in a
fresh clone with an empty build folder and a clean environment, every stage from synthesis to GDS
with the timing ECO, then the own scripts and the sign-off command in full, 3 h 53 min on this
machine (AMD EPYC, 15 cores; runs/, run v4). It gives SIGNOFF PASS, 28 checks passed, every own
script passes but the clock report, whose miss of the mean insertion bound is listed in
signoff/pending, and the release bars (`--release`) pass on its database, 29 checks. Its databases
equal those of runs v2 and v3 (2cd84ab and 5d4a1bf) by MD5, so its figures are theirs to the
digit, and runs/signoff.csv, recorded by run v2 and again by runs v3 and v4, holds them. Release
1.0's figures are run v1's at commit 31f442f. What changed from 1.0: the clock tree stage (root
buffer at the port, leaf buffers beside their registers, no register on tap nets, gated branches
balanced, SLVT tree cells above the leaves), hold repaired to a wider margin, and the ECO's routing
in stepped passes; the RTL, outline, pins, grid and LEF abstract are 1.0's.

| target | specification | 1.1 (run v4, 48f23e4) | 1.0 (run v1, 31f442f) |
|---|---|---|---|
| core clock, SS 0.63 V 100 C | 909 ps, WNS >= 0 at sign-off | setup +22.4 ps (func SS), met at every corner in both modes | +15.0 ps |
| hold | at least +6 ps at FF, TT and SS in func and shift (1.0: >= 0) | +9.2 ps at FF, +18.4 ps at TT, +29.6 ps at SS, func and shift equal | +3.6 / +13.8 / +19.4 ps |
| reserved-track coupling | setup >= 0, hold >= +6 ps with switching wires on every reserved track | func setup +10.35 ps at SS; hold +23.16 ps at SS, +6.22 ps at FF; shift hold +12.00 ps at FF | setup +3.8 ps; hold +10.7 ps SS, +0.13 ps FF |
| clk insertion | at most 300 ps mean at SS (specification, Clock tree and Vt) | **missed**: 317.5 ps at SS in the sign-off (246.0 TT, 206.5 FF), 339.6 ps mean in the own clock report | 367 ps sign-off, 392 ps own |
| clk skew | at most 60 ps at SS over every clk register | 54.8 ps (sign-off), 57.9 ps (own clock report) | 102 ps |
| port register arrival | within 30 ps of the mean on each edge | own clock report west +13.0 / -10.0, east +6.4 / -13.4, south +3.3 / -3.9 ps; sign-off port skew 11.4 ps (limit 45.5) | +20.3 / -12.3, +7.9 / -14.3, +4.7 / -4.4 ps; 24.1 ps |
| clock slew | at most 60 ps at TT from detailed routing on | 28.2 ps worst of 13,632 register clock pins before the ECO (make clock-slew), 40.7 ps at sign-off; the ECO's clock guard found nothing | 41.4 ps at sign-off, 80.8 ps before the ECO |
| tree shape | leaf buffers within their registers' box + 5 um, no register on a net driving clock buffers, root buffer within 10 um of the port | 1,398 leaf nets, worst 0.0 um outside; 0 such nets; root buffer input 1.8 um from the port | 37 leaves outside, 2 registers on tap nets, no root buffer |
| hold buffers | reported against 1.0 | RSZ-0032: 24 (tree stage, last pass only), 340 (global route), 268 (ECO); cells named hold*: 3,729 after the tree stage, 4,069 after global route | RSZ-0032: 2,333 and 114 |
| routing | no overflow on M1 to M7, a clean detailed route | overflow 0; detailed route clean after 7 iterations (1 h 50 min on 14 threads); 593.0 mm after the ECO | 598.8 mm |
| ECO routing | only the ECO's nets, well under 30 min on 14 threads | **missed**: 48 min 51 s in the router (run v2: 58 min 40 s, peak 20.4 GB); make eco-untouched fails on run v2, 383 unlisted nets rerouted | 1 h 48 min (36.2 GB) |
| ECO repeat | same lines and databases from two clones with a clean environment | repeats: 19 ECO lines equal, 5_4_eco_edit.odb and 5_route.odb equal by MD5 (scripts/eco_repeat.sh: run v2 against clone B and run v3); run v4, on a later machine of the same kind, made the same two databases by MD5; not tried on an Intel machine | did not repeat on an Intel Xeon machine |
| scan | every flop on eight clk chains and one ring_clk chain | 13,623 flops on 9 chains; flush passes on all in the final netlist | same |
| size | about 50,000 placed cells; plan corrected by group to 68,319 (specification, Planned size) | 72,312 synthesized, 80,607 placed and routed | 72,312, 79,539 |
| macros | nine | nine | nine |
| starting utilization | 46% | 46.02% (52.6% routed) | 46.02% (52.3%) |
| die outline | 212.544 x 177.120 um, frozen | 212.544 x 177.120 um (37,645.8 um2), aspect 1.2000 | same |
| mapping of a full tile | at most 2,700 cycles | 2,362 (FIGURE map_cycles) | same |
| entry rate | map_entries / issue_cycles = 1 | 15,271 / 15,271 = 1.0 | same |
| cache hit, head to array | at most 5 cycles | 4 (compute unit bench) | same |
| SLVT share | at most 25% | 1,257 of 80,607 cells (1.56%) | 1.0% |
| reserved M7 tracks | no shape within spacing | none (own check passes) | none |
| coverage | 90% lines and branches | 99.1% lines, 99.2% branches | same |
| mutants | 26 of 30, 14 of 20 control | 30 of 30, 20 of 20 | same |
| gate simulation, equivalence, crossings, structure | pass | pass; equiv 6/6, crossings 7/7, structure 7/7 | same |
| power | workload at 909 ps | 88.8 mW (55.1 mW macros, 12.8 mW clock) | 88.3 mW |
| static IR drop | at most 3% per rail at the 4 x 3 bump alignment | VDD 2.98% (20.87 mV), VSS 2.19% | 2.97%, 2.18% |
| DRC, LVS, slew | clean, no pin over Liberty's 320 ps | pass | pass |
| hand-off views | GDS, LEF abstract equal to 1.0's, netlist, Liberty SS/TT/FF, SPEF, SDC by mode | pass; LEF MD5 dbf9c1da4886da05552e99f6bc46052a, the file that release 1.0's flow writes from its own placed database (run n3's record). In runs v2 and v3 the check failed on its own log, whose summary line a leak notice had cut; the rule is fixed at 48f23e4 | pass |

## RTL freeze

The RTL is frozen at commit b372195, declared before the routed sign-off, with coverage at
99.1% of lines and 99.2% of branches. Its outline: die 212.544 x 177.120 um (37,645.8 um2, aspect 1.2000), core 209.952 x 174.960 um (36,733.2 um2), 46.02%
starting utilization (run p1) and 52% after the clock tree and global routing (run g3). A later
RTL change names the report, review or failing test that calls for it. The record is in runs/
(RTL freeze). The RTL has changed since for release 1.2's area recovery (frozen again at 073143d)
and for the seven defects below.

## Status

The block is signed off and released as 1.0 at commit 31f442f: one `make signoff` from an empty
build folder in a fresh clone (run v1) gives SIGNOFF PASS with an empty signoff/pending and every
own script passing (scan flush, four-state reset, Vt mix, reserved tracks, floorplan targets, clock
report, reserved-track coupling, views), at the frozen outline, and the release bars pass on its
database. Release 1.0 stays buildable at 31f442f; the commits after it change the flow from the
clock tree on for release 1.1.

Release 1.1 is commit 48f23e4, declared on run v4: the same RTL, outline, pins, grid and LEF
abstract as 1.0, with the clock tree built right in its own stage (runs/, runs c1, n1 to n3, v2 to
v4). The tree stage puts a BUFx24 root buffer beside the clk port, moves registers off the tap
nets and leaf buffers to their registers, makes the clk tree's cells above its leaves SLVT and
brings each gated branch within 12 ps of the ungated registers' mean arrival (specification, Clock
tree and Vt). Run v4, one `make signoff` at 48f23e4 in a fresh clone with an empty build folder and
a clean environment, gives SIGNOFF PASS (28 checks) and exits with status 0: every own script
passes (scan flush, four-state reset, Vt mix, reserved tracks, floorplan targets, reserved-track
coupling, views) but the clock report, whose miss of the clk mean insertion (339.6 ps against
300 ps; 317.5 ps in the sign-off) is the one row of signoff/pending. The release bars pass on its
database (29 checks). Every release 1.1 bound is met but that insertion and the ECO's routing
(48 min 51 s in the router, and unlisted nets rerouted), both listed below. Runs v2 (2cd84ab)
and v3 (5d4a1bf) made the same databases and the same sign-off, but their `make signoff` exited
with status 2 because the views check did not find the abstract's summary line in its own log: a
leak notice on openroad's stderr, which reaches the log in chunks, had cut the line. The rule
matches the line anywhere in the log since 48f23e4, which changes no input of the flow's stages.
Run n3 (f970b94, every tree cell SLVT) failed the sign-off on the VDD drop at 3.026%; run v2
keeps the leaf drivers LVT and reads 2.98% (runs/, runs n3 and v2).

Closed: the specification, the interface document, the integration notes and the review table;
the reference model; the full RTL with its top-level bench, which passes all eleven runs; mutants
and coverage, with coverage in CI; constraints for the func and shift modes; the flow from
synthesis to GDS with the floorplan, pins, reserved-track blockages, power grid, scan stitching and
restitching, clock trees with split leaves, global and detailed routing, the timing ECO, fill and
GDS; the own scripts; the RTL freeze (runs/, RTL freeze); the hand-off views and their check
(`make views`). Closed in run r6 against run r5: signal slew, port skew, IR drop on both rails,
DRC, the scan inputs' hold, and the cause of the ECO's routing fault. Closed in run e2: hold at
every corner, clock slew, and the reserved-track coupling run's hold, by the ECO (runs/, run e2).
Closed in run v1: the sign-off from one clean run at one commit, and release 1.0. Closed in run v4:
release 1.1, with the tree's shape, clock slew, skew, the port registers, hold of at least +6 ps
at every corner alone and coupled, setup, the LEF abstract equal to 1.0's, and the ECO's repeat
on machines of this kind (release 1.1's targets in the table above).

Open:
- Run v1's ECO did not repeat on another machine of this kind (Intel Xeon at 2.00 GHz, 15 cores,
  47 GB, fresh clone of 2e0c9f9, the Makefile's thread counts). That run repeated run r6's route
  exactly, and its ECO read the same slacks before repair as run e2 and made the same three clock
  edits, but then estimated clknet_6_63__leaf_clk_regs at 70.9 ps against run e2's 58.2 ps, found
  319 hold endpoints against 400, inserted 254 hold buffers against 114 and rerouted 514 nets
  against 630; its ECO routing, final stage and sign-off were not reached. The cause found in the
  scripts is that release 1.0's clock edits took their nets in the order of their Tcl handles,
  which carry memory addresses; since 6275650 they follow net names, and in run v2 the clock guard
  edits nothing. Release 1.1's ECO repeats exactly from clones with a clean environment on
  this machine (run v2 against clone B and run v3: equal lines and MD5 sums; run v4 on a later
  machine of the same kind: equal MD5 sums), but the repeat has not been tried
  on an Intel machine, so the cause of run v1's divergence is not confirmed there.
- Release 1.0's coupling run's fast hold passes by 0.13 ps and its block alone holds +3.6 ps at
  FF, below the 4 to 6 ps by which the sign-off command's notes on closing (asap7, at 20,000 cells
  and more) find flat timing worse; release 1.1 holds +6.22 ps and +9.2 ps there (runs v2 and v4). The block has not been
  timed flat inside a top.
- Release 1.1's clk insertion misses the specification's 300 ps mean at SS: 317.5 ps in the
  sign-off of runs v2 to v4 and 339.6 ps in the own clock report (run n3, every tree cell SLVT: 312.4 and 334.1
  ps). Three attempts are in: a root buffer beside the port with the tree's faults mended, the
  gated branches balanced against the ungated tree, and SLVT tree cells (runs c1, n1 to n3, v2).
  The tree's depth is the cause (specification, Clock tree and Vt). The bound stays, listed in
  signoff/pending under the clock report; skew (54.8 ps) and the port registers (within 13.4 ps)
  meet theirs.
- The VDD drop passes with 0.02 points to spare in release 1.1 (2.98%, runs v2 to v4); run n3, with its leaf drivers
  SLVT, failed at 3.026%.
- The ECO's detailed routing: the router counts a marker in every worker of its first two
  iterations (FlexDRWorker::initMarkers) and so visits the whole die in both, whatever the ECO
  touched. Run v2's ECO routing took 58 min 40 s at a peak of 20.4 GB (iterations of 27.8, 29.7
  and 0.2 min), with its second iteration on workers of 21 gcells shifted by half a worker; run
  n3's took 1 h 22 min, run v1's 1 h 48 min, run v3's 44 min 14 s and run v4's 48 min 51 s,
  against the 30 minutes aimed at. The flow's
  scripts found no way to confine this router to the ECO's nets (runs n3 and v2).
- The ECO does not route only its own nets: make eco-untouched fails on run v2 with 2,299 unlisted
  nets changed, of which 383 have other wires (4 of them clock nets), rerouted by the router's
  marker repair, and 1,916 differ only in the TAPER flag that the router writes again on wires of
  the clock rule (run n3: 510 and 1,892).
- Hold buffers in release 1.1 (run v2): RSZ-0032 prints 24 at the tree stage, but counts only the
  repair's last pass; the database holds 3,729 cells named hold* after the tree stage and 4,069
  after global route (RSZ-0032: 340), and the ECO adds 268. Release 1.0's figures (2,333 and 114)
  are RSZ-0032's and were not counted in its databases.
- Detailed routing takes 1 h 50 min on 14 threads alone (run v4), with a peak of 33.3 GB; the whole
  `make signoff` takes 3 h 53 min (run v4; run v2: 4 h 2 min, run v1: 5 h 42 min).
- Power is 88.8 mW at the workload in release 1.1 (88.3 mW in 1.0), against the specification's estimate of 55 mW. The sign-off
  counts each macro's own Liberty power at the workload's activity and adds the specification's
  figure (the locked macro_mw) on top, 55.1 mW for the nine macros against the 15.3 mW that the
  requirements give them. The IR drop is judged at that power.
- The block is 61% over the requirements' cell count (80,607 routed cells in release 1.1 against
  about 50,000; 79,539 in 1.0);
  the plan is corrected by group to the trial synthesis (specification, Planned size). Release
  1.2's area recovery is in progress (below). The kit's macro Liberty charges each macro about
  3 mW for every clock pin whether it is enabled or not, so the four partial-sum register files
  draw 24.2 mW (run h1); gating the macro clocks by their chip enables is not in 1.2's plan.
- With the sign-off command's second mutant draw (--seed 2), one mutant survives in release 1.1:
  u_cache.u_feat_even.ce stuck at 1 (29 of 30 caught and 20 of 20 in control, one proved
  equivalent in each draw). On release 1.2's RTL three survive that draw (28 of 30, 19 of 20,
  both above the bars): the same enable (limay_sram_256x64.sv, ce stuck at 1), parity 0's
  feature base bit 19 stuck at 0 (limay_tile_control.sv) and cfg_capture stuck at 1 in parity
  1's gate enable. The control unit bench catches the second and third, and the compute bench,
  which now reads the macro's own enable pin, the first; the top-level bench is locked and does
  not. No port shows it, and the sign-off command fails a bench that reaches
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

## RTL defects mended on main

Seven defects were found in the RTL after release 1.1, each against the interface document and the
specification; the sixth came in with the mend of the fifth, and the seventh with the mend of the sixth. Releases 1.0 and 1.1 and the RTL
frozen for 1.2 carry the first five, run v8 carries the sixth, b97dce6 and c04a89b to 670d598 carry the seventh, and main mends them all,
and each has a test in the unit benches or the four-state check that fails on the old RTL and
passes now (`make unit`, `make xprop`). CI (.ci/run) on a fresh clone of daa91c9 with a clean
environment passed all 11 steps (29 min at nice 19 beside run v16's first stages).

| defect | mend | test | commit |
|---|---|---|---|
| the list loader took two beats of a list that had to wait, and started the tile (slot, parity, configuration fetch) only when its head beat was consumed, so a settings write after a tile's lists were accepted could reach that tile and LIST_ERROR came late | a list's first beat is taken only when the expected list may start, and the tile starts when that beat reaches the head register | acceptance bench: acceptance_wait, input_wait, settings_fetch, list_error_timing, order_break | 40fb35b |
| a list rejected on its last beat let the next output list start before tile control took the abandon, and the tile after it was mapped from the abandoned list | a first beat waits until tile control has taken the pulses of the list before | acceptance bench: reject_last_beat (three cases) | 40fb35b |
| a reset asserted two edges after its port fell, a pulse between two edges was never seen, and the handshake outputs followed the port, not the domain reset | both synchronizer flops are cleared by the port (DFFASRHQNx1), and the five valid and ready outputs are gated by the domain reset | reset bench (rst_n across zero, one and two edges, ring_rst_n across two), control bench: ring_reset_short, ring_reset_packets | d652b10 |
| the map queue indexed its push lanes with a signed difference, so a four-state simulator stored lanes 4 to 7 of a wide push as unknown | an unsigned 3-bit index | `make xprop`, now with eight dense tiles after reset | 538ae46 |
| after a core reset tile control answered an answered status request again and rewrote the image while the ring could sample it; the ring reset cleared stat_clear and cfg_ack mid-exchange | no reset restarts an exchange: each side follows the other's level | control bench: status_core_reset | 63012ec |
| after 63012ec no reset set either side of the configuration exchange, so in a four-state simulation of a netlist cfg_req, cfg_ack and their synchronizers stayed unknown and with them mem_arvalid, mem_rready, res_tvalid and crd_tready under traffic | both resets together clear cfg_req (tile control samples the ring reset through a two-flop synchronizer), and a reset of one side alone still restarts nothing | `make xprop`, which now also simulates a yosys netlist of the RTL: on the old tile control mem_arvalid is unknown from 322.6 ns, with the mend 8 tiles and 496 rows pass | b97dce6 |
| the clear of b97dce6 also dropped a request under a core reset alone that began up to about two clk cycles after a ring reset ended, while tile control still saw the ring reset through its synchronizer; the ring had sampled the request on the edges that ended its reset and answered it on the next, and tile control took that answer, copied before a later write, for the next tile | the ring answers only a request that its synchronizer sampled after its reset had ended (two reset tail flops), so a dropped request is never answered; the clear under both resets stays | control bench: reset_overlap_fetch (rst_n falling 0.8 ns after the ring reset ends, between the two ring edges of its release, and both resets low together for 1.1 ns): all three fail on the ring before the mend (BIAS0 of tile B 0), 901 checks pass with it | fae0e69 |

The kit has no scan flop with an asynchronous clear, so the four reset synchronizer flops are the
only flops off the scan chains (specification, Modes). The place stage's io_placement step moved
the frozen pins in run v7; from fc4d9c9 they are put back after it.

Run v16 (runs/, run v16) lays out main's RTL with `make signoff` at daa91c9 from a fresh clone,
with an empty build folder and a clean environment (06:47 to 10:56, 26 December). At the end of
global route, first a gated branch that the tree stage's balance left late loses the delay buffer
in front of its gate (21 buffers), then a clk leaf whose registers arrive more than 8 ps before
the mean gets an SLVT delay buffer in front of its driver, which stays LVT (421 buffers; clk
registers 362.5 to 411.8 ps at global route). The sign-off compares against runs/signoff.csv
(run v13's figures) and gives SIGNOFF PASS, 29 checks passed, record among them (19 of 19 items
within their bounds). Its figures: setup +25.9 ps at SS in func, hold +11.5 ps at FF, +18.3 ps at
TT and +29.8 ps at SS, so hold meets the specification's +6 ps; port skew 26.6 ps at SS, 23.7 ps
at TT and 21.9 ps at FF, 0 of 898 port registers over, against 45.45 ps; clock slew 38.0 ps at TT;
LVS, DRC, gate-level simulation, equivalence, crossings (8 of 8), IR drop, power (80.85 mW),
mutants (29 of 30, 20 of 20 in control logic) and coverage pass; 64,517 synthesized cells, cell
area 10,857 um2, 555.2 mm of wire. Own scripts (build/signoff/own): scan flush, four-state reset
(RTL and netlist), Vt mix (SLVT 2.6%), reserved tracks, floorplan (0 RVT cells of 71,512),
reserved-track coupling (bound +6 ps: func setup +1.13 ps at SS, hold +9.74 ps at FF in func and
+11.23 ps in shift with the tracks filled) and views (LEF MD5 dbf9c1da4886da05552e99f6bc46052a,
release 1.0's) pass. The clock report fails on the mean insertion alone and stands in
signoff/pending: 331.6 ps against 300 ps; its skew is 54.8 ps against 60 ps (309.6 to 364.4 ps)
and its port register spread west +21.8 / -14.6 ps against 30 ps. runs/route_v16.png is its final
layout. No release carries main's RTL: release 1.1 (48f23e4) stays the released block.

The scripts of run v8's one-off edits stay in the tree and CI runs neither: flow/eco_sram_clock.tcl
ran at a95c1cf inside run v8's ECO (`make eco LIMAY_ECO_PRE_REPAIR_TCL=$PWD/flow/eco_sram_clock.tcl`)
and flow/eco_sram_clock_rename.tcl at 1ff2019 before its final stage. The tree stage builds the
SRAM clocks right from 59fb7fb, and the runs from v12 on need neither.

Open for the mended RTL:
- The clk mean insertion (331.6 ps in run v16's own clock report, missed after three attempts)
  stands in signoff/pending.
- Run v16's sign-off, like run v15's, leaves one mutant alive: u_tile_control.u_ring_reset_sync.q held at 0 (the
  ring reset as tile control sees it) is not caught by the sign-off's benches (29 of 30 caught,
  above the bar of 85%). Whether a unit bench catches it was not run, and no better test has been
  written yet.
- The ECO repairs hold again when its reading after the repair is under 8 ps, but not setup; run
  v16's reading was setup +2.28 ps at SS with the tracks' couplings, and the coupling run's func
  setup at SS is +1.13 ps.
- The tree stage still reads the port budgets' reference register before any parasitics, and the
  global route stage times the port paths against that choice; only the ECO and the coupling run
  choose it after reading their parasitics (how the sign-off chooses it was not read). Its effect
  on the stages' repairs was not measured.
- Two changes to the tree stage that were tried for the skew went in neither the flow nor run v16,
  since both spread the gated branches further at global route (runs/, run v16: trials x16 and
  x17). One of them brought the far port leaf clknet_leaf_219_clk_regs within 14.5 ps of the port
  registers' mean there; in run v16 that leaf is still the furthest port leaf (+18.4 ps at global
  route).
- A LIST_ERROR of a fault in the middle of a list can be late by the wait of the good beat ahead
  of it for a mapper read of the output bank (up to about 32 cycles by reading the RTL, 5 seen in
  the top-level bench). The acceptance bench checks LIST_ERROR within 16 cycles of the last beat for one rejected
  list of two beats, a bound of its own, since the documents give none.
- OpenSTA does not time a flop's clear-to-output arc by default, so the flow's reports leave out
  the path from a reset port through the synchronizer's clear to the gated handshake outputs;
  whether the sign-off times it has not been read. With the arcs enabled in OpenSTA on a floorplan
  netlist of the mended RTL: rst_n to crd_tready 287 ps against 549 ps, ring_rst_n to
  ring_out_valid 249 ps against 3,000 ps.
- Both resets together drop a configuration request without an answer, and a shorter overlap
  either drops it or leaves it up until it is answered, as a core reset alone does (control bench:
  reset_overlap_fetch, three timings). That every flop of both exchanges is known needs rst_n and
  ring_rst_n low together for at least four clk cycles, a bound that comes from reading the RTL.
  That tile control's clear ends before the ring's next ring_clk edge rests on the clock
  frequencies (three clk cycles against one ring_clk period of 5.0 ns), also from reading. The
  bench's reset times assume its 5 ns ring_clk period. The image registers of both exchanges and
  the status clear request have no reset and stay unknown until the first exchange loads them,
  which the four-state check shows is harmless on its traffic.
- Status snapshot under a ring reset: the Resets table's sentence that SNAPSHOT_BUSY stays 1 until
  the ring sees the core's acknowledge low comes from reading the RTL, not from a simulation.
- The four-state check counts result rows, not their values, and its wide pushes are counted by
  its case generator, not in the bench.

## Release 1.2, in progress

Release 1.2 takes out the cells and power that the block carries beyond its plan, at release
1.1's outline, pins, grid and LEF abstract. It is not released, and it waits for the defect mends
above: release 1.1 (48f23e4) stays the released block and the targets table above gives 1.1's
figures. The runs below are of release 1.2's RTL before the mends. What stands so far, by commit
and run:

| item | 1.2 | 1.1 | from |
|---|---|---|---|
| change plan and its review | specification, Planned size, Area recovery; review rows T1 to T3 | | 6bf1269, cfc05c5 |
| RTL freeze | 073143d (runs/, RTL freeze) | b372195 | 073143d, f48eaa4 |
| hierarchical count | 59,993 (array 19,700, mapping 23,966, rest 16,327) | 68,319 | `scripts/count_cells.py` at 073143d |
| synthesized cells, flat | 64,884 (8,864.2 um2, 43.72% at the frozen outline) | 72,312 | run w1 |
| top-level bench | 15 of 15, map_cycles 2,362, map entries 15,271 = issue cycles | same | `make bench` at 073143d |
| coverage | 99.11% lines, 99.14% branches | 99.1%, 99.2% | sign-off coverage at 073143d |
| mutants, --seed 1 / --seed 2 | 30 of 30 and 20 of 20 / 28 of 30 and 19 of 20 | 30, 20 / 29, 20 | sign-off mutants at 073143d |
| scan links across a clock gate | 313 | 3,373 | restitch by gate and leaf (9d308d6), trial t1c |
| hold cells after the tree stage | 2,268 | 3,729 | trial t1c (36479b6) |
| hold cells after global route | 2,634 (run w1, with its unbalanced tree) | 4,069 | run w1 |
| worst gated branch at the tree stage | 25.8 ps (balance's estimate) | 19.5 ps | trial t1c |
| routed cells | 71,583 (target at most 74,000) | 80,607 | trial t1c, routed and signed off |
| power at the workload | 80.80 mW, clock 8.99 mW (target at most 85.0) | 88.83, 12.80 mW | trial t1c |
| static IR drop VDD / VSS | 2.77% / 2.05% (target at most 2.90%) | 2.98% / 2.19% | trial t1c |
| hold cells, final database | 3,261 (target at most 2,200) | 5,420 | trial t1c, `make hold-split` |
| setup / hold FF, TT, SS | +17.7 / **+4.4**, +16.2, +24.2 ps (hold target +6) | +22.4 / +9.2, +18.4, +29.6 | trial t1c |
| coupling run, fast hold | **+3.32 ps** | +6.22 ps | trial t1c |
| clk skew, sign-off / own | **65.2 / 67.9 ps** (bound 60) | 54.8 / 57.9 | trial t1c |
| sign-off | 28 checks pass; `record` fails because runs/signoff.csv holds 1.1's figures | SIGNOFF PASS | trial t1c |
| LEF abstract | **not 1.0's** (MD5 1196e807d1b4bed834cdc8c64e0749fa; pins moved), pins frozen from 2e7fb25 | dbf9c1da4886da05552e99f6bc46052a, 1.0's | trial t1c, `make views` |
| clk skew at global route, flow's layers | 60.9 ps with the leaf trim (trial t7d), 79.0 ps without | | `make clock-grt` |

Release 1.1's hold cells and power were split by class and unit first (runs/, run h1): the final
database holds 5,420 hold cells, 3,470 of them on scan links across clock branches, and the
macros carry 54% of the power. Trial t1c (36479b6, the tree stage onward from run w1's scan
database) was routed and signed off (runs/, run w1): cells, power and IR drop meet release 1.2's
targets; skew (65.2 ps), FF hold (+4.4 ps, +3.32 ps coupled) and the hold cell count (3,261) miss.

What the later trials found (runs/, run w1, trial t7 and the abstract's pins):
- `make clock-grt` had routed the clock on M2 to M7; the flow's global route puts it on M5 to M7,
  and read that way trial t1c's tree names the routed run's latest and earliest registers (read
  manager beat data, ungated, +30 ps; weight slot 0 and array row 1). The routed skew is set by
  leaves, not by the gated branches' balance (branches within -21.0 to +12.3 ps of the ungated
  mean, routed). The earlier readings of the map queue rows as the late branches came from the
  wrong layers.
- A trim of the clk leaf drivers by threshold flavour at the end of global route (LVT to SLVT when
  late, LVT to RVT when early, in passes with the parasitics estimated again; flow/grt_trim.tcl
  before 21ef982) took trial t1c's tree from 79.0 to 60.9 ps at global route (trial t7d).
- Trial t1c's LEF abstract was not release 1.0's: place_pins followed the new netlist and moved
  pins along their edges. No check looked at pin positions. From 2e7fb25 the pins are frozen at
  release 1.0's places (flow/pins_frozen.tcl) and `make views` fails unless the abstract's MD5 is
  release 1.0's. The release run started at e7c9331 (run v5) was stopped in global route for this.

Run v7 (a743901, runs/, run v7) is the release run of 1.2 with the pins frozen and the leaf trim
on: `make signoff` from a fresh clone with an empty build folder and a clean environment, started
05:57, through the final stage at 09:01. Release 1.2 is not declared on it:

| figure | 1.2 target | run v7 (a743901) | trial t1c | 1.1 (run v4, 48f23e4) |
|---|---|---|---|---|
| cells (floorplan check's count) | routed at most 74,000 | 72,601 | 71,583 | 80,607 |
| setup, func SS, sign-off | at least 0 | **-0.56 ps** (u_loader head data, launch leaf 52 ps after the capture leaf) | +17.7 ps | +22.4 ps |
| hold FF / TT / SS, sign-off | at least +6 ps | +12.1 / +17.1 / +23.1 ps | **+4.4** / +16.2 / +24.2 ps | +9.2 / +18.4 / +29.6 ps |
| clk skew, own clock report | at most 60 ps | **60.3 ps** (339.8 to 400.1 ps) | 67.9 ps | 57.9 ps |
| clk mean insertion, own report | 300 ps (listed miss) | 355.1 ps | 338.5 ps | 339.6 ps |
| port registers, own report | within 30 ps | +18.4 / -12.0 (west), +3.6 / -10.9 (east), +5.1 / -5.1 ps (south) | +29.7 ps west | within 13.4 ps |
| clock slew at TT before the ECO | at most 60 ps | 28.3 ps (make clock-slew) | | 28.2 ps |
| hold cells | final database at most 2,200 | **3,988** final (2,812 after the tree stage, 3,262 after global route) | 3,261 final | 5,420 final |
| RVT cells (floorplan check) | none outside leakage recovery | **366** (the trim's early leaf drivers) | 0 | 0 |
| LEF abstract | release 1.0's MD5 | **not 1.0's** in the final views (cd15b700...): 1.0's at the floorplan, but the place stage's io_placement step placed the pins again | **not 1.0's** | 1.0's |
| power / VDD, VSS drop | at most 85.0 mW / 2.90%, 3% | 80.55 mW (clock 8.79) / 2.81%, 2.09% | 80.80 mW / 2.77%, 2.05% | 88.8 mW / 2.98%, 2.19% |
| reserved-track coupling, func setup SS / hold FF | setup >= 0, hold >= +6 ps | **-14.07 ps** / +8.40 ps | +10.82 / +3.32 ps | +10.35 / +6.22 ps |
| sign-off | SIGNOFF PASS | **SIGNOFF FAIL** (slack); own scripts 4 passed, 4 failed (floorplan, clock report, coupling, views) | 28 passed, record failed | SIGNOFF PASS |
| detailed route / ECO routing | clean / well under 30 min | clean in 1 h 37 min / **48 min 16 s** | 1 h 46 min / 52 min 48 s | 1 h 50 min / 48 min 51 s |

Sign-off's clk skew over every register is 58.8 ps at SS in run v7 (own report 60.3 ps).

Open for 1.2:
- Setup: the leaf trim moved leaves by 10 ps a flavour after the tree stage's repair, and the ECO's
  reading (+6.8 ps) was 7.4 ps kinder than the sign-off's (-0.56 ps) on the worst path. Either the
  trim keeps the launch leaves of tight paths or the ECO repairs setup to a margin that covers
  its difference from the sign-off.
- Pins: the place stage erases FOOTPRINT_TCL from its environment, so its io_placement step ran
  place_pins and moved the frozen pins; `make views` caught it. Place them again after that step.
- RVT: the specification allows RVT for leakage recovery only and the floorplan check fails on any
  RVT cell; from 31f0e94 the trim gives an early leaf an SLVT delay buffer in front of its LVT
  driver instead.
- Skew: run v7's bulk is narrow (1st to 99th percentile 34.2 ps at global route), and its 30 latest
  registers sit on one upper net of the register tree spread over about 92 x 67 um, which needs
  splitting. Attempts so far: the buffer raise (t1c), balances at other estimates (t2 to t6), the
  leaf trim (t7, v7); best routed 60.3 ps in the own clock report (run v7).
- Hold cells: 3,262 after global route in run v7 against 2,200 for the final database; about 1,000
  are on the SRAM inputs, whose Liberty asks 50 ps of hold, and 470 on ports.
- The release run from a fresh clone with every own script passing, `--record`, `--release`, and
  the integration notes' 1.2 figures. The layout picture of run v7 is runs/route_v7.png.

## Use

Tools the project needs, all on the machine: `signoff` (the sign-off command), OpenROAD-flow-scripts
in `$FLOW_HOME` with the ASAP7 platform, Yosys with read_slang, OpenROAD, Verilator, Icarus Verilog,
Python 3 with docutils, and ImageMagick for the layout picture.

| command | what it does |
|---|---|
| `bash .ci/run` | the test command: model self-test, case files, documents, lint, four-state reset check, unit benches, the own checks' pass and fail cases, the views check's cases, `signoff --only lock,design,bench,mutants,coverage`, the flow through placement with its checks, `signoff --early` on the placed database |
| `make unit` | the unit benches: control, mapping, compute, acceptance (list acceptance, rejection, settings fetch) and reset (short resets at the ports) |
| `make bench` | `signoff run signoff/limay_pce.toml --only lock,design,bench` |
| `make synth`, `make floorplan`, `make place` | the flow into build/flow |
| `make scan`, `make cts`, `make grt`, `make route` | the later stages, each from the previous stage's database |
| `make eco`, `make final` | timing ECO on the routed database against the reserved-track coupling parasitics, with clock slew repair (flow/eco_extract.tcl, flow/eco.tcl and flow/eco_clock.tcl write 5_4_eco_edit.odb; flow/eco_route.tcl routes it into 5_route.odb), then fill, final netlist, extraction and GDS |
| `make views` | hand-off views into build/views and their check (integration notes, Views) |
| `make flow-all` | every stage from synthesis to GDS, the ECO included |
| `make signoff` | `make flow-all`, then `make signoff-checks` (outside CI) |
| `make signoff-checks` | the own scripts on the final layout (scan flush, four-state reset, Vt mix, reserved tracks, floorplan, clock report, reserved-track coupling, views), then `signoff run signoff/limay_pce.toml` |
| `make scan-flush`, `make xprop` | scan flush through every chain, four-state check in Icarus of the RTL and of a yosys netlist of it, from reset through eight dense tiles |
| `make check-floorplan` | holds the placed database and the flow settings to the floorplan and scan targets |
| `make reserved-coupling` | timing of 6_final.odb with a switching M7 wire on every reserved track (specification, Sign-off), in both modes at the flow's slow and fast corners beside the block's own figures. Track couplings count twice in late analysis and not at all in early analysis; each mode's constraints are read after the parasitics. It fails on a negative setup slack or a hold slack under +6 ps. Parasitics, logs and the coupled nets are written to build/reserved_coupling. |
| `bash tests/cases/scripts/coupling_gcd.sh` | the same run on ORFS's asap7 gcd, routed with the reserved-track blockages (about 3 min, outside CI). It passes at a relaxed clock and fails at one where only the track coupling makes the slack negative. |
| `python3 scripts/count_cells.py` | cells by unit against the plan's estimate |
| `make clock-grt` | clk arrivals, each gated branch against the ungated mean, and the port registers against their own mean by clock net, at SS with global-route parasitics, on 5_1_grt.odb or another database (CLOCK_GRT_INPUT) |
| `make hold-split`, `make power-split` | hold cells of a database by path class, and the sign-off's power rows by unit and kind (also written by `make signoff-checks`) |
| `scripts/eco_repeat.sh WORK_A WORK_B` | compares two runs of `make eco` (their FLOW_WORK folders): the ECO's own lines in the logs of its edit and routing steps, and the MD5 sums of 5_4_eco_edit.odb and 5_route.odb |

The flow needs only `PATH` (with the tools above) and `FLOW_HOME`; the sign-off command finds its
kits itself. A run started with `env -i PATH="$PATH" HOME="$(mktemp -d)" FLOW_HOME=/opt/orfs/flow`
sees nothing else of the caller's environment.

build/ is a working folder and is never committed.
