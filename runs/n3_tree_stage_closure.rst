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

Timing ECO (run n3, unfinished at this record)
----------------------------------------------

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
first marker pass, with workers of 7 gcells, then also worked through the whole die: 10% in
3 min 51 s, 30% in 10 min 51 s and 70% in 28 min 33 s, at 34.6 GB. So the stepped passes halve the first
iteration, but a marker pass is not confined to the workers with markers in this router, and the
ECO's routing stays far over 30 minutes. The ECO's end, its final stage and sign-off, the check
of untouched nets and the repeat from a second clone were still to come when this record was
written.
