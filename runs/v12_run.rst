Layout of the mended RTL in one run (runs v11 and v12)
=======================================================

Run v12 is ``make signoff`` at commit dfee36d in a fresh clone of the repository, with build/
linked to an empty folder and a clean environment, started at 18:54:11 (24 December). Its RTL
carries the seven mends of the RTL defects table in the README, and its timing ECO reads its hold
repair again with the extracted parasitics (c04a89b). Run v11, the same command at fae0e69, was
stopped in detailed routing on a fault of the tree stage, which dfee36d mends.

Command and machine
-------------------

::

    git clone <repository> limay_r12 && cd limay_r12
    ln -s <empty folder> build
    env -i PATH="$PATH" HOME="$(mktemp -d)" FLOW_HOME=/opt/orfs/flow /usr/bin/time -v make signoff

Machine: lscpu reads "AMD EPYC", 15 cores, 47 GB. The thread counts are the Makefile's own. Short
reading processes of one or two threads ran beside run v11's routing and run v12's ECO.

Run v11 and the tree stage
--------------------------

Run v11 (fae0e69, started 17:33:00) reached global routing in 40 min with no overflow, but the
slow corner read setup -83.9 ps (TNS -2,783.5 ps) after the leaf trim, against -14.2 ps in run
v10's global route. The trim read the clk registers from 344.1 to 471.5 ps and left them at 352.4
to 455.6 ps, since the late leaf drivers were already SLVT. The worst path ran from mem_rdata[106]
to u_read_manager.beat_data[106] through four HB4xp67 hold buffers of 90 to 101 ps each at SS,
with the capture clock at 389.7 ps against the port's 359.5 ps::

    v hold11753/Y (HB4xp67_ASAP7_75t_L)   95.98   972.63
    v hold9680/Y (HB4xp67_ASAP7_75t_L)    89.69  1062.32
    v hold11754/Y (HB4xp67_ASAP7_75t_L)  100.96  1163.28
    v hold9681/Y (HB4xp67_ASAP7_75t_L)    95.33  1296.52
                                                 -83.86   slack (VIOLATED)

The run was stopped in detailed routing at 18:37. Read again at SS on its global-route database
(OpenROAD, global route repeated with the stage's layers), the 15 latest ungated leaves, 415.9 to
427.8 ps, all hang on clknet_4_2_0_clk_regs, with 180 to 210 ps of slew at their inputs. That net
has 16 loads over 52.0 x 56.7 um (half-perimeter 108.7 um) behind one BUFx12; the tree stage
moves each leaf buffer to its registers after the tree is built, and nothing above the ungated
leaves corrects the longer net. In the placement estimate of the tree stage's database it read
119.6 ps, the highest of the clk_regs nets (next 95.9 and 83.5 ps). Its SRAM clock buffer sits
21.7 um from its leaf, so the SRAM's branch is not the cause.

From dfee36d the tree stage splits a net above the ungated leaves whose slew is over 90 ps, twice
the leaves' limit, once, with the copy of its driver beside the driver on the same parent net
(FLW-0917). Tried on run v11's tree database:

.. list-table::
   :header-rows: 1

   * - variant
     - nets split
     - clknet_4_2_0 halves
     - net above
   * - every clock net over 45 ps, both drivers moved to their loads, two rounds
     - 66 (98 buffers)
     - 37.0 ps
     - 77 to 83 ps at level 1 and 2
   * - ungated nets over 90 ps, copy beside the driver, once
     - 4
     - 80.4 and 57.4 ps
     - 33.6 ps

Run v12
-------

.. list-table::
   :header-rows: 1

   * - stage (make target)
     - start
     - wall time
   * - place (synthesis, floorplan, placement, floorplan check)
     - 18:54:11
     - 13 min 2 s
   * - scan
     - 19:07:13
     - 1 min 15 s
   * - cts
     - 19:08:28
     - 11 min
   * - grt (with the leaf trim)
     - 19:19:29
     - 10 min 22 s
   * - route
     - 19:29:51
     - 1 h 59 min 4 s (router 1 h 58 min 37 s, peak 32.6 GB; CI ran beside it at nice 19)
   * - eco
     - 21:28:55
     - 1 h 8 min 30 s (repair 7 min, one routing session of 1 h 1 min, no DRT-1231)
   * - final
     - 22:37:25
     - 4 min 57 s
   * - signoff-checks
     - 22:42:22
     - 32 min, SIGNOFF FAIL (clocks, record)

Tree stage: FLW-0917 split two nets (worst now 89.0 ps). 81 gated branches against the ungated
mean of 363.7 ps took 26 delay buffers and moved 34 gates up, leaving the worst branch 44.8 ps off
(FLW-0994). Four leaf nets were split for slew (worst leaf 42.3 ps). In the stage's estimate slow
setup +28.0 ps, fast hold +9.2 ps; 69,939 cells.

Global route: 691,023 um, no overflow. The leaf trim read the clk registers from 343.8 to 451.0 ps
and left them at 352.1 to 436.8 ps (mean 376.2 ps). Slow setup -8.7 ps (TNS -35.6 ps), slow hold
+23.2 ps, fast hold +10.0 ps; 70,408 cells.

Detailed routing: 17,470, 1,272, 498, 7 and 0 violations, 554,617 um.

The ECO (FLW-0972) found slow setup -30.8 ps, slow hold +11.5 ps and fast hold -3.74 ps against
the parasitics with a wire on each of the 1,107 reserved M7 tracks, 2 pins over their slew limit
and no clock net over 62 ps. It mended the slew with 8 buffers, setup at 2 endpoints with three
resizes (+9.25 ps in its repair's view) and hold at 860 endpoints with 149 buffers (+12.0 ps in
that view). Its reading after the repair, with the extracted parasitics and the 1,671 edited nets
estimated (FLW-0915), was slow setup -20.6 ps, slow hold +28.2 ps and fast hold +8.32 ps, so no
second hold repair followed (bound 8 ps); 839 cells added or resized, 1,671 nets rerouted. Its
routing took one session: 424 violations after the first iteration, 0 after the second, 556,515 um.

Sign-off (build/signoff/full): SIGNOFF FAIL, 27 checks passed, failed clocks and record::

    fail port_skew/func/SS/clk: 0.055792 ns (at most 0.04545), u_loader.skid_keep[11]$_DFFE_PP_/CLK at 0.367, mean 0.3112; 102 of 899 port registers over
    SIGNOFF FAIL limay_pce (not signed off): 27 passed; failed: clocks, record; not applicable: frozen, antenna, rebuilt, levels, faults

Record fails because runs/signoff.csv holds release 1.1's figures. Worst slack by mode and corner
from the sign-off's reports:

.. list-table::
   :header-rows: 1

   * - mode
     - setup SS
     - hold SS
     - hold TT
     - hold FF
   * - func
     - +19.3 ps
     - +29.1 ps
     - +17.9 ps
     - +10.9 ps (u_loader.head_data[176] to u_in_bank.u_macro)
   * - shift
     - +7,188 ps
     - +29.1 ps
     - +17.9 ps
     - +10.9 ps

Before and after, at FF hold: run v8 +4.19 ps alone and +0.79 ps coupled, run v12 +10.9 ps alone
and +8.71 ps coupled (+7.55 ps in shift).

Own scripts: scan flush, four-state reset (RTL and netlist), Vt mix (SLVT 2.55%), reserved
tracks and views (LEF MD5 dbf9c1da4886da05552e99f6bc46052a) pass. Failed:

- floorplan: 571 RVT cells, the trim's leaf drivers.
- clock report: clk mean 333.7 ps, 317.1 to 393.3 ps, skew 76.2 ps; west port registers 342.8 ps
  mean, +50.4 / -20.1 ps.
- reserved-track coupling: func setup -12.98 ps at SS (crd_tdata[126] to
  u_loader.head_data[126], three HB4xp67 hold buffers of 85 to 86 ps at the port); hold +8.71 ps
  at FF in func, +7.55 ps in shift; the block alone +17.80 ps setup.

The latest registers, u_loader.skid_keep and skid_data at the north-west corner, hang on
clknet_leaf_34_clk_regs, whose buffer stands 47 um from the driver of clknet_4_10_0_clk_regs
(12 loads over 43.2 x 27.8 um, 68.5 ps in run v11's placement estimate, under the split limit).
Their lateness sets the port skew and the clock report's skew, and the ports' hold behind them
takes the hold buffers that cost the coupling run its setup. This was read on run v12's final
database and not mended. The ECO's reading after its repair (setup -20.6 ps with the couplings)
was not acted on, since it repairs hold again but not setup. runs/route_v12.png is the final
layout (signal wires drawn, the grid left out).
