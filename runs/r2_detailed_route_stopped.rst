Detailed routing of run g2, stopped (run r2)
============================================

Run g2's globally routed database went into the flow's detailed routing at commit 8b00a29
(``make route``, 8 threads). Pin access took 8 minutes. The first pass took 1 h 59 min and ended
with 22,893 violations; the second pass reached 10% in 18 minutes, a pace of about three hours a
pass. The run was stopped there, since it could not end, with the final stage and the sign-off
after it, inside the session. No routed database was written.

From the router's log at the end of its first pass::

    Viol/Layer     M1   V1    M2   V2    M3   V3   M4   V4   M5   V5   M6   V6   M7
    CutSpcTbl       0    0     0    0     0  120    0  163    0   10    0    2    0
    EOL             0    0  1097    0   157    0   55    0    9    0    5    0    0
    Metal Spacing  38    0   627    0   862    0   68    0  119    0   14    0    0
    Recheck        30    0  4886    0  2801    0  436    0   50    0    9    0    0
    Short           0    1  2951   67   646    7   89   11   97    8   18    1    2
    eolKeepOut      0    0  6558    0   581    0  245    0   42    0   11    0    0

    Total wire length = 541700 um: M2 148735, M3 223213, M4 100286, M5 37749, M6 30016, M7 1699

The first pass slowed as it went (30% of the tiles in 14 minutes, the rest in 1 h 45 min) and
16,162 of its violations, 71%, lie on M2. M2 and M3 carry 69% of the wire and M7 0.3%, although
global routing reported only 37% and 35% use of M2 and M3. The global router's flat 25% capacity
reduction on every layer leaves it too much room on M2 and M3, where the cells' pins, the M2
rails and the followed pins crowd the tracks, and too little reason to use M5 to M7.

Decision: the next global route (run g3) gives the router 60% less capacity on M2, 45% on M3,
30% on M4, 25% on M5 and 15% on M6 and M7 (``flow/grt_layers.tcl``, read only at global routing,
not by the placer), and global and detailed routing run on 14 threads.
