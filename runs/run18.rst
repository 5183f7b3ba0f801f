Run 18: the mended RTL, with the closure repairs before detailed routing
=========================================================================

Run 18 is ``make finish`` from an empty build folder on the RTL of
``59a708a``, which holds the six mends since the freeze (age limit, tRAS,
the ALU assertion, the TIMING1 ranges, the read-phase flush and the reset
crossings), on eight threads. Synthesis gave 142,906 cells and 26,932 um2,
against 140,444 cells and 26,741 um2 for the RTL of ``f0f0de2`` on the same
machine. Global routing reported no overflow.

Closure repairs before detailed routing
---------------------------------------

Run 17 made its repairs on run 16's routed database and had to route 6,785
nets again, and its router left 3,419 markers. The flow now makes them
before detailed routing (``flow/closure.tcl``, called from
``flow/pre_global_route.tcl``):

- before global routing, on placement parasitics, slew in every mode with
  the test pins' constants lifted, the scan clock's input buffer, and a
  buffer for each group of far clock sinks;
- after the stock repair at global route, hold with the scan shift check
  emulated (the same-edge check from ``clk_fabric`` to ``clk_core`` back,
  shifted by 85 ps), then the setup paths left swapped to their SL twins
  with a margin of 25 ps.

The ECO stage on the routed database then only swaps threshold-voltage
flavours on the routed extraction, which changes no wire, unless
``ECO_WIRE_NEUTRAL=0`` is given.

Before the mended RTL reached the stage, the new hooks ran on run 16's RTL
and tree in a build folder of their own. There the swap alone read::

    [INFO FLW-0981] Port budgets on global-route parasitics at slow: setup WNS -94.6 ps, hold WNS -23.9 ps.
    [INFO FLW-0970] Vt swap round 1: 2254 paths under 25 ps at slow, 2993 cells to SL; setup WNS -8.3 ps, TNS -11.9 ps; SL share 10.5%.
    [INFO FLW-0970] Vt swap round 5: 1 paths under 25 ps at slow, 10 cells to SL; setup WNS 28.8 ps, TNS 0.0 ps; SL share 10.6%.

and the stock repair that followed stopped::

    [ERROR EST-0104] inconsistent parasitics state

Estimating the parasitics again after the swap, and swapping through odb's
``swapMaster`` in place of ``replace_cell``, did not help: run 18's first two
starts of the stage stopped the same way, in the first repair after the
swap. In the third trial on run 16's RTL the swap's last round read
+24.4 ps, and the repair, once the parasitics were estimated again, found 34
endpoints under 0, so the timer reads a swapped cell's nets optimistically
until they are annotated again.
The swap now comes last in the stage, after the stock repair and the hold
repair, and the parasitics are estimated again after each of its rounds.

Global route
------------

The third start ran the stage to its end in 1 hour 29 minutes on eight
threads. Before global routing, with the test pins' constants lifted, the
repair found 80 clock sinks over 56 ps on five nets (worst 163.7 ps) and
gave them buffers, and three nets needed slew buffers::

    [INFO FLW-0975] Clock sinks over 56 ps: 80 on 5 nets, worst 163.7 ps.
    [INFO FLW-0977] Clock sinks after the repair: worst slew 54.2 ps.

On global-route parasitics the port budgets read::

    [INFO FLW-0981] Port budgets on global-route parasitics at slow: setup WNS -89.3 ps, hold WNS -10.6 ps.
    [INFO FLW-0981] Port budgets on global-route parasitics at fast: setup WNS 140.2 ps, hold WNS -29.0 ps.

The stock repair worked on 224 of 2,249 endpoints under 0 and ended at
-9.2 ps, and its hold repair put in 1,961 buffers. With the scan shift check
emulated, 404 endpoints missed hold by up to 91.7 ps; 223 buffers took all
but one of them into the margin, and the last, a first synchronizer stage in
the register bridge, stayed at -45.6 ps::

    [WARNING RSZ-0064] Unable to repair all hold checks within margin.
    register_bridge.abort_sync.stage[1]$_DFF_P_/D (SDFHx1_ASAP7_75t_L)  289.84  244.20  -45.64 (VIOLATED)

The emulation asks about 30 ps more than scan shift at the fast corner, so
sign-off's figure there will be smaller. The swap then took 2,091 cells to
SL in six rounds, and after the stage's legalization and last incremental
route::

    [INFO FLW-0980] Routed globally at slow: setup WNS -0.3 ps, TNS -0.3 ps, hold WNS 23.6 ps.
    [INFO FLW-0980] Routed globally at fast: setup WNS 140.2 ps, TNS 0.0 ps, hold WNS 3.9 ps.

========================== ============= =============
At global route            Run 16        Run 18
========================== ============= =============
Setup WNS at SS            -17.0 ps      -0.3 ps
Setup TNS at SS            -0.250 ns     -0.0003 ns
Hold WNS at FF             +8.8 ps       +3.9 ps
Overflow                   0             0
Standard cells and macros  30,013 um2    30,554 um2
SL share                   8.6% (routed) 9.6%
========================== ============= =============

Run 16's flow made no scan shift hold repair before detailed routing.

Crossings after the tree
------------------------

Sign-off's crossings check, run alone on the database after the clock tree
(``4_cts.odb``, which holds the scan chains), passes with the narrowed
entries of the reset crossings::

    PASS  crossings    14 of 14 items passed, 83 s
            note: listed with a reason, and not verified: other/core_reset_sync.stage, other/fabric_rst_n, other/clock_mux.enable_high_flop

The same entries fail on the synthesized netlist of ``f0f0de2``, with 26
crossings that no entry lists, among them ``core_reset_sync.stage[1]``
(``clk_high``) to ``response_fifo.fifo.push_busy_sync.stage[1]``
(``clk_fabric``).

Detailed route, stopped
-----------------------

The router started from the global-route database at 07:22 and ran on
eight threads at up to 46.8 GB with swap in use. Its first passes matched
run 16's::

    [INFO DRT-0199]   Number of violations = 73860.
    [INFO DRT-0199]   Number of violations = 16413.
    [INFO DRT-0199]   Number of violations = 13790.

==== ================ ================
Pass Run 16 markers   Run 18 markers
==== ================ ================
0    74,221           73,860
1    17,698           16,413
2    14,141           13,790
==== ================ ================

The run was stopped in the fourth pass,
so run 18 has no routed database, GDS or sign-off yet. Restarting it needs
only ``make finish``, from the saved ``5_1_grt.odb``. Not run on run 18:
the ECO stage, the views, the own checks, gatesim, equivalence and every
sign-off item but crossings.
