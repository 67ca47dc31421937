RTL freeze
==========

The RTL is frozen as it stands at commit b372195: the files that ``design.json`` lists under
``rtl/`` and the macro models under ``rtl/models/``. No RTL file has changed since that commit.
The freeze is declared before the routed sign-off, which has not run yet (runs r2 and r3). The runs
so far called for no RTL change: placement met timing with ideal clocks (run p1), the clock-tree
and global-route runs are within 10 ps of setup on one cache path and within 3 ps of hold (runs
g1 to g3), and on run g2's globally routed netlist the sign-off command's equivalence, RTL
comparison, structure, crossing and gate-simulation checks passed (run g2). If the routed sign-off
calls for an RTL change, its commit names that report.

From here on, a change to the RTL needs a reason from a report, a review or a failing test, named
in its commit message.

Outline and utilization
-----------------------

The outline was set from the trial synthesis (run s1) and has been used unchanged since run p1.

.. list-table::
   :header-rows: 1

   * - figure
     - value
     - from
   * - die
     - 212.544 x 177.120 um, 37,645.8 um2, aspect 1.2000
     - run p1, ``check_floorplan.py``
   * - core
     - 209.952 x 174.960 um, 36,733.2 um2
     - run p1, ``check_floorplan.py``
   * - starting utilization
     - 46.02% (synthesized cells and macros, 16,902.8 um2, over the core)
     - run p1
   * - utilization after global routing
     - 52% (design area 18,954 um2 over the core, from the flow's report_design_area)
     - run g2

Coverage
--------

``signoff run signoff/limay_pce.toml --only coverage`` on this RTL: 99.1% of lines and 99.2% of
branches, against 90% for each. The check is part of CI (the step ``function``: lock, design,
bench, mutants and coverage).
