Late gated branches, coupling hold in shift and one make signoff (run v16)
==========================================================================

Run v15 (31f0e94) passed the sign-off, but two bounds of the specification missed: the clk skew
in the own clock report, 65.0 ps against 60 ps, and hold in shift at FF with the reserved tracks
filled, +4.58 ps against +6 ps. This record traces both on run v15's databases, gives the trials
that followed, and run v16, ``make signoff`` at daa91c9 from a fresh clone with build/ linked to an
empty folder and a clean environment:

::

    git clone <repository> limay_r16 && cd limay_r16
    ln -s <empty folder> build
    env -i PATH="$PATH" HOME="$(mktemp -d)" FLOW_HOME=/opt/orfs/flow make signoff

Machine: lscpu reads "AMD EPYC", 15 cores, 47 GB.

The late registers of run v15
-----------------------------

Run v15's own clock report reads 12,454 clk registers from 308.5 to 373.5 ps at SS on the final
SPEF. The 200 latest are the registers of eight u_map_queue row gates (banks 1, 3 and 6) and of
u_cache.u_lookup_gate, whose branch means are 367.8 to 370.4 ps. Their clock paths, read in an
OpenSTA session on 6_final.odb and 6_final.spef at SS, against a sibling row that arrives at
345.2 ps (bank 4, row 1):

.. list-table::
   :header-rows: 1

   * - pin
     - bank 6, row 2 (latest, 373.5 ps)
     - bank 4, row 1 (345.2 ps)
   * - leaf buffer input above the gate
     - clkbuf_leaf_11_clk, 211.4 ps
     - delaybuf_14_clk, 207.4 ps
   * - tree builder's delay buffer
     - delaybuf_9_clk, 243.1 ps
     - none
   * - balance's delay buffer (BUFx2, LVT)
     - clock_delay_10, 266.3 ps
     - none
   * - gate clock pin
     - 291.1 ps
     - 261.4 ps

The tree stage's balance (flow/clock_tree.tcl, clock_tree::balance) put 26 delay buffers in front
of gates it read as early in its first round, with the placement estimate; it takes no buffer
back, and run v15's log ends the balance with its worst branch 43.3 ps off (FLW-0994). The 26
gates fed by a clock_delay buffer are, at sign-off, the latest 9 branches (gate clock pin 289.8 to
291.4 ps; clock_delay_1 to 11 but 4 and 8) and 17 others. At global route (``make clock-grt`` on
run v15's trimmed database) the nine read +29.1 to +34.0 ps against the ungated mean, where the
leaf trim, which only delays early leaves, cannot reach them.

Outside them the latest registers are u_weights.g_slot[0]'s (364.1 ps): its leaf buffer
clkbuf_leaf_25_u_weights.g_slot[0].slot_clk stands 93 um from the driver of the net above and
reads 100.6 ps of slew at its input. The earliest are under u_array.row[0]'s weight gate (308.5 to
311.6 ps, leaf clkbuf_leaf_5 of that branch).

Coupling hold in shift
----------------------

Run v15's coupling run read, at FF with the tracks filled, func hold +11.25 ps and shift hold
+4.58 ps, on crd_tdata[216] to u_loader.skid_data[216]; the same path alone read +10.68 ps in shift.
The port budgets of both modes count from the register nearest the mean clock arrival
(``at_mean_arrival`` of the sign-off's SDC helper), which is chosen when the constraints are
read, and scripts/reserved_coupling_timing.tcl read them before the parasitics. Read that way in
an OpenSTA session at FF on run v15's final database, that path's launch reference sits at
189.6 ps in func and 186.3 ps in shift (hold +13.7 and +10.5 ps); with the SPEF read first, at
189.6 ps and 191.7 ps (+13.8 and +15.9 ps), and the worst shift hold is +12.16 ps, as the sign-off's
+12.0 ps at FF. 7c6ddb4 reads the constraints after the parasitics and makes the script fail under
+6 ps (its bound was 0 ps). On run v15's final database it then reads:

::

    mode             corner       WNS       TNS      hold   block WNS   block TNS  block hold
    limay_pce_func   slow        4.78      0.00     23.92       19.34        0.00       27.90
    limay_pce_func   fast      182.12      0.00      6.98      181.45        0.00       12.20
    limay_pce_shift  slow     7182.03      0.00     30.16     7188.00        0.00       30.17
    limay_pce_shift  fast     7526.32      0.00      9.90     7528.69        0.00       12.20
    reserved_coupling: PASS, setup met and hold at least +6 ps in every mode at both corners with the tracks filled

The func hold with the tracks is now the lower one (+6.98 ps). The scripts-test case
coupling_hold_short (12 ps of hold uncertainty on the small routed test design, fast hold +4.08 ps
with the tracks) fails, as it must; the 78 cases pass.

The timing ECO read its constraints the same way. daa91c9 reads them after its extracted
parasitics. A probe of the ECO's first reading on run v15's routed database, in both orders, two
threads each: the reference register moves from u_mapper.u_merge.g_stage[2].lanes_q[113] to
u_mapper.u_out_window.slot1_data[60]; the worst setup (-13.27 ps) and hold (-3.37 ps) paths are
internal and read the same.

Trials at the tree stage and global route
-----------------------------------------

Each trial rebuilt the tree stage and global route from run v15's 3_scan.odb in a clone of its own
(``make cts``, ``make grt``, six and fourteen threads as the Makefile sets), or re-ran the global
route stage's trim on run v14's untrimmed global route (the tree of run v15), in an OpenROAD
session of four threads. Figures at SS with the stage's global route.

.. list-table::
   :header-rows: 1

   * - trial
     - change
     - clk registers after the trim
     - other readings
   * - h (run v15's record)
     - 31f0e94's trim alone
     - 362.7 to 419.8 ps
     - slow setup +3.6 ps, fast hold +6.0 ps
   * - i
     - before the trim, a gated branch more than 8 ps, and more than half its delay buffer's stage,
       after the mean of every register loses the balance's delay buffer (696c9d7)
     - 361.5 to 411.6 ps, mean 374.9 ps; 21 buffers of 25.3 to 28.1 ps removed, 384 trim buffers
     - slow setup +4.7 ps, fast hold +7.0 ps, 70,863 cells; ``make clock-grt``: 357.5 to 411.8 ps,
       map queue rows +12.3 to +20.4 ps, port registers furthest 30.8 ps (clknet_leaf_219_clk_regs)
   * - x16
     - i, and the tree stage moves the driver of a net right above the leaves of a gated branch to
       its loads' median when over 25 um away, as it does above the ungated leaves (37 of 140 nets
       moved)
     - 362.5 to 414.1 ps; 23 buffers removed
     - slow setup +0.7 ps, fast hold -1.7 ps; ``make clock-grt``: 351.9 to 440.0 ps, both ends in
       u_weights.g_slot[3]
   * - x17
     - x16, and a last-stage load over 40 um and twice its net's median from its driver moves to a
       nearer net of its depth, or gets a copy of its driver halfway (39 loads, 30 copies)
     - 373.7 to 462.9 ps; balance's worst branch 64.0 ps off; 1 buffer removed
     - slow setup +2.9 ps, fast hold +3.0 ps; ``make clock-grt``: 343.8 to 433.8 ps, map queue rows
       up to +43.7 ps; port registers within 14.5 ps

The gated trunks' centring and the nearer nets change the gated branches that the balance then
reads, and both spread them further than run v15's tree (x16, x17), so neither went into the flow.
The copy of the driver did bring the far port leaf in (x17: port registers within 14.5 ps, against
30.8 ps in trial i). Trial i's removal went in at 696c9d7 (FLW-0920, FLW-0923).

Run v16 (daa91c9)
-----------------

daa91c9 holds 696c9d7 (the balance's delay buffers removed from late gated branches at global
route), 7c6ddb4 (the coupling run's order and +6 ps bound) and daa91c9 (the ECO's order). Started
06:47 on 26 December. Synthesis to the tree stage repeat run v15's (FLW-0994: 81 gated branches,
26 delay buffers, worst branch 43.3 ps off; slow setup +28.0 ps and fast hold +8.9 ps in the tree
stage's estimate), ending 07:12.

Global route: no overflow, 690,663 um. 21 delay buffers removed (FLW-0923). The trim (FLW-0957):

- pass 1: registers 346.3 to 411.8 ps, mean 371.5 ps, 354 leaves get a delay buffer;
- passes 2 to 4: 50, 13 and 4 more;
- after four passes: 362.5 to 411.8 ps, mean 375.1 ps, 421 delay buffers of 14.1 ps each.

At the stage's end slow setup +4.3 ps, slow hold +23.7 ps, fast hold +6.2 ps, 70,891 cells
besides taps (run v15: +5.1, +23.4, +6.3 ps, 70,965 cells). ``make clock-grt`` on its
5_1_grt.odb: 12,452 clk registers 361.1 to 411.8 ps, mean 375.9 ps (1st percentile 363.6 ps, 99th
395.1 ps; run v15 361.8 to 415.3 ps); the latest u_weights.g_slot[0].word[101] (411.8 ps), the
earliest u_scatter.drain_rd_data[83] (361.1 ps); gated branches -11.4 to +18.3 ps against the
ungated mean; 883 port registers within 18.6 ps of their mean (run v15: 24.7 ps), the furthest
still clknet_leaf_219_clk_regs (+18.4 ps, 73.6 ps of slew at its input).

Detailed routing (07:25 to 09:13, 1 h 48 min, peak 32.9 GB; CI had run beside the first stages at
nice 19, 06:49 to 07:18):
17,963, 1,249, 522, 19, 4, 4 and 0 violations, 554,635 um.

The ECO (FLW-0972) found slow setup -4.41 ps, slow hold +14.41 ps and fast hold -2.18 ps with
the reserved tracks' couplings, one pin over its slew limit and no clock net over 62 ps. It added
6 slew buffers, repaired setup at 18 endpoints (2 threshold swaps) and hold at 647 endpoints (248
hold buffers). Its reading after the repair, with the 1,256 edited nets estimated (FLW-0915): slow
setup +2.28 ps, slow hold +29.88 ps, fast hold +9.88 ps, so no second hold repair; 632 cells added
or resized, 1,256 nets rerouted. Its routing took one session (09:19 to 10:16): 293 violations,
then 1, then 0, 555,166 um. The final stage followed (10:16 to 10:21).

Sign-off
~~~~~~~~

The full sign-off ran without ``--record``, so record compares against runs/signoff.csv (run
v13's figures); ``make signoff`` ended at 10:56 (4 h 8 min 45 s wall clock)::

    PASS  clocks       16 of 16 items passed, 843 s
    PASS  record       19 of 19 items passed, 0 s
    SIGNOFF PASS limay_pce: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

- Setup at SS in func: +25.9 ps (u_loader.head_data[73] to head_data[126]); TT +144.4 ps.
- Hold in func and shift: +11.5 ps at FF (u_read_manager.beat_data[88] to
  u_cache.u_feat_odd.u_macro/wd_in[24]), +18.3 ps at TT, +29.8 ps at SS.
- Port skew of clk: 26.6 ps at SS, 23.7 ps at TT, 21.9 ps at FF against 45.45 ps, 0 of 898 port
  registers over; ring_clk 3.8 ps. Clock slew 38.0 ps at TT against 60 ps.
- Record against run v13: cell area 10,857 um2 (10,832), power 80.85 mW (80.79), hold 11.5 ps
  (9.9), setup 25.9 ps (21.8), 64,517 synthesized cells, 555,166 um of wire, all 19 items within
  their bounds, so runs/signoff.csv is kept.
- LVS, DRC, gate-level simulation, equivalence, crossings (8 of 8), IR drop, power, coverage and
  mutants (29 of 30 over all modules, 20 of 20 in control logic) pass. The surviving mutant is
  still u_tile_control.u_ring_reset_sync.q held at 0.

Own scripts
~~~~~~~~~~~

``make signoff-checks`` (build/signoff/own), from 10:21:

- scan flush, four-state reset (RTL and netlist), Vt mix (SLVT 2.61% of cells), reserved tracks
  (1,107 of 1,107 blocked), floorplan (71,512 cells, SLVT 1,866, RVT 0, all targets met) and views
  (LEF MD5 dbf9c1da4886da05552e99f6bc46052a, release 1.0's) pass;
- reserved-track coupling passes with the +6 ps bound: func setup +1.13 ps at SS, hold +9.74 ps
  at FF in func and +11.23 ps in shift with the tracks filled (+11.64 ps alone at FF);
- clock report fails on the mean insertion alone and stands in signoff/pending: clk mean 331.6 ps
  against 300 ps; skew 54.8 ps against 60 ps over 12,454 registers (309.6 to 364.4 ps; run v15
  65.0 ps). The latest register is u_weights.g_slot[0]'s (364.4 ps; its branch mean 332.5 ps), the
  latest branches the u_map_queue rows without a delay buffer (350.4 to 352.4 ps mean), the
  earliest under u_array.row[0]'s weight gate (309.6 ps). Port registers: west 745 at 336.5 ps
  mean, +21.8 / -14.6 ps; east 139 at 334.3 ps, +6.4 / -4.1 ps; south ring_clk 229, +4.3 / -2.8
  ps, all within 30 ps.

runs/route_v16.png is the final layout (signal wires drawn, the grid left out).
