Runs
====

Each run that decided something has a record below. Figures come from the run's own reports and
name the commit that made them. WNS, TNS and hold are at the slow corner (SS, 0.63 V, 100 C) with
5% derates and 30 ps setup uncertainty, from the flow's own timing, not from sign-off. Hold is
at both corners once a clock tree exists.

.. list-table::
   :header-rows: 1
   :widths: 8 12 14 10 10 8 10 8 20

   * - run
     - commit
     - stage reached
     - WNS (ps)
     - TNS (ps)
     - hold
     - overflow
     - DRC
     - area
   * - s1
     - aa544ff
     - synthesis
     - 
     - 
     - 
     - 
     - 
     - 72,312 cells, 9,706 um2
   * - p1
     - aa544ff
     - global and detailed placement
     - +25.8
     - 0
     - not judged (ideal clocks)
     - not routed
     - not routed
     - 85,198 cells, die 212.544 x 177.120 um
   * - g1
     - e7543a1
     - scan, clock tree, global route
     - +1.1
     - 0
     - +6.7 slow, +2.1 fast
     - 0
     - not routed
     - 81,824 cells

   * - g2
     - 8b00a29
     - chains restitched by clock arrival, clock tree, global route
     - -3.0
     - -6.2
     - +13.9 slow, -2.1 fast
     - 0
     - not routed
     - 77,318 cells
   * - r2
     - 8b00a29
     - detailed route of g2, stopped in its second pass
     - 
     - 
     - 
     - 
     - 22,893 after the first pass
     - 
   * - g3
     - 9b5adbd
     - global route with less room on M2 and M3
     - -10.0
     - -32.2
     - +15.5 slow, +0.1 fast
     - 0
     - not routed
     - 77,271 cells
   * - r3
     - 9b5adbd
     - detailed route of g3, stopped in its second pass
     - 
     - 
     - 
     - 
     - 18,949 after the first pass
     - 
   * - p2
     - d2de4f6
     - placement with one site of cell padding
     - +14.5
     - 0
     - not judged (ideal clocks)
     - not routed
     - not routed
     - 85,408 cells
   * - g4
     - d2de4f6
     - scan, clock tree, global route of p2
     - +0.2
     - 0
     - +7.1 slow, -0.2 fast
     - 0
     - not routed
     - 77,647 cells
   * - r4
     - cda5ceb, 87e3ec5
     - first router iteration of g4, fill, GDS, full sign-off
     - +15.8 (sign-off)
     - 0
     - -5.9 func FF, -67.3 shift SS (sign-off)
     - 0
     - 18,974 after the first iteration; sign-off 10,041 markers, 514 DRC
     - 77,638 cells, 51.7%
   * - i1
     - 446757c
     - grid analysis of two power grids on placed databases
     - 
     - 
     - 
     - 
     - 
     - VDD 28.5 to 18.9 mV, VSS 35.8 to 13.5 mV
   * - r5
     - 87e3ec5, a6b21fb
     - detailed route of g4, ECO stopped, fill, GDS, full sign-off
     - +15.9 (sign-off)
     - 0
     - -64.9 SS (sign-off, scan inputs)
     - 0
     - 0 router markers; 284 DRC (M6.W.2, grid)
     - 77,638 cells, 51.7%
   * - p3
     - 3f79185
     - placement from an empty build folder, new grid
     - +5.1
     - 0
     - not judged (ideal clocks)
     - not routed
     - not routed
     - 85,347 cells
   * - g5
     - f6da3ad
     - scan, clock tree with split leaves, chain ends near the mean, global route
     - +0.2
     - 0
     - +13.6 slow, +7.3 fast
     - 0
     - not routed
     - 79,218 cells
   * - r6
     - 36c30c0, a1d2c78
     - detailed route of g5, ECO stopped, fill, GDS, full sign-off
     - +14.9 (sign-off)
     - 0
     - -0.5 FF (sign-off, one scan link)
     - 0
     - 0 router markers; DRC clean
     - 79,209 cells, 52.2%
   * - e2
     - fc389d1
     - ECO on r6's routed database against the coupling parasitics, clock slew repair, fill, GDS, full sign-off
     - +15.0 (sign-off)
     - 0
     - +3.6 FF, +19.4 SS (sign-off)
     - 0
     - 0 router markers; DRC clean
     - 79,539 cells, 52.3%
   * - v1
     - 31f442f
     - make signoff in a fresh clone from an empty build folder, every stage to GDS with the ECO, own scripts, full sign-off; release 1.0
     - +15.0 (sign-off)
     - 0
     - +3.6 FF, +19.4 SS (sign-off)
     - 0
     - 0 router markers; DRC clean
     - 79,539 cells, 52.3%
   * - c1
     - 2e0c9f9, 6275650
     - clock tree trials on v1's scan database, no timing repair
     - 
     - 
     - 
     - not routed
     - not routed
     - clk mean 445.1 ps (1.0's tree) to 361.9 ps (SLVT), tree estimate
   * - n1
     - 6275650
     - tree stage of 1.1 with LVT cells, global route; detailed route stopped
     - -0.3
     - -0.3
     - +10.6 slow, +4.7 fast
     - 0
     - not routed
     - 79,545 cells
   * - n2
     - 43d1ac5
     - n1 with SLVT clock cells, global route; detailed route stopped
     - +0.3
     - 0
     - +23.0 slow, +7.9 fast
     - 0
     - not routed
     - 79,237 cells
   * - n3
     - cb2f0d6
     - tree stage of 1.1, global route
     - +0.1
     - 0
     - +24.2 slow, +10.0 fast
     - 0
     - not routed
     - 79,258 cells
   * - n3
     - f970b94
     - detailed route, ECO, final stage, sign-off: SIGNOFF FAIL on the VDD drop (3.026%)
     - +19.2 (sign-off)
     - 0
     - +26.3 SS, +11.0 FF (sign-off)
     - 0
     - clean
     - 80,584 cells
   * - v2
     - 2cd84ab
     - make signoff from a fresh clone: SIGNOFF PASS, 28 checks; own clock report fails on the mean insertion, views check on its log
     - +22.4 (sign-off)
     - 0
     - +29.6 SS, +9.2 FF (sign-off)
     - 0
     - clean
     - 80,607 cells
   * - v3
     - 5d4a1bf
     - make signoff from a fresh clone: run v2's databases again, SIGNOFF PASS, 28 checks (--release 29); views check fails on its log
     - +22.4 (sign-off)
     - 0
     - +29.6 SS, +9.2 FF (sign-off)
     - 0
     - clean
     - 80,607 cells
   * - v4
     - 48f23e4
     - release run of 1.1: make signoff from a fresh clone, run v2's databases again, SIGNOFF PASS, 28 checks (--release 29), every own script passing but the listed clock report
     - +22.4 (sign-off)
     - 0
     - +29.6 SS, +9.2 FF (sign-off)
     - 0
     - clean
     - 80,607 cells
   * - h1
     - 14dd488
     - release 1.1's hold cells by path class and power by unit and kind, on run v4's databases
     - 
     - 
     - 5,420 hold cells in the final database
     - 
     - 
     - 
   * - w1
     - f48eaa4
     - make signoff of release 1.2's frozen RTL, stopped in detailed routing (tree unbalanced)
     - 
     - 
     - 2,634 hold cells after global route
     - 0
     - not finished
     - 64,884 cells synthesized
   * - t1c
     - 36479b6
     - run w1's scan database, tree stage with the buffer raise, routed and signed off; the record check fails (runs/signoff.csv is 1.1's), skew 65.2 ps and FF hold +4.4 ps miss, abstract not 1.0's
     - +17.7 (sign-off)
     - 0
     - +24.2 SS, +4.4 FF (sign-off)
     - 0
     - clean
     - 71,583 cells
   * - t7
     - 7866fd9
     - trial t1c's tree read at global route with the flow's clock layers; leaf drivers trimmed by threshold flavour at global route (t7d: 60.9 ps against 79.0 ps at global route)
     - -7.8 (t7d, global route)
     - -31.9
     - +19.1 SS, +10.0 FF
     - 0
     - not routed
     - 
   * - v5
     - e7c9331
     - release run of 1.2 from a fresh clone, stopped in global route: its pins, like trial t1c's, were not release 1.0's
     - 
     - 
     - 
     - 
     - not routed
     - trial t1c's databases up to the tree stage
   * - v6
     - 2e7fb25
     - release run of 1.2 from a fresh clone, stopped in placement: the frozen pins were drawn 0.001 um short (225 of 725)
     - 
     - 
     - 
     - 
     - not routed
     - 
   * - v7
     - a743901
     - release run of 1.2 from a fresh clone (frozen pins, leaf trim): the release bars' slack check fails (func setup SS -0.56 ps), floorplan check fails on 366 RVT leaf drivers, clock report on skew 60.3 ps; not a release
     - -0.56 (sign-off)
     - 
     - +23.1 SS, +12.1 FF (sign-off)
     - 0
     - clean
     - 72,601 cells
   * - v8
     - 2984193
     - layout of the mended RTL from a fresh clone to detailed routing; ECO, final stage and sign-off again at 54106bd, 4959ea0 and a95c1cf after faults of the flow's scripts; the sign-off at 4959ea0 found three SRAMs clocked from a data net (tree stage, mended at 59fb7fb), run v8's database mended by flow/eco_sram_clock.tcl in its ECO at a95c1cf; sign-off at 1ff2019 fails on record only (28 passed); own floorplan, clock report (skew 60.4 ps) and coupling (setup -2.03 ps, hold +0.79 ps) fail; hold +4.19 ps misses +6; not a release
     - +12.2 (sign-off)
     - 
     - +4.19 (sign-off)
     - 0
     - clean
     - 71,353 cells
   * - v10
     - b97dce6
     - make signoff from a fresh clone with the configuration exchange's reset, stopped in detailed routing to free the cores for run e3
     - -14.2 (global route)
     - -157.2
     - +10.0 FF (global route)
     - 0
     - 
     - 70,174 cells
   * - e3
     - c04a89b
     - the mended timing ECO on run v8's routed database, edit written, not routed
     - +7.25 (ECO reading)
     - 
     - +9.07 FF with the tracks' couplings (ECO reading)
     - 
     - 
     - 1,554 cells added or resized
   * - v11
     - fae0e69
     - make signoff from a fresh clone with the ring's acknowledge held for a request sampled after its reset, stopped in detailed routing: one net above the ungated leaves at 210 ps of slew made its registers up to 50 ps late (tree stage mended at dfee36d)
     - -83.9 (global route)
     - -2,783.5
     - +5.7 FF (global route)
     - 0
     - 
     - 70,534 cells
   * - v12
     - dfee36d
     - make signoff from a fresh clone, one commit, 4 h 20 min: SIGNOFF FAIL on clocks (port skew 55.8 ps against 45.45 ps) and record (27 passed); own floorplan, clock report (skew 76.2 ps) and coupling (setup -12.98 ps, hold +8.71 ps FF) fail; not a release
     - +19.3 (sign-off)
     - 
     - +10.9 FF (sign-off)
     - 0
     - clean
     - 71,236 cells
   * - v13
     - 79fcec0
     - the stages one by one in one clone (to scan stitching at 1b40aab, which 79fcec0 does not change for them), the tree stage's drivers moved to their loads, sign-off with --record: SIGNOFF PASS, 28 checks, port skew 21.8 ps; own floorplan (507 RVT) and clock report (mean insertion 330.6 ps) fail; not a release
     - +21.8 (sign-off)
     - 
     - +9.9 FF (sign-off)
     - 0
     - clean
     - 71,157 cells
   * - v14
     - 21ef982
     - make signoff from a fresh clone, leaf trim by LVT buffer size: clk registers 351.4 to 421.6 ps after it (346.3 to 417.7 ps before); stopped in global route, then trials a to h of the trim on its untrimmed global route
     - +0.8 (global route, untrimmed)
     - 0.0
     - -0.3 FF (global route, untrimmed)
     - 0
     - 
     - 70,336 cells
   * - v15
     - 31f0e94
     - make signoff from a fresh clone, one commit, early clk leaves behind SLVT delay buffers, leaf drivers LVT: SIGNOFF PASS, 29 checks with record; own floorplan passes (0 RVT); own clock report fails (mean insertion 333.8 ps, skew 65.0 ps); coupling shift hold +4.58 ps at FF, under the specification's +6 ps; not a release
     - +23.9 (sign-off)
     - 
     - +12.0 FF (sign-off)
     - 0
     - clean
     - 70,965 cells at global route
   * - v16
     - daa91c9
     - make signoff from a fresh clone, one commit: late gated branches lose the balance's delay buffer at global route, coupling run and ECO read the constraints after the parasitics: SIGNOFF PASS, 29 checks with record; own clock report fails on the mean insertion only (331.6 ps; skew 54.8 ps); coupling hold +9.74 ps at FF; not a release
     - +25.9 (sign-off)
     - 
     - +11.5 FF (sign-off)
     - 0
     - clean
     - 70,891 cells at global route

Release 1.0
-----------

Release 1.0 is commit 31f442f. Its sign-off is run v1: ``make signoff`` in a fresh clone with an
empty build folder, SIGNOFF PASS with every own script passing, in 5 h 42 min, and the release bars
(--release) passing on the same database. Its databases equal those of run e2.

Release 1.1
-----------

Run v2 is ``make signoff`` at 2cd84ab in a fresh clone with an empty build folder and a clean
environment: SIGNOFF PASS, 28 checks, in 4 h 2 min, and the release bars (--release) pass on its
database, 29 checks. Two own scripts failed in it (the clock report on the mean insertion bound,
a listed miss, and the views check on its own log, fixed at 75aa77a), so release 1.1 is not
declared on it. Its ECO repeats exactly from a second clone (clone B).

Run v3 is ``make signoff`` at 5d4a1bf, made the same way: every database equals run v2's by MD5,
SIGNOFF PASS, 28 checks, in 3 h 27 min, and the release bars pass, 29 checks. The views check
failed again on its own log (a leak notice cut the summary line; the rule is fixed after 5d4a1bf),
so release 1.1 is not declared on it either.

Release 1.1 is commit 48f23e4, declared on run v4: ``make signoff`` at that commit made the same
way, in 3 h 53 min. Every database equals run v2's by MD5, SIGNOFF PASS, 28 checks, every own script
passes but the clock report, whose miss of the mean insertion is listed in signoff/pending, so
``make signoff`` exits with status 0; the release bars pass on its database, 29 checks.

Records
-------

- Trial synthesis and column count (run s1).
- First placement at 909 ps (run p1).
- Scan chains, clock trees and global routing (run g1).
- Restitched scan chains and hold buffers (run g2).
- Detailed routing of run g2, stopped (run r2).
- Global routing with less room on M2 and M3 (run g3).
- Detailed routing of run g3, stopped (run r3).
- Placement with one site of cell padding (run p2).
- Clock tree and global routing of the padded placement (run g4).
- Detailed routing of run g4 in rounds, and the sign-off of its first iteration (run r4).
- Power grid for the bump feed (run i1).
- Detailed routing of run g4 and its sign-off (run r5).
- Closure run from an empty build folder (runs p3, g5, r6 and e1).
- Timing ECO against the coupling parasitics, with clock slew repair (run e2).
- Release run from a clean clone (run v1).
- Clock tree trials for release 1.1 (run c1).
- Tree stage of release 1.1 and its closure run (runs n1 to n3).
- Release candidate run of 1.1 from a clean clone (run v2), with the ECO's repeat from a second
  clone.
- Release run of 1.1 from a clean clone (run v3), which rebuilt run v2's databases.
- Release 1.1: release run from a clean clone at 48f23e4 (run v4).
- Release 1.1's hold cells by path class and power by unit and kind (run h1).
- Release 1.2's first run and the tree trials (runs w1, t1a to t7, v5, v6)
- Release run of 1.2 from a clean clone (run v7), not a release., with trial t1c routed and
  signed off, the global-route reading of the clock and the leaf trim, and the abstract's pins.
- Layout of the mended RTL (run v8), with run v9's start in a second clone.
- The timing ECO's hold reading on run v8's databases, and run v10's start (runs e3 and v10).
- Layout of the mended RTL in one run (runs v11 and v12).
- Port registers and the nets above the leaves (run v13).
- LVT leaf drivers and one make signoff (runs v14 and v15).
- Late gated branches, coupling hold in shift and one make signoff (run v16).
- RTL freeze.
