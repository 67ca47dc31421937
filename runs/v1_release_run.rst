Release run from a clean clone (run v1)
=======================================

Run v1 is ``make signoff`` at commit 31f442f in a fresh clone of the repository, with build/ linked
to an empty folder, alone on the machine up to its final stage (the release bars and the file
comparisons below ran beside its signoff-checks stage): every stage from synthesis to GDS, the timing ECO
included, then the own scripts and the sign-off command in full. Release 1.0 stands on it: one
``make signoff`` from an empty build folder at one commit.

Command and thread counts
-------------------------

::

    git clone <repository> limay_rel && cd limay_rel
    ln -s <empty folder> build
    /usr/bin/time -v make signoff

The thread counts are the Makefile's own and were not overridden: synthesis and floorplan 4,
placement 8, scan and the clock tree 6, global and detailed routing, the ECO and the final stage
14, the sign-off command 8 (SIGNOFF_CORES). Detailed routing and the ECO's routing repeat exactly
only at a fixed thread count.

Wall time per stage
-------------------

From the time stamps of make's own lines (log of the run, not committed):

.. list-table::
   :header-rows: 1

   * - stage (make target)
     - start
     - wall time
     - what it ran
   * - place
     - 03:46:34
     - 16 min 5 s
     - synthesis 2 min 20 s, floorplan 1 min 24 s, placement 9 min 51 s, placement checks 2 min 30 s
   * - scan
     - 04:02:39
     - 1 min 36 s
     - scan swap and stitching
   * - cts
     - 04:04:15
     - 9 min 2 s
     - clock trees, split leaves, chain restitching, repair
   * - grt
     - 04:13:17
     - 9 min 10 s
     - global routing and its repair
   * - route
     - 04:22:27
     - 2 h 24 min 17 s
     - detailed routing 2 h 22 min 15 s, fill cells, 5_route.odb
   * - eco
     - 06:46:44
     - 1 h 56 min 13 s
     - extraction with the reserved-track wires 1 min 7 s; clock edits, repair and routing of the changed nets 1 h 55 min 6 s, of which detailed routing 1 h 48 min 10 s (peak 36.2 GB)
   * - final
     - 08:42:57
     - 5 min 42 s
     - fill, final netlist, DEF, SPEF, report, GDS
   * - signoff-checks
     - 08:48:39
     - 39 min 38 s
     - the eight own scripts 16 min 49 s, then ``signoff run signoff/limay_pce.toml -D work=flow -j 8`` 22 min 48 s (beside the release bars, below)
   * - total
     - 
     - 5 h 41 min 43 s
     - 03:46:34 to 09:28:17; largest resident set 37.1 GB (/usr/bin/time)

Reproduction
------------

The run's databases were compared with those of the earlier runs by MD5 sum: 3_place.odb,
3_scan.odb, 4_cts.odb, 5_1_grt.odb and 5_route_pre_eco.odb equal run r6's (placed at 3f79185,
routed at 36c30c0), and 5_route.odb after the ECO, 6_final.odb, 6_final.v and 6_final.def equal
run e2's (the ECO at fc389d1 on r6's routed database). 6_final.spef differs from e2's in its
\*DATE line alone, and 6_final.gds in its BGNLIB and BGNSTR time stamps alone (11,742,503 records
each, compared record by record with those dates left out). Detailed routing went through the same iterations as run
r6 (19,422, 1,519, 702, 16, 1, 0 violations; 597,809 um), here in 2 h 22 min alone against r6's
2 h 43 min on a shared machine. The ECO's lines equal run e2's::

    [INFO FLW-0983] 3 clock nets drive register clock pins over 62 ps
    [INFO RSZ-0038] Inserted 11 buffers in 9 nets.
    [INFO RSZ-0098] No setup violations found
    [INFO RSZ-0046] Found 400 endpoints with hold violations.
    [INFO RSZ-0032] Inserted 114 hold buffers.
    [INFO FLW-0974] 322 cells added or resized, 630 nets rerouted

    iteration   violations   elapsed
    0                  854   52 min 9 s
    1                    9   54 min 30 s
    2                    4   1 min 17 s
    3                    0   11 s
    Total wire length = 598761 um

The ECO's router took 1 h 48 min alone against e2's 2 h 1 min, for the same result.

Verdict
-------

The end of ``make signoff`` (signoff-checks, from the run's log)::

    own scan-flush: PASS
    own xprop: PASS
    own vt-mix: PASS
    own reserved-tracks: PASS
    own floorplan: PASS
    own clock-report: PASS
    own reserved-coupling: PASS
    own views: PASS
    PASS  record       19 of 19 items passed, 0 s
    SIGNOFF PASS limay_pce: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
    own scripts: 8 passed, 0 failed

Every check that applies passed, among them record: the main figures lie within 2% of
runs/signoff.csv (recorded on run e2), so the file was not renewed. The lock check had nothing to
compare (N/A), because the locked limits were not beside the clone's folder; it was compared in
the release bars below, from a clone of the same commit where they are.

Release bars
------------

The release bars ran twice on the run's database, beside the signoff-checks stage: in the clone
itself (``signoff run signoff/limay_pce.toml -D work=flow -j 6 --release``, 08:48 to 09:17,
SIGNOFF PASS, 28 passed, lock not applicable as above), and from a second clone of 31f442f whose
build folder was linked to the same one, where the locked limits are (09:21 to 09:50)::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  slack        36 of 36 items passed, 280 s
    PASS  drc          3 of 3 items passed, 1704 s
    PASS  record       19 of 19 items passed, 0 s
    SIGNOFF PASS limay_pce: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Release 1.0 is declared on this run at commit 31f442f (runs/, Release 1.0; README, Status).

Figures
-------

From the sign-off's report of ``make signoff`` (build/signoff/full/report.json) and the own
scripts' logs; each equals run e2's.

.. list-table::
   :header-rows: 1

   * - figure
     - run v1
   * - setup slack, func SS / TT / FF
     - +15.0 / +165.8 / +217.1 ps
   * - hold slack, SS / TT / FF (func and shift)
     - +19.4 / +13.8 / +3.6 ps
   * - clk mean arrival SS / TT / FF
     - 367.1 / 269.2 / 214.0 ps
   * - ring_clk mean arrival SS / TT / FF
     - 140.3 / 101.2 / 78.8 ps
   * - IR drop, VDD / VSS
     - 2.97% (20.8 mV) / 2.18% (15.3 mV)
   * - clock slew (worst register clock pin), clk skew, port skew
     - 41.4 ps, 102.3 ps, 24.1 ps
   * - power at the workload
     - 88.3 mW, of which macros 55.1 mW
   * - DRC, router markers, LVS
     - 0, 0, clean
   * - die, core, utilization
     - 212.544 x 177.120 um (37,645.8 um2), 36,733.2 um2, 52.3%
   * - placed standard cells, registers
     - 79,530, 13,623
   * - wire length, vias
     - 598,761 um, 773,858
   * - coverage lines / branches
     - 99.1% / 99.2%
   * - mutants, control mutants
     - 100%, 100%
   * - own clock report, port registers above / below their mean
     - west +20.3 / -12.3, east +7.9 / -14.3, south +4.7 / -4.4 ps
   * - reserved-track coupling, func (block alone)
     - setup +3.82 ps SS; hold +10.68 ps SS, +0.13 ps FF (+23.99, +3.68)
   * - reserved-track coupling, shift (block alone)
     - hold +22.13 ps SS, +2.58 ps FF (+27.80, +4.50)
   * - SLVT share
     - 1.00%
