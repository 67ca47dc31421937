Release 1.1: release run from a clean clone (run v4)
====================================================

Run v4 is ``make signoff`` at commit 48f23e4 in a fresh clone of the repository, with build/
linked to an empty folder, started with a clean environment: every stage from synthesis to GDS,
the timing ECO included, then the own scripts and the sign-off command in full. It gives SIGNOFF
PASS, 28 checks passed; every own script passes but the clock report, whose miss of the clk mean
insertion is the one row of signoff/pending; ``make signoff`` exits with status 0. The
release bars pass on its database (29 checks). Its databases are run v2's by MD5, so its figures
are run v2's to the digit. Release 1.1 is declared on this run at commit 48f23e4.

Command, machine and thread counts
----------------------------------

::

    git clone <repository> limay_r4 && cd limay_r4
    ln -s <empty folder> build
    env -i PATH="$PATH" HOME="$(mktemp -d)" FLOW_HOME=/opt/orfs/flow SIGNOFF_RECORD=1 \
        /usr/bin/time -v make signoff

Machine: lscpu reads "AMD EPYC", 15 cores, 47 GB; this is the machine of a later session than
run v3's, laid anew, with no build folder of earlier runs left on it. The thread counts are the
Makefile's own and were not overridden: synthesis and floorplan 4, placement 8, scan and the clock
tree 6, global and detailed routing, the ECO and the final stage 14, the sign-off command 8
(SIGNOFF_CORES). The run was alone on the machine up to the end of the final stage. The release
bars (below) ran beside its own scripts and sign-off, so the last stage's time is not a clean one.

Wall time per stage
-------------------

From the time stamps of make's own lines in the run's log (not committed). 3 h 52 min 38 s in all, peak
34.1 GB of resident memory in one process (time -v) (the router reports its own peak of 33.3 GB in detailed routing).

.. list-table::
   :header-rows: 1

   * - stage (make target)
     - start
     - wall time
     - what it ran
   * - place
     - 16:59:46
     - 13 min 12 s
     - synthesis, floorplan, placement, placement checks
   * - scan
     - 17:12:58
     - 1 min 14 s
     - scan swap and stitching
   * - cts
     - 17:14:12
     - 7 min 45 s
     - clock trees, tree fixes and balance, chain restitching, repair
   * - grt
     - 17:21:57
     - 10 min 19 s
     - global routing and its repair
   * - route
     - 17:32:16
     - 1 h 51 min 58 s
     - detailed routing 1 h 50 min 29 s (the router's peak 33.3 GB), fill cells, 5_route.odb
   * - eco
     - 19:24:14
     - 55 min 45 s
     - extraction with the reserved-track wires 50 s; edit step 5 min 12 s; routing step 49 min
       43 s, of which the router 48 min 51 s (peak 20.6 GB)
   * - final
     - 20:19:59
     - 4 min 9 s
     - fill, final netlist, extraction, GDS
   * - signoff-checks
     - 20:24:08
     - 28 min 17 s
     - own scripts 13 min 14 s, the sign-off command 14 min 56 s (beside the release bars)

Run v3 (5d4a1bf) took 3 h 26 min 33 s and run v2 (2cd84ab) 4 h 1 min 58 s with the same thread
counts on the same kind of machine.

Databases
---------

Every database up to the routed block equals run v2's and run v3's by MD5: 2_floorplan.odb
62513852cb1767673fab1119adeeac12, 3_place.odb 1119e48cfb31d9f1f6136d3ab281d26b, 3_scan.odb
4f77adf1006def608dec99ebf833d2e4, 4_cts.odb 97091d4f7ef57d7dac69f62b20cce52d, 5_1_grt.odb
312b013a6ef52813374d4409d8a6e68f, 5_route_pre_eco.odb e4107d29cd5327d59541c8ebace93347,
5_4_eco_edit.odb 781124d4f2827da13c606b12642893b7, 5_route.odb 83207010ad5a8e9527ebe5f75c533a6e.
6_final.odb and 6_final.v equal run v2's (83207010ad5a8e9527ebe5f75c533a6e,
1f0a9cc583b1a01ff2cc8a2e14ec8bcb). 6_final.spef (51bb82071d19294a332644a04456725e) and
6_final.gds (1389bfac3cb5e31ec28ad7ceddf602f4) carry the date of the run and were not compared
with run v2's, whose files are not on this machine; in run v3 the SPEF differed from run v2's in
its ``*DATE`` line only. The LEF abstract that ``make views`` wrote in this run is
dbf9c1da4886da05552e99f6bc46052a, release 1.0's.

The lines of the tree stage, global route and ECO edit step are run v2's to the digit: FLW-0985
5 leaf nets over 45 ps of clock slew, 8 buffers added, worst leaf 44.2 ps; RSZ-0032 24 hold
buffers at the tree stage, 340 at global route, 268 in the ECO; before the ECO (FLW-0972) slow max
+1.01 ps and fast min -7.95 ps; FLW-0983 0 clock nets over 62 ps, so the ECO's clock guard edits
nothing; FLW-0974 1360 cells added or resized, 2703 nets rerouted.

Detailed routing: 19,498, 1,479, 750, 26, 2, 2 and 0 violations (elapsed 31 min 32 s, 49 min 34 s,
17 min 56 s, 7 min 18 s, 2 min 50 s, 0 s, 1 min 14 s), 589,974 um, as in runs v2 and v3. The
router ran about a fifth slower than in run v3 (1 h 32 min 33 s) on the same counts; the machine
is of the same kind but not the same one, and the run was alone on it.

ECO routing: 702, 1 and 0 violations (24 min 11 s, 24 min 27 s, 12 s), 592,991 um. 48 min 51 s
in the router is over the 30 minutes aimed at (runs/, run v2, for the cause: the router's first
two iterations visit every worker of the die).

ECO repeat: run v2's and run v3's work folders are not on this machine, so scripts/eco_repeat.sh
was not run against them. Its two databases, 5_4_eco_edit.odb and 5_route.odb, have the MD5 sums
that run v2, clone B and run v3 recorded, and the ECO's lines above are theirs.

Sign-off
--------

SIGNOFF PASS limay_pce: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults,
record. runs/signoff.csv, recorded again by this run (--record), is byte for byte the file that
run v2 recorded (git shows no change in the clone). The figures of the sign-off's report: setup
+22.4 ps at SS (+154.9 TT, +207.9 FF), hold +29.6 / +18.4 / +9.2 ps at SS / TT / FF, func and shift
alike; clk mean arrival 317.5 / 246.0 / 206.5 ps at SS / TT / FF, skew 54.8 ps, port skew 11.4 ps,
clock slew 40.7 ps; drop VDD 2.9814% (20.9 mV), VSS 2.1866% (15.3 mV); power 88.8 mW (55.1 mW
macros, 12.8 mW clock); 80,607 placed cells; 592,992 um of wire; router and DRC violations 0.

The own scripts (``own scripts: 7 passed, 1 failed (clock-report)``):

- scan flush, four-state reset, Vt mix, reserved tracks, floorplan targets: PASS.
- clock report: FAIL, ``clk mean insertion 339.6 ps over 300 ps`` (clk 13,081 registers, mean
  339.6 ps, 312.2 to 370.1 ps, skew 57.9 ps; port registers west +13.0 / -10.0, east +6.4 /
  -13.4, south +3.3 / -3.9 ps). Listed in signoff/pending, so it does not fail ``make signoff``.
- reserved-track coupling: PASS; func slow WNS +10.35 ps, hold +23.16 ps; func fast hold +6.22
  ps; shift fast hold +12.00 ps; 4,606 nets couple to the 1,107 track wires.
- views: PASS; the abstract's summary line was found in its log (725 signal pins, 1107 reserved M7
  tracks left open), and the three Liberty views carry 725 signal pins each.

``make signoff`` exited with status 0.

Release bars
------------

``signoff run signoff/limay_pce.toml -D work=flow -j 8 --out build/signoff/release --release`` in
the clone at 48f23e4 (signoff/pending holding the clock report's row), on run v4's databases,
with the same clean environment, started when the own scripts started (20:24:14 to 20:40:43)::

    SIGNOFF PASS limay_pce: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Release 1.1
-----------

Release 1.1 is commit 48f23e4. Its hand-off views are the ones that ``make views`` writes at that
commit from run v4's final results (the integration notes, Views); the LEF abstract is release
1.0's byte for byte. What stays open with it is listed in the README: the clk mean insertion
(listed in signoff/pending), the ECO's routing time and its reroute of nets that it did not
touch, the repeat of the ECO on an Intel machine, and the hold-buffer count of release 1.0, which
is RSZ-0032's only.
