Run 15: run 14's flow from a clean checkout
===========================================

Run 15 is ``make finish`` from an empty build folder, with the flow of
``57e8413`` (the flow of run 14) on the frozen RTL, in the flow variant
``base`` on eight threads. Run 14 had been assembled from copies of run 13's
placement and a tree-stage trial, and its database was lost with its build
folder before its detailed route ended. This run shows whether a clean build
gives the same layout, and takes it through detailed routing.

Reproduction
------------

Every figure that runs 13 and 14 recorded up to global route came out the
same. The tree stage began its hold repair at -43.5 ps on 3,447 endpoints and
inserted 5,833 buffers, the port budgets counted from 248.3 ps on the core
clock, and the stage's own report read::

    [INFO FLW-0953] After the tree at slow: setup WNS 3.6 ps, hold WNS 21.0 ps.
    [INFO FLW-0953] After the tree at fast: setup WNS 132.5 ps, hold WNS 10.0 ps.

Global route repaired setup from -94.563 ps on 1,135 endpoints to +0.134 ps,
inserted 1,966 hold buffers and routed 1,839,828 um of wire without
overflow, at 30,046 um2::

    [INFO FLW-0980] Routed globally at slow: setup WNS -17.0 ps, TNS -250.2 ps, hold WNS 25.3 ps.
    [INFO FLW-0980] Routed globally at fast: setup WNS 131.7 ps, TNS 0.0 ps, hold WNS 8.4 ps.

============================ ============
Step                         Elapsed
============================ ============
Synthesis (Yosys)            14 min 51 s
Floorplan, macros, grid      4 min 48 s
Global placement             22 min 49 s
Resizing and detailed place  15 min 5 s
Clock tree and its repair    16 min 19 s
Global route and its repair  1 h 39 min
============================ ============

The hold repair at global route is not a stall, as run 14's record had it.
The repair works through the 1,831 endpoints below its 10 ps margin one at a
time, one buffer each, and the worst-slack column of its log stays at the
one endpoint (``request_fifo.fifo.push_stage.stage_data[209]``, +2.9 ps)
that it reaches last. It ended at +10.0 ps with 1,966 buffers, as in run 14.
The 30 minutes are the cost of 1,831 separate repairs.

Rate-change pulse on the tree's database
----------------------------------------

``scripts/rate_change_sim.sh`` on the tree stage's database, with parasitics
estimated from placement, reads 632 ps high and 618 ps low pulses at the mux
gate in steady state (run 12, routed: 609 ps low), and changes of 3.85 to
4.75 cycles of 600 MHz at four phases, with no runt. The PLL pin's net to the
gate at the die centre takes 59.3 ps rising and 56.0 ps falling, and the
gate 58.4 ps rising and 67.9 ps falling. A trial that moved the gate beside
the PLL pins, on a copy of the database, cut the pin's net to 22.2 and
19.7 ps and read 629 ps and 621 ps. Because the clock's half period is
625 ps, any difference between the rise and fall delays of the path shortens
one of the two pulses below it, so the plain 625 ps check stays open.

Detailed route
--------------

The router started at 23:53 from the global route's database.
Pin access took 18 minutes. The first pass took 69 minutes and ended with
as many markers as run 11's first pass, two thirds of them on M2::

    [INFO DRT-0199]   Number of violations = 74028.
    Viol/Layer          M1     M2     V2     M3     V3     M4     V4     M5     V5     M6     V6     M7
    EOL                  0   5028      0   1045      0    604      0     23      0      3      0      0
    Metal Spacing       91   1996      0   3656      0    882      0     34      0    156      0      0
    Recheck             45   9447      0   6361      0   1762      0    261      0     25      0      5
    Short                0   7747    279   1730     35   1236     10     85      0     23      0      0
    eolKeepOut           0  24285      0   3384      0   2643      0    147      0     12      0      0
    [INFO DRT-0267] cpu time = 08:35:37, elapsed time = 01:08:44, memory = 47504.14 (MB), peak = 47786.84 (MB)
    Total wire length = 1568156 um.

The router held 37 GB from a third of the pass on and 47.8 GB at its end,
with 48 GB of memory in the machine, and began to use swap there.

The second pass took 76 minutes and left about as many markers as run 11's
second pass (17,330)::

    [INFO DRT-0199]   Number of violations = 17555.
    Viol/Layer          M1     M2     V2     M3     V3     M4     V4     M5     V5     M6     V6
    CutSpcTbl            0      0      0      0    356      0    148      0     16      0      4
    EOL                  0   1442      0    289      0    334      0     30      0      6      0
    Metal Spacing       63    399      0   1865      0    327      0     22      0    127      0
    Recheck             25    521      0    456      0     80      0      1      0      0      0
    Short                0   1186     34    541      7    418      6     31      1     14      0
    eolKeepOut           0   6147      0    989      0   1478      0    162      0     28      0
    [INFO DRT-0267] cpu time = 09:04:13, elapsed time = 01:16:16, memory = 39255.92 (MB), peak = 47786.84 (MB)

Open
----

The route was stopped in its third pass, 4 hours 47 minutes after the
global route's end, so this run has no routed database, GDS or timing after
routing. The new grid and tree behave like run 11's in the router, and
markers at this pace need many more passes. The next route must start from a
kept global-route database, and more router threads (9 hours of CPU a pass on
eight) and the M2 end-of-line keep-outs (6,147 after the second pass) are the
first things to try. The routed tree's insertion and skew, setup after
routing, and the port budgets in sign-off stay unmeasured.
