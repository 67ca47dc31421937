Release run of 1.1 from a clean clone (run v3)
==============================================

Run v3 is ``make signoff`` at commit 5d4a1bf in a fresh clone of the repository, with build/
linked to an empty folder, started with a clean environment: every stage from synthesis to GDS,
the timing ECO included, then the own scripts and the sign-off command in full. It gives SIGNOFF PASS, 28 checks passed,
and the release bars pass on its database (29 checks). Its figures are run v2's to the digit, as
its databases are. Two own scripts failed, so ``make signoff`` exited with status 2: the clock
report on the mean insertion, listed in signoff/pending, and the views check once more on its own
log, which was not listed (below). Release 1.1 is therefore not declared on this run either.

Command, machine and thread counts
----------------------------------

::

    git clone <repository> limay_r3 && cd limay_r3
    ln -s <empty folder> build
    env -i PATH="$PATH" HOME="$(mktemp -d)" FLOW_HOME=/opt/orfs/flow SIGNOFF_RECORD=1 \
        /usr/bin/time -v make signoff

Machine: lscpu reads "AMD EPYC", 15 cores, 47 GB. The thread counts are the Makefile's own and
were not overridden: synthesis and floorplan 4, placement 8, scan and the clock tree 6, global and
detailed routing, the ECO and the final stage 14, the sign-off command 8 (SIGNOFF_CORES). The run
was alone on the machine up to the end of the final stage. The release bars (below) ran beside its
own scripts and sign-off, so the last stage's time is not a clean one.

Wall time per stage
-------------------

From the time stamps of make's own lines in the run's log (not committed). 3 h 26 min 33 s in all, peak 34.2 GB
(detailed routing).

.. list-table::
   :header-rows: 1

   * - stage (make target)
     - start
     - wall time
     - what it ran
   * - place
     - 11:24:55
     - 13 min 52 s
     - synthesis, floorplan, placement, placement checks
   * - scan
     - 11:38:47
     - 1 min 1 s
     - scan swap and stitching
   * - cts
     - 11:39:48
     - 7 min 15 s
     - clock trees, tree fixes and balance, chain restitching, repair
   * - grt
     - 11:47:03
     - 8 min 53 s
     - global routing and its repair
   * - route
     - 11:55:56
     - 1 h 33 min 50 s
     - detailed routing 1 h 32 min 33 s (peak 33.4 GB), fill cells, 5_route.odb
   * - eco
     - 13:29:46
     - 50 min 18 s
     - extraction with the reserved-track wires 44 s; edit step 4 min 38 s; routing step 44 min
       56 s, of which the router 44 min 14 s (peak 20.6 GB)
   * - final
     - 14:20:04
     - 3 min 54 s
     - fill, final netlist, extraction, GDS
   * - signoff-checks
     - 14:23:58
     - 27 min 31 s
     - own scripts 11 min 2 s, the sign-off command 16 min 22 s (beside the release bars)

Run v2 (2cd84ab, same machine, same thread counts) took 4 h 1 min 58 s; its detailed routing 1 h
41 min 42 s and its ECO 1 h 5 min 37 s. The two runs made the same databases (below), so the
difference in time is the machine's, not the flow's.

Databases
---------

Every database up to the routed block equals run v2's by MD5: 2_floorplan.odb
62513852cb1767673fab1119adeeac12, 3_place.odb 1119e48cfb31d9f1f6136d3ab281d26b, 3_scan.odb
4f77adf1006def608dec99ebf833d2e4, 4_cts.odb 97091d4f7ef57d7dac69f62b20cce52d, 5_1_grt.odb
312b013a6ef52813374d4409d8a6e68f, 5_route_pre_eco.odb e4107d29cd5327d59541c8ebace93347,
5_4_eco_edit.odb 781124d4f2827da13c606b12642893b7, 5_route.odb 83207010ad5a8e9527ebe5f75c533a6e.
6_final.odb and 6_final.v equal run v2's (83207010ad5a8e9527ebe5f75c533a6e,
1f0a9cc583b1a01ff2cc8a2e14ec8bcb). 6_final.spef differs from run v2's only in its ``*DATE`` line;
6_final.gds differs in 990 bytes, which were counted (cmp) but not looked into.

The lines of the tree stage, global route and ECO edit step are run v2's to the digit (runs/, run
v2): FLW-0996 450 cells swapped to SLVT, 1391 leaf drivers kept; FLW-0994 68 gated branches, worst
19.5 ps off; RSZ-0032 24 hold buffers at the tree stage, 340 at global route, 268 in the ECO;
global route slow WNS 0.0 ps, slow hold +18.8 ps, fast hold +7.5 ps; before the ECO slow max
+1.01 ps and fast min -7.95 ps; FLW-0983 0 clock nets; FLW-0974 1360 cells added or resized, 2703
nets rerouted.

Detailed routing: 19,498, 1,479, 750, 26, 2, 2 and 0 violations (elapsed 28 min 6 s, 41 min 45 s,
13 min 18 s, 5 min 40 s, 2 min 26 s, 0 s, 1 min 13 s), 589,974 um, as in run v2.

ECO routing: 702, 1 and 0 violations (21 min 56 s, 22 min 4 s, 12 s), 592,991 um. 44 min 14 s
in the router is still over the 30 minutes aimed at (runs/, run v2, for the cause).

ECO repeat: ``scripts/eco_repeat.sh`` on run v2's and run v3's work folders::

    eco_repeat: 19 ECO lines equal
    eco_repeat: 5_4_eco_edit.odb equal (781124d4f2827da13c606b12642893b7)
    eco_repeat: 5_route.odb equal (83207010ad5a8e9527ebe5f75c533a6e)
    eco_repeat: PASS

So the ECO has now given the same result three times from clean clones at three paths with
different HOME folders (run v2, clone B, run v3), all on this machine (AMD EPYC). It has not been
run on an Intel machine.

Sign-off
--------

SIGNOFF PASS limay_pce: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults,
record. The figures line is run v2's, and runs/signoff.csv, recorded again by this run
(--record), is byte for byte the file that run v2 recorded (git shows no change in the clone).
Every figure of run v2's record stands for run v3: setup +22.4 ps at SS, hold +9.2 / +18.4 /
+29.6 ps at FF / TT / SS, clk insertion 317.5 ps and skew 54.8 ps at SS, port skew 11.4 ps, clock
slew 40.7 ps, VDD drop 2.98%, power 88.8 mW, 80,607 cells.

The own scripts: scan flush, four-state reset, Vt mix, reserved tracks, floorplan targets and the
reserved-track coupling run pass. The clock report fails on the mean insertion (339.6 ps against
300 ps), the listed miss. The views check failed again on its log::

    swig/python detected a memory leak of type 'Polygon90Set *', no abstract: 725 signal pins, supplies VDD VSS on M8 and M9, 1107 reserved M7 tracks left open between 1107 M7 obstructions 0.032 um in rule width, 309 obstructions on M1 to M6
    destructor found.

The flush of commit 75aa77a did not cure it: the summary line is one write on stdout, but
openroad's stderr reaches the log in chunks (1,249 whole leak notices before the line, 208 after it), so
the line can start in the middle of a notice, and the rule's ``grep '^abstract:'`` misses it. The
abstract itself was written, and the Liberty views too. The rule now matches the summary anywhere
in a line (flow/views.mk, commit after 5d4a1bf): on run v3's log it finds the line; on that log
with the line taken out it fails (exit 1). ``make views`` at that commit on run v3's databases
(FLOW_WORK set to run v3's work folder, VIEWS_OUT=build/views_v3) passes (views: PASS).

Release bars
------------

``signoff run signoff/limay_pce.toml -D work=flow -j 8 --out build/signoff/release --release`` in
the clone at 5d4a1bf (signoff/pending holding the clock report's row), on run v3's databases,
with the same clean environment, started when the own scripts started (14:24:11 to 14:40:31)::

    SIGNOFF PASS limay_pce: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Why release 1.1 is not declared on this run
-------------------------------------------

A release is one ``make signoff`` from an empty build folder at one commit whose own scripts pass
or are listed. Run v3's views check failed on its own log and is not listed, so the run exited
with status 2, although its views were written and its databases are run v2's. The fix of the
views rule changes no input of the flow's stages; a release run at the commit that carries it has
not been made (about 3 h 30 min on this machine).
