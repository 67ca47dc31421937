Restitched scan chains and hold buffers (run g2)
=================================================

Run g1 added 6,517 hold buffers at the clock tree and 506 at global route, about half of them on
scan shift links between chain neighbours clocked up to 100 ps apart, and the rest strung as
BUFx2 chains on short functional paths and on SRAM inputs. Run g2 started from g1's stitched
database (``3_scan.odb``, the same placement) at commit 8b00a29's flow, with two changes:

- After the tree, and before hold repair, each chain is restitched in falling order of clock arrival
  in 10 ps bands, in placement order inside a band (``flow/scan_restitch.tcl``). A chain keeps its
  registers, ports and buffers; no chain ends on a synchronizer's first stage.
- From the tree on, the hold buffers HB1xp67 to HB4xp67 are allowed. The platform's bar on the
  other *xp* cells stays.

From the tree stage's log::

    chain 0 .. 7: 1635 (1636) registers restitched, chain 8: 542
    links to a clock more than 10 ps later: 1159 before, 0 after;
    register to register 28379 um before, 39834 um after

.. list-table::
   :header-rows: 1

   * - stage
     - g1
     - g2
   * - hold endpoints found at the tree
     - 3,579
     - 2,289
   * - hold cells in the database after global route
     - 7,023 BUFx2
     - 2,524 HB4xp67
   * - cells after global route (taps aside)
     - 81,824
     - 77,318
   * - slow setup WNS / TNS at global route (ps)
     - +1.1 / 0
     - -3.0 / -6.2 (``u_cache.read_tag[8]``, 3 endpoints)
   * - fast hold WNS / TNS at global route (ps)
     - +2.1 / 0
     - -2.1 / -3.9 (an SRAM write-data pin, ``u_loader.skid_data[248]``)
   * - global route overflow, wire length
     - 0, 664 mm
     - 0, 671 mm

The chains lengthen by 11.5 mm of register-to-register distance, 1.7% of the routed wire. The
scan flush simulation passes on all nine restitched chains of the tree-stage netlist
(``SCAN_RESULTS=... scripts/scan_flush.sh``: 13,623 flops on chains, no mismatch, no unknown).

The clock tree is the one of g1 (the tree step is unchanged): clk mean 466 ps, skew 144 ps, west
port registers +39 / -22 ps with the platform's clock wire resistance. Gated registers arrive on
average 22 ps before ungated ones (457 against 480 ps); the ungated ones sit nine buffer levels
below the port.

The west edge's late registers are the coordinate loader's head and skid registers in the north-west
corner (x 3 to 7 um, y 169 to 173 um), on leaves at 517 to 521 ps, the far end of the tree from the
south-edge clock port; leaves 15 um further south arrive at 485 ps. The loader's registers of the
same port are spread from x = 3 to x = 96 um, where leaves arrive at 460 ps. A trial script that
moved each port register more than 20 ps off its edge's mean to a nearby leaf of the same clock
gate (at most four a leaf, within 30 um) moved 74 registers and brought the west edge only from
+39.0 to +37.0 ps with placement parasitics, since the corner's 60 or so registers have no early
leaf near enough; it was not kept. Sign-off's extraction decides whether the spread is a miss.

Detailed routing of g1 (run r1) was stopped in its first pass in favour of g2, since two routers
of about 22 GB each don't fit the machine's 47 GB. g2 went on to detailed routing (run r2).

Before routing, the sign-off command judged g2's globally routed database with the final paths
pointed at it (a configuration copy outside the repository): ``--only crossings,structure``
passed (7 of 7 items each, once the constant address and burst outputs and the crossings were
listed), ``--only equiv,rtl`` passed (6 of 6 each, compared with scan_en = 0, scan outputs not
compared), and ``--only gatesim`` passed 22 of 22 items in 280 s, on the synthesized netlist and
the scan-stitched one.
