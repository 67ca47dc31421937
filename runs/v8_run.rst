Layout of the mended RTL (run v8), stopped in the ECO's routing
================================================================

Run v8 is ``make signoff`` at commit 2984193 in a fresh clone of the repository, with build/
linked to an empty folder, started at 21:38:49 with a clean environment and ``SIGNOFF_RECORD=1``.
It lays out the RTL with the five defects mended (commits 538ae46, 40fb35b, d652b10, 63012ec) and
the frozen pins put back after the io_placement step (fc4d9c9), on release 1.2's flow otherwise.
It ran through detailed routing and the ECO's repair, and stopped in the ECO's routing at
00:20:47 on a fault of the flow's own script (below). The final stage, the views, the own scripts
and the sign-off were not reached, so no figure of this run is a sign-off figure.

Command, machine and thread counts
----------------------------------

::

    git clone <repository> limay_r8 && cd limay_r8
    ln -s <empty folder> build
    env -i PATH="$PATH" HOME="$(mktemp -d)" FLOW_HOME=/opt/orfs/flow SIGNOFF_RECORD=1 \
        /usr/bin/time -v make signoff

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
   * - eco
     - 23:49:42
     - stopped after 31 min 5 s, in its routing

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

The stop
--------

::

    00:18:10 [ERROR DRT-1231] Pin u_array.row\[5\].column\[3\].partial\[6\]$_DFF_P_/SE does not have access point
    00:20:45 [ERROR FLW-0978] DRT-1231 names u_array.row[5].column[3].partial[6]$_DFF_P_/SE, which is not a connected pin

flow/eco_route.tcl answers DRT-1231 by destroying the wires of the named pin's net and routing
again. It removed the backslashes from the printed name before looking the pin up, but the
database keeps the netlist's escaped brackets in instance names, so the lookup found nothing and
the script stopped on a connected pin (net9234 in 5_4_eco_edit.odb, found under the printed name).
Earlier runs never met DRT-1231 on a name with brackets. From 54106bd the script looks the name up
as printed, then unescaped. ``make eco``, ``make final`` and ``make signoff-checks`` were started
again in the clone at 54106bd at 00:52. The ECO's repair gave the same figures (FLW-0972, FLW-0974),
the router met DRT-1231 on the same pin at 01:23:48, and the script then found the pin, destroyed
its net's wires and started the routing again (``[INFO FLW-0979] 1 pins without access, their nets
are routed again``, 01:27:02). That routing had not ended when this record was written, and the
session's end stops it, so no later result of the restart is recorded here.

Against run v7
--------------

.. list-table::
   :header-rows: 1

   * - figure
     - run v8 (2984193)
     - run v7 (a743901)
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
     - release 1.0's (routed database)
     - not 1.0's (final views)

Not run or not checked: the ECO's routing to its end, the final stage, GDS, the views, the own
scripts and the sign-off of this layout; gate-level simulation and the crossings check on its final
netlist. The sign-off's gate-level simulation of its synthesized netlist passed (11 of 12 items in
``signoff run --only gatesim,crossings,equiv`` on the clone at 21:43; the twelfth needs the final netlist).
