Layout of the mended RTL (run v8)
=================================

Run v8 lays out the RTL with the five defects mended (commits 538ae46, 40fb35b, d652b10, 63012ec)
and the frozen pins put back after the io_placement step (fc4d9c9), on release 1.2's flow
otherwise. Its stages up to detailed routing are ``make signoff`` at commit 2984193 in a fresh
clone of the repository, with build/ linked to an empty folder, started at 21:38:49 (23 December)
with a clean environment and ``SIGNOFF_RECORD=1``. Its timing ECO stopped twice on faults of the
flow's own ECO routing script, and its first sign-off found a fault of the tree stage: three SRAMs
clocked from a data net. Each fault was mended on main, and the ECO, the final stage and the
sign-off were run again in the same clone at the mending commit, from the routed database of
2984193 (below). So run v8 is not one ``make signoff`` at one commit, and not a release run.

Command, machine and thread counts
----------------------------------

::

    git clone <repository> limay_r8 && cd limay_r8
    ln -s <empty folder> build
    env -i PATH="$PATH" HOME="$(mktemp -d)" FLOW_HOME=/opt/orfs/flow SIGNOFF_RECORD=1 \
        /usr/bin/time -v make signoff

and, in the same clone after each fault below, at the mending commit (``git checkout``), with the
same clean environment but without ``SIGNOFF_RECORD``::

    make eco && make final && make signoff-checks                          # 54106bd, 4959ea0
    make eco LIMAY_ECO_PRE_REPAIR_TCL=$PWD/flow/eco_sram_clock.tcl && make final   # a95c1cf
    RENAME_ODB=build/flow/results/asap7/limay_pce/base/5_route.odb \
        openroad -exit -no_splash -threads 1 flow/eco_sram_clock_rename.tcl    # 1ff2019
    make final && make signoff-checks                                      # 1ff2019

Machine: lscpu reads "AMD EPYC", 15 cores, 47 GB. The thread counts are the Makefile's own. CI on
a fresh clone of 2984193 (8 threads for its placement) ran beside the run's scan, tree and global
route stages, and short reading processes of 1 to 4 threads beside its routing (make hold-split,
make clock-slew, the abstract of the routed database).

Wall time per stage
-------------------

From the time stamps on every line of the run's log (not committed).

.. list-table::
   :header-rows: 1

   * - stage (make target)
     - start
     - wall time
   * - place (synthesis, floorplan, placement, floorplan check)
     - 21:38:49
     - 11 min 4 s
   * - scan
     - 21:49:53
     - 1 min 21 s
   * - cts
     - 21:51:14
     - 8 min 3 s
   * - grt (with the leaf trim)
     - 21:59:17
     - 7 min 49 s
   * - route
     - 22:07:06
     - 1 h 42 min 36 s (router 1 h 42 min 18 s, peak 32.8 GB)
   * - eco (2984193)
     - 23:49:42
     - stopped after 31 min 5 s in its routing (FLW-0978)
   * - eco (54106bd)
     - 00:52:47
     - stopped by the end of a session, in its routing
   * - eco (54106bd, again)
     - 02:12:52
     - 1 h 28 min 1 s, failed (FLW-0977 on FLW-0987, 344 violations left)
   * - eco (4959ea0)
     - 03:47:20
     - 1 h 28 min 57 s (extraction 41 s, repair 4 min 34 s, routing session 1 27 min 32 s
       to DRT-1231, session 2 56 min 9 s: router 28 min 1 s and 27 min 18 s, peak 20.3 GB)
   * - final (4959ea0)
     - 05:16:17
     - 4 min 17 s
   * - signoff-checks (4959ea0)
     - 05:20:34
     - 27 min 40 s, SIGNOFF FAIL (the tree stage's fault, below)
   * - eco with the SRAM clock edit (a95c1cf)
     - 05:49:57
     - 1 h 40 min 23 s (extraction 1 min 1 s, repair 4 min 38 s, routing session 1 31 min 7 s to
       DRT-1231, session 2 1 h 3 min 37 s: router 30 min 23 s, 26 min 7 s and 6 min 13 s, peak
       20.1 GB)
   * - final (a95c1cf)
     - 07:30:22
     - 3 min 45 s
   * - signoff-checks (a95c1cf)
     - 07:34:07
     - stopped after 1 min: the netlist declares sram_clock_feed_0 twice (below)
   * - rename (1ff2019), final
     - 07:35:23
     - 3 min 39 s
   * - signoff-checks (1ff2019)
     - 07:39:02
     - 27 min 35 s, SIGNOFF FAIL on record only

What it ran
-----------

Placement: FLW-0963 placed the 725 pins where release 1.0 put them at the floorplan and again
after the io_placement step; the floorplan check met every target (77,327 cells, SLVT 10, RVT 0,
reset synchronizer flops 4). Scan: nine chains of 1,556 or 1,557 clk registers and 540 ring_clk
registers, with the four reset synchronizer flops off the chains.

Tree stage: 81 gated branches against the ungated mean of 383.5 ps took 8 delay buffers of 27.7 ps
and moved 41 gates up, leaving the worst branch 40.5 ps off after three rounds (run v7: 63 delay
buffers, 17.3 ps). 69,554 cells; slow setup +25.0 ps, slow hold +20.7 ps, fast hold +5.4 ps in the
stage's estimate.

Global route: 695,638 um, no overflow. The leaf trim read the clk registers from 361.5 to 430.8 ps
(mean 388.9 ps) and swapped 285 leaf drivers one flavour faster and 371 one slower, then 53 and 14
more slower, leaving 371.3 to 425.9 ps; 69,875 cells; slow setup -10.1 ps (TNS -29.7 ps), slow
hold +20.7 ps, fast hold +8.1 ps. The slower flavour of an LVT leaf driver is RVT, so this run
repeats run v7's floorplan-check miss on RVT cells.

Hold cells (make hold-split): 1,751 after the tree stage and 2,008 after global route (run v7:
2,812 and 3,262).

Detailed routing: 17,363, 1,147, 524, 21, 2 and 0 violations, 558,681 um. Before the ECO, make
clock-slew read the worst of 13,003 register clock pins at 30.9 ps at TT (limit 60 ps). The
abstract of the routed database (flow/views/abstract.py) has release 1.0's MD5,
dbf9c1da4886da05552e99f6bc46052a. runs/route_v8_pre_eco.png is that database drawn with its signal
wires (scripts/layout_image.tcl, ROUTING=1).

The ECO (FLW-0972) found slow setup -0.77 ps, slow hold -2.86 ps and fast hold -14.2 ps against
the coupled parasitics, 3 pins over their slew limit and no clock net over 62 ps. It mended the
slew with 7 buffers, setup at 2 endpoints with one threshold swap (+7.3 ps in its reading) and
hold at 1,303 endpoints (+12.0 ps in its reading, +0.7% area; RSZ-0032 counts 10 buffers from its
last pass only); 1,170 cells added or resized, 2,328 nets rerouted (FLW-0974).

The ECO's routing
-----------------

flow/eco_route.tcl answers DRT-1231 (a pin without an access point, which stops the router in its
first iteration) by destroying the wires of the named pin's net and routing again. At 2984193 it
removed the backslashes from the printed name before looking the pin up, but the database keeps
the netlist's escaped brackets in instance names, so the lookup found nothing::

    00:18:10 [ERROR DRT-1231] Pin u_array.row\[5\].column\[3\].partial\[6\]$_DFF_P_/SE does not have access point
    00:20:45 [ERROR FLW-0978] DRT-1231 names u_array.row[5].column[3].partial[6]$_DFF_P_/SE, which is not a connected pin

From 54106bd the script looks the name up as printed, then unescaped. The restart at 54106bd
made the same repair (FLW-0972, FLW-0974 equal), met DRT-1231 on the same pin (net9234), found it,
destroyed the net's wires and called the router again in the same session (FLW-0979). That second
call's first iteration left 761 violations and its second 344; its eight later passes each ended
in under a second with the same 344, and the script stopped (FLW-0987, FLW-0977 at 03:40:53). From
4959ea0 a session that meets DRT-1231 lists the nets (5_eco_access_nets.txt) and stops with
FLW-0979, and the eco target starts a new session, which destroys those nets' wires before it
routes (up to three sessions). At 4959ea0 the first session met DRT-1231 on the same pin at
04:17:07, and the second, in a new process, routed clean: 417 violations after its first
iteration, 0 after its second, 562,209 um.

The tree stage's fault and the first sign-off
---------------------------------------------

The sign-off of the layout at 4959ea0 (``make signoff-checks``, 05:20:34) gave SIGNOFF FAIL, 22
checks passed, failed: gatesim (11 of 22; every final-netlist test, e.g. basic: tile 0 row 0 got
37322 -7383 2053788124 50527724, expected 37322 -7383 1670 14934), equiv (6 of 1,529 macro inputs
differ from the synthesized netlist: rclk and wclk of u_scatter.u_psum_bank0_hi, bank1_hi and
bank1_lo), rtl (the same six, and 38 of 13,193 registers undecided with differences elsewhere),
constrained (those three macros' clock pins have no clock; 240 endpoints unconstrained), power and
ir (the workload fails on the final netlist), record (runs/signoff.csv holds release 1.1's
figures). Own scripts: scan flush, four-state reset, Vt mix, reserved tracks passed; floorplan
failed (438 RVT cells: the trim's leaf drivers), clock report failed (clk mean insertion 346.8 ps,
skew 60.6 ps over 60 ps). Its setup slack read +12.2 ps and hold +10.7 ps, but without the three
macros' paths, which had no clock.

Cause, traced in the final database and found already in 4_cts.odb: the tree stage hangs each
SRAM's clock pins on a buffer of its own fed by the net that feeds the nearest ungated leaf buffer
(flow/cts_repair.tcl). Its search walked from clk through every cell but scan flops, clock gates
and macros. The mended reset synchronizer's flops (DFFASRHQNx1, d652b10) are not scan flops, so
the walk went on through them into the data logic and took a gate driving
u_scatter.stage3_entry for a leaf buffer (FLW-0952: "u_scatter.u_psum_bank0_hi.u_macro clocked by
sram_clock_buffer_4 from u_scatter.stage3_entry, beside leaf _108516_ 97.885 um away", the same for
buffers 6 and 7). No check of the flow's own looks at what feeds an SRAM clock buffer; the
sign-off's equivalence, constraint and gate-level checks found it.

The search is mended at e55d19c and 59fb7fb (clock_tree::ungated_leaf_buffers): it walks only
through buffers and inverters, stops at every sequential cell but the clock gates, and stops the
flow (FLW-0982) on any other load of a clock net. Its first version met the tree builder's
CKINVDC dummy loads on run v8's routed database and stopped with FLW-0982; they are allowed from
59fb7fb. Run again on run v9's scan database (below) at a95c1cf, the tree stage fed all nine SRAM
clock buffers from clk tree nets (buffers 4, 6 and 7 from clknet_4_14_0_clk_regs, beside leaf
clkbuf_leaf_118_clk_regs, 26.5 to 101.7 um away); that tree was not routed.

The SRAM clock edit and the second sign-off
-------------------------------------------

Run v8's routed database is mended inside its timing ECO by flow/eco_sram_clock.tcl (a95c1cf),
which flow/eco.tcl sources after its clock guard when LIMAY_ECO_PRE_REPAIR_TCL names it. Each SRAM
clock buffer whose input is not a clk tree net is fed from the net that feeds the nearest ungated
leaf buffer, as the mended tree stage chooses, through one new feed buffer (sram_clock_feed_0,
BUFx12) placed beside that leaf buffer. A first try without the feed buffer estimated 117.9 ps of
slew at the loads of clknet_4_14_0_clk_regs, whose other loads are leaf buffers, and was stopped
before its routing; with it the estimates read 60.7 ps there and 64.3 ps on the feed net (FLW-0986).
The ECO then read the same slacks before its repair (FLW-0972; the three macros' paths not yet
timed), mended 6 nets' slew with 7 buffers, found no setup violation and 1,456 hold endpoints,
repaired hold to +12.001 ps in its reading with 69 buffers and 17 resizes in its last pass (+0.8%
area), and added or resized 1,487 cells and marked 2,906 nets for routing (FLW-0974). Its routing
met DRT-1231 on the same pin at 06:22:55 (session 1), and session 2 routed clean: 752, 2 and 0
violations after its three passes, 562,647 um, at 07:30:12.

The edit named the feed buffer and its net both sram_clock_feed_0, which the final netlist then
declares twice: the own scan flush stopped on it at 07:34:12 ("'sram_clock_feed_0' has already
been declared in this scope", Icarus), and the checks were stopped. From 1ff2019 the edit names
the net sram_clock_feed_0_net, and flow/eco_sram_clock_rename.tcl renamed the net so in the ECO's
routed database (no wire or cell changed; it fails with FLW-0913 on a database without the two
names, tried on run v8's 5_route_pre_eco.odb). The final stage and the checks then ran again
(the checks with signoff/pending at 1ff2019, which lists the floorplan check's RVT).

The sign-off at 1ff2019 (``make signoff-checks``, 07:39:02): SIGNOFF FAIL, 28 checks passed,
failed only record, because runs/signoff.csv holds release 1.1's figures (it is renewed only by a
release run with ``SIGNOFF_RECORD=1``; cell area, excepted and timed endpoints, power, synthesized
cells and wire length differ). Gate-level simulation, equivalence, the RTL check, constraints,
power and IR drop, which failed at 4959ea0, pass. Figures: setup +12.2 ps, hold +4.19 ps
(the specification asks at least +6 ps at FF: missed), power 80.84 mW, 64,407 synthesized cells,
cell area 10,857 um2, 562.65 mm of wire, map_cycles 2,362.

Own scripts: 5 passed (scan flush, four-state reset, Vt mix, reserved tracks, views: the LEF
abstract has release 1.0's MD5 dbf9c1da4886da05552e99f6bc46052a), 3 failed: floorplan (71,353
cells, SLVT 1,625 (2.3%), 438 RVT cells: the trim's leaf drivers), clock report (clk mean
insertion 346.8 ps against 300 ps, skew 60.4 ps against 60 ps), reserved-track coupling (func
setup at SS -2.03 ps with the tracks filled, on u_mapper.u_in_window.window_keys[130]; fast hold
+0.79 ps with the tracks and +4.14 ps alone, on u_in_bank.u_macro/wd_in[242], against +6 ps). The
floorplan and clock report rows stand in signoff/pending at 1ff2019; the coupling row does not,
so ``make signoff-checks`` exited non-zero. runs/route_v8.png is the final database drawn with its
signal wires (scripts/layout_image.tcl, ROUTING=1).

Run v9, a second clone
----------------------

Run v9 started ``make place && make scan && make cts && make grt`` at adfb2c2 in a second fresh
clone with an empty build folder at 02:16:24, beside run v8's ECO, to repeat run v8 from the
start. Its databases 1_synth.odb to 4_cts.odb equal run v8's by MD5. Its 5_1_grt.odb differs by
MD5 (91d38756 against cf0387f0), but the stage's log equals run v8's line for line but for times
and paths, and the DEF written from each database and the route guides are equal by MD5. Its
detailed routing was started at 03:40 and stopped at once, to leave the machine to run v8's ECO
(the two routers would not have fit in 47 GB together); the tree stage was run again on its scan
database at a95c1cf to try the mended search (above).

Against run v7
--------------

.. list-table::
   :header-rows: 1

   * - figure
     - run v8 (2984193, ECO and sign-off at 1ff2019)
     - run v7 (a743901)
   * - sign-off
     - FAIL on record only (28 passed); setup +12.2 ps, hold +4.19 ps
     - FAIL on slack (func setup SS -0.56 ps); hold +12.1 ps FF
   * - own scripts failing
     - floorplan (438 RVT), clock report (346.8 ps, skew 60.4 ps), coupling (setup -2.03 ps, hold +0.79 ps)
     - floorplan (366 RVT), clock report (skew 60.3 ps), coupling (setup -14.07 ps), views
   * - power
     - 80.84 mW
     - 80.55 mW
   * - synthesized and placed
     - 77,327 cells at placement
     - not recorded (77,587 in a placement of 0a5afbf with the pins put back, not routed)
   * - worst gated branch at the tree stage
     - 40.5 ps
     - 17.3 ps
   * - clk registers after the leaf trim, global route
     - 371.3 to 425.9 ps
     - 380.7 to 456.5 ps
   * - slow setup at global route
     - -10.1 ps
     - -7.7 ps
   * - hold cells after the tree stage / global route
     - 1,751 / 2,008
     - 2,812 / 3,262
   * - detailed routing
     - 0 violations, 558.7 mm, 1 h 42 min
     - 0 violations, 565.7 mm, 1 h 37 min
   * - ECO before repair, slow setup / fast hold
     - -0.77 / -14.2 ps
     - -17.7 / -1.7 ps
   * - abstract
     - release 1.0's (final views)
     - not 1.0's (final views)

Not run or not checked: one ``make signoff`` at one commit of the mended RTL (run v9 was stopped
after global route); the mended tree stage routed; the release bars (``--release``) and
``--record``; make hold-split and make power-split were written by the checks to the clone's build
folder and not read for this record; the cause of the fast hold miss on u_in_bank's inputs after
the ECO's reading of +12.0 ps has not been looked for.
