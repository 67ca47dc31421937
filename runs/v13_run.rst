Port registers and the nets above the leaves (run v13)
=======================================================

Run v13 lays out main's RTL with the tree stage of 79fcec0, which moves the driver of a net right
above the ungated clk leaves to the median of its loads when it stands over 25 um from it
(FLW-0918). It was made in one clone of the repository, with build/ linked to an empty folder and a
clean environment, in the Makefile's stages one by one:

::

    git clone <repository> limay_r13 && cd limay_r13
    ln -s <empty folder> build
    env -i PATH="$PATH" HOME="$(mktemp -d)" FLOW_HOME=/opt/orfs/flow bash -c 'make place && make scan'
    # at 1b40aab: make cts && make grt, read with make clock-grt, then at 79fcec0:
    env -i ... bash -c 'make cts && make grt'
    env -i ... SIGNOFF_RECORD=1 bash -c 'make route && make eco && make final && make signoff-checks'

Synthesis, floorplan, placement and scan stitching ran at 1b40aab (18:04 to 18:18, 25 December).
79fcec0 changes flow/clock_split.tcl and flow/cts_repair.tcl, which only the tree stage reads, so
those four stages are the same for both commits; a fresh clone at 79fcec0 rebuilds them, since
every flow script is a prerequisite of the floorplan, and was not run. The tree stage and every
stage after it ran at 79fcec0 (3d734b6 adds a report to ``make clock-grt`` only). Machine: lscpu
reads "AMD EPYC", 15 cores, 47 GB; CI (.ci/run at nice 19) ran beside the detailed routing.

The cause of run v12's port skew
--------------------------------

The tree stage and global routing at 1b40aab repeat run v12's (FLW-0917 split two nets, worst
89.0 ps; 81 gated branches, worst 44.8 ps off; the leaf trim left the clk registers at 352.1 to
436.8 ps, mean 376.2 ps, as in run v12). ``make clock-grt`` (scripts/clock_branches_grt.tcl at
3d734b6) on its 5_1_grt.odb, at SS with the stage's global route:

- 883 clk port registers, mean 377.5 ps, 352.4 to 405.1 ps, furthest 27.6 ps from the mean.
- 102 port registers hang on the eleven leaves of clknet_4_10_0_clk_regs, whose means are 20.9
  to 27.3 ps after the port registers' mean: their leaf buffers stand at the west edge, 40.6 to
  64.1 um from that net's BUFx12, and read 121.0 to 133.7 ps of slew at their inputs. Run v12's
  sign-off counted 102 port registers over the port skew bound, the latest u_loader.skid_keep[11]
  on clknet_leaf_34_clk_regs, 55.8 ps after the mean.
- That net read 68.5 ps in the tree stage's placement estimate, under the 90 ps split limit.
  With its driver a BUFx24 in the same global route it still read 126.6 ps, so the wire, not the
  driver, sets the slew: each of the eleven branches ran the whole 40 um.

The tree builder placed each driver at its sinks, and the tree stage then moves the leaf buffers to
their registers, which took this net's leaf buffers away from its driver. On the tree database of
1b40aab, moving the drivers of the nets right above the leaves that stand over 25 um from their
loads' median took four nets (clknet_4_10_0, clknet_4_8_0, clknet_4_2_0 and the split copy of
clknet_4_2_0) to their loads; clknet_4_10_0 went from 68.5 to 42.7 ps in the placement estimate
and the net above it from 29.3 to 51.5 ps.

Tree stage and global route at 79fcec0
--------------------------------------

FLW-0918 moved three drivers (clknet_4_10_0_clk_regs 47.3 um, clknet_4_8_0_clk_regs 44.3 um,
clknet_4_2_0_clk_regs 51.4 um; 3 of 16 nets), FLW-0917 then split one net (worst 89.0 ps), 81
gated branches ended within 43.3 ps of the ungated mean, and four leaf nets were split for slew
(worst leaf 42.3 ps).

Global route: no overflow, 690,663 um. The leaf trim read the clk registers from 346.3 to
417.7 ps and left them at 354.1 to 412.6 ps, mean 374.5 ps (1b40aab: 352.1 to 436.8 ps). Slow
setup -5.2 ps (TNS -11.0 ps), slow hold +22.6 ps, fast hold +10.0 ps; 70,384 cells besides taps.
``make clock-grt`` on its 5_1_grt.odb: 883 port registers, mean 371.0 ps, 357.2 to 386.6 ps,
furthest 15.6 ps from the mean; the latest, clknet_leaf_219_clk_regs, +15.4 ps.

Detailed routing, ECO and final stage
-------------------------------------

Detailed routing (19:22 to 21:17, 1 h 55 min, peak 33.1 GB, CI beside it at nice 19): 18,299,
1,275, 503, 12, 4, 4 and 0 violations, 554,339 um.

The ECO (FLW-0972) found slow setup -8.07 ps, slow hold +13.6 ps and fast hold -2.30 ps against
the parasitics with a wire on each of the 1,107 reserved M7 tracks, one pin over its slew limit and
no clock net over 62 ps. It mended the slew with 6 buffers, setup at 7 endpoints with 3 threshold
swaps, and hold at 804 endpoints (RSZ-0032: 31 hold buffers). Its reading after the repair, with
the extracted parasitics and the 1,557 edited nets estimated (FLW-0915), was slow setup +5.19 ps,
slow hold +24.3 ps and fast hold +8.29 ps, so no second hold repair followed (bound 8 ps); 785
cells added or resized, 1,557 nets rerouted. Its routing took one session (21:24 to 22:20): 372
violations after the first iteration, 0 after the second, 555,366 um. The final stage (fill, final
netlist, extraction, GDS) ended at 22:24.

Sign-off
--------

``make signoff-checks`` with SIGNOFF_RECORD=1 (22:25 to 22:56), so the sign-off ran with
``--record`` and wrote runs/signoff.csv from this run's figures (the record check is N/A in such a
run; a run without ``--record`` compares against them). Sign-off (build/signoff/full)::

    PASS  clocks       16 of 16 items passed, 759 s
    SIGNOFF PASS limay_pce: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Port skew of clk: 21.8 ps at SS, 21.0 ps at TT, 20.5 ps at FF against 45.45 ps, 0 of 898 port
registers over, the latest u_read_manager.mem_araddr[8] at 330.1 ps against a mean of 308.3 ps at
SS (run v12: 55.8 ps, 102 over). Clock slew 36.5 ps at TT against 60 ps.

.. list-table::
   :header-rows: 1

   * - mode
     - setup SS
     - hold SS
     - hold TT
     - hold FF
   * - func
     - +21.8 ps
     - +28.6 ps
     - +18.1 ps
     - +9.9 ps
   * - shift
     - +7,186.5 ps
     - +28.6 ps
     - +18.1 ps
     - +9.9 ps

Figures: 64,517 synthesized cells, cell area 10,832.5 um2, 555.4 mm of wire, power 80.79 mW,
55,106 timed endpoints, 20 exceptions covering 4,026 endpoints. Gate-level simulation, equivalence,
crossings (8 of 8), LVS, DRC, IR drop, mutants (29 of 30 over
all modules, 20 of 20 in control logic) and coverage pass. The surviving mutant holds
u_tile_control.u_ring_reset_sync.q at 0 (the ring reset as tile control sees it): the sign-off's
benches do not catch it. Whether a unit bench catches it was not run, and no better test was
written in this run.

Own scripts (build/signoff/own): scan flush, four-state reset (RTL and netlist), Vt mix (SLVT
2.5%), reserved tracks, reserved-track coupling and views pass. The coupling run reads func setup
+3.07 ps at SS, hold +8.28 ps at FF in func and +10.90 ps in shift, so it passes (run v12: -12.98
ps setup). Two fail, each in signoff/pending:

- floorplan: 507 RVT cells, the trim's leaf drivers.
- clock report: clk mean insertion 330.6 ps against 300 ps. Its skew, 55.2 ps over 12,454 clk
  registers (313.4 to 368.6 ps), and the port registers (west 745 at 334.2 ps mean, +17.6 / -13.3
  ps; east 139, +5.1 / -2.5 ps; south ring_clk 229, +4.3 / -2.4 ps) meet their bounds.

runs/route_v13.png is the final layout (signal wires drawn, the grid left out).
