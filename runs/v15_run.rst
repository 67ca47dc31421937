LVT leaf drivers and one make signoff (runs v14 and v15)
========================================================

The specification (Clock tree and Vt) keeps the leaf drivers LVT and allows RVT for leakage
recovery only. Up to run v13 the leaf trim at the end of global route made early clk leaf drivers
RVT and late ones SLVT (507 RVT cells in run v13's final layout, which failed the floorplan check).
Runs v14 and v15 are ``make signoff`` from a fresh clone at one commit each, with build/ linked to
an empty folder and a clean environment:

::

    git clone <repository> limay_r15 && cd limay_r15
    ln -s <empty folder> build
    env -i PATH="$PATH" HOME="$(mktemp -d)" FLOW_HOME=/opt/orfs/flow make signoff

Machine: lscpu reads "AMD EPYC", 15 cores, 47 GB.

Run v14 and the trials of the leaf trim
---------------------------------------

Run v14 is ``make signoff`` at 21ef982 from a fresh clone with build/ linked to an empty folder
and a clean environment, started 23:54 on 25 December. 21ef982 trims the clk leaf drivers at the
end of global route by LVT buffer size, a stronger size (BUFx12f, BUFx16f, BUFx24) for a late leaf
and a weaker one for an early leaf, in five passes. Synthesis to the tree stage ended at 00:13.
The trim, at SS with the stage's global route (FLW-0957):

- before the first pass: registers 346.3 to 417.7 ps, mean 373.0 ps; 383 late leaf drivers made
  one size stronger and 421 early ones one size weaker;
- after five passes: 351.4 to 421.6 ps, mean 374.9 ps, with 294 BUFx24, 208 BUFx12f, 431 BUFx12,
  67 BUFx10, 28 BUFx8, 44 BUFx6f, 3 BUFx5 and 364 BUFx4 leaf drivers; four weaker drivers went
  back for the 45 ps leaf slew limit (FLW-0920).

The stronger LVT buffers have twice BUFx12's input load (2.26 fF against 1.16 fF in the SS
Liberty), and the late leaves share the nets above them, so those nets slowed for all of their
leaves and the latest register moved later. Run v14 was stopped at 00:24 in the stage's hold
repair.

``make grt LIMAY_LEAF_TRIM=0`` in the same clone then wrote the untrimmed global-route database
(00:26 to 00:33): 70,336 cells besides taps, slow setup +0.8 ps, slow hold +2.6 ps, fast hold
-0.3 ps. Trials on it, each an OpenROAD session of its own with four threads that routes it again
with the stage's settings (registers 349.2 to 419.4 ps, mean 372.9 ps at SS) and runs a variant
of flow/clock_tree.tcl's trim, tolerance 8 ps:

.. list-table::
   :header-rows: 1

   * - trial
     - variant
     - clk registers after the trim (SS, global route)
     - other readings
   * - a
     - early leaf drivers one LVT size weaker a pass (BUFx12, BUFx10, BUFx8, BUFx5, BUFx4), late
       ones kept
     - 353.2 to 419.4 ps after four passes; 401, 401, 398 and 385 leaves over 8 ps early before
       passes 1 to 4
     - stopped before its end; 1 and 15 drivers back for the slew limit in passes 4 and 5
   * - b
     - as a, tolerance 4 ps
     - 348.8 to 419.4 ps before pass 4; 649 early leaves in each pass
     - stopped in pass 5
   * - c
     - an LVT BUFx2 in front of the driver of each leaf over 8 ps before the current mean
     - 367.3 to 419.8 ps, mean 385.6 ps, 1,058 buffers
     - after hold repair (173 buffers): slow setup -19.0 ps (TNS -436.5 ps), fast hold +5.1 ps,
       71,567 cells
   * - d
     - as c, leaving leaves whose registers launch paths under 21 ps of setup slack
     - 349.8 to 419.8 ps before pass 2 (12 leaves left in pass 1, the earliest among them)
     - stopped in pass 2
   * - e
     - as d, against the first pass's mean
     - 351.1 to 419.8 ps, mean 378.1 ps, 423 buffers of 20.3 ps
     - stopped in hold repair
   * - f
     - an SLVT BUFx2 against the current mean
     - 363.1 to 419.8 ps before pass 4 (401, 315 and 201 buffers in passes 1 to 3)
     - stopped in pass 4
   * - g
     - an SLVT BUFx2 against the first pass's mean
     - 362.7 to 419.8 ps, mean 377.2 ps, 493 buffers of 13.7 ps
     - repair_timing -setup stopped with EST-0104 (parasitics not estimated from placement first)
   * - h
     - flow/grt_trim.tcl of 31f0e94: g, then setup repair with 5 ps in hand, hold repair,
       legalization
     - 362.7 to 419.8 ps, mean 377.2 ps, 493 buffers
     - setup repair at 49 endpoints (69 cells resized), 118 hold buffers; slow setup +3.6 ps,
       slow hold +27.3 ps, fast hold +6.0 ps; 70,947 cells

Weaker LVT drivers barely delay a leaf (trial a), and a delay buffer chasing the mean adds buffers
while the mean climbs (c, f). Leaving the leaves that launch tight paths leaves the earliest
registers where they were (d, e). Against the first pass's mean an SLVT BUFx2 of 13.7 ps needs
half the buffers of c, and with the setup repair after it the stage ends with more setup slack than
the untrimmed database (h). ``make clock-grt`` on trial h's database: 12,452 clk registers 353.7 to
415.4 ps, mean 375.6 ps (1st percentile 361.7 ps, 99th 408.7 ps); 883 port registers 363.8 to
406.4 ps, mean 374.5 ps, furthest 31.9 ps from the mean: the 7 port registers of
clknet_leaf_219_clk_regs at +31.7 ps, whose BUFx12 stands 70.5 um from the driver of
clknet_4_3_0_clk_regs and reads 90.3 ps of slew at its input. Late leaves keep their drivers, so
this leaf is 16 ps later against the port registers' mean than in run v13 (+15.4 ps there, with an
SLVT driver).

Run v15 (31f0e94)
-----------------

31f0e94 gives a leaf whose registers arrive more than 8 ps (and more than half a delay buffer's
measured delay) before the first pass's mean an SLVT BUFx2 in front of its LVT driver, in up to
four passes, each routing the new nets in an incremental global route before it reads the
arrivals again; the stage then repairs setup with 5 ps in hand, then hold, legalizes and joins the
cells to the supplies (flow/grt_trim.tcl, flow/clock_tree.tcl). Started 00:59 on 26 December.
Synthesis to the tree stage repeat run v14's (69,930 cells besides taps after the tree stage,
slow setup +28.0 ps, fast hold +8.9 ps in the tree stage's estimate, as in run v14), ending 01:21.

Global route: no overflow, 690,663 um. The trim (FLW-0957):

- pass 1: registers 346.3 to 417.7 ps, mean 373.0 ps, 421 leaves get a delay buffer;
- passes 2 to 4: 88, 23 and 15 more;
- after four passes: 363.9 to 417.7 ps, mean 377.6 ps, 547 delay buffers of 13.1 ps each.

Setup repair at 24 endpoints (75 cells resized), 82 hold buffers; at the stage's end slow setup
+5.1 ps, slow hold +23.4 ps, fast hold +6.3 ps, 70,965 cells besides taps (run v13: -5.2 ps,
+22.6 ps, +10.0 ps). ``make clock-grt`` on its 5_1_grt.odb, at SS with the stage's global route:
12,452 clk registers 361.8 to 415.3 ps, mean 377.4 ps (1st percentile 364.3 ps, 99th 409.3 ps);
883 port registers 364.6 to 402.2 ps, mean 377.5 ps, furthest 24.7 ps from the mean, on
clknet_leaf_219_clk_regs (+24.4 ps, 7 registers, 85.0 ps of slew at its BUFx12's input, 70.5 um
from the driver of clknet_4_3_0_clk_regs; run v13: 15.6 ps, the same leaf latest).

Detailed routing, ECO and final stage
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Detailed routing (01:31 to 03:33, 2 h 02 min, peak 32.9 GB, CI beside it at nice 19 until 02:35):
18,173, 1,253, 557, 19, 6, 6 and 0 violations, 554,794 um.

The ECO (FLW-0972) found slow setup -13.27 ps, slow hold +11.78 ps and fast hold -3.37 ps against
the parasitics with a wire on each of the 1,107 reserved M7 tracks, one pin over its slew limit
and no clock net over 62 ps (FLW-0983). It mended the slew with 6 buffers, setup at 37 endpoints
with 4 threshold swaps, and hold at 617 endpoints (247 hold buffers). Its reading after the repair,
with the extracted parasitics and the 1,216 edited nets estimated (FLW-0915), was slow setup
+3.53 ps, slow hold +24.04 ps and fast hold +10.60 ps, so no second hold repair followed (bound
8 ps); 615 cells added or resized, 1,216 nets rerouted (FLW-0974).
Its routing took one session (03:40 to 04:44): 299 violations after the first iteration, 1 after
the second, 0 after the third, 555,310 um. The final stage (fill, final netlist, extraction, GDS)
followed.

Sign-off
~~~~~~~~

The full sign-off (build/signoff/full) ran without ``--record``, so record compares against
runs/signoff.csv, which holds run v13's figures; ``make signoff`` ended at 05:27 (4 h 27 min 43 s
wall clock)::

    PASS  clocks       16 of 16 items passed, 784 s
    PASS  record       19 of 19 items passed
    SIGNOFF PASS limay_pce: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

- Setup at SS in func: +23.9 ps (u_loader.head_data[73] to head_data[126]); TT +146.0 ps.
- Hold in func and shift: +12.0 ps at FF, +18.4 ps at TT, +27.8 ps at SS.
- Port skew of clk: 24.9 ps at SS, 22.7 ps at TT, 21.1 ps at FF against 45.45 ps, 0 of 898 port
  registers over (latest u_read_manager.beat_data[87] at 336.4 ps against a mean of 311.5 ps at
  SS); ring_clk 4.1 ps. Clock slew 38.2 ps at TT against 60 ps.
- Record against run v13: cell area 10,859 um2 (10,832), power 80.97 mW (80.79), hold 12.0 ps
  (9.9), setup 23.9 ps (21.8), 64,517 synthesized cells, 555,310 um of wire, 20 exceptions, all
  within 2%, so runs/signoff.csv is kept.
- LVS, DRC, gate-level simulation, equivalence, crossings (8 of 8), IR drop, power, coverage and
  mutants (29 of 30 over all modules, 20 of 20 in control logic) pass. The surviving mutant is run
  v13's, u_tile_control.u_ring_reset_sync.q held at 0; no better test was written in this run.

Own scripts
~~~~~~~~~~~

``make signoff-checks`` started 04:48:49 (build/signoff/own):

- scan flush, four-state reset (RTL and netlist), Vt mix (SLVT 2.82% of cells), reserved tracks
  (1,107 of 1,107 blocked) and views (LEF MD5 dbf9c1da4886da05552e99f6bc46052a, release 1.0's)
  pass;
- floorplan passes: 71,567 cells, SLVT 2,018 (2.8%), RVT 0 (run v13: 507 RVT), all targets met;
- reserved-track coupling passes, with its bound of 0 ps: func setup +4.78 ps at SS, func hold
  +11.25 ps at FF, shift hold +4.58 ps at FF (+10.68 ps without the tracks' couplings in the same
  run). The shift hold with the tracks filled misses the specification's +6 ps, which the script
  does not test (run v13: +10.90 ps). Not traced.
- clock report fails, and stands in signoff/pending: clk mean insertion 333.8 ps against 300 ps
  and skew 65.0 ps against 60 ps over 12,454 registers (308.5 to 373.5 ps; run v13 55.2 ps, 313.4
  to 368.6 ps). The latest registers are on the u_map_queue row gates' branches (21 registers
  each, means up to 370.4 ps, latest 373.5 ps) and u_cache.u_lookup_gate (367.8 ps mean); the
  earliest under u_array.row[0]'s weight gate (308.5 ps). The trim delays early leaves only, so
  the late branches that run v13's SLVT leaf drivers made earlier stay late. Port registers:
  west 745 at 337.3 ps mean, +21.4 / -10.2 ps; east 139 at 333.8 ps, +6.8 / -4.0 ps; south
  ring_clk 229, +4.7 / -2.6 ps, all within 30 ps.

runs/route_v15.png is the final layout (signal wires drawn, the grid left out).
