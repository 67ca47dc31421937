==============================
Limay-PCE integration notes
==============================

Limay-PCE is placed sixteen times in the accelerator top, once per spatial tile. These notes list
what the top must provide and what it can rely on. The ports, the register map and the protocols
are specified in the Limay-PCE interface document, and the block itself in the Limay-PCE
specification.

Views
=====

The block is handed over as GDS, a LEF abstract, a gate-level netlist, Liberty views at the slow
and fast corners, SPEF and the SDC of each mode (func and shift). None of these views has been
built yet: the block is placed, not routed, and the hand-off targets of the Makefile come with
routing.

The LEF abstract leaves the reserved M7 tracks open. Its M7 obstructions are separate shapes with
DESIGNRULEWIDTH 0.032, so that the top's router keeps the usual spacing to them and no more.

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

Clocks and resets
=================

clk runs at 1.1 GHz and ring_clk at 200 MHz, asynchronous to each other. In scan shift both run at
100 MHz. Port budgets count from the mean arrival of the block's clock at its port registers, so
the top balances its own registers against that arrival, which the Liberty view carries.

rst_n also resets the three AXI partners of the block: the coordinate stream source, the NoC read
port and the result sink. The block forces every valid and ready output low as soon as a reset is
asserted and abandons its tiles in flight, so a partner that is not reset with it would see a burst
cut short or a packet that never ends. ring_rst_n resets the ring alone, and the core finishes its
tile with the settings it fetched.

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
delivered.
