Run e3: the timing ECO's hold reading
=====================================

Run v8's timing ECO logged fast hold +12.001 ps after its repair, and the sign-off of the same
layout read +4.19 ps at FF on u_in_bank.u_macro/wd_in[242]. Run e3 traced the gap on run v8's
databases (build folder of the run v8 clone) with OpenSTA sessions of their own, then ran the
mended ECO script once on run v8's routed database, without routing it.

Worst path at FF
----------------

The sign-off's path is reproduced to 0.1 fs with the fast corner alone, 6_final.odb, the sign-off's
FF parasitics and the func constraints.

.. list-table::
   :header-rows: 1

   * - item
     - ps
   * - launch clock at u_loader.head_data[242] (clkbuf_4_1_0, clkbuf_leaf_106)
     - 197.04
   * - data arrival at wd_in[242]
     - 276.89
   * - capture clock at u_in_bank.u_macro (clkbuf_4_7_0, sram_clock_buffer_2)
     - 231.68
   * - hold uncertainty, clock reconvergence credit, library hold
     - 8.00, -16.98, 50.00
   * - slack
     - +4.19

Of the 33 endpoints under 12 ps, 26 are SRAM pins.

Cause
-----

The ECO estimates every net for placement and then reads its extracted parasitics again, so that
the nets it makes get a wire. Some nets kept their placement estimates through that read: between
the start of the repair and the hold repair, nets the ECO never edits gained up to 10 ps of wire
delay (beat_data[113] from 11.1 to 21.1 ps). The hold repair therefore passed over SRAM pins that
read well above 12 ps in its session, and slow setup read +8.25 ps with no setup move made. The
same session, with the extracted parasitics read again right after the repair, reads +1.171 ps
on wd_in[242] and 78 endpoints under 12 ps. One timing query between the estimate and the read
removes the drift. The code path inside OpenROAD was not traced.

.. list-table::
   :header-rows: 1

   * - part of the gap at wd_in[242]
     - ps
   * - the ECO's reading at the end of its repair
     - 12.001
   * - drift on nets that the ECO does not edit
     - at least -10.83
   * - the ECO's extraction of its own result
     - 1.171
   * - couplings to the reserved-track wires in the ECO's parasitics
     - +3.02
   * - ECO routing, corner mixing, scan_en case, constraints
     - 0.000
   * - sign-off
     - 4.19

Fix
---

flow/eco.tcl (c04a89b) queries timing after the placement estimate and before reading the
extracted parasitics. After each hold repair it reads them again, estimates only the nets whose
wires it replaces, logs that reading (FLW-0915) and repairs hold again while it is under 8 ps,
up to four readings (FLW-0916 warns after the fourth). The 8 ps allow the specification's 6 ps with
the tracks switching, since this reading carries the tracks' couplings and the block alone reads
about 3 ps better.

The mended script ran at c04a89b on run v8's routed database with the SRAM clock edit, as run v8's
own ECO did, and wrote its edit database in 9 min. It was not routed, so no sign-off reads it yet.

.. list-table::
   :header-rows: 1

   * - reading
     - run v8's ECO
     - c04a89b
   * - setup repair
     - no violation seen
     - -0.77 ps mended to +7.25 ps
   * - hold endpoints at the start
     - 1,456
     - 1,526
   * - reading after the first repair
     - +12.001 ps in session, +1.171 ps extracted
     - +7.63 ps (FLW-0915)
   * - reading after the second repair
     -
     - +9.07 ps, slow setup +7.25 ps
   * - cells added or resized, nets rerouted
     - 1,487, 2,906
     - 1,554, 3,032

::

  [INFO FLW-0915] reading 1 after the repair, 3023 edited nets estimated: slow {max 7.253864175993385 min 19.67298546290408} fast {max 166.67639490819397 min 7.62676033438936}
  [INFO FLW-0915] reading 2 after the repair, 3032 edited nets estimated: slow {max 7.253864175993385 min 19.67298546290408} fast {max 166.67639490819397 min 9.069578421616598}

Run v10's start
---------------

Run v10 is ``make signoff`` at b97dce6 (the configuration exchange's reset) from a fresh clone with
an empty build folder and a clean environment, started at 14:38 and stopped in detailed routing at
15:41 to free the cores for the ECO above. It reached global routing with no overflow in 32 min.

.. list-table::
   :header-rows: 1

   * - stage
     - run v8 (2984193)
     - run v10 (b97dce6)
   * - worst gated branch after the tree stage
     - 40.5 ps
     - 24.1 ps
   * - farthest SRAM clock buffer from its leaf
     - 101.7 um (tree stage mended, run v9's database)
     - 98.3 um (sram_clock_buffer_4 on clknet_4_2_0_clk_regs)
   * - register clock arrivals after the leaf trim, SS
     - 371.3 to 425.9 ps, mean 390.4 ps
     - 358.0 to 433.6 ps, mean 376.0 ps
   * - setup and hold at global route, slow and fast
     - -10.1 ps
     - -14.2 ps, +10.0 ps

Not run: routing, the ECO and the sign-off of run v10, and ECO routing and sign-off of the mended
ECO. Those wait for one ``make signoff`` at one commit.
