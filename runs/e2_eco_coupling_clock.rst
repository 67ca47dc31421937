Timing ECO against the coupling parasitics, with clock slew repair (run e2)
===========================================================================

Run e2 is ``make eco`` at fc389d1 on run r6's routed database (5_route_pre_eco.odb of the closure
run, routed at 36c30c0 from an empty build folder), then ``make final`` and
``scripts/signoff_checks.sh`` (SIGNOFF_CORES=11), and the sign-off again with --record once its
pending rows were removed. It signs the block off: SIGNOFF PASS, with every own script passing.

Causes
------

Run r6's sign-off left three misses: hold -0.5 ps at FF at one scan link, clock slew 80.8 ps at TT
at 12 register clock pins (limit 60 ps), and the own reserved-track coupling run's hold (-10.5 ps
at SS, -10.9 ps at FF).

Clock slew. The routed database was read net by net (layer lengths of every clock wire, register
and buffer positions) and against the sign-off's pin table:

- OpenROAD's global router keeps a clock net on the clock layers (MIN_CLK_ROUTING_LAYER, M5 and
  up) only if the net clocks no register; a net that clocks a register is a leaf and is routed
  like a signal. On r6, clock nets carried 12.3 mm of M2 and 13.2 mm of M3 against 8.1 mm of M5
  and 8.0 mm of M6, and 344 clock nets had over 20 um on M2 to M4.
- The leaf of the cache's line 29 tag gate (clknet_1_0__leaf_u_cache.line_store[29].tag_clk) had
  11 of its 12 registers at x = 1.6 to 6.3 um and the twelfth at x = 29.4 um; its buffer stood at
  the gated tree's tap, (28.9, 31.6) um, so 92 um of M2 to M4 (3.75 kohm in sum) ran from the
  tap to the cluster: 83.6 ps at SS, 80.8 ps at TT.
- u_drain.buffer_data[0][42] was a cluster of one register hung on a tap net of the register tree
  (clknet_6_63__leaf_clk_regs), which also feeds ten leaf buffers and two SRAM clock buffers. The
  register made the whole 108 um net a leaf, routed on M3 (82 um): 70.1 ps at SS, 63.4 ps at TT
  at the register, 51 ps at the leaf buffers' inputs. u_array.row[1].slices[131] hung the same
  way on a branch net of array row 1's gated tree (62.7 ps at SS, 53.8 ps at TT).

Coupling hold. The failing paths are scan links from a register of a gated branch to one of the
ungated tree, whose capture clock arrives about 120 ps later; the capture clock's port wire (20
fF, 133 ps of slew at SS) and tree wires couple to the track wires and arrive later still with
the tracks switching. The ECO had repaired hold against the block's own extraction only.

Fixes (fc389d1)
---------------

- flow/eco_extract.tcl extracts the routed database with a wire on every reserved M7 track (the
  coupling run's wires, now shared in flow/reserved_track_wires.tcl), and the coupling run's
  splitter writes the ECO's parasitics with the couplings to the tracks doubled for late and
  dropped for early analysis. Both bound the block alone, so the ECO's repairs hold for the
  block and for the coupling run.
- flow/eco_clock.tcl, in the ECO before the repairs: for each net that drives a register clock
  pin over 62 ps at SS (the sign-off's 60 ps is at TT, where r6 read 0.86 to 0.97 of SS at the
  worst pins), a leaf buffer moves to the median of its registers, and a register on a net that
  feeds clock buffers moves to the output of the nearest of them, one level down. The edited nets
  get placement estimates (with the clock wire RC of M5 for nets that clock no register) in
  place of their extracted parasitics, so that the hold repair times the new arrivals.
- The ECO now estimates parasitics before it reads the extracted ones, so that the nets that the
  repair makes get wires in its timing; on r6 they had none (EST-0027). The clock edits come
  before that estimate, since its callbacks otherwise stop the repair with EST-0104 (seen in a
  trial on r6's database).

The tool's lines (5_4_eco.log)::

    [INFO FLW-0972] before the ECO: slow {max 3.73 min -10.48} fast {max 203.19 min -10.86}
    [INFO FLW-0983] 3 clock nets drive register clock pins over 62 ps
    [INFO FLW-0985] net clknet_2_2_0_u_array.row\[1\].u_weight_gate.gclk: u_array.row\[1\].slices\[131\]$_DFF_P_/CLK (63.5 ps) moved to clknet_leaf_31_u_array.row\[1\].u_weight_gate.gclk, 14.1 um away
    [INFO FLW-0984] leaf clknet_1_0__leaf_u_cache.line_store\[29\].tag_clk, 12 registers, 83.6 ps: clkbuf_1_0__f_u_cache.line_store\[29\].tag_clk moved from (28.94, 31.59) to (3.82, 24.30) um, before legalization
    [INFO FLW-0985] net clknet_6_63__leaf_clk_regs: u_drain.buffer_data\[0\]\[42\]$_DFFE_PP_/CLK (70.3 ps) moved to clknet_leaf_243_clk_regs, 7.7 um away
    [INFO FLW-0986] clknet_6_63__leaf_clk_regs estimated as placed: worst load slew 58.2 ps
    [INFO RSZ-0038] Inserted 11 buffers in 9 nets.
    [INFO RSZ-0098] No setup violations found
    [INFO RSZ-0046] Found 400 endpoints with hold violations.
    [WARNING RSZ-0064] Unable to repair all hold checks within margin.
    [INFO RSZ-0032] Inserted 114 hold buffers.
    [INFO FLW-0974] 322 cells added or resized, 630 nets rerouted

The slacks before the ECO are those of the coupling run on r6 (setup +3.7 ps, hold -10.5 ps at
SS and -10.9 ps at FF). The hold margin is 8 ps; RSZ-0064 says that some endpoints stayed under
it, not under zero.

Its detailed routing on 14 threads, alone on the machine, peak 36.1 GB::

    iteration   violations   elapsed
    0                  854   1 h 1 min
    1                    9   58 min 28 s
    2                    4   1 min 28 s
    3                    0   14 s
    Total wire length = 598761 um

The router works over the whole die in its first two iterations, even for 630 nets, so the ECO
takes about as long as those two iterations of the full route (2 h 9 min from extraction to the
written database, 23:27 to 01:36). Fill, netlist, extraction and GDS took 6 min.

Sign-off (e2)
-------------

``scripts/signoff_checks.sh`` at fc389d1 (38 min; the sign-off command with 11 jobs, 19 min)::

    own scan-flush: PASS
    own xprop: PASS
    own vt-mix: PASS
    own reserved-tracks: PASS
    own floorplan: PASS
    own clock-report: PASS
    own reserved-coupling: PASS
    own views: PASS
    FAIL  slack  ... fail pending/hold/*: nothing fails under the pending row limay_pce:slack:hold/*: remove the row
    FAIL  clocks ... fail pending/slew/*: nothing fails under the pending row limay_pce:clocks:slew/*: remove the row
    SIGNOFF FAIL limay_pce (not signed off): 27 passed; failed: slack, clocks; not applicable: frozen, antenna, rebuilt, levels, faults

Every check passed; the sign-off failed only on the pending rows that had nothing left under them.
The rows were removed (signoff/pending is empty) and the sign-off run again with --record
(``signoff run signoff/limay_pce.toml -D work=flow -j 11 --record``, 31 min 31 s, with a detailed
route beside it for its first 22 min)::

    PASS  slack        36 of 36 items passed
    PASS  clocks       16 of 16 items passed
    SIGNOFF PASS limay_pce: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

.. list-table::
   :header-rows: 1

   * - check
     - run r6
     - run e2
   * - setup, func SS
     - +14.9 ps
     - +15.0 ps
   * - hold
     - -0.5 ps at FF, one scan link
     - +3.6 ps at FF (u_array.row[1].slices[209] to row[0].slices[215], SI), +19.4 ps at SS, +13.8 ps at TT
   * - clock slew at TT
     - 80.8 ps at 12 pins
     - 41.4 ps worst, none over
   * - port skew, clk at SS
     - 24.1 ps
     - 24.1 ps
   * - clk mean arrival SS / TT / FF, skew
     - 367.2 / 269.3 / 214.1 ps, 109 ps
     - 367.1 / 269.2 / 214.0 ps, 102 ps
   * - IR drop VDD / VSS
     - 2.97% / 2.18%
     - 2.97% / 2.18%
   * - DRC, routing, LVS
     - clean
     - clean
   * - power
     - 88.3 mW
     - 88.3 mW
   * - cells (fill and taps aside)
     - 79,209
     - 79,539
   * - reserved-track coupling, func
     - setup +3.7 ps, hold -10.5 ps at SS, -10.9 ps at FF
     - setup +3.8 ps, hold +10.7 ps at SS, +0.1 ps at FF (block alone +24.0 and +3.7 ps)
   * - own clock report, port registers
     - west +20.2 / -12.2, east +14.2 / -14.8 ps
     - west +20.3 / -12.3, east +7.9 / -14.3, south +4.7 / -4.4 ps

The coupling run's fast hold passes by 0.13 ps: the ECO's estimate had +4.5 ps after repair,
and routing its 630 nets took the rest. It is the block's thinnest margin.

The release bars were then tried on the same database (``signoff run signoff/limay_pce.toml -D
work=flow -j 11 --release`` at 81afe1d, 21 min, beside the CI trial below)::

    PASS  record       19 of 19 items passed
    SIGNOFF PASS limay_pce: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

A trial of CI on a clean clone of 81afe1d with an empty HOME (``.ci/run``) passed: ci: 10 passed,
0 failed, in 25 min 55 s.

Reproduction from a clean clone
-------------------------------

A clone of fc389d1 with an empty build folder ran ``make place``, ``make scan``, ``make cts`` and
``make grt`` (23:31 to 00:18, beside the ECO): 3_place.odb, 3_scan.odb, 4_cts.odb and 5_1_grt.odb
have the same MD5 sums as run r6's. Its route, ECO, final stage and sign-off were not run in the
time left, so the release run from a clean clone (``make signoff``, about 5 h 40 min on this
machine: route 2 h 7 min, ECO 2 h 9 min) is still to do.

Open after e2
-------------

- The tree's faults are mended on the routed database, not in the tree's stage: the tree builder
  still places leaf buffers of small gated trees at the tree's taps and hangs single registers on
  tap nets. The ECO finds and mends them each run; moving them into flow/cts_repair.tcl would let
  routing see the final tree.
- The ECO's router runs two full-die iterations (about 2 h) for 630 nets.

The layout picture is runs/route_e2.png.
