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
