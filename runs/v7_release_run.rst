Release 1.2: release run from a clean clone (run v7), not a release
===================================================================

Run v7 is ``make signoff`` at commit a743901 in a fresh clone of the repository, with build/ linked
to an empty folder, started with a clean environment and ``SIGNOFF_RECORD=1``: every stage from
synthesis to GDS, the timing ECO included, then the own scripts and the sign-off command. Its
release bars (``--release``) ran on its databases beside the own scripts. Release 1.2 is not
declared on it: the sign-off's slack check fails on one func setup path at SS (-0.56 ps), the
floorplan check fails on the 366 RVT leaf drivers that the leaf trim made, and the own clock report
fails on skew (60.3 ps) and the listed insertion (355.1 ps). The final LEF abstract is not release
1.0's either: the io_placement step placed the pins again (below), and ``make views`` failed on its
MD5. Cells, power, drop and hold at every corner meet their bounds.

Command, machine and thread counts
----------------------------------

::

    git clone <repository> limay_r7 && cd limay_r7
    ln -s <empty folder> build
    env -i PATH="$PATH" HOME="$(mktemp -d)" FLOW_HOME=/opt/orfs/flow SIGNOFF_RECORD=1 \
        /usr/bin/time -v make signoff

Machine: lscpu reads "AMD EPYC", 15 cores, 47 GB, the machine of run v4. The thread counts are
the Makefile's own: synthesis and floorplan 4, placement 8, scan and the clock tree 6, global and
detailed routing, the ECO and the final stage 14, the sign-off command 8. Short reading processes
of 1 to 3 threads ran beside it (trial t7e on its global route database, make hold-split on its
tree and global route databases, make clock-slew on its routed database before the ECO).

Commit a743901 carries trial t1c's flow (36479b6, 9d308d6) on the RTL frozen at 073143d, with three
changes: every pin placed at the floorplan where release 1.0 put it (flow/pins_frozen.tcl), the
clk leaf drivers trimmed by threshold flavour at the end of global route (flow/grt_trim.tcl), and
``make views`` failing unless the abstract's MD5 is release 1.0's. Three earlier starts were
stopped before their sign-off: at 59f1b6d, run v5 at e7c9331 and run v6 at 2e7fb25 (runs/, run w1).

Wall time per stage
-------------------

From the time stamps that the run's log carries on every line (not committed).

.. list-table::
   :header-rows: 1

   * - stage (make target)
     - start
     - wall time
     - what it ran
   * - place
     - 05:57:18
     - 11 min 26 s
     - synthesis, floorplan with the frozen pins (FLW-0963: 725 pins), placement (all pins
       placed, so the pin placement steps are skipped)
   * - scan
     - 06:08:44
     - 1 min 9 s
     - scan swap and stitching
   * - cts
     - 06:09:53
     - 6 min 14 s
     - clock trees, buffer raise and balance, leaf split, chain restitch, repair
   * - grt
     - 06:16:07
     - 9 min 48 s
     - global route, its repairs, the leaf trim, hold repair and guides
   * - route
     - 06:25:55
     - 1 h 38 min 13 s
     - detailed routing (the router 1 h 37 min 21 s), fill cells
   * - eco
     - 08:04:08
     - 53 min 24 s
     - extraction with the reserved-track wires, edit step, routing step (router 48 min 16 s)
   * - final
     - 08:57:32
     - 3 min 36 s
     - fill, final netlist, extraction, GDS
   * - signoff-checks
     - 09:01:08
     - 22 min 29 s
     - own scripts, then the sign-off command (09:23:37); the release bars ran beside them

Stages
------

MD5 sums: 2_floorplan.odb e75cea28b9ac5165577f26b96dd3c4c0, 3_place.odb
81ede02e9bc668c41fa1c5c947f68789, 3_scan.odb 9638a606efa4980f8617017031b3c1d5, 4_cts.odb
b59504ebda6d771e66994898eb8d158c, 5_1_grt.odb bf597c186eaa0b3e855dc680bae3160c. With the pins
frozen the placement is not trial t1c's, so no database repeats an earlier run's. The abstract
written from the floorplan database (flow/views/abstract.py on 2_floorplan.odb) has release 1.0's
MD5, dbf9c1da4886da05552e99f6bc46052a.

The tree stage: one buffer in front of late clock gates moved up (FLW-0998); the balance brought
the 81 gated branches to the ungated mean of 388.7 ps with 63 delay buffers of 18.6 ps and 5 gates
moved up, worst branch 17.3 ps off (FLW-0994; trial t1c: 11 buffers, 35 gates, 25.8 ps); 13 leaf
nets over 45 ps of clock slew took 19 buffers (FLW-0985); 71,384 cells; slow setup +28.7 ps, slow
hold +15.3 ps, fast hold -1.9 ps in the stage's estimate.

Global route: 702,214 um, no overflow. The leaf trim (FLW-0957) read the clk registers from 370.5
to 469.0 ps (mean 394.0 ps) and swapped 255 leaf drivers to SLVT and 300 to RVT, then 46 and 20
more to RVT, leaving 380.7 to 456.5 ps; the hold repair after it took 41 buffers; 71,878 cells;
slow setup -7.7 ps (TNS -26.9 ps), slow hold +12.4 ps, fast hold +10.0 ps. A fresh global route of
5_1_grt.odb with the flow's layers reads 379.4 to 456.0 ps, 1st to 99th percentile 385.3 to 419.5
ps (34.2 ps; trial t1c's 54.7 ps). The spread is set by the 30 latest registers, on four leaves
of clknet_4_7__leaf_clk_regs, one net that feeds nine leaf buffers over about 92 x 67 um in the
north-west, whose far leaves get the clock 29 ps after its near ones; their drivers are SLVT
already. Hold cells (make hold-split): 2,812 after the tree stage, 3,262 after global route
(trial t1c: 2,268 after the tree stage).

Detailed routing: 17,752, 1,246, 514, 13 and 0 violations, 565,715 um, the router 1 h 37 min 21 s
at a peak of 32.4 GB. Before the ECO, make clock-slew read the worst of 13,006 register clock pins
at 28.3 ps at TT (limit 60 ps).

The ECO (FLW-0972) found slow setup -17.7 ps, slow hold +1.5 ps and fast hold -1.7 ps against the
coupled parasitics, 24 pins over their slew limit and no clock net over 62 ps (FLW-0983). It mended
the slew with 6 buffers and 6 resizes, the setup at 52 endpoints with one resize (+6.8 ps in its
reading), and hold at 740 endpoints with 150 hold buffers (RSZ-0032; +12.0 ps in its reading); 739
cells added or resized, 1,473 nets rerouted (FLW-0974). Its routing: 423, 6 and 0 violations (23
min 25 s, 23 min 44 s, 1 min 7 s), 566,483 um.

Sign-off and own scripts
------------------------

The release bars (``signoff run signoff/limay_pce.toml -D work=flow -j 8 --out
build/signoff/release --release`` in the clone, started 09:01:21): every check passed that had
reported by this record but ``slack``, 35 of 36 items: func setup at SS is -0.56 ps on
u_loader.head_data[96] to u_loader.head_data[25], whose launch leaf (clkbuf_leaf_61_clk_regs, LVT,
51.9 ps) clocks it 52 ps after the capture leaf (clkbuf_leaf_20_clk_regs). Worst hold is +23.1 ps
at SS, +17.1 ps at TT and +12.1 ps at FF, func and shift alike; worst func setup at TT +260.6 ps
and FF +291.5 ps on port paths. The paths are in runs/v7_paths.txt. The sign-off of ``make
signoff`` itself gives the same verdict: ``SIGNOFF FAIL limay_pce (not signed off): 27 passed;
failed: slack`` (the release bars also fail ``record``: runs/signoff.csv holds release 1.1's
figures). Its figures: 72,601 placed cells, 64,884 synthesized; 80.55 mW at the workload (clock
8.79 mW); VDD drop 2.81%, VSS 2.09%; clk skew 58.8 ps and mean arrival 331.5 ps at SS; port skew
26.9 ps; clock slew 42.6 ps; 566.5 mm of wire; hold cells in the final database 3,988 (make
hold-split).

Own scripts (build/signoff/own):

- scan flush, four-state reset, Vt mix (SLVT 2.07% of cells), reserved tracks: PASS.
- floorplan targets: FAIL, ``366 RVT cells before leakage recovery``: the check allows no RVT cell,
  and the specification allows RVT for leakage recovery only; the trim's early leaf drivers are
  RVT. It counts 72,601 cells, SLVT 1,501.
- clock report: FAIL. clk 12,455 registers, mean 355.1 ps, 339.8 to 400.1 ps, skew 60.3 ps against
  60 ps; mean insertion 355.1 ps against 300 ps (the listed miss). Port registers within +18.4 /
  -12.0 ps (west), +3.6 / -10.9 ps (east) and +5.1 / -5.1 ps (ring_clk, south). Tree shape met:
  root buffer input 1.4 um from the port, no register on a net that drives buffers, 1,363 leaf
  nets all inside their box.
- reserved-track coupling: FAIL, func setup at SS -14.07 ps (TNS -700.67 ps) with the tracks
  filled (-3.66 ps without); hold +21.45 ps SS and +8.40 ps FF, shift +11.70 ps FF.
- views: FAIL, ``check_lef_md5: FAIL, the abstract's MD5 is cd15b700629594daf603b8bb4202b747``.
  The floorplan database's abstract was release 1.0's, but the place stage erases FOOTPRINT_TCL
  from its environment (ORFS's erase_non_stage_variables), so its io_placement step ran
  place_pins and moved the pins again (3_2_place_iop.log). The check caught it. The frozen pins
  have to be placed again after that step (POST_IO_PLACEMENT_TCL).
- ``own scripts: 4 passed, 4 failed (floorplan clock-report reserved-coupling views)``.

Against release 1.1 (run v4) and trial t1c
-------------------------------------------

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.2 target
     - run v7
     - trial t1c
     - run v4 (1.1)
   * - cells (floorplan check's count, fill and taps aside)
     - routed at most 74,000
     - 72,601
     - 71,583
     - 80,607
   * - hold at FF / TT / SS
     - at least +6 ps
     - +12.1 / +17.1 / +23.1 ps
     - +4.4 / +16.2 / +24.2 ps
     - +9.2 / +18.4 / +29.6 ps
   * - setup, func SS
     - at least 0
     - **-0.56 ps**
     - +17.7 ps
     - +22.4 ps
   * - clk skew, own report
     - at most 60 ps
     - **60.3 ps**
     - 67.9 ps
     - 57.9 ps
   * - clk mean insertion, own report
     - 300 ps (listed miss)
     - 355.1 ps
     - 338.5 ps
     - 339.6 ps
   * - clock slew before the ECO
     - at most 60 ps at TT
     - 28.3 ps
     - not measured
     - 28.2 ps
   * - hold cells
     - final database at most 2,200
     - 3,988 final (3,262 after global route)
     - 3,261 final
     - 5,420 final
   * - power / VDD drop
     - at most 85.0 mW / 2.90%
     - 80.55 mW / 2.81%
     - 80.80 mW / 2.77%
     - 88.83 mW / 2.98%
   * - LEF abstract
     - release 1.0's MD5
     - **not 1.0's** (the floorplan database's was; the pins were placed again)
     - not 1.0's
     - 1.0's

What it shows
-------------

Hold now meets +6 ps at every corner. The frozen pins gave release 1.0's abstract at the
floorplan, but the place stage placed them again. The leaf
trim narrowed the bulk of the clock arrivals but moved two things out of bounds: a setup path
that the ECO read at +6.8 ps and the sign-off at -0.56 ps, and RVT cells, which the floorplan check
and the specification's Vt rules do not allow outside leakage recovery. The next run needs the
early leaves slowed without RVT (a smaller LVT buffer) or the rule changed by a reasoned decision,
and either a setup margin in the ECO that covers its difference from the sign-off or a trim that
keeps launch leaves of tight paths where they were. The late leaves at the north-west need their
upper net split, which the trim cannot reach.
