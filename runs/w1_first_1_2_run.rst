Release 1.2's first run and the tree trials (runs w1 and t1)
============================================================

Run w1 was ``make signoff`` at f48eaa4 (release 1.2's RTL, the frozen outline, the restitch by
gate and leaf) in a fresh clone with an empty build folder and a clean environment, on an AMD
EPYC machine with 15 cores. It was stopped in detailed routing because its tree missed the
balance of the gated branches. The trials t1a to t1c ran the tree stage again from run w1's
scan database (3_scan.odb, copied) with changed tree scripts, and trial t1c went on from its tree
(see the end).

Synthesis and placement
-----------------------

.. list-table::
   :header-rows: 1

   * - figure
     - run v4 (1.1)
     - run w1 (1.2)
   * - synthesized cells (flat, before scan)
     - 72,312
     - 64,884
   * - synthesized cell area
     - 9,706.4 um2
     - 8,864.2 um2
   * - starting utilization at the frozen outline
     - 46.02%
     - 43.72%
   * - clock gates
     - 68
     - 81

The die stays 212.544 x 177.120 um (``outline.mk``: DIE_AREA 0 0 212.544 177.120). The floorplan
check holds the die to that outline since 9d308d6. It was seen to fail on run v4's placed database
with the die shrunk by 0.54 um each way ("die 212.004 x 176.580 um, not the frozen 212.544 x
177.120 um") and to pass on the database as built.

Tree stage
----------

The tree builder balances a clock gate's input as if the gate were a register and puts its own
delay buffers (delaybuf_*) in front of the gates. Release 1.1's gates clock large branches and
one move of each gate to the net above its driver brought them within 19.5 ps. Release 1.2's 32
map queue row gates clock 21 registers each, spread along the south edge over up to 100 um, and
sat at the foot of a chain of four delay buffers. Run w1's balance line::

    [INFO FLW-0994] 81 gated branches against the ungated mean 373.5 ps: 11 delay buffers of
    27.9 ps, 63 gates moved up, worst branch 58.4 ps off after 5 rounds

The twenty worst branches were map queue rows, with their gates clocked at 339 to 344 ps and
their registers 40 to 52 ps after the ungated mean.

.. list-table::
   :header-rows: 1

   * - trial
     - change to the balance
     - worst branch
   * - w1
     - one move of each late gate (release 1.1's script)
     - 58.4 ps
   * - t1a
     - up to three moves of each gate, delay buffers after a move
     - 70.9 ps
   * - t1b
     - one move to the best of four levels above
     - 70.9 ps
   * - (between t1b and t1c)
     - the builder's delay buffers in front of late gates taken out
     - 54.7 ps
   * - t1c (36479b6)
     - a buffer that feeds only late gates moves above its driver, then one move of each gate
     - 25.8 ps

In t1a and t1b the moved gates piled onto one net above them (delaynet_23_clk took some forty
gate pins) and its slower edge kept them late: the gates came out clocked at 352 ps. Taking
delay buffers out merged wide nets in the same way. Trial t1c keeps each group of gates on its
own net and moves the net's buffer up a stage instead::

    [INFO FLW-0997] delaybuf_21_clk moved above ...: 20 gates at least 29.1 ps late, 28.4 ps stage skipped
    [INFO FLW-0998] 5 buffers in front of late clock gates moved up
    [INFO FLW-0994] 81 gated branches against the ungated mean 373.5 ps: 11 delay buffers of
    27.9 ps, 35 gates moved up, worst branch 25.8 ps off after 3 rounds

The balance estimates every clock wire at M5's resistance, as the flow does. The own clock
report on the tree database estimates with the platform's default wire values and reads
trial t1c's clk at a mean of 431.7 ps with 160.0 ps of skew, against 417.5 ps and 99.5 ps on
run v4's tree database (run v4's final: 339.6 ps and 57.9 ps). In that report the twelve map
queue rows of banks 2 and 3 stay 40 to 55 ps after the mean. Their leaves run 50 um along the
south edge, and a leaf is routed on M2 to M4, so the balance's estimate reads them early. This
is not mended yet; trial t1c's routed run gives the figure that decides it.

Scan order and hold cells
-------------------------

.. list-table::
   :header-rows: 1

   * - figure
     - run v4
     - run w1
     - trial t1c
   * - scan links across a clock gate after restitching
     - 3,373
     - 312
     - 313
   * - chain wire, register to register
     - 42.0 mm
     - 52.9 mm
     - 53.0 mm
   * - hold cells after the tree stage
     - 3,729
     - 2,455
     - 2,268
   * - of which scan links across branches
     - 2,658
     - 390
     - 359
   * - hold cells after global routing
     - 4,069
     - 2,634
     -
   * - global route overflow, wire
     - 0, 739.0 mm
     - 0, 723.5 mm
     -

The scan links now take few hold cells. The class "other" (logic between, register to register
through an inverter, macro and port pins behind a buffer) grew from 859 to 1,634 cells at run
w1's tree stage and 1,481 at trial t1c's, which follows the late map queue rows and the early
and late gated branches around them.

Reading the tree with global-route parasitics
---------------------------------------------

Both estimates above are placement estimates. ``make clock-grt`` (scripts/clock_branches_grt.tcl,
since the commit after b29b5ca) routes a database globally again with the flow's layer
adjustments and reads the clk arrivals at SS with global-route parasitics, which are nearer the
routed ones. The figures below were taken with the same steps in a scratch session before the
script was written, and the script gives run v4's row again to the tenth of a ps. Calibrated on run v4,
whose routed sign-off read 54.8 ps of skew:

.. list-table::
   :header-rows: 1

   * - database at global route
     - clk mean
     - max - min
     - 1st to 99th percentile
     - gated branches against the ungated mean
   * - run v4
     - 419.0 ps
     - 111.8 ps
     - 71.6 ps
     - -25.4 to +23.0 ps
   * - trial t1c
     - 432.6 ps
     - 152.8 ps
     - 90.5 ps
     - +1.5 to +71.6 ps, the map queue rows of banks 1 to 3 from +53 ps
   * - trial t3 (balance read at M3's resistance)
     - 422.9 ps
     - 139.6 ps
     - 94.9 ps
     - -16.8 to +66.4 ps

In this reading every gated branch of trial t1c is late, and the map queue rows most. Scaled by
run v4's ratio of routed to global-route skew, trial t1c would come to about 80 ps against the
60 ps bound. Trial t3 balanced at M3's wire resistance, which reads the map queue rows 50 ps late
at the tree stage, but one move of each gate could not take them back, and its reading at global
route is no better (not committed). The map queue rows need a shorter path than the gates' tree
gives them. Two remedies are left for the next run: a clone of the row gate at each of its leaves,
so that the long wires move from the leaves (M2 to M4) to the gates' tree (M5 to M7) and one
buffer stage goes, or the balance moved to global routing, where the parasitics are near the
routed ones.

Trial t1c's map queue row gates sit at the south edge (y = 5 to 8 um) and their net's driver,
the builder's delaybuf_23_clk, at (89, 39) um: at global route 86 ps of the rows' clock arrival
is that one wire. Trials t4 and t5 placed each buffer whose loads are clock gates and buffers at
its loads' median when it lay outside their box, before the balance (t4: three single-load
buffers moved, no change at the tree stage) and again after it (t5: delaybuf_23_clk moved from
16.9 um outside its sixteen loads). Read by ``make clock-grt``:

.. list-table::
   :header-rows: 1

   * - database at global route
     - clk mean
     - max - min
     - 1st to 99th percentile
     - map queue rows
     - latest other branches
   * - trial t1c
     - 432.6 ps
     - 152.8 ps
     - 90.5 ps
     - up to +71.6 ps
     - array row 0 +55.0 ps
   * - trial t5
     - 429.2 ps
     - 116.4 ps
     - 86.1 ps
     - +3.1 to +23.8 ps
     - scatter stage 1 +63.4, array pipes 8 and 9 +44.2 and +58.0, array row 7 +57.2 ps

Placing the gates' tree buffers after the balance brings the map queue rows back, but four other
branches, which the balance had set with the buffers where they were, come out 40 to 60 ps
late. The balance has to run again after the move, or the move go into the balance. Trial t5's
scripts are not committed, since trial t1c, whose flow is 36479b6, is the one being routed.

Trial t6 ran the balance a second time after trial t5's buffer placement. At the balance's M5
estimate it read 43.5 ps worst, and at global route it put the map queue rows back at +63 to
+64 ps (mean 423.7 ps, 368.3 to 507.6 ps): the placement estimate undoes what the move mended.
The balance needs the global route's parasitics, or an estimate calibrated against them.

Trial t1c routed and signed off
-------------------------------

Trial t1c's tree (flow 36479b6, stages through scan from run w1 at f48eaa4) went on through
global and detailed routing, the ECO, the final stage and ``make signoff-checks`` in /work's
clone with an empty environment, 3 h 19 min 41 s (global route 7:30, detailed route 1:46:09,
ECO routing iterations 25:30 and 27:18, final report 3:23). The sign-off's only failed check is
``record``: runs/signoff.csv still holds release 1.1's figures, and the five that moved beyond
their tolerance are the cell area, power, synthesized cells, timed endpoints and wire length.
Every other check passes (28), and the own scripts pass but the clock report.

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.2 target
     - trial t1c
     - run v4 (1.1)
   * - routed cells
     - at most 74,000
     - 71,583
     - 80,607
   * - power at the workload (clock)
     - at most 85.0 mW
     - 80.80 mW (8.99 mW)
     - 88.83 mW (12.80 mW)
   * - static IR drop VDD / VSS
     - at most 2.90% / under 3%
     - 2.77% / 2.05%
     - 2.98% / 2.19%
   * - hold cells in the final database
     - at most 2,200
     - 3,261 (scan links 670, ports 368, macro pins 184, other 2,038)
     - 5,420
   * - setup, func SS
     - at least 0
     - +17.7 ps
     - +22.4 ps
   * - hold FF / TT / SS
     - at least +6 ps
     - **+4.4** / +16.2 / +24.2 ps
     - +9.2 / +18.4 / +29.6 ps
   * - reserved-track coupling, fast hold
     - at least +6 ps
     - **+3.32 ps** (func and shift)
     - +6.22 ps
   * - clk skew, sign-off / own report
     - at most 60 ps
     - **65.2 / 67.9 ps**
     - 54.8 / 57.9 ps
   * - clk mean insertion, sign-off / own report
     - 300 ps (listed miss)
     - 315.7 / 338.5 ps
     - 317.5 / 339.6 ps
   * - port registers, own report (west above the mean)
     - within 30 ps
     - +29.7 ps
     - +13.0 ps
   * - port skew, sign-off
     - under 45.5 ps
     - 34.0 ps
     - 11.4 ps
   * - clock slew at sign-off
     - at most 60 ps
     - 42.4 ps
     - 40.7 ps
   * - wire after the ECO
     -
     - 581.1 mm
     - 593.0 mm

The cells, power and drop targets are met. The skew misses, the west port registers keep 0.3 ps,
and FF hold falls under +6 ps alone and with the tracks filled: the map queue rows, clocked late,
take hold cells and squeeze the margin of the paths into them (the ECO inserted 685 hold
buffers). Hold cells fall by 40% but stay above 2,200, mostly in the class "other", which follows
the same skew. The tree is what is left to mend before a release run.

Trial t7: where the routed skew lies, and a trim of the leaf drivers
--------------------------------------------------------------------

``make clock-grt`` (c99acc4) routed the clock on M2 to M7. The flow's global route stage takes the
platform's setting, the clock from MIN_CLK_ROUTING_LAYER (M5) to M7. Trial t1c's tree
(4_cts.odb) read in four ways, at SS, against the own clock report of its routed run:

.. list-table::
   :header-rows: 1

   * - reading of trial t1c's tree
     - clk mean
     - min to max
     - 1st to 99th percentile
     - earliest / latest registers
   * - placement estimate, clock at M5's resistance (the balance's)
     - 374.8 ps
     - 342.7 to 420.7 ps (78.0)
     - 353.9 to 404.1 ps
     - array row 1 / array row 0
   * - global route, clock on M2 to M7 (c99acc4's make clock-grt)
     - 431.2 ps
     - 390.3 to 540.5 ps (150.2)
     - 395.6 to 486.8 ps
     - loader / array row 0
   * - global route, clock on M5 to M7 (the flow's)
     - 380.3 ps
     - 353.0 to 424.8 ps (71.8)
     - 359.5 to 408.1 ps
     - weight slot 0 / read manager beat data
   * - routed, extracted (own clock report, 6_final.spef)
     - 338.5 ps
     - 305.6 to 373.4 ps (67.9)
     - 314.8 to 363.4 ps
     - array row 1 and weight slot 0 / read manager beat data

Only the flow's global route names the routed run's extremes, and its gated branches lie
7.4 ps later than the routed ones on average (standard deviation 4.2 ps over the 81 branches,
against the ungated mean). ``make clock-grt`` now takes the stage's layers (e7c9331), and the
earlier readings in this record (trials t1c to t6 and run v4's calibration) were made with the
clock on M2 to M7; their ordering of the trials stands, their branch figures do not.

In the routed run the gated branches lie from -21.0 to +12.3 ps around the ungated mean
(343.5 ps), and the ungated registers alone spread from 329.7 to 373.4 ps: the skew is set by
leaves, not by the balance of the branches. The latest registers are about 120 of the read
manager's beat data (370 to 373 ps), ungated; the earliest are in weight slot 0 and array row 1.
At global route the LVT leaf drivers take 37 to 48 ps and their inputs arrive from 315 to 376 ps.

A trim of the leaf drivers by threshold flavour was tried: each leaf whose registers' mean lies
beyond a tolerance from the mean of every register takes the next faster flavour when late (LVT to
SLVT) or the next slower one when early (LVT to RVT). A flavour keeps the footprint and pins, so
no cell moves and no route changes.

- t7a, at the tree stage after the restitch, each swap kept only if its leaf then read nearer the
  mean: the stage read 352.2 to 430.2 ps before and 343.4 to 397.8 ps after three passes, but
  ``make clock-grt`` on the 4_cts.odb it wrote read 361.3 to 436.2 ps, with array row 0's leaves
  made RVT and 54 ps late.
- t7b, at the end of the global route stage (POST_GLOBAL_ROUTE_TCL), the same rule: the stage read
  349.1 to 418.8 ps before and 342.4 to 393.1 ps after, ``make clock-grt`` on its 5_1_grt.odb
  359.8 to 440.6 ps, and slow setup fell from +0.1 to -11.8 ps.
- The cause, on trial t1c's tree: read straight after a swap, the nets around the swapped cell
  had lost their parasitics. One leaf driver's swap from LVT to SLVT read its output 57 ps earlier
  and its input 34 ps earlier; with the parasitics estimated again, its output was 9.9 ps earlier
  and its input unchanged. A swap from LVT to RVT made another leaf 11.2 ps later.
- t7c, the trim in passes with the parasitics estimated again after each, offline on trial t1c's
  tree with the flow's global route: 353.0 to 424.8 ps (71.8) to 363.3 to 415.4 ps (52.1, 1st to
  99th percentile 369.3 to 399.9 ps) with a tolerance of 6 or 8 ps, a fresh ``make clock-grt`` on
  the written database reading the same. One pass does most of it; the latest leaves are SLVT
  then and have no faster flavour.
- t7d, t7c's trim at the end of the global route stage, with a tolerance of 8 ps and three
  passes, then hold repair (48 buffers), legalization and the new nets' routes in the stage's own
  order, and the guides written again: the stage read 349.1 to 418.8 ps before and 360.0 to
  412.1 ps after the passes (627 leaf drivers swapped in the first pass, 282 faster and 345
  slower; 42 more in the next two). ``make clock-grt`` on the 5_1_grt.odb it wrote read 359.7 to
  420.6 ps (60.9 ps; 1st to 99th percentile 370.0 to 406.4 ps). The same reading of trial
  t1c's untrimmed 5_1_grt.odb is 349.3 to 428.3 ps (79.0 ps; 360.8 to 415.5 ps), and that run
  routed to 67.9 ps in the own clock report and 65.2 ps at sign-off. Slow setup at the stage's
  end was -7.8 ps (TNS -31.9 ps) against +0.1 ps.
  repair_timing -hold stopped with EST-0104 after the swaps unless the parasitics were estimated
  from placement once before the global-route ones.

- t7e, offline on run v7's global route database (trimmed, 379.4 to 456.0 ps at global route, the
  30 latest registers on four leaves at the north edge): each leaf more than 25 ps late moved
  from its parent's net to the net above (15 leaves). The rerouted reading was 363.4 to 447.3 ps
  with the 99th percentile from 419.5 to 440.3 ps: the nets above took the moved leaves' load and
  made their own leaves late. Not taken into the flow.

t7d was not routed. Run v5 (e7c9331) was started before t7d and did not trim its leaves; the trim
went into the flow, on by default, at 2e7fb25, and its first routed run is run v7 (runs/, run
v7). In run v7's own tree (frozen pins, a new placement) the stage read 370.5 to 469.0 ps before
the trim and 380.7 to 456.5 ps after it (1st to 99th percentile 385.3 to 419.5 ps in a fresh
reading): the trim narrows the bulk, and four late leaves at the north edge, already SLVT, set
the spread.

The abstract: trial t1c's pins moved
------------------------------------

Trial t1c's views (``make views`` in its sign-off checks) passed the views check, but its LEF
abstract is not release 1.0's: MD5 1196e807d1b4bed834cdc8c64e0749fa against
dbf9c1da4886da05552e99f6bc46052a, 3,777 lines of diff, every one a pin rectangle moved along its
edge (the first, a west-edge pin, from y = 153.024 to 154.560 um). The flow placed the pins with
place_pins in its io_placement step, which follows the netlist; releases 1.0 and 1.1 had the same
netlist, so their pins and abstracts agreed, and release 1.2's netlist moved them. The views check
looks at edges, layers, pin names and the reserved tracks, not at positions, and the sign-off
command judges no pin position, so nothing failed. Its hand-off SDC differs from run v4's in its
reference register only (-reference_pin, u_array.row[2].slices[82] in run v4).

From 2e7fb25 every pin is placed at the floorplan where release 1.0 put it, by the flow's
FOOTPRINT_TCL (flow/pins_frozen.tcl), so the io_placement step keeps the pins. ``make views`` now
fails unless the abstract's MD5 is release 1.0's (scripts/check_lef_md5.sh: FAIL on trial t1c's
abstract, PASS on run v4's). At 2e7fb25 the file held the place_pin commands of run v4's
io_placement output (write_pin_placement); run v6, ``make signoff`` at 2e7fb25 from a fresh clone
started 05:52, placed them, but place_pin snapped them again and drew 225 of the 725 pins 0.001
um shorter (0.069 against 0.070 um on M6): its floorplan's abstract was
e0efc96427069f01ab08f20183330720, and run v6 was stopped in placement. From the next commit the
file is written by scripts/freeze_pins.py from run v4's placed database, each pin's layer and
rectangle in database units; sourced on trial t1c's floorplan, it gives an abstract with release
1.0's MD5 (dbf9c1da4886da05552e99f6bc46052a).

Run v5, the release run of release 1.2 at e7c9331 (``make signoff`` in a fresh clone with an
empty build folder and a clean environment, started 05:25), repeated trial t1c's databases by
MD5 up to the tree stage (2_floorplan.odb 9e961182, 3_place.odb ec6298f0, 3_scan.odb 998af38d,
4_cts.odb 7bb1585b), and was stopped in its global route stage once the abstract was found to
differ: its pins were trial t1c's. A first start at 59f1b6d, whose global route stage trimmed the
leaf drivers without estimating the parasitics again, had been stopped after twelve minutes
(trial t7b). Neither reached a sign-off.

What was not done
-----------------

Run w1 was stopped in detailed routing, so it has no routed figures. The trials were judged at
the tree stage only, with the balance's estimate and the own clock report's. The chain wire grew
by about 11 mm, whose cost in routing is not measured yet.
