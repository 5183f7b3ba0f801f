Run 11: the frozen RTL to a first GDS
=====================================

Run 11 took the frozen RTL (``f0f0de2``) from synthesis to GDS on eight cores
with the flow of ``e69242b``, which is run 9's flow with the platform's layer
adjustments at global route. Its detailed route was cut to one pass to reach a
first layout and a whole sign-off run in one working day, so the layout is
not clean.

Synthesis to the tree took 75 minutes. After the tree the figures equal run
10's::

    [INFO RSZ-0032] Inserted 15950 hold buffers.
    [INFO FLW-0953] After the tree at slow: setup WNS 3.7 ps, hold WNS 10.1 ps.
    [INFO FLW-0953] After the tree at fast: setup WNS 106.3 ps, hold WNS 10.0 ps.

Global route
------------

Global route had no overflow. M5 and M7 carry little wire, as in run 9::

    Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
    M2             1274063        647559           50.83%             0 /  0 /  0
    M3             1762961        731070           41.47%             0 /  0 /  0
    M4             1357746        679121           50.02%             0 /  0 /  0
    M5             1398276        241820           17.29%             0 /  0 /  0
    M6             1092216        464823           42.56%             0 /  0 /  0
    M7             1074781         22619            2.10%             0 /  0 /  0
    Total          7960043       2787012           35.01%             0 /  0 /  0
    [INFO GRT-0018] Total wirelength: 1924299 um

The repair on the worst tenth of the endpoints began at -119.2 ps on 2,648
endpoints and ended at +0.04 ps by its own estimate, after 171 buffers, 691
resized cells and 972 hold buffers::

    [INFO FLW-0980] Routed globally at slow: setup WNS -2.1 ps, TNS -4.5 ps, hold WNS 2.2 ps.
    [INFO FLW-0980] Routed globally at fast: setup WNS 71.4 ps, TNS 0.0 ps, hold WNS 9.6 ps.
    Design area 31161 um^2 53% utilization.

The stage took 79 minutes (8.1 GB peak), 45 of them in the repair.

Detailed route
--------------

The route was given ``DETAILED_ROUTE_END_ITERATION=1``, meant as one pass. The
router counts that bound inclusively, so it ran two passes, 0 and 1. The first
took 75 minutes and ended much as run 9's did::

    [INFO DRT-0199]   Number of violations = 75155.
    Viol/Layer          M1     M2     V2     M3     V3     M4     V4     M5     V5     M6     V6     M7
    EOL                  0   5066      0   1181      0    620      0     39      0      3      0      0
    Metal Spacing       79   2041      0   3967      0    880      0     38      0      5      0      1
    Recheck             27   8964      0   6108      0   1662      0    298      0     49      0      6
    Short                0   7944    314   1866     47   1350     29    126      9    101      1      1
    eolKeepOut           0  24336      0   3849      0   2841      0    178      0      9      0      0

The second took 83 minutes::

    [INFO DRT-0199]   Number of violations = 17330.
    Viol/Layer          M1     M2     V2     M3     V3     M4     V4     M5     V5     M6
    CutSpcTbl            0      0      0      0    344      0    147      0     26      0
    EOL                  0   1396      0    369      0    319      0     41      0      5
    Metal Spacing       57    411      0   1947      0    252      0     29      0      5
    Recheck             13    556      0    460      0     78      0      9      0      2
    Short                0   1065     33    564      3    421      4     27      0      8
    eolKeepOut           0   5883      0   1214      0   1446      0    177      0     18
    [INFO DRT-0267] cpu time = 10:02:35, elapsed time = 01:22:46, memory = 45087.05 (MB), peak = 47730.27 (MB)
    Total wire length = 1631091 um.
    Total number of vias = 2016205.

The router held 5.4 GB before the first pass and 34 GB a fifth of the way
into it, and worked from swap (64 GB were set up) from the end of that pass
on. The stage took 2 hours 56 minutes. The antenna check found nothing, as the
platform has no antenna rules. Two thirds of the remaining markers are on M2
and M3, most of them end-of-line keep-outs, and M5 and M7 stay nearly empty, as
at global route.

Sign-off
--------

Fill and the stock final report followed, and the GDS was merged at 23:52 of
the run's day, 5 hours 42 minutes after synthesis began. The final report's
own grid analysis, fed by the platform's default sources, read a worst drop of
9.64% on VDD and 10.10% on VSS, against the 3% of the requirements; its
sources are not those of sign-off, whose ``ir`` check judges the drop.

``routed.png`` is the final report's routing image: the markers that the
router left are the white crosses, thickest in the west half of the core's
middle band and along the pass-through fence.

The whole ``signoff run`` on this layout (``-D variant=base``, since the ECO
stage has not run), the hand-off views and the own checks on the routed
database were started once the GDS was written and had not ended when this
record was written. The ECO stage did not run.
