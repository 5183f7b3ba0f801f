Runs
====

Each row is one run of the flow on the asap7 platform with eight cores.
Slack is at the slow corner in the high-rate mode at the stage reached, with
parasitics estimated from placement (ideal clocks before the tree) or from
global routing. Hold is the fast corner at that stage. Overflow is global
placement's own routing estimate (total overflow, share of tiles), or global
routing's where it ran. DRC is the detailed router's own count of markers at
its last pass. Area is standard cells with taps plus macros.

=== ========== ============= =================== ========== ========= ========== =========== ====== ===========
Run RTL        Core (um)     Stage reached       WNS (ps)   TNS (ns)  Hold (ps)  Overflow    DRC    Area (um2)
=== ========== ============= =================== ========== ========= ========== =========== ====== ===========
1   147k cells 316.7 x 186.3 global placement    not timed  not timed not timed  535         n/a    not reached
2   147k cells 330.5 x 194.4 global placement    not timed  not timed not timed  672 (4.64%) n/a    not reached
3   147k cells 330.5 x 194.4 detailed placement  -394.3     -180.3    -10.3      672 (4.64%) n/a    31,157
4   139k cells 316.7 x 186.3 detailed placement  3.1        0         -10.0      155 (0.93%) n/a    28,685
5   139k cells 316.7 x 186.3 placement, stopped  not timed  not timed not timed  not reached n/a    not reached
6   142k cells 316.7 x 186.3 clock tree repair   3.7        0         -5.2       103 (0.63%) n/a    29,297
7   142k cells 316.7 x 186.3 clock tree repair   -28.2      -1.7      not run    103 (0.63%) n/a    not reached
8   140k cells 316.7 x 186.3 global route        -113.1     -26.7     -17.1      0 (global)  n/a    31,036
9   140k cells 316.7 x 186.3 global route        -3.4       -0.01     -0.2 (SS)  0 (global)  n/a    31,222
10  140k cells 316.7 x 186.3 global route        -306.5     -663.5    -14.2 (SS) 0 (global)  n/a    31,378
11  140k cells 316.7 x 186.3 GDS, two DRT passes -2.1 (GRT) -0.005    2.2 (SS)   0 (global)  17,330 31,161
11  (sign-off) 316.7 x 186.3 routed, base        -81.2      -26.5     1.6 (FF)   n/a         17,330 31,161
12  140k cells 316.7 x 186.3 ECO of run 11       -78.8      -9.5      4.7 (FF)   n/a         35,249 31,462
13  140k cells 316.7 x 186.3 global route        -156.5     -260.6    8.3 (FF)   0 (global)  n/a    31,251
14  140k cells 316.7 x 186.3 global route        -17.0      -0.250    8.4 (FF)   0 (global)  n/a    30,046
15  140k cells 316.7 x 186.3 DRT pass 2, stopped -17.0 GRT  -0.250    8.4 (FF)   0 (global)  17,555 30,046
16  140k cells 316.7 x 186.3 GDS, 11 DRT passes  -17.0 GRT  -0.250    8.8 (FF)   0 (global)  6      30,013
16  (sign-off) 316.7 x 186.3 routed, base        -98.0      -29.85    -9.6 (FF)  n/a         6      30,013
17  140k cells 316.7 x 186.3 ECO of run 16, GDS  -6.8 (ECO) -0.013    2.2 (FF)   n/a         3,419  30,307
18  143k cells 316.7 x 186.3 DRT pass 3, stopped -0.3 GRT   -0.0003   3.9 (FF)   0 (global)  13,790 30,554
19  143k cells 316.7 x 186.3 GDS, 7 DRT passes   1.8 GRT    0         3.9 (FF)   0 (global)  0      30,554
19  (sign-off) 316.7 x 186.3 routed, base        -69.2      -7.79     -6.6 (FF)  n/a         0      30,554
19  (ECO)      316.7 x 186.3 Vt swap, GDS        -39.0 ECO  -0.102    -6.6 (FF)  n/a         0      30,554
20  146k cells 316.7 x 186.3 placement, stopped  -236.2     -229.9    not run    not read    n/a    not reached
21  146k cells 316.7 x 186.3 global route        -115.0     -1.43     1.4 (FF)   not read    n/a    not reached
22  146k cells 316.7 x 186.3 global route, lost  -39.5      not read  not run    not read    n/a    not reached
23  146k cells 316.7 x 186.3 global route, stop  -39.4      -7.03     -40.1      not read    n/a    not reached
24  144k cells 316.7 x 186.3 global route, stop  -56.3      -10.09    -2.6       not read    n/a    not reached
25  144k cells 316.7 x 186.3 global route        -100.0     -12.95    -74.9 (FF) 0 (global)  n/a    not reached
=== ========== ============= =================== ========== ========= ========== =========== ====== ===========

Run 7 repeated run 6's tree on the same placed database to try numeric port
budgets; its slack is at the start of the repair after the tree, which was
stopped once run 8 had caught up. Run 8 is the
frozen RTL; its detailed route was stopped in the first pass (see
``run8.rst``). Run 9 repeats run 8 from the floorplan with the SRAMs on the
routing tracks and the repair at global route; its slack is at global route
after that repair, and its hold figure there is the slow corner's (the fast
corner read +10.0 ps). Its detailed route was stopped after two passes. Run 11
took the same flow to GDS; its slack and hold are those at global route, and
its DRC count is the router's after its second pass. The second row of run
11 is sign-off's own timing of that routed layout, one corner at a time with
its own extraction; the hold figure there is the functional modes' worst, and
scan shift misses hold (see ``run11.rst``). Run 12 is the ECO stage on run
11's routed database; its slack and hold are sign-off's, timed with
``--only`` on its own extraction (the stage's own timer read -41.6 ps on run
11's wires), and its DRC count is the router's after its one pass. Run 13 has the second
power grid and layer adjustments for global routing; its repair there ended
at -35.8 ps by its own count (-169.5 ps at its start), and the stage's last
incremental route left -156.5 ps. Run 14 has a shallower core tree and port
hold annotated at each corner, and global routing without the adjustments. Run 15
is run 14's flow from an empty build folder, whose figures equal run 14's up
to global route; its DRC count is the router's after its second pass, and
its route was stopped in the third. Run 16 measures the port budgets again at
global route and bounds the detailed route at eleven passes; its first row is
the flow's, its second sign-off's timing of the routed layout with no ECO
stage, whose hold figure is the functional modes' worst (see ``run16.rst``).
Run 17 is the ECO stage on run 16's routed database; its slack and hold are
the stage's own after its route, read on run 16's extraction, which does not
hold the new wires, and its DRC count is the router's at the end of its fifth
start, whose restart in the same session left 3,419 markers unrepaired (see
``run17.rst``). Run 18 is the RTL of ``59a708a``, with the six mends since
the freeze, from an empty build folder with the closure repairs made before
detailed routing; its figures are the flow's at global route, and its
DRC count is the router's after its third pass, and its route was stopped
in the fourth (see ``run18.rst``). Run 19 is the same RTL with the flow of
``c1d3638`` from an empty build folder to GDS; its figures are the flow's at
global route, and its DRC count is the router's after its seventh and last
pass; its second row is sign-off's timing of the routed layout with no ECO
stage, whose hold figure is the functional modes' worst, and its third the
wire-neutral ECO stage's own count on sign-off's extraction (see
``run19.rst``). Run 20 is the RTL of ``5c99cf3`` from an empty build folder,
stopped after the placement stage's repair, whose figures it gives (see
``run20.rst``). Run 21 is the RTL of ``0dcbe40`` from an empty build folder;
its figures are the flow's at global route, and it was not routed (see
``run21.rst``). Run 22 is run 21's placement with the clock gates' branch
balance after the tree; its global-route stage was lost with the machine
while its setup repair stood at -39.5 ps (iteration 3,050), the figure
given. Run 23 repeats run 22 from an empty build folder on a new machine;
its figures are those at the end of the global-route stage's setup repair,
with the hold repair's worst and the setup repair's own TNS, and the stage
was stopped in its hold repair (see ``run23.rst``). Run 24 is the RTL with
the shorter pick paths from an empty build folder, with its figures taken in
the same way (see ``run24.rst``). Run 25 is the RTL with the bridge,
read-phase and refresh mends and the lookup a cycle ahead from an empty build
folder; its setup figures are those at the end of the global-route stage's
setup repair, and its hold figure is the port budgets' at FF before that
repair (see ``run25.rst``).

Records:

- ``lane_count.rst``: the cell count at the first synthesis and the choice of eight ALU lanes.
- ``synth_memories.rst``: synthesis stalled on register arrays inferred as memories.
- ``fence_after_placement.rst``: the pass-through fence made global placement diverge.
- ``first_placement.rst``: core size, the flow's supply checks, and timing of the first placed RTL (runs 1 to 3).
- ``second_placement.rst``: the core sized from those runs, and the pipelined RTL placed with positive slack (run 4).
- ``checks_on_bad_inputs.rst``: each flow check and script failing once on a damaged input.
- ``scan_and_clock_tree.rst``: scan stitching, the scan enable in the flow's constraints, and the first clock tree (runs 5 and 6).
- ``crossings_and_tree_trial.rst``: the crossings the sign-off found and their fixes, and a trial tree (runs 7 and 8).
- ``rtl_freeze.rst``: the RTL freeze, the outline, and the checks on the frozen RTL.
- ``run8.rst``: the frozen RTL through the clock tree and global routing, and its stopped detailed route.
- ``run9.rst``: run 8 repeated from the floorplan with the SRAMs on the routing tracks, through global routing and the first passes of detailed routing.
- ``rate_change_sim.rst``: the rate-change simulation with delays on the mux cells.
- ``run10.rst``: run 9 with more of M2 to M4 reserved at global route, which lost 303 ps of setup there.
- ``run11.rst``: the frozen RTL to a first GDS, with two detailed-route passes, and the whole sign-off run and own checks on that layout.
- ``run12.rst``: the ECO stage on run 11's routed database, and the whole sign-off run on its layout.
- ``run13.rst``: a second power grid and layer adjustments for global routing, through global route.
- ``run14.rst``: a shallower core tree, the PLL pins straight to the mux gate, SRAM clock buffers, and port hold exact at each corner in the flow's repair.
- ``run15.rst``: run 14's flow from a clean checkout, through detailed routing.
- ``run16.rst``: port budgets measured at global route, eleven detailed-route passes to six markers, the routed layout's sign-off, clock tree and rate change.
- ``run17.rst``: the ECO stage on run 16 with a threshold-voltage swap for setup and buffers for far clock sinks, its router's stops on pins without access point, and a layout with 3,419 markers after a restart in the same session.
- ``run18.rst``: the mended RTL from an empty build folder, with the closure repairs before detailed routing, and the global-route stage's stops on EST-0104 after a threshold-voltage swap.
- ``run19.rst``: the mended RTL from an empty build folder to GDS, seven detailed-route passes to no marker, and the routed layout's sign-off.
- ``clock_clusters.rst``: the clock tree step again on run 19's placement, and the leaf cluster diameter that keeps far registers off clock-slew buffers.
- ``run20.rst``: the first placement of the RTL with the bridge, refresh and intake mends, its setup at the placement repair, and the registers added on its worst paths.
- ``run21.rst``: the RTL with those registers through placement and the clock tree, the core tree's early gated branch, and the global-route stage's stop on a dont_touch port cell.
- ``run23.rst``: run 22 again on a new machine, the scan shift output hold of the fabric ports, and the global-route stage's setup and hold repairs.
- ``run24.rst``: the pick paths' RTL through the clock tree to the global-route stage's hold repair, and the logic that loses most between placement and global route.
- ``column_winner_trial.rst``: the column pick's own age winner, proved equal at the ports, placed, through the tree and to the start of global routing.
- ``wire_scale_trial.rst``: run 24 again from global placement with the placement repair on heavier wires, to the end of the global-route setup repair.
- ``pick_paths_trial.rst``: the column pick's channel mask moved after the age order and the write pick's fields selected one-hot, proved equal at the ports and placed from synthesis.
- ``lookup_path_trial.rst``: the batch table's key comparisons made a cycle ahead from the request FIFO's next word, proved equal at the ports, placed from synthesis and timed on global-route parasitics before repair.
- ``tree_trials.rst``: the tree stage's hold margin, leaf clusters of 50, buffers at the PLL pins and far clock sinks on copies of their leaf driver, on run 24's placement and tree.
- ``pick_bank_trial.rst``: each batch's bank readiness registered a cycle ahead of the column pick, proved equal at the ports, placed from synthesis and timed on global-route parasitics before repair; not in the tree.
- ``run25.rst``: the RTL with the bridge, read-phase and refresh mends and the lookup a cycle ahead, through the tree stage with the new hold margin and clock changes, to the global-route stage's repairs.

``placed.png`` shows run 6 after detailed placement: macros dark grey, the
pass-through fence as a black frame at the centre, and the flops of the main
units in colour (batch table blue, bank state red, scheduler orange, in-flight
table green, ALU purple, merge buffer brown, read return pink, request FIFO
cyan, response FIFO olive). Combinational cells lose their unit's name in flat
synthesis and are grey.

``routed.png`` shows run 11's routed layout as the flow's final report draws it
(``final_routing``), reduced to 1,200 pixels with 64 colours by ImageMagick
(``convert final_routing.webp.png -resize 1200x -colors 64 -strip
routed.png``). The white crosses are the detailed router's remaining markers.

``routed17.png`` shows run 17's layout after the ECO stage in the same way
(``final_all``, ``-resize 1100x -colors 128``). The white crosses are the
3,419 markers that the router left.

``routed16.png`` shows run 16's routed layout as the flow's final report draws
it (``final_all``), reduced by ImageMagick (``convert final_all.webp.png
-resize 1100x -colors 128 PNG8:routed16.png``). The white crosses are the
router's six remaining markers.

``routed19.png`` shows run 19's routed layout in the same way (``final_all``,
``-resize 1100x -colors 128 PNG8:routed19.png``); its router left no marker.

