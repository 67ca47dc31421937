==============================
Limay-PCE integration notes
==============================

Limay-PCE is placed sixteen times in the accelerator top, once per spatial tile. These notes list
what the top must provide and what it can rely on. The ports, the register map and the protocols
are specified in the Limay-PCE interface document, and the block itself in the Limay-PCE
specification.

They describe release 1.1, commit 48f23e4. Its figures come from run v4, one ``make signoff`` from
an empty build folder at that commit, which rebuilt run v2's databases bit for bit and signed them
off. Release 1.1 keeps release 1.0's RTL, outline, pins and power grid, and rebuilds the clock tree
and everything after it (specification, Clock tree and Vt). For the top, the netlist, the SPEF, the
GDS, the Liberty views and the SDC change, and the top must take the Liberty views of all three
corners and the SDC of both modes again, with the new clock arrival that they carry. The LEF
abstract does not change: flow/views/abstract.py reads only the die, the pins, the M8 and M9 straps
and the reserved-track blockages, and release 1.1's abstract is byte for byte release 1.0's (MD5
dbf9c1da4886da05552e99f6bc46052a; runs/, runs n1 to n3 and v4), so the top's floorplan stands.
Release 1.0 (commit 31f442f, runs e2 and v1) keeps its own figures in the section Release 1.0.

Release 1.2 is in preparation and not released. Its RTL (frozen at 073143d) keeps every port,
function and cycle count of 1.1 and adds clock gates inside the block, at 1.1's outline, pins and
power grid. For the top it will change the netlist, the SPEF, the GDS and the Liberty views, whose
clock arrival and clock-to-output come from the new tree; the SDC and the LEF abstract are meant
to stay as they are. Its figures will be given here once its release run has signed off.

Views
=====

The block is handed over as the views in the table. ``make views`` writes them into build/views/
from the flow's final results (6_final.odb, 6_final.v, 6_final.gds and 6_final.spef in the results
folder of FLOW_WORK) and then runs the views check. The netlist, the GDS and the SPEF are copies.
The other views are written in OpenROAD sessions of their own, whose logs are kept in
build/views/work/.

.. list-table::
   :header-rows: 1

   * - file in build/views/
     - view
     - made from
   * - limay_pce.gds
     - layout
     - 6_final.gds
   * - limay_pce.lef
     - LEF abstract
     - 6_final.odb
   * - limay_pce.v
     - gate-level netlist, flat
     - 6_final.v
   * - limay_pce.spef
     - parasitics
     - 6_final.spef
   * - limay_pce_SS.lib, limay_pce_TT.lib, limay_pce_FF.lib
     - Liberty timing models, func mode
     - 6_final.odb, 6_final.spef, the func constraints
   * - limay_pce_func.sdc, limay_pce_shift.sdc
     - constraints of each mode
     - 6_final.odb, 6_final.spef, the constraints of the mode

The SRAM macros (fakeram7_64x256, fakeram_256x64 and fakeregfile_128x64) are abstracts without
layout. The GDS holds each of the nine instances as an empty cell, so the layout is complete only
where the top supplies the macros' own layout. The netlist has no supply ports and leaves out the
physical-only cells (taps and fill). The platform's extraction rules have a single process corner,
so one SPEF, extracted by the flow, serves every timing corner.

LEF abstract
------------

The abstract gives the die size, every signal pin on its edge and layer as placed (section Outline
and pins), VDD and VSS, and obstructions. Each supply pin has every M8 and M9 strap of its rail as a
shape, and the top's grid must reach these straps. M1 to M6 are obstructed over the whole block
except for a cut-out one routing pitch wide around each signal pin, which the router needs to reach
the pin. M8 and M9 carry nothing but the straps.

M7 has one obstruction between each pair of neighbouring reserved tracks and one beyond the last.
Each covers the two free tracks and stops 0.032 um, the M7 spacing of a wire one track wide, from
the reserved wires. The obstructions carry DESIGNRULEWIDTH 0.032, so the top's router holds a wire
on a reserved track to that spacing. Drawn 0.096 um wide without it, they would count as wide metal,
which needs 0.072 um, and close every reserved track. The reserved tracks of the abstract are every
third track of the routed database's M7 grid. The writer stops if the database's reserved-track
blockages are not exactly on those tracks, and the layout itself is held to them by the reserved
track check.

The abstract gives no SYMMETRY, so the block is placed unmirrored. Its reserved tracks meet the
top's M7 tracks only if its west edge lies a whole number of M7 pitches (0.064 um) from the top's
M7 grid origin. A mirrored copy would put them off the grid.

A trial top in OpenROAD was built around run r5's abstract, with its supply straps turned into
obstructions and ten nets from the south to the north edge, their pins on free tracks. OpenROAD's
global router gave M7 no capacity over the block and ended with overflow there, but the detailed
router took all ten nets across the block from those guides, each on a reserved M7 track, without
a violation. With the straps left as pins, the detailed router's pin access had not finished after
20 minutes, so the abstract exactly as handed over has not been routed over. A top that routes with
OpenROAD must expect its global router to see the reserved tracks as blocked.

Liberty views
-------------

Each Liberty view is written by write_timing_model in an OpenROAD session that has loaded that
corner's libraries and no other. With several corners loaded, write_timing_model can give the fast
view the slow corner's clock-to-output, which would hide hold misses at the top. SS and FF use the flow's slow and
fast libraries, and TT the platform's TT cell libraries. The SRAM macros have a typical view only,
which every session reads.

The views are written from the func constraints without set_driving_cell, because
write_timing_model counts the clock port's driver into every arc and so makes hold look better than
it is. Clocks are propagated through the routed tree, and each view gives the clock's insertion
(min_clock_tree_path and max_clock_tree_path on clk and ring_clk), which the top's tree balances
against. scan_en and test_mode are held at 0 by case analysis in func mode, so they have no arcs.
The supplies are pg_pin groups at the corner's voltage.

.. list-table:: clk insertion and the slowest clock-to-output at the smallest load (1.44 fF),
   run v4 (equal to run v2)
   :header-rows: 1

   * - view
     - voltage
     - clk insertion at a rising edge, min / max
     - slowest clock-to-output
   * - SS
     - 0.63 V
     - 253.5 / 320.8 ps
     - 539.1 ps (mem_rready)
   * - TT
     - 0.70 V
     - 197.1 / 253.1 ps
     - 407.0 ps (mem_rready)
   * - FF
     - 0.77 V
     - 166.0 / 215.9 ps
     - 332.8 ps (mem_rready)

Constraints
-----------

Each mode's SDC is written by write_sdc in a session that has the routed block at SS, TT and FF and
has read the mode's constraints with the clock tree marked as built. The top therefore reads plain
SDC without the sign-off helper that the sources call. Clocks are propagated, and every port budget
is given against the clock pin of the register nearest the mean clock arrival at the three corners
(-reference_pin). The port drivers (BUFx2_ASAP7_75t_L) and loads (5 fF) stay as the block was
signed off with them. In shift mode both clocks run at 100 MHz and every data and scan port has a
budget of 2 ns, as the sign-off configuration sets it.

Read back at SS with the netlist and the SPEF (run r5), the func SDC gave the same setup slack as
the sources (+15.95 ps) and a hold slack 2.2 ps better (-62.55 against -64.70 ps). The sources pick
the reference register at SS alone in such a session, the handed-over SDC over all three corners.

Views check
-----------

The views check (``scripts/check_views.py``, ``make check-views``) fails unless every reserved M7
track is open in the abstract by the technology LEF's spacing rules, M7 is obstructed everywhere
else, and every signal pin is on its planned edge and layer, with the mem\_ pins below the crd\_ pins
on the west edge. VDD and VSS must have shapes on M8 and M9 only. The abstract, the netlist and each
Liberty view must have the same signal pins with the same directions, each Liberty view must give
VDD and VSS as pg_pins, and every clock-to-output arc must be slower at SS than at TT and at TT than
at FF. A view that can't be read fails the check. Its passing and failing cases are in
tests/cases/views/ (``make views-test``).

On the routed blocks of runs r5, r6, e2 and v4 the check passed with all 1,107 reserved tracks open
and 725 signal pins in every view (472 on the west edge, 131 on the east edge and 122 on the south
edge).
``make views`` took 3.5 and 4 minutes on run r5's block in two runs with four jobs.

Outline and pins
================

.. list-table::
   :header-rows: 1

   * - item
     - value
   * - die
     - 212.544 x 177.120 um, frozen at RTL freeze
   * - west edge
     - ``crd_`` (north part), ``mem_`` (south part), on M4 and M6
   * - east edge
     - ``res_``, on M4 and M6
   * - south edge
     - clk, rst_n, ring_clk, ring_rst_n, ``ring_in_``, ``ring_out_``, scan_en, test_mode, scan_in,
       scan_out, on M5
   * - supply pins
     - VDD and VSS on the M9 straps
   * - routing
     - signals on M1 to M7, the grid on M8 and M9

The top's tile-to-tile buses use every third M7 track across the block: track k of the platform's
M7 grid, x = 0.016 + 0.064k um from the die's west edge, for every k that is a multiple of 3. The
block puts no shape on those tracks, power vias included.

Mended RTL after release 1.1
============================

Releases 1.0 and 1.1 carry five defects that main mends (the README lists them with their
tests). A top that holds release 1.1 meets these:

- An output list can be accepted two beats ahead while it must wait, and a tile's settings are
  fetched only when its first beat leaves the loader, which can be microseconds after the beat was
  accepted. A register write made after a tile's lists were accepted can therefore reach that
  tile.
- A reset is asserted two clock edges after its port falls, a pulse between two edges is not seen,
  and the handshake outputs return as soon as the port rises, before the reset has ended.
- After an output list rejected on its last beat, the next tile can be mapped from the rejected
  list.
- A four-state simulation of the RTL shows unknown control outputs once the mapper pushes five or
  more entries in a cycle. The synthesized netlist is not affected.
- A status snapshot that meets a core reset can be answered with a mixture of old and cleared
  counters.

The mends keep every port, the register map and the cycle counts. The interface document
describes the mended behaviour, including when a register write is in a tile's settings
(Configuration fetch). No release carries the mends yet. Their layout is run v16 (README, RTL
defects mended on main), one make signoff from a fresh clone at daa91c9, which gives SIGNOFF PASS
with setup +25.9 ps, hold +11.5 ps at FF (+9.74 ps in func and +11.23 ps in shift with the
reserved tracks filled) and port skew 26.6 ps at SS against 45.45 ps; it is not a release. With
the mends the netlist, SPEF, GDS, Liberty views and SDC change, the four reset synchronizer flops
are off the scan chains, and the LEF abstract stays release 1.0's (run v16's final abstract has
its MD5).

Clocks and resets
=================

clk runs at 1.1 GHz and ring_clk at 200 MHz, asynchronous to each other. In scan shift both run at
100 MHz. Port budgets count from the mean arrival of the block's clock at its port registers, so
the top balances its own registers against that arrival, which the Liberty view carries.

.. list-table:: mean clock arrival at the registers, sign-off of run v4 (equal to run v2)
   :header-rows: 1

   * - clock
     - SS
     - TT
     - FF
   * - clk
     - 317.5 ps
     - 246.0 ps
     - 206.5 ps
   * - ring_clk
     - 139.8 ps
     - 100.6 ps
     - 78.2 ps

The clk skew over all registers is 54.8 ps at SS in the sign-off, and 57.9 ps over the 13,081 clk
registers in the own clock report on the final SPEF (mean 339.6 ps there). The mean insertion
misses the specification's 300 ps at SS (Clock tree and Vt); the top balances against the arrival
that the Liberty views carry. The port registers sit within +13.0 / -10.0 ps (west), +6.4 /
-13.4 ps (east) and +3.3 / -3.9 ps (south) of their edge's mean in the own clock report; the
sign-off's port skew is 11.4 ps.

rst_n also resets the three AXI partners of the block: the coordinate stream source, the NoC read
port and the result sink. The block forces every valid and ready output low as soon as a reset is
asserted and abandons its tiles in flight, so a partner that is not reset with it would see a burst
cut short or a packet that never ends. ring_rst_n resets the ring alone, and the core finishes its
tile with the settings it fetched.

At power-up the top holds rst_n and ring_rst_n low together for at least four clk cycles. A
configuration request is then dropped without an answer, and every handshake flop of the two
exchanges is known, also in a four-state simulation of a netlist. Main's RTL does this from
fae0e69, and the four-state check simulates its yosys netlist; the final netlist of run v16 has not
been simulated in four states. Releases 1.0 and 1.1 reset the core side of the exchange, which the
ring side follows.

Register ring
=============

The sixteen tiles sit on one daisy chain. A packet for the tile n places down the chain from the
controller (the first tile is place 0) leaves the controller with a hop count of n. Each tile passes
it on with the count decremented, and the tile that sees a count of 0 answers it in place. Every tile adds one ring_clk of latency.

Power
=====

Static IR drop is held to 3% of the supply per rail inside the block, which is the block's share;
the top's own drop adds to it. The block is signed off with the bump array at the alignment that
gives it the fewest feed points, one bump landing per rail every 50 um in x and y on the M9 straps,
which is 4 by 3 per rail for this outline, and with the widest unfed edge strips. A placement of a
tile that gives it more bumps only lowers its drop. The macro power figures used are 2.5 mW per
64 x 256 macro, 1.5 mW per 256 x 64 and 1.2 mW per 128 x 64.

In run v4 the sign-off read 2.98% (20.87 mV) on VDD and 2.19% (15.3 mV) on VSS at 88.8 mW, of
which 55.1 mW are the macros (their Liberty power with the figures above added). At that power the
block uses almost all of its share on VDD (release 1.0, run e2: 2.97% and 2.18% at 88.3 mW). The grid's M8 and M9 straps are 2 um wide every 6 um per
rail, and the bump points were placed on the nearest strap of their rail.

Scan
====

Every flop is on one of nine chains: scan_in[7:0] and scan_out[7:0] on clk, scan_in[8] and
scan_out[8] on ring_clk. scan_en selects shift and drives the test enable of every clock gate.
test_mode bypasses the reset synchronizers, so that rst_n and ring_rst_n control their domains
directly. In the RTL scan_out is tied low; the flow swaps every flop for its scan twin after
placement and stitches the chains, seven clk chains of 1,635 registers, one of 1,636 and a ring_clk
chain of 542. After the clock tree each chain is restitched in falling order of clock arrival, so
that a shift path rarely reaches a later clock. SDFH has only an inverting output, so a chain of n
registers delivers its input inverted n times; the scan flush simulation uses the netlist as
delivered. Each chain begins and ends on a register clocked near the mean arrival of its clock, so
that scan_in and scan_out keep the functional port budgets.

What the sign-off leaves to the top
===================================

Release 1.1 is signed off (run v4: SIGNOFF PASS, every own script passing but the clock report,
whose miss of the mean insertion is listed). Its margins, func and shift alike unless named:

- Hold of the block alone is +9.2 ps at FF, +18.4 ps at TT and +29.6 ps at SS. With a switching
  wire on every reserved M7 track it is +6.22 ps at FF and +23.16 ps at SS in func mode and
  +12.00 ps at FF in shift mode. The block's ECO repairs hold against those coupled parasitics, so
  the top's buses on the reserved tracks are allowed for.
- Setup is +22.4 ps at SS alone and +10.35 ps with the reserved tracks switching.
- Every hold margin is at least the +6 ps that the sign-off command's closing notes give as the
  difference between flat timing in a top and the block alone (asap7, 20,000 cells and more), so
  flat timing should keep a positive margin. No flat timing of this block inside a top has been
  run; the top should time it flat, or with its SPEF, before tape-out.
- The clk mean insertion is 317.5 ps at SS, over the specification's 300 ps. The top's tree
  balances against the insertion in the Liberty views (section Liberty views).
- The ECO gave the same databases from clean clones on machines of this kind (AMD EPYC, 15 cores): runs v2, v3 and v4
  and a second clone of run v2. Release 1.0's ECO did not repeat on an Intel Xeon machine; the
  cause found in its scripts, clock nets taken in the order of their memory addresses, is removed
  in release 1.1, but a rebuild on an Intel machine has not been tried.

Release 1.0
===========

Release 1.0 is commit 31f442f. Its figures come from run e2, which the release run v1, one ``make
signoff`` from an empty build folder at that commit, rebuilt bit for bit and signed off again. Its
RTL, outline, pins, power grid and LEF abstract are release 1.1's; its clock tree, netlist, SPEF,
GDS, Liberty views and SDC are not, and a top that still holds release 1.0 reads the figures here.

.. list-table:: clk insertion and the slowest clock-to-output at the smallest load (1.44 fF),
   run e2
   :header-rows: 1

   * - view
     - voltage
     - clk insertion at a rising edge, min / max
     - slowest clock-to-output
   * - SS
     - 0.63 V
     - 227.4 / 345.8 ps
     - 555.3 ps (mem_rready)
   * - TT
     - 0.70 V
     - 174.1 / 270.1 ps
     - 413.5 ps (mem_rready)
   * - FF
     - 0.77 V
     - 143.1 / 228.5 ps
     - 331.6 ps (mem_rready)

.. list-table:: mean clock arrival at the registers, sign-off of run e2
   :header-rows: 1

   * - clock
     - SS
     - TT
     - FF
   * - clk
     - 367.1 ps
     - 269.2 ps
     - 214.0 ps
   * - ring_clk
     - 140.3 ps
     - 101.2 ps
     - 78.8 ps

The clk skew over all registers is 102 ps at SS. The port registers sit within 24 ps of the mean
at SS (sign-off port skew), and the own clock report puts the west, east and south port registers
within +21 / -15 ps of their edge's mean.

Its VDD drop is 2.97% (20.8 mV) and its VSS drop 2.18% (15.3 mV) at 88.3 mW (run e2).

Release 1.0's thinnest margins:

- Hold in the reserved-track coupling run, with a switching wire on every reserved M7 track, is
  +0.13 ps at FF and +10.7 ps at SS in func mode (block alone +3.7 and +24.0 ps); setup +3.8 ps
  at SS. The block's ECO repairs hold against those coupled parasitics, so the top's buses on
  the reserved tracks are allowed for, with nothing to spare at FF.
- Hold of the block alone is +3.6 ps at FF (a scan link) and +19.4 ps at SS. The sign-off
  command's notes on closing (asap7, at 20,000 cells and more) report hold inside a block 4 to 6
  ps worse in flat timing than alone; if that holds here, the FF margin is used up in flat
  timing. Release 1.1 widens it.
- Release 1.0's timing ECO did not repeat on another machine of the same kind (an Intel Xeon):
  from the same routed database and the same slacks before repair it estimated one edited clock
  net at 70.9 ps against 58.2 ps and went on to 254 hold buffers against 114 (the README lists the
  figures). That run did not reach sign-off. Release 1.0's views come from the run that did (run
  v1, equal to run e2).
