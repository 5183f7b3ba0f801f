Clock tree leaf clusters on run 19's placement
==============================================

Run 19's routed trees missed the skew that run 16 met (core 88.0 ps against
66.4 ps, fabric 112.9 ps against 47.7 ps), and sign-off's clocks item failed
on 18 fabric port registers up to 66.4 ps from the mean arrival. The clock
tree step was run again on run 19's own placed database with the flow's
hooks (``make do-4_1_cts``, four threads), first with run 19's settings and
then with smaller leaf cluster diameters. Each tree was measured right after
the step at SS in the high-rate mode, with parasitics estimated from
placement at the platform's clock wire resistance, which is what the
global-route stage sees. The flow's clock-slew repair (56 ps) was then applied
to the same tree in that session and the tree measured again.

Cause
-----

With run 19's settings the repair found exactly what the global-route stage
of run 19 had found::

    [INFO FLW-0975] Clock sinks over 56 ps: 80 on 5 nets, worst 163.7 ps.
    [INFO FLW-0976] Clock net clknet_leaf_94_ahb_slave.clock: 6 sinks get buffer clock_slew_1 at (29.1, 130.9) um, 113.9 um from the driver.
    [INFO FLW-0976] Clock net clknet_leaf_0_read_return.operand_clock: 4 sinks get buffer clock_slew_4 at (83.8, 69.1) um, 112.4 um from the driver.

The tree builder normalizes each axis of a clock net's sink region to its own
span and scales the cluster diameter to the shorter one. The fabric net's
region is about 2.5 times as wide as it is high, and the region of the gated
operand clock about 4.6 times, so an 80 um cluster reached over 110 um along
x. Its far registers read up to 163.7 ps of clock slew, and the repair hung
them on a buffer of their own, one stage below the leaf and behind a wire that
was long already. After the repair the fabric tree spread over 136.2 ps and
the same 18 port registers that sign-off failed, worst
``pass_through.pass_out[241]``, lay over 50 ps from the mean.

Fix
---

A smaller diameter keeps each leaf compact, so that no register needs a slew
buffer. The cluster size stays at 30, and the tree keeps its levels (path
depth 4 to 5 on the fabric net and 6 to 7 on the core register net, as the
tool reports them). At 20 and 15 um, a register that no cluster takes hangs
on a branch buffer directly, a level above the rest, and becomes the earliest
sink of its tree. The flow now uses 25 um, the smallest diameter without such
a register on this placement, which also leaves the most slew margin. The
repair still buffers two clock gate inputs 52.9 um from their driver, as in
run 19, and that changes neither tree's skew.

=========================================== ======== ======== ======== ======== ========
Figure (SS, high-rate, after the repair)    80 um    40 um    30 um    25 um    20 um
=========================================== ======== ======== ======== ======== ========
Register clusters, fabric and core net      95, 621  97, 623  97, 625  98, 628  100, 641
Clock pins over 56 ps before the repair     80       35       2        2        2
Worst register clock slew before repair     163.7 ps 87.7 ps  53.1 ps  49.8 ps  50.2 ps
Slew buffers added by the repair            11       8        1        1        1
Core skew                                   117.1 ps 65.4 ps  67.9 ps  67.5 ps  78.6 ps
Core insertion, latest sink                 505.6 ps 474.1 ps 459.2 ps 461.5 ps 463.2 ps
Fabric skew                                 136.2 ps 65.9 ps  69.1 ps  67.1 ps  79.0 ps
Fabric port registers, worst from the mean  68.9 ps  29.7 ps  33.2 ps  30.3 ps  45.6 ps
Fabric port registers over 50 ps            18       0        0        0        0
=========================================== ======== ======== ======== ======== ========

At 15 um the trees read 73.9 ps (core) and 84.0 ps (fabric). The project's
clock tree report on the 25 um tree (parasitics estimated from placement)
gives the same figures in every mode, with the core tree alike in both rate
modes::

    Domain          Mode       Cnr   Flops Gates SRAM  Miss  Ins min Ins avg Ins max     Skew  NoSRAM   Cells Levels
    core_high_rate  high_rate  slow  20181     6    8     0    394.0   429.1   461.5     67.5    64.4     896      9
    fabric          high_rate  slow   2835     0    0     0    245.3   278.7   312.4     67.1    67.1     126      6
    core_low_rate   low_rate   slow  20181     6    8     0    389.9   425.0   457.4     67.5    64.4     896      9
    scan_core       scan_shift slow  20181     6    8     0    382.1   417.2   449.6     67.5    64.4     897     10
    scan_fabric     scan_shift slow   2835     0    0     0    261.9   295.3   329.0     67.1    67.1     126      6

At 25 um the worst register clock slew is 43.0 ps at TT and 40.5 ps at FF, against the
60 ps of sign-off. A variant of the repair that fed each far group from the
net above the leaf, at the leaf's own depth, was tried on the 40 um tree and
made the core tree worse (71.0 ps), since its registers then arrived early,
so the repair is unchanged.

What these figures leave open
-----------------------------

No tree was routed in detail. The placement estimate reads above the routed
tree: run 19's tree estimated 505.6 ps of core insertion and 117.1 ps and
136.2 ps of skew, where the routed tree read 405.5 ps, 88.0 ps and 112.9 ps.
A plain global route of each tree after the repair, with no timing repair,
comes closer:

=========================================== ============== ======== ===============
Figure (SS, high-rate, global-route RC)     80 um, run 19  25 um    run 19 routed
=========================================== ============== ======== ===============
Core skew                                   75.2 ps        67.3 ps  88.0 ps
Core insertion, latest sink                 437.6 ps       426.0 ps 405.5 ps
Fabric skew                                 107.0 ps       40.3 ps  112.9 ps
Fabric port registers, worst from the mean  48.9 ps        18.8 ps  66.4 ps
=========================================== ============== ======== ===============

The fabric tree gains most. If the core tree moves from global route to the
routed layout as run 19's did, it reads about 80 ps of skew and 394 ps of
insertion, so the core tree stays the one to watch: the leaf clusters do not
change its nine levels, and insertion is not back at run 16's 380.8 ps.
Leaving the two clock gate inputs without a slew buffer gained nothing
(69.4 ps of core skew at global route), so the repair is unchanged. Scan-shift output hold was
read on the trees before the global-route stage's hold repair, at FF with the
scan-shift constraints. The ``ahb_hrdata`` registers arrive 14 to 22 ps
later on the 25 um tree, and their output hold reads -13.7 ps on 31 ports
against -27.0 ps on all 32 with run 19's settings. The routed figure is not
known.
