Clock tree trials for release 1.1 (run c1)
==========================================

Run c1 is a set of trials of the clock tree stage on run v1's scan database (3_scan.odb, which
this machine rebuilt from an empty build folder at 2e0c9f9). Each trial builds the tree with
clock_tree_synthesis, applies the edits under test and times every register clock pin with
placement parasitics, the clock wires at M5's resistance and capacitance, at SS with the late
derate; no timing repair runs. The figures are therefore higher than the sign-off's (run v1's
tree reads 445 ps here against 367 ps in the sign-off) and serve to compare trees. The trial
script and the edits that were not kept (removal of the builder's buffers, moves of the clock
gates) are not in the repository.

Cause
-----

The builder's tree for the 13,081 clk registers, read net by net on trial t1:

- The 5,007 ungated registers sit behind a trunk of two buffers in series (delaybuf_23_clk, then
  clkbuf_regs_0_clk beside clkbuf_0_clk_regs), an H-tree of six levels and a leaf buffer, about
  35 to 45 ps a stage. The trunk alone costs 49 ps (trial u2).
- The 68 clock gates are clocked from a tree of their own (the builder's macro tree, three levels,
  223 um of average wire to a gate) and matched to the register tree by 24 delay buffers
  (CTS-0036). A gated branch then adds the gate and two or three levels of its own, so each
  branch lands wherever the delay buffers' fixed steps put it: means from 371 to 452 ps against
  the ungated 421 ps.
- The clk port drives two loads 50 and 115 um away with the top's budgeted BUFx2: 183 ps of slew.
- A gated branch of under 200 registers is not clustered, so its leaf buffers sit at the taps of
  its H-tree (18 leaves from 1 to 24 um outside their registers' box), and two single registers
  hang on tap nets.

Trials
------

.. list-table::
   :header-rows: 1
   :widths: 8 42 16 16 18

   * - trial
     - change
     - clk mean / min / max ps
     - ungated mean ps
     - result
   * - t0
     - the tree of release 1.0
     - 445.1 / 374.3 / 484.0
     - 449.6
     - skew 110 ps
   * - t1
     - BUFx24 root buffer beside the port; registers off the tap nets; leaf buffers to their registers' median
     - 417.5 / 363.4 / 456.8
     - 421.3
     - port slew 183 to 50 ps, skew 93 ps
   * - t3, t5
     - clusters of 40 sinks within 60 um, of 50 within 80 um (on t1)
     - 420.4, 424.3 mean
     - 424.5, 432.0
     - no gain: the H-tree keeps its levels
   * - t4, t6, t8
     - BUFx16f and BUFx24 in the tree, BUFx24 root (on t1)
     - 424.2, 408.0, 424.2 mean
     - 438.9, 421.1, 438.9
     - no gain
   * - t7
     - -balance_levels (on t1)
     - as t1
     - 421.3
     - no change
   * - t2, t9
     - buffers every 100 or 60 um, branch points buffered from 30 or 20 um (on t1)
     - 545.8, 547.6 mean
     - 556.8, 562.0
     - more levels
   * - u2, y6
     - t1 without the trunk's series buffers; late gates moved once to the net above
     - 391.6 to 401.3 mean, max 470 to 482
     - 372.5
     - gated branches up to 105 ps late
   * - y8, y10
     - y6 without the builder's 23 delay buffers; early gates delayed
     - 394.6 to 395.1 mean, max 472 to 478
     - 372.5
     - the gates' tree, loaded with the delay buffers' fanout, leaves branches up to 80 ps late
   * - x6
     - gates moved onto the register tree's net whose arrival fits their branch, three passes
     - 390.1 / 331.2 / 459.9
     - 358.0
     - the gates load the register tree (+31 ps), skew 129 ps
   * - y3
     - t1, then each gated branch brought within 12 ps of the ungated mean: early gates get BUFx2 delay buffers (18.7 ps each), late gates move once to the net above
     - 422.8 / 391.9 / 455.5
     - 421.3
     - kept: 17 delay buffers, 16 gates moved, worst branch 19.9 ps off, skew 64 ps
   * - s1
     - the tree stage of y3 as built (run n1), every clk buffer, inverter and clock gate swapped to SLVT (1,918 cells, the same footprint and pins)
     - 361.9 / 332.0 / 390.0
     - 362.6
     - kept: 14% less insertion, skew 58 ps

Result
------

y3 with SLVT clock cells (s1) is the tree stage of release 1.1: flow/clock_tree.tcl, called from
flow/cts_repair.tcl, swaps the clk tree's cells to SLVT after the edits of t1 and before the
balance. Run n1 (commit 6275650) built y3 alone through the whole stage, with hold repair and
legalization, and read the same as the trial: clk mean 422.8 ps, 390.7 to 455.8 ps, against
445.1 and 374.3 to 484.0 ps for release 1.0's tree, with 1,319 hold buffers at the tree stage
against release 1.0's 2,333. With the platform's clock wire resistance (setRC.tcl, as the own
clock report estimates before routing) the same tree reads 473.6 ps and 103.6 ps of skew, so the
two estimates bracket what routing will give. Run n1 was stopped in its detailed routing for the
SLVT change.

The trials that shortened the ungated tree (u2, y6 to y10, x6) all left gated branches late by 80
to 130 ps, because the gates' own tree cannot be made shorter with the edits tried. SLVT shortens
both alike. The sign-off of the routed block decides the insertion and skew bounds.
