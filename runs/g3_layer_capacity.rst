Global routing with less room on M2 and M3 (run g3)
====================================================

Run g2's clock-tree database (``4_cts.odb``, unchanged) was routed globally again at the flow of
this record's commit, with the capacity reductions of ``flow/grt_layers.tcl`` (M2 60%, M3 45%,
M4 30%, M5 25%, M6 and M7 15%, in place of the platform's 25% on every layer) and on 14 threads,
because run r2's detailed routing crowded M2 (see run r2).

Demand by layer at the end of global routing, in routing-grid units, from the two logs:

.. list-table::
   :header-rows: 1

   * - layer
     - g2
     - g3
   * - M2
     - 286,152 (37.5%)
     - 182,252 (49.0%)
   * - M3
     - 369,265 (35.3%)
     - 297,045 (41.6%)
   * - M4
     - 148,683 (18.5%)
     - 215,842 (29.9%)
   * - M5
     - 78,221 (9.2%)
     - 149,087 (17.5%)
   * - M6
     - 53,978 (8.1%)
     - 87,852 (11.4%)
   * - M7
     - 2,761 (0.6%)
     - 8,476 (1.6%)
   * - total
     - 939,060, overflow 0
     - 940,554, overflow 0

Wire moved from M2 and M3 to M4 to M6; M7 stays little used. Wire length 674 mm (g2: 671 mm).
After the flow's repair at global route (273 more hold buffers, 77,271 cells): slow setup WNS
-10.0 ps, TNS -32.2 ps on four ``u_cache.read_tag`` bits (g2: -3.0 / -6.2 on the same path), slow
hold +15.5 ps, fast hold +0.1 ps. The longer detours of upper-layer wires cost the read-tag path
about 7 ps; it is left to the ECO after detailed routing.

g3 went on to detailed routing (run r3).
