Tree stage of release 1.1 and its closure run (runs n1 to n3)
=============================================================

Runs n1, n2 and n3 build the tree stage of release 1.1 (flow/clock_tree.tcl, called from
flow/cts_repair.tcl) and global routing from the same scan database, which this machine (AMD EPYC,
15 cores, 47 GB) rebuilt from an empty build folder at 2e0c9f9 (3_scan.odb MD5
4f77adf1006def608dec99ebf833d2e4). The same machine's rebuild of release 1.0's tree stage from it
reported the 2,333 hold buffers of runs r6 and v1. Each run is ``make cts`` then ``make grt``,
with the Makefile's thread counts (6 and 14).

Runs
----

- n1 (6275650): the tree of trial y3 in run c1 with LVT cells. Stopped in detailed routing when
  trial s1 showed that SLVT clock cells take 14% off the insertion.
- n2 (43d1ac5): n1 with every clk tree cell swapped to SLVT before the balance. Stopped in
  detailed routing: the own clock report found one leaf buffer
  (clkbuf_3_7_0_u_cache.output_clk) 13.3 um outside its registers' box. The leaf carried one of
  the builder's CKINVDCx5p33 dummy loads, which clock_tree::leaf_registers did not count as part
  of a leaf, so the leaf was never placed.
- n3 (cb2f0d6): n2 with dummy loads of any cell counted as part of their leaf (44 leaf buffers
  placed against 43), and leaf buffers placed again after the stage's legalization (none was
  needed).

The tool's lines, run n3 (4_1_cts.log and 5_1_grt.log)::

    [INFO FLW-0990] clk_port_buffer drives the clk tree from (54.35, 1.08) um, 2 loads
    [INFO FLW-0993] u_drain.buffer_data\[0\]\[42\]$_DFFE_PP_/CLK moved from clknet_6_63__leaf_clk_regs to leaf clknet_leaf_243_clk_regs, 7.1 um away
    [INFO FLW-0993] u_array.row\[1\].slices\[131\]$_DFF_P_/CLK moved from clknet_2_2_0_u_array.row\[1\].u_weight_gate.gclk to leaf clknet_leaf_31_u_array.row\[1\].u_weight_gate.gclk, 13.6 um away
    [INFO FLW-0996] 1841 cells of the clk tree swapped to SLVT
    [INFO FLW-0994] 68 gated branches against the ungated mean 362.9 ps: 17 delay buffers of 18.7 ps, 16 gates moved up, worst branch 18.0 ps off after 2 rounds
    [INFO FLW-0985] 5 leaf nets over 45 ps of clock slew, 8 buffers added in 3 rounds, worst leaf now 44.2 ps
    [INFO RSZ-0046] Found 4005 endpoints with hold violations.
    [INFO RSZ-0032] Inserted 2262 hold buffers.
    [INFO GRT-0018] Total wirelength: 738690 um
    [INFO RSZ-0032] Inserted 309 hold buffers.
    [INFO FLW-0953] slow corner max: WNS 0.1 ps, TNS 0.0 ps
    [INFO FLW-0953] fast corner min: WNS 10.0 ps, TNS 0.0 ps

44 leaf buffers were moved to their registers' median (FLW-0991), up to 24.2 um.

Results
-------

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - figure
     - release 1.0 (r6, v1)
     - n1 (LVT)
     - n3 (SLVT)
   * - clk mean / min / max at the tree stage, estimate with M5 clock RC
     - 445.1 / 374.3 / 484.0 ps (trial t0, before hold repair)
     - 422.8 / 390.7 / 455.8 ps
     - 363.3 / 336.6 / 395.0 ps
   * - the same with the platform's clock RC (own clock report)
     - 477.0 / 405.6 / 540.0 ps
     - 473.6 / 431.4 / 535.0 ps
     - 411.7 / 375.8 / 471.0 ps
   * - clk port slew at the first load
     - 183 ps
     - 49 ps
     - 50 ps
   * - leaf buffers outside their registers' box grown by 5 um / registers on tap nets
     - 37 / 2 (own clock report)
     - 1 / 0
     - 0 / 0
   * - hold buffers, tree stage and global route (RSZ-0032)
     - 2,333 at the tree stage
     - 1,319 and 380
     - 2,262 and 309
   * - global route: overflow, slow WNS, TNS
     - 0, +0.2 ps, 0 (run g5)
     - 0, -0.3 ps, -0.3 ps
     - 0, +0.1 ps, 0
   * - global route: hold at SS and FF
     - +13.6 and +7.3 ps (run g5)
     - +10.6 and +4.7 ps
     - +24.2 and +10.0 ps
   * - cells besides taps after global route
     - 79,218 (run g5)
     - 79,545
     - 79,258

The own clock report on run n3's 4_cts.odb passes every check of the tree's shape: the root
buffer's input 1.8 um from the port, no register on a net that drives tree buffers, and all 1,397
leaf buffers inside their registers' box. It fails insertion (411.7 ps), skew (95.2 ps) and the
west port registers' spread (+31.5 ps) in its estimate with the platform's clock wire resistance
(51 ohm/um, where M5 has 19), which read release 1.0's tree 110 ps above its sign-off. The
sign-off with extracted parasitics decides those bounds.

Hold repair reported 2,262 buffers with SLVT clock cells against 1,319 with LVT cells, for about
the same number of endpoints (4,005 and 4,205); the cause is not traced. Counted in the databases,
n1's tree stage left 3,986 cells named hold* and n2's 3,763, so RSZ-0032's counts and the cells
that remain differ, and the comparison with release 1.0 rests on RSZ-0032 alone.

The LEF abstract reads only the die, the pins, the M8 and M9 straps and the reserved-track
blockages, which no stage after placement changes. A clone of release 1.0 (31f442f) rebuilt here
through placement gives 2_floorplan.odb and 3_place.odb bit for bit equal to run n3's (MD5
62513852cb1767673fab1119adeeac12 and 1119e48cfb31d9f1f6136d3ab281d26b), and
flow/views/abstract.py writes the same file from release 1.0's placed database and from run n3's
placed and globally routed ones (MD5 dbf9c1da4886da05552e99f6bc46052a). Release 1.0's own
abstract, written from run v1's final database, is not on this machine.

Detailed routing (run n3)
-------------------------

``make route`` at cb2f0d6 on run n3's global route, 14 threads, beside other work on the machine
for its first hour: 2 h 18 min, of which the router took 2 h 16 min, with a peak of 33.1 GB.
Clean after seven iterations, with 589,305 um of wire (release 1.0: 597,809 um).

.. list-table::
   :header-rows: 1

   * - iteration
     - violations
     - elapsed
   * - 0
     - 19,319
     - 48 min 42 s
   * - 1
     - 1,476
     - 58 min 58 s
   * - 2
     - 799
     - 14 min 52 s
   * - 3
     - 8
     - 6 min 20 s
   * - 4, 5 (guide tiles)
     - 2, 2
     - 2 min 54 s, 2 min 44 s
   * - 6 (stubborn tiles)
     - 0
     - 1 min 52 s

On the routed database before the ECO, ``make clock-slew`` (TT, OpenRCX parasitics, no track
wires) reads 28.2 ps as the worst of 13,632 register clock pins, none over 60 ps (release 1.0's
route, run r6: 80.8 ps at 12 pins). The ECO's clock guard found no clock net over 62 ps at SS with
the coupled parasitics (FLW-0983), so it edited nothing.

Timing ECO (run n3)
-------------------

``make eco`` at 4df238b in the work folder, started with ``env -i`` and only PATH, an empty HOME
and FLOW_HOME, 14 threads, from 21:42. The ECO repairs hold to 12 ps against the coupled
parasitics (release 1.0: 8 ps) and routes in stepped passes (flow/eco.tcl). Its lines::

    [INFO FLW-0972] before the ECO: slow {max 12.147283179331225 min 15.31358373441094} fast {max 209.94594951417866 min -7.074035801579726}
    [INFO FLW-0976] 3 pins over their slew limit
    [INFO FLW-0983] 0 clock nets drive register clock pins over 62 ps
    [INFO RSZ-0038] Inserted 7 buffers in 7 nets.
    [INFO RSZ-0098] No setup violations found
    [INFO RSZ-0046] Found 1432 endpoints with hold violations.
    [WARNING RSZ-0064] Unable to repair all hold checks within margin.
    [INFO RSZ-0032] Inserted 727 hold buffers.
    [INFO FLW-0974] 1335 cells added or resized, 2650 nets rerouted
    [INFO DRT-0199]   Number of violations = 570.
    [INFO DRT-0267] cpu time = 05:27:11, elapsed time = 00:26:04, memory = 14722.91 (MB), peak = 23637.07 (MB)

The pass for the nets without wires, with workers of 21 gcells, took 26 min 4 s and 23.6 GB
(release 1.0's first iteration: 52 min and 36.2 GB for 630 nets), and left 570 violations. The
first marker pass, with workers of 7 gcells, then also worked through the whole die.

The run was repeated at f970b94, where the ECO is split into an edit step (flow/eco.tcl, which
writes 5_4_eco_edit.odb) and a routing step (flow/eco_route.tcl, which writes 5_route.odb), in
the same work folder with ``env -i`` as above, alone on the machine after its first hour. Its
edit step printed the same FLW and RSZ lines as above, to the last digit, in 4 min 15 s at
4.4 GB. Its routing step took 1 h 22 min wall at a peak of 33.4 GB:

.. list-table::
   :header-rows: 1

   * - iteration (worker size)
     - violations
     - elapsed
   * - 0 (21 gcells, nets without wires)
     - 570
     - 30 min 7 s
   * - 1 (7 gcells, markers)
     - 217
     - 45 min 32 s
   * - 2 (7 gcells, offset 1)
     - 0
     - 5 min 39 s

591,643 um of wire after the ECO, 153,805 fill cells. MD5 of 5_4_eco_edit.odb
19f5741a4227f095d3e0bfffa9c43534 and of 5_route.odb 263890d4145ec63de82d590320465975.

Why the first two passes reach every worker, from the router's per-worker lines (``-verbose 1``
in a debug wrapper of the routing step, not committed): in iteration 1 every one of the 2,430
workers printed prev_#DRVs 1, also the 1,893 that hold no marker, and those markerless workers took
70% of the iteration's 45 min. The router's FlexDRWorker::initMarkers counts one marker in every
worker of iterations 0 and 1, so it skips none; from iteration 2 on it skips the workers without
a marker (iteration 2 took 5 min 39 s). Of the 570 markers that iteration 0 left (report
5_eco_drc.rpt-0.rpt), 486 lie within 0.6 um of a worker edge, where a net that crosses the edge is
routed from both sides. Commit 2cd84ab therefore runs iteration 1 with workers of 21 gcells
shifted by half a worker, so that those markers lie inside its workers, before the 7-gcell
marker passes (flow/eco_route.tcl). A first trial of that schedule (run C, on the same
5_route_pre_eco.odb, partly beside the sign-off) repeated iteration 0 at 570 violations in
37 min 6 s and was cut off by a machine restart during iteration 1, so the schedule's time is not
measured on run n3.

Untouched nets (``make eco-untouched``): FAIL. 2,402 nets outside the ECO's list changed: 510 with
other wires (34 of them clock nets), which the router's marker passes ripped up and rerouted as
neighbours of markers, and 1,892 clock nets of the non-default rule whose shapes are equal and
whose only change is the TAPER flag that the router writes again on their wires. The ECO routes its
own nets first, but the router's repair of markers is not confined to them.

Final stage and sign-off (run n3)
---------------------------------

``make final`` took 3 min 44 s (3.5 GB). ``make signoff-checks`` with SIGNOFF_CORES=11 took about
25 min. The own scripts: scan flush, four-state reset, Vt mix, reserved tracks, floorplan
targets, reserved-track coupling and views pass; the clock report fails on insertion and skew.
The sign-off command: SIGNOFF FAIL, 27 checks passed, ir failed: VDD drop 3.026% (21.2 mV, at
u_scatter.u_psum_bank1_hi.u_macro, 198.364, 32.304 um) against the 3% limit; VSS 2.21%.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - figure
     - release 1.0 (v1)
     - n3
   * - setup, func SS / TT / FF
     - +15.0 ps at SS
     - +19.2 / +157.5 / +214.3 ps
   * - hold, SS / TT / FF (func and shift equal)
     - +19.4 / +13.8 / +3.6 ps
     - +26.3 / +18.5 / +11.0 ps
   * - reserved-track coupling: func setup SS; hold SS, FF (worst of block and port paths)
     - +3.8; +10.7, +0.1 ps
     - +10.91; +22.92, +7.13 ps (shift hold at FF +11.17)
   * - clk insertion at SS (sign-off clock_latency)
     - 367 ps
     - 312.4 ps
   * - clk skew at SS (sign-off clock_skew)
     - 102 ps
     - 59.6 ps
   * - own clock report: mean, skew
     - 392 ps, 102 ps
     - 334.1 ps, 63.0 ps
   * - own clock report: port registers against the mean (west, east, south)
     - +20.3 / -12.3, +7.9 / -14.3, +4.7 / -4.4 ps
     - +11.0 / -9.7, +5.6 / -12.1, +3.7 / -2.7 ps
   * - sign-off port skew (limit 45.45 ps)
     - 24.1 ps
     - 11.1 ps
   * - clock slew at TT, worst of 13,623 register clock pins
     - 41.4 ps
     - 48.6 ps, none over 60
   * - hold buffers: tree stage, global route, ECO (RSZ-0032)
     - 2,333, (none reported), 114
     - 2,262, 309, 727
   * - power (workload at 909 ps): total, macros, clock, leakage
     - 88.3 mW, 55.1 mW
     - 91.0, 55.06, 14.97, 1.35 mW
   * - static IR drop VDD / VSS
     - 2.97% / 2.18%
     - 3.026% (fail) / 2.21%
   * - placed cells, logic, cell area, utilization
     - 79,539 routed cells
     - 80,584, 67,602, 11,948.3 um2, 52.6%
   * - SLVT share
     - 1.0%
     - 2,647 cells, 3.28%
   * - LEF abstract MD5
     - dbf9c1da4886da05552e99f6bc46052a (rebuilt from 1.0's placed database)
     - dbf9c1da4886da05552e99f6bc46052a

DRC, LVS, routing, equivalence (6/6), rtl (6/6), crossings (7/7), structure, gate simulation
(22/22), mutants (30/30, 20/20) and coverage (99.1% lines, 99.2% branches) pass.

The clock report's 63.0 ps skew comes from six registers, u_mapper.u_merge.out_tag[11] to [16],
behind the g_stage[3] gate, at 366.9 to 369.4 ps, against the earliest, u_array.row[1].slices, at
306.4 ps; without those six the skew is 53.6 ps.

Cause of the IR failure, from the drop analysis's inputs (what-if runs of the same analysis on
the final database with scaled instance power, scripts not committed): the 1,842 SLVT cells of the
clock tree carry 14.49 mW of the 78.2 mW in the drop map. Scaling the clock cells' power by 0.8
gives 2.97%, by 0.6 gives 2.91%. The 1,397 leaf drivers are three quarters of the tree's cells;
their LVT versions draw 0.80 of the SLVT power (report_power at default activity: clock group
16.3 mW to 13.9 mW, mean register clock arrival at TT 259.3 to 262.3 ps, the latest +5.0 ps), and
the analysis with only the leaf drivers scaled so reads 2.98%. Commit 2cd84ab keeps the leaf
drivers LVT (flow/clock_tree.tcl, swap_vt). The margin is 0.02 points in the what-if, so the
next full run decides it.
