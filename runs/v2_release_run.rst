Release candidate run of 1.1 from a clean clone (run v2)
========================================================

Run v2 is ``make signoff`` at commit 2cd84ab in a fresh clone of the repository, with build/
linked to an empty folder, started with a clean environment: every stage from synthesis to GDS,
the timing ECO included, then the own scripts and the sign-off command in full. It gives SIGNOFF
PASS, 28 checks passed, and meets every bound of release 1.1 but one: the clk mean insertion.
Two own scripts failed, so ``make signoff`` exited with status 2: the clock report on that
bound, and the views check on a fault of its own log (below). Release 1.1 is not declared on this
run; see the end of this record.

Command, machine and thread counts
----------------------------------

::

    git clone <repository> limay_rel && cd limay_rel
    ln -s <empty folder> build
    env -i PATH="$PATH" HOME="$(mktemp -d)" FLOW_HOME=/opt/orfs/flow SIGNOFF_RECORD=1 \
        /usr/bin/time -v make signoff

Machine: lscpu reads "AMD EPYC", 15 cores, 47 GB. The thread counts are the Makefile's own and
were not overridden: synthesis and floorplan 4, placement 8, scan and the clock tree 6, global and
detailed routing, the ECO and the final stage 14, the sign-off command 8 (SIGNOFF_CORES). The run
was alone on the machine up to the end of the ECO's routing; the final stage and the sign-off
shared it with the ECO repeat of clone B (below) and with make eco-untouched.

Wall time per stage
-------------------

From the time stamps of make's own lines in the run's log (not committed). 4 h 1 min 58 s in all,
peak 33.9 GB (detailed routing).

.. list-table::
   :header-rows: 1

   * - stage (make target)
     - start
     - wall time
     - what it ran
   * - place
     - 02:49:20
     - 14 min 28 s
     - synthesis, floorplan, placement, placement checks
   * - scan
     - 03:03:48
     - 1 min 1 s
     - scan swap and stitching
   * - cts
     - 03:04:49
     - 6 min 46 s
     - clock trees, tree fixes and balance, chain restitching, repair
   * - grt
     - 03:11:35
     - 10 min 25 s
     - global routing and its repair
   * - route
     - 03:22:00
     - 1 h 43 min 9 s
     - detailed routing 1 h 41 min 42 s (peak 33.1 GB), fill cells, 5_route.odb
   * - eco
     - 05:05:09
     - 1 h 5 min 37 s
     - extraction with the reserved-track wires 54 s; edit step 6 min 1 s; routing step 58 min
       39 s, of which the router 57 min 40 s (peak 20.4 GB)
   * - final
     - 06:10:46
     - 4 min 35 s
     - fill, final netlist, extraction, GDS
   * - signoff-checks
     - 06:15:21
     - 35 min 57 s
     - own scripts 13 min 16 s, the sign-off command 22 min 34 s

Run v1 took 5 h 42 min on the same kind of machine: detailed routing 2 h 22 min, the ECO 1 h 56
min.

Databases
---------

2_floorplan.odb, 3_place.odb and 3_scan.odb are bit for bit those of run n3 (MD5
62513852cb1767673fab1119adeeac12, 1119e48cfb31d9f1f6136d3ab281d26b,
4f77adf1006def608dec99ebf833d2e4); the first two equal release 1.0's. From the tree stage on the
layout differs from run n3's by the leaf drivers' threshold. 4_cts.odb
97091d4f7ef57d7dac69f62b20cce52d, 5_1_grt.odb 312b013a6ef52813374d4409d8a6e68f,
5_route_pre_eco.odb e4107d29cd5327d59541c8ebace93347, 5_4_eco_edit.odb
781124d4f2827da13c606b12642893b7.

Tree stage and global route
---------------------------

The tool's lines (4_1_cts.log, 5_1_grt.log)::

    [INFO FLW-0990] clk_port_buffer drives the clk tree from (54.35, 1.08) um, 2 loads
    [INFO FLW-0996] 450 cells of the clk tree swapped to SLVT, 1391 leaf drivers kept
    [INFO FLW-0994] 68 gated branches against the ungated mean 368.0 ps: 18 delay buffers of 18.6 ps, 16 gates moved up, worst branch 19.5 ps off after 4 rounds
    [INFO FLW-0985] 5 leaf nets over 45 ps of clock slew, 8 buffers added in 3 rounds, worst leaf now 44.2 ps
    [INFO FLW-0967] links to a clock more than 10 ps later: 753 before, 13 after; register to register 29113 um before, 41995 um after; 18 idle buffers removed
    [INFO RSZ-0046] Found 4034 endpoints with hold violations.
    [WARNING RSZ-0064] Unable to repair all hold checks within margin.
    [INFO RSZ-0032] Inserted 24 hold buffers.
    [INFO FLW-0953] fast corner min: WNS -11.6 ps, TNS -11.6 ps
    [INFO GRT-0018] Total wirelength: 738951 um
    [INFO RSZ-0046] Found 340 endpoints with hold violations.
    [INFO RSZ-0032] Inserted 340 hold buffers.
    [INFO FLW-0953] slow corner max: WNS 0.0 ps, TNS 0.0 ps
    [INFO FLW-0953] slow corner min: WNS 18.8 ps, TNS 0.0 ps
    [INFO FLW-0953] fast corner min: WNS 7.5 ps, TNS 0.0 ps

RSZ-0032 does not count the tree stage's hold buffers: the repair's own table in 4_1_cts.log
reaches 1,957 buffers at iteration 4,030 and then starts again from 4, and ends at 24, which
RSZ-0032 prints, with one endpoint left at -11.7 ps (a scan input,
u_read_manager.beat_data[96]/SI). Counted in the databases, cells named hold*: 3,729 after the
tree stage, 4,069 after global routing (the 340 of RSZ-0032). Run n3's and release 1.0's counts
(2,262 and 2,333) are RSZ-0032's and may undercount in the same way; release 1.0's databases were
not counted.

Detailed routing
----------------

Clean after seven iterations, 589,974 um (run n3: 589,305 um; release 1.0: 597,809 um).

.. list-table::
   :header-rows: 1

   * - iteration
     - violations
     - elapsed
   * - 0
     - 19,498
     - 32 min 52 s
   * - 1
     - 1,479
     - 45 min 0 s
   * - 2
     - 750
     - 13 min 21 s
   * - 3
     - 26
     - 6 min 3 s
   * - 4, 5 (guide tiles)
     - 2, 2
     - 2 min 54 s, 0 s
   * - 6 (stubborn tiles)
     - 0
     - 1 min 31 s

``make clock-slew`` on 5_route_pre_eco.odb (TT, OpenRCX parasitics, no track wires): worst 28.2
ps of 13,632 register clock pins, none over 60 ps.

Timing ECO
----------

The edit step's lines (5_4_eco.log)::

    [INFO FLW-0972] before the ECO: slow {max 1.011302153131055 min 7.347983332905983} fast {max 205.69346226295693 min -7.947253966023027}
    [INFO FLW-0976] 5 pins over their slew limit
    [INFO FLW-0983] 0 clock nets drive register clock pins over 62 ps
    [INFO RSZ-0038] Inserted 7 buffers in 8 nets.
    [INFO RSZ-0094] Found 2 endpoints with setup violations.
    [INFO RSZ-0051] Resized 1 instances: 1 up, 0 up match, 0 down, 0 VT
    [INFO RSZ-0046] Found 1491 endpoints with hold violations.
    [WARNING RSZ-0064] Unable to repair all hold checks within margin.
    [INFO RSZ-0032] Inserted 268 hold buffers.
    [INFO FLW-0974] 1360 cells added or resized, 2703 nets rerouted

The clock guard (flow/eco_clock.tcl) found nothing to edit. The routing step, with the schedule of
commit 2cd84ab (flow/eco_route.tcl):

.. list-table::
   :header-rows: 1

   * - iteration (worker size)
     - violations
     - elapsed
   * - 0 (21 gcells, nets without wires)
     - 702
     - 27 min 48 s
   * - 1 (21 gcells, shifted by half a worker)
     - 1
     - 29 min 39 s
   * - 2 (7 gcells)
     - 0
     - 13 s

592,991 um after the ECO. The shifted pass took the place of run n3's 7-gcell pass over every
worker (45 min 32 s, 217 left) and of its third pass, and lowered the router's peak from 33.4 to
20.4 GB. The ECO's routing still takes 58 min 40 s against the 30 minutes aimed at: both of the
first two iterations reach every worker of the die, as the router counts a marker in each of them
(run n3's record gives the router's lines).

``make eco-untouched``: FAIL, 2,299 nets changed that the ECO did not list. Compared without the
TAPER flag, 1,916 of them have equal wires (the router wrote the flag again on nets of the
clock rule), and 383 have other wires (4 of them clock nets): neighbours of markers that the
router ripped up and rerouted. Run n3: 2,402, of them 510 with other wires.

Repeat of the ECO from a second clone (clone B)
-----------------------------------------------

Clone B is a second clone at a4f5f49 (the same flow files as 2cd84ab; the commit between them
changes only records) in /work/limay_eco_b, against run v2's /work/limay_rel, with build/ linked to
another empty folder, into which run v2's 5_route_pre_eco.odb (same MD5), 5_route.sdc and
outline.mk were copied. ``make eco`` was started there with the same clean environment (``env -i``,
PATH, an empty HOME of its own, FLOW_HOME), beside run v2's final stage and sign-off.

Clone B's ``make eco`` took 1 h 13 min 17 s (its routing beside run v2's sign-off and release
bars, so not a clean time), peak 21.2 GB. ``scripts/eco_repeat.sh /work/limay_rel/build/flow
/var/cache/limay_b_build/flow``::

    eco_repeat: 19 ECO lines equal
    eco_repeat: 5_4_eco_edit.odb equal (781124d4f2827da13c606b12642893b7)
    eco_repeat: 5_route.odb equal (83207010ad5a8e9527ebe5f75c533a6e)
    eco_repeat: PASS

The ECO repeats exactly from two clones at different paths with a clean environment, on this
machine (AMD EPYC). It has not been repeated on an Intel machine.

Run v1's divergence on the Intel Xeon machine: its ECO read the same slacks before repair as run
e2, to the last digit, and made the same three clock edits; the first line that differed is the
estimate of an edited clock net (clknet_6_63__leaf_clk_regs, 70.9 against 58.2 ps), right after
those edits. At 31f442f the clock edits took their nets in the order of their Tcl handles, which
carry memory addresses and so can change between machines and runs; since 6275650 they follow
net names. Of the causes that the task names, this is the only one found in the ECO's scripts: no
environment variable or path enters the ECO's decisions (run v2 and clone B ran at different
paths with different HOME folders and gave the result above), and a floating-point difference
between the processors would not move one net's estimate by 12.7 ps while every slack before it
agreed to the last digit. The cause is not confirmed on an Intel machine, as none is at hand here.
In run v2 the clock guard edits nothing (FLW-0983: 0 nets), so that code does not run at all.

Sign-off
--------

SIGNOFF PASS limay_pce: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults,
record. runs/signoff.csv was recorded by this run (--record).

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - figure
     - release 1.0 (v1)
     - n3
     - v2
   * - setup, func SS / TT / FF (shift at SS)
     - +15.0 ps at SS
     - +19.2 / +157.5 / +214.3 ps
     - +22.4 / +154.9 / +207.9 ps (+7,237.9 ps)
   * - hold, SS / TT / FF (func and shift equal)
     - +19.4 / +13.8 / +3.6 ps
     - +26.3 / +18.5 / +11.0 ps
     - +29.6 / +18.4 / +9.2 ps
   * - coupling run (own script): func setup SS; hold SS, FF; shift hold FF
     - +3.8; +10.7, +0.13 ps
     - +10.91; +22.92, +7.13; +11.17 ps
     - +10.35; +23.16, +6.22; +12.00 ps
   * - clk insertion at SS (clock_latency)
     - 367 ps
     - 312.4 ps
     - 317.5 ps
   * - clk insertion at TT / FF (clock_arrival)
     - 269.2 / 214.0 ps
     - 
     - 246.0 / 206.5 ps
   * - clk skew at SS (clock_skew)
     - 102 ps
     - 59.6 ps
     - 54.8 ps
   * - own clock report: clk mean, skew
     - 392 ps, 102 ps
     - 334.1 ps, 63.0 ps
     - 339.6 ps, 57.9 ps
   * - own clock report: port registers against their edge's mean (west, east)
     - +20.3 / -12.3, +7.9 / -14.3 ps
     - +11.0 / -9.7, +5.6 / -12.1 ps
     - +13.0 / -10.0, +6.4 / -13.4 ps
   * - port skew (limit 45.45 ps)
     - 24.1 ps
     - 11.1 ps
     - 11.4 ps
   * - clock slew at TT, worst register clock pin
     - 41.4 ps
     - 48.6 ps
     - 40.7 ps
   * - hold buffers (RSZ-0032: tree stage, global route, ECO)
     - 2,333, none printed, 114
     - 2,262, 309, 727
     - 24, 340, 268 (cells named hold*: 3,729 after the tree stage, 4,069 after global route)
   * - power: total, macros, clock
     - 88.3, 55.1 mW
     - 91.0, 55.06, 14.97 mW
     - 88.8, 55.06, 12.80 mW
   * - static IR drop VDD / VSS
     - 2.97% / 2.18%
     - 3.026% (fail) / 2.21%
     - 2.98% (20.87 mV) / 2.19%
   * - placed cells, logic cells, cell area, utilization
     - 79,539 routed cells
     - 80,584, 67,602, 11,948.3 um2, 52.6%
     - 80,607, 67,602, 11,950.7 um2, 52.6%
   * - SLVT share (own Vt mix)
     - 1.0%
     - 3.28%
     - 1,257 cells, 1.56%
   * - wire length after the ECO
     - 598.8 mm
     - 591.6 mm
     - 593.0 mm
   * - LEF abstract MD5
     - dbf9c1da4886da05552e99f6bc46052a
     - dbf9c1da4886da05552e99f6bc46052a
     - dbf9c1da4886da05552e99f6bc46052a

DRC (0 beyond the stock markers), LVS, routing, equivalence (6/6), rtl, crossings (7/7),
structure (7/7), gate simulation, mutants and coverage (99.1% lines, 99.2% branches) pass.

The own scripts: scan flush, four-state reset, Vt mix, reserved tracks, floorplan targets and the
reserved-track coupling run pass. The clock report fails on the mean insertion only::

    clk root buffer clk_port_buffer: input 1.8 um from the port (limit 10 um)
    clk: 0 nets drive both register clock pins and tree buffers
    clk: 1398 leaf nets, worst driver 0.0 um outside (clock_split_net_7), limit the box of their registers grown by 5 um
    clock      registers  mean ps   min ps   max ps  skew ps
    clk            13081    339.6    312.2    370.1     57.9
    ring_clk         542    150.8    147.1    154.2      7.2
    clk limits: mean insertion 300 ps, skew 60 ps
    edge   clock      registers  mean ps  above ps  below ps
    west   clk              743    337.4      13.0      10.0
    east   clk              138    342.2       6.4      13.4
    south  ring_clk         228    151.0       3.3       3.9
    clock_report: FAIL, clk mean insertion 339.6 ps over 300 ps

The views check failed although its views are right: flow/views/abstract.py wrote the abstract
(MD5 dbf9c1da4886da05552e99f6bc46052a, release 1.0's), but its summary line, printed unflushed,
was cut in the log by a leak notice that SWIG prints at the interpreter's exit, so
``grep '^abstract:'`` did not find it::

    swig/python detected a memory leak of type 'Polygon90Set *', no abstract: 725 signal pins, supplies VDD VSS on M8 and M9, 1107 reserved M7 tracks left open between 1107 M7 obstructions 0.032 um in rule width, 309 obstructions on M1 to M6

Commit 75aa77a flushes the line. ``make views`` at that commit on run v2's databases
(FLOW_WORK set to run v2's work folder, VIEWS_OUT=build/views_v2) passes (views: PASS), and its
abstract has the same MD5, dbf9c1da4886da05552e99f6bc46052a.

The worst paths of the sign-off (func, setup at SS and hold at FF) are in runs/v2_paths.txt,
excerpted from the sign-off command's timing reports.

Release bars
------------

``signoff run signoff/limay_pce.toml -D work=flow -j 8 --release`` in the clone at 2cd84ab (empty
signoff/pending), on run v2's databases, with the same clean environment::

    SIGNOFF PASS limay_pce: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The same release bars from the main checkout at 75aa77a, with the row for the own clock report in
signoff/pending and run v2's work folder linked in as build/flow, also give SIGNOFF PASS, 29
passed, so that row does not hold the release bars back.

Why release 1.1 is not declared on this run
-------------------------------------------

A release is one ``make signoff`` from an empty build folder at one commit with the own scripts
passing or listed. In run v2 the views check failed on its own log, and the clock report's
insertion bound was not listed in signoff/pending, so the run exited with status 2. The fix of
the views check and the pending row for the insertion bound change no input of the flow's
stages, so a release run at the commit that carries them is expected to give run v2's databases
again; that run has not been made.
