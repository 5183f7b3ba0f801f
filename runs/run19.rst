Run 19: the mended RTL from an empty build folder to GDS
========================================================

Run 19 is ``make finish`` from an empty build folder at ``e1eca7a``: the
RTL of ``59a708a``, which holds the six mends since the freeze, and the flow
of ``c1d3638``, with the closure repairs before detailed routing
(``runs/run18.rst``). It ran on eight threads on a new machine. Run 18, the
same RTL with the flow as it stood during that run, was stopped in its
detailed route and has no routed database.

Synthesis to global route
-------------------------

Synthesis gave 142,906 cells and 26,932 um2, as in run 18. The steps took,
on eight threads (the global-route stage shared the machine for its first
eleven minutes with a run of sign-off's function checks on four cores)::

    1_2_yosys.log          6:11
    3_3_place_gp.log      12:06
    3_4_place_resized.log  5:34
    3_5_place_dp.log       4:22
    4_1_cts.log            6:59
    5_1_grt.log         1:50:58

The global-route stage repeated run 18's figures up to its threshold-voltage
swap: 80 clock sinks over 56 ps on five nets before the repair and 54.2 ps
after it, port budgets of -89.3 ps (setup, SS) and -29.0 ps (hold, FF), the
stock repair to -9.2 ps with 1,961 hold buffers, and the emulated scan shift
hold repair with 223 buffers, which left one endpoint::

    [WARNING RSZ-0064] Unable to repair all hold checks within margin.
    register_bridge.abort_sync.stage[1]$_DFF_P_/D (SDFHx1_ASAP7_75t_L)  289.84  244.20  -45.64 (VIOLATED)

The swap took 2,105 cells to SL in six rounds (run 18: 2,091), and after the
stage's legalization and last incremental route::

    [INFO FLW-0980] Routed globally at slow: setup WNS 1.8 ps, TNS 0.0 ps, hold WNS 23.6 ps.
    [INFO FLW-0980] Routed globally at fast: setup WNS 140.2 ps, TNS 0.0 ps, hold WNS 3.9 ps.
    Design area 30554 um^2 52% utilization.

In the repair's table the worst hold slack stays at -46.8 ps on
``register_bridge.request_sync.stage[1]`` from iteration 530 to the end
while the total falls, so the repair did not move the synchronizers' first
stages; why it did not is not yet known.
Yosys numbers the two stages of ``amo_sync`` from the output end, so
``stage[1]`` is the first stage, whose D comes from a fabric register
through one gate. On the database after the tree, with propagated clocks and
placement parasitics at the fast corner in scan shift, that path reads
-94.4 ps: the fabric register's clock arrives at 152.6 ps and the core
register's at 278.1 ps.

Detailed route
--------------

The router started from the global-route database at 12:08 and ran on
eight threads at up to 47.9 GB, with up to 23 GB of swap in use. Its first
three passes repeated run 18's counts, and it reached no marker in its
seventh pass, in 2 hours 21 minutes::

    [INFO DRT-0199]   Number of violations = 73860.
    [INFO DRT-0199]   Number of violations = 16413.
    [INFO DRT-0199]   Number of violations = 13790.
    [INFO DRT-0199]   Number of violations = 869.
    [INFO DRT-0199]   Number of violations = 159.
    [INFO DRT-0199]   Number of violations = 41.
    [INFO DRT-0199]   Number of violations = 0.
    Total wire length = 1593773 um.
    Total number of vias = 1972017.

==== ================ ================
Pass Run 16 markers   Run 19 markers
==== ================ ================
0    74,221           73,860
1    17,698           16,413
2    14,141           13,790
3    975              869
4    203              159
5    62               41
6    21               0
==== ================ ================

Fill, the final report and the GDS took 9 minutes more. The final report
reads a static drop of 1.24% on VDD (7.8 mV) at the slow corner with the
flow's own power estimate. The whole run took about 5 hours on this machine,
the global-route stage about 20 minutes longer than in run 18, while the
function checks shared the machine.

.. figure:: routed19.png

   Run 19 after detailed routing, as drawn by the flow's final report; the
   router left no marker to draw.
