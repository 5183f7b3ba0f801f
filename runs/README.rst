Runs
====

Each row is one run of the flow on the asap7 platform with eight cores.
Slack is at the slow corner in the high-rate mode, with parasitics estimated
from placement and ideal clocks, so it is an estimate until routing. Hold is
the fast corner before the clock tree, where it is not yet repaired. Overflow
is global placement's own routing estimate (total overflow, share of tiles).
No run has been routed, so there is no DRC count yet. Area is standard cells
with taps plus macros.

=== ========== ============= ================== ========= ========= ========= =========== === ===========
Run RTL        Core (um)     Stage reached      WNS (ps)  TNS (ns)  Hold (ps) Overflow    DRC Area (um2)
=== ========== ============= ================== ========= ========= ========= =========== === ===========
1   147k cells 316.7 x 186.3 global placement   not timed not timed not timed 535         n/a not reached
2   147k cells 330.5 x 194.4 global placement   not timed not timed not timed 672 (4.64%) n/a not reached
3   147k cells 330.5 x 194.4 detailed placement -394.3    -180.3    -10.3     672 (4.64%) n/a 31,157
4   139k cells 316.7 x 186.3 detailed placement 3.1       0         -10.0     155 (0.93%) n/a 28,685
5   139k cells 316.7 x 186.3 placement, stopped not timed not timed not timed not reached n/a not reached
6   142k cells 316.7 x 186.3 clock tree repair  3.7       0         -5.2      103 (0.63%) n/a 29,297
=== ========== ============= ================== ========= ========= ========= =========== === ===========

Records:

- ``lane_count.rst``: the cell count at the first synthesis and the choice of eight ALU lanes.
- ``synth_memories.rst``: synthesis stalled on register arrays inferred as memories.
- ``fence_after_placement.rst``: the pass-through fence made global placement diverge.
- ``first_placement.rst``: core size, the flow's supply checks, and timing of the first placed RTL (runs 1 to 3).
- ``second_placement.rst``: the core sized from those runs, and the pipelined RTL placed with positive slack (run 4).
- ``checks_on_bad_inputs.rst``: each flow check and script failing once on a damaged input.
- ``scan_and_clock_tree.rst``: scan stitching, the scan enable in the flow's constraints, and the first clock tree (runs 5 and 6).

``placed.png`` shows run 6 after detailed placement: macros dark grey, the
pass-through fence as a black frame at the centre, and the flops of the main
units in colour (batch table blue, bank state red, scheduler orange, in-flight
table green, ALU purple, merge buffer brown, read return pink, request FIFO
cyan, response FIFO olive). Combinational cells lose their unit's name in flat
synthesis and are grey.
