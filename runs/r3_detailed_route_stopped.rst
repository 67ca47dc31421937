Detailed routing of run g3, stopped (run r3)
============================================

Run g3's globally routed database went into the flow's detailed routing at commit 9b5adbd
(``make route``, 14 threads). The first pass took 1 h 10 min, against run r2's 1 h 59 min on 8
threads, for about the same processor time (15 h 36 min against 15 h 28 min), and ended with
18,949 violations against r2's 22,893. The run was stopped in its second pass, at the end of the
session's working time; no routed database was written.

From the router's log at the end of its first pass::

    Viol/Layer     M1    M2   V2    M3   V3   M4   V4   M5   V5   M6   V6   M7
    CutSpcTbl       0     0    0     0  114    0  388    0   11    0    2    0
    EOL             0   588    0    61    0   82    0   14    0    9    0    0
    Metal Spacing  29   524    0   614    0  100    0  247    0   35    0    0
    Recheck        20  4487    0  2528    0  575    0   74    0    5    0    0
    Short           0  1948   33   277   11  100   32  219    2   15    2    2
    eolKeepOut      0  5085    0   276    0  366    0   57    0   17    0    0

    Total wire length = 537439 um: M2 101424, M3 177902, M4 126862, M5 77407, M6 49032, M7 4810

Compared with r2, M2 carries 32% less wire (101 against 149 mm) and M4 to M7 carry 60% more, but
M2 still holds 12,632 violations, 67% of them. Wire that the global router moved up was not what
crowded M2: the M2 violations are mostly end-of-line keep-outs, rechecks and shorts, which come
from the short M1-to-M2 pin connections of dense cells.

Cell and pin density of run g3's database, in 10 x 10 um bins (cells, taps and fill aside): the
median bin holds 7.0 pins per um2 and 31% cell area; the densest hold 15 to 17 pins per um2 at 50
to 60% cell area, in the array (x 100 to 180 um, y 50 to 120 um) and in the mapper and map queue
south of the merge region (x 70 to 100 um, y 30 to 40 um). The block as a whole is at 52% of the
core, so the dense bins can be spread.

A placement trial from run p1's floorplan, with one site of padding on each side of every cell in
global and detailed placement (``CELL_PAD_IN_SITES_GLOBAL_PLACEMENT=1`` and
``CELL_PAD_IN_SITES_DETAIL_PLACEMENT=1`` on make's command line, 14 threads, at this record's
commit), measured on the placed databases in the same bins:

.. list-table::
   :header-rows: 1

   * - placed database
     - densest bin, pins per um2
     - its cell area
     - median bin, pins per um2
     - wire length estimate (HPWL)
   * - run p1, no padding
     - 16.8 (mapper, x 70 to 80 um, y 30 to 40 um)
     - 50%
     - 7.3
     - 402 mm
   * - trial, one site of padding
     - 14.6 (the same bin)
     - 45%
     - 7.5
     - 432 mm

The padding lowers the densest bins by about 13% for 7.5% more estimated wire. Its timing after
placement was not measured.

Next: spread the dense bins before routing again (padding as in the trial, or a density target in
those regions), carry the placement through scan, tree and global routing, and judge the change
by the first pass's violations on M2. Run g3's global routing capacities stay.
