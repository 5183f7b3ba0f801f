Run 21: the RTL of 0dcbe40 through the clock tree to global route
=================================================================

Run 21 is the flow from an empty build folder at ``0dcbe40``, on eight
threads: the RTL of run 20 with the refresh schedule's arithmetic, the late
refresh's write priority, the write-group counts and the pick backlog's
inputs registered (see ``run20.rst``), and the flow of ``35e4bf2`` with the
25 um leaf clusters of ``dbd5017``. ``make place`` ran first and ``make
finish`` went on from its database. The global-route stage stopped in its
first minutes and was started again from the clock tree's database with the
flow of ``fee5844``.

Synthesis and placement
-----------------------

Synthesis gave 146,169 cells (27,357 um2), 1.6% more area than run 19's RTL.
The placement repair, against run 20's on the RTL of ``5c99cf3``::

    Iteration | Removed | Resized | Inserted | Cloned |  Pin  |   Area   |    WNS   |   StTNS    |   EnTNS    |  Viol  | Worst
           0* |       0 |       0 |        0 |      0 |     0 |    +0.0% | -257.354 |   -10115.9 |  -102004.1 |   3548 | batch_table.pick_bank\[1\]$_DFFE_PP_/D
        final |       0 |    2287 |       50 |      4 |    58 |    +0.1% |  -35.095 |    -4609.2 |     -149.7 |    700 | batch_table.pick_bank\[1\]$_DFFE_PP_/D

============================== ========= ========= =========
Placement repair               Run 19    Run 20    Run 21
============================== ========= ========= =========
Setup WNS at the start (ps)    -136.0    -430.0    -257.4
Setup WNS at the end (ps)      +19.9     -236.2    -35.1
Endpoints under 0 at the end   0         6,313     700
============================== ========= ========= =========

The worst path is again the column pick's bank, from the rate controller's
state through the hit offers and the age order, the path that ended run 19's
sign-off at -69.2 ps.

Clock tree
----------

The clock tree stage's repair ended at -13.5 ps of setup at SS and +10.0 ps
of hold at FF::

    [INFO FLW-0953] After the tree at slow: setup WNS -13.5 ps, hold WNS 20.6 ps.
    [INFO FLW-0953] After the tree at fast: setup WNS 153.0 ps, hold WNS 10.0 ps.

The project's clock tree report on the tree stage's database, with placement
parasitics, reads::

    Domain          Mode       Cnr   Flops Gates SRAM  Miss  Ins min Ins avg Ins max     Skew  NoSRAM   Cells Levels
    core_high_rate  high_rate  slow  20325     6    8     0    366.1   411.2   492.4    126.3   114.7     892      9
    fabric          high_rate  slow   2839     0    0     0    246.1   274.2   313.0     66.8    66.8     129      6

The fabric tree matches the 25 um trial on run 19's placement (67.1 ps). The
core tree does not (67.5 ps there). Its earliest sinks hang on the read
return's gated operand clock: the path from the mux through the clock gate
has seven buffers and reaches those registers at 247 ps from the mux output,
while the register tree's leaves are nine buffers deep and arrive at about
304 ps. The tree builder does not balance a gated branch against the
register tree, and ``-balance_levels``, tried on this placement, is obsolete
in this OpenROAD and changed nothing. The SRAM clock pins, hung on the
register tree after the builder, arrive last (424.5 to 492.4 ps). The slew
repair before global routing still gave 40 sinks on three gated nets a
buffer each group (worst 92.2 ps before, 49.9 ps after).

Global route
------------

The first global-route stage stopped after 73 seconds, in the slew repair
before global routing, which ran with a margin of 25% below the limit::

    [WARNING ODB-1211] InsertBufferBeforeLoads: Load pin 'output1386/A' is dont_touch. Cannot insert a buffer.
    [ERROR RSZ-3006] Failed to insert buffer before loads for net net1385

The port budgets keep the port cells dont_touch, and the margin made the
repair buffer a net that ends on one. Commit ``fee5844`` takes the margin out
again, and the stage was restarted from the tree's database.

The second global-route stage measured the port budgets on global-route
parasitics at -191.5 ps of setup at SS, against run 19's -89.3 ps, worst on
the write pick's path into the burst registers
(``scheduler.burst_bytes``). Its setup repair reached -83.2 ps on 2,832
endpoints after 1,800 iterations and ended at -83.4 ps on 503 endpoints,
worst on the column pick's bank, where run 19's repair stood at -22.1 ps
after 845. The functional hold repair, with its margin of 15 ps, inserted
4,542 buffers. The emulated scan-shift hold repair stopped again on a
synchronizer's first stage::

    [WARNING RSZ-0064] Unable to repair all hold checks within margin.
    register_bridge.abort_sync.stage[1]$_DFF_P_/D (SDFHx1_ASAP7_75t_L)  290.60  243.76  -46.83 (VIOLATED)

The swap to SL with 75 ps of margin took 11,692 cells to SL (15.4% of the
cells) and setup from -83.4 ps to -72.7 ps, TNS -476.3 ps, in six rounds,
the last three gaining nothing::

    [INFO FLW-0970] Vt swap round 1: 5115 paths under 75 ps at slow, 9442 cells to SL; setup WNS -81.9 ps, TNS -1292.4 ps; SL share 14.1%.
    [INFO FLW-0970] Vt swap round 6: 499 paths under 75 ps at slow, 293 cells to SL; setup WNS -72.7 ps, TNS -476.3 ps; SL share 15.4%.

After the swap the stage legalized and routed the new cells again, and its
report reads::

    [INFO FLW-0980] Routed globally at slow: setup WNS -115.0 ps, TNS -1429.4 ps, hold WNS 9.6 ps.
    [INFO FLW-0980] Routed globally at fast: setup WNS 107.0 ps, TNS 0.0 ps, hold WNS 1.4 ps.

At -115.0 ps before detailed routing, and with run 19's loss of some 70 ps
from global route to sign-off, this layout is not worth routing: the column
pick and the write pick's path into the burst registers need shorter logic
first. The stage's make was stopped once its database was written, before
detailed routing.

Run 22 is the same placement with the clock tree stage of ``b252e19``, which
delays the clock gates' early branches (``flow/clock_balance.tcl``). On the
tree stage's database the core tree reads 103.1 ps of skew with placement
parasitics (91.5 ps without the SRAM pins), against 126.3 ps (114.7 ps)
without the step::

    Domain          Mode       Cnr   Flops Gates SRAM  Miss  Ins min Ins avg Ins max     Skew  NoSRAM   Cells Levels
    core_high_rate  high_rate  slow  20325     6    8     0    389.3   412.3   492.4    103.1    91.5     896      9
    fabric          high_rate  slow   2839     0    0     0    246.1   274.2   313.0     66.8    66.8     129      6

Its global-route stage was started beside run 21's.

A write pick with the entry comparisons registered a cycle ahead and three
encoders side by side (bench and intake unchanged) was placed from synthesis
as a trial outside the build folder. It placed worse: the placement repair
began at -727.9 ps and ended at -173.2 ps on 5,328 endpoints, worst on the
burst mask registers, against run 21's -257.4 ps and -35.1 ps. It is not
in the tree.

Not run
-------

Detailed routing, the own checks after routing and sign-off, in both runs.
