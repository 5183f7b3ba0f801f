Run 17: the ECO stage on run 16's routed layout
===============================================

Run 17 is the ECO stage (``make eco``, ``flow/eco.tcl`` of ``638cb56``) on
run 16's routed database, in the flow variant ``eco`` on eight threads. It
read sign-off's extraction of run 16 (``ECO_SPEF_DIR`` with links to the
``SS`` and ``FF`` SPEF of that sign-off run as ``slow.spef`` and
``fast.spef``). Its first start stopped in the router's third pass, and
two later starts with the fixes below did not reach a routed database.

Threshold-voltage swap for setup
--------------------------------

The library's L, R and SL cells of one function and size share one layout
and differ only in their implant layers, so a swap between them moves no
cell and changes no wire. ``flow/vt_swap.tcl`` takes every combinational
cell on the worst path to each endpoint under the 5 ps margin at SS to its
SL twin, round by round, and the stage no longer counts such a swap as a
touched instance. The clock network, registers, macros and the port buffers
(dont_touch) stay as they are. On sign-off's parasitics::

    [INFO FLW-0991] ECO before at slow: setup WNS -98.0 ps, TNS -29892.4 ps, hold WNS 1.1 ps.
    [INFO FLW-0970] Vt swap round 1: 1537 paths under 5 ps at slow, 2131 cells to SL; setup WNS -49.4 ps, TNS -225.0 ps; SL share 10.1%.
    [INFO FLW-0970] Vt swap round 2: 21 paths under 5 ps at slow, 104 cells to SL; setup WNS -33.4 ps, TNS -150.6 ps; SL share 10.1%.
    [INFO FLW-0970] Vt swap round 6: 5 paths under 5 ps at slow, 31 cells to SL; setup WNS -19.3 ps, TNS -65.6 ps; SL share 10.2%.

Six rounds swapped 2,362 cells. The five endpoints left are ``batch_table.pick_bank[0]`` to ``[4]``, whose
paths start at ``bank_state.bank_row_ready`` and run through two buffered
nets of 44 and 23 loads whose wires alone cost 150 to 190 ps. The stage's
setup repair then took them to +5.0 ps with 2 buffers, 52 larger cells,
139 further swaps and 41 pin swaps. A trial of the swap alone in a
separate session, before the stage ran, read the same figures (-98.0 ps to
-19.9 ps in 67 s).

============================== ================ ================
Setup at SS, high-rate mode    Before the stage After the repair
============================== ================ ================
Worst slack                    -98.0 ps         +5.0 ps
Total negative slack           -29.89 ns        0
Endpoints under 0              1,350            0
SL share of standard cells     8.6%             10.2%
============================== ================ ================

These are the stage's own figures on run 16's extraction, before its router
ran. They are no sign-off figures: the rerouted nets and the new cells get
their parasitics only from a new extraction.

Clock sink slew
---------------

Sign-off read 34 clock pins over 60 ps at TT on run 16. The worst of them,
``request_fifo.fifo.push_stage.stage_data[72]``, sits 130 um from its leaf
buffer (``clkbuf_leaf_94_ahb_slave.clock``), and the others hang from leaves
of the read return's operand clock and the ALU's register clock 36 to 97 um
away. ``flow/clock_slew.tcl`` gives each group of such sinks that reads over
56 ps at the worst corner, and lies more than 20 um from its driver, a
``BUFx12`` at the group's centroid::

    [INFO FLW-0975] Clock sinks over 56 ps: 41 on 6 nets, worst 111.7 ps.
    [INFO FLW-0976] Clock net clknet_leaf_94_ahb_slave.clock: 1 sinks get buffer clock_slew_7 at (44.1, 130.8) um, 130.0 um from the driver.
    [INFO FLW-0977] Clock sinks after the repair: worst slew 52.8 ps.

Eight buffers were placed. The figure after the repair rests on estimated
wires for the new nets.

Hold and slew
-------------

With the test pins' constants lifted, ``repair_design`` put 71 buffers on
53 nets for slew. Every port budget's minimum side now asks 12 ps more in
the stage (``ECO_PORT_HOLD_RESERVE``), since the stage read -0.5 ps of port
hold at FF on run 16 where sign-off read -9.6 ps. With the scan shift hold
check emulated, hold repair started at -110.9 ps on 489 endpoints
(synchronizer inputs in the register bridge and the FIFOs) and ended at
+5.0 ps with 3,886 buffers. Once the emulation was in place the stage read
-333.3 ps of setup at SS, so the crossings from ``clk_fabric`` to ``clk_core``
had evidently lost their 1 ns bound in the session. The stage now reads the
constraints again after that repair (``FLW-0997`` reports the slack); the
repair itself, which keeps to the setup slack it sees, may have placed
fewer buffers on those paths than it could have.

Routing, and the stop
---------------------

::

    [INFO FLW-0993] ECO: 4014 instances added, resized or moved; 6783 nets routed again.

==== ========== ========
Pass Elapsed    Markers
==== ========== ========
0    27 min     35,754
1    26 min     4,517
2    stopped    (DRT-1231)
==== ========== ========

Two minutes into the third pass the router stopped::

    [ERROR DRT-1231] Pin request_fifo.fifo.store\[804\]$_DFFE_PP_/SE does not have access point

The pin's net was not among those the stage had routed again. The stage now
destroys the wires of such pins' nets as well (``ECO_REROUTE_PINS``, this
pin by default). The stage from the start to the stop took 77 minutes; the
router peaked at 47.7 GB with swap in use.

A second start repeated the first one's repair figure for figure, and read
the constraints again after the scan shift hold repair::

    [INFO FLW-0997] ECO: constraints read again after the scan shift hold repair; setup WNS at slow 5.0 ps.

so the -333.3 ps had come from the emulation alone. It then stopped on
``FLW-0998``, since the database keeps the register's bus brackets escaped
(``store\[804\]``) and the stage looked the name up without them. The
lookup now tries both forms, and a third start reached its router with the
pin's net among those routed again::

    [INFO FLW-0999] ECO: 1 nets of pins without access point are routed again.
    [INFO FLW-0993] ECO: 4014 instances added, resized or moved; 6784 nets routed again.

It was stopped in pin access, since its route would have taken about two
hours more. Whether other pins stop the router in later passes is still not
known.

Fourth and fifth starts
-----------------------

The fourth start repeated the repair figure for figure and routed both
listed nets afresh (6,785 nets). Its router passed the point of the first
stop and then stopped on another register pin that the stage had not
touched, 4 minutes 40 seconds into the third pass::

    [INFO DRT-0199]   Number of violations = 35765.
    [INFO DRT-0199]   Number of violations = 4535.
    [ERROR DRT-1231] Pin batch_table.next\[351\]$_DFFE_PP_/D does not have access point

Each such stop had cost the whole start, so the stage (``8ed8122``) now
saves the database after its global route (``6_0_eco_global_route.odb``),
runs the router's pin access on its own beforehand and routes afresh the
net of every standard-cell pin that it leaves without a preferred access
point, and starts the router again, in the same session, on the net of any
pin that stops it (up to three times, ``ECO_ROUTE_RETRIES``). In the fifth
start the separate pin access found no such pin::

    [INFO FLW-0988] ECO: 0 standard-cell pins without access point after pin access; 7936 pins of new cells with one.

so the stops do not come from the access points stored in the database.
The router again stopped in its third pass, on a third untouched pin, and
started again::

    [INFO DRT-0199]   Number of violations = 35758.
    [INFO DRT-0199]   Number of violations = 4543.
    [ERROR DRT-1231] Pin request_fifo.fifo.pop_data\[88\]$_DFFE_PP_/SE does not have access point
    [WARNING FLW-0987] ECO: the router stopped on request_fifo.fifo.pop_data\[88\]$_DFFE_PP_/SE; its net net34299 is routed again.
    [INFO DRT-0199]   Number of violations = 39187.

All three stopping pins are scan or data inputs of registers (SE twice, D
once) on nets that the repair did not change, so the router meets them only
when its third pass rips up nets around the remaining markers.

The restarted router began with 3,419 markers already counted, which the
first attempt's wires had left in the session, and ended with exactly
those::

    [INFO DRT-0199]   Number of violations = 39187.
    [INFO DRT-0199]   Number of violations = 7975.
    [INFO DRT-0199]   Number of violations = 3441.
    [INFO DRT-0199]   Number of violations = 3419.
    [INFO DRT-0198] Complete detail routing.
    [INFO DRT-0267] cpu time = 09:16:40, elapsed time = 01:22:59, memory = 42772.22 (MB), peak = 47747.20 (MB)

From its seventh pass to its thirty-first, each pass took no time and
changed nothing, so the router did not work on those markers at all. The
restart in the same session therefore does not serve: a restart must begin
in a new session, from the saved global-route database, or a new router
session must repair the markers of the written database. Neither has run.
The stage then wrote its database and the flow's final report and GDS ran,
so run 17 has a layout with 3,419 markers (``eco_route_drc.rpt``):

============================= =======
Marker                        Count
============================= =======
M2 end-of-line keep-out       1,576
Short                         981
Metal spacing                 464
End-of-line spacing           310
Cut spacing                   76
Cut short                     12
============================= =======

By layer, 2,190 lie on M2, 766 on M3 and 271 on M4, and 338 involve VDD or
VSS (60 of the shorts). ``routed17.png`` shows them as white crosses,
densest in the band through the core's middle and in the column at its
centre. The start from the stage's first command to its GDS took 3 hours
29 minutes.

On sign-off's extraction of run 16, which does not hold the new wires, the
stage read after the route::

    [INFO FLW-0991] ECO after at slow: setup WNS -6.8 ps, TNS -13.0 ps, hold WNS 18.3 ps.
    [INFO FLW-0991] ECO after at fast: setup WNS 130.3 ps, TNS 0.0 ps, hold WNS 2.2 ps.
    [INFO FLW-0992] ECO after: 120 slew and 0 capacitance misses.

======================== ============== ==================
At the stage's own count Run 16         Run 17 after route
======================== ============== ==================
Setup WNS, SS            -98.0 ps       -6.8 ps
Setup TNS, SS            -29.89 ns      -13.0 ps
Hold WNS, FF             -8.4 ps        +2.2 ps
Slew misses              271            120
======================== ============== ==================

Sign-off, first items
---------------------

``signoff run -D variant=eco -j 9 --out build/signoff/run17 --only ...``
with the same items as run 16's sign-off started on the layout. At this
record it had finished these items (the tool's lines, shortened)::

    PASS  drc          3 of 3 items passed, 1216 s
    FAIL  lvs          7 of 8 items passed, 614 s
            fail pending/shorts: nothing fails under the pending row matutum_amo:lvs:shorts: remove the row
    FAIL  slack        56 of 68 items passed, 1262 s
            fail setup/high_rate/SS: -0.042822 ns (at least 0), rate_control.state[3]$_DFF_P_/QN to batch_table.pick_bank[1]$_DFFE_PP_/D; 11 of 47126 endpoints miss, by 0.1914 ns in all
            fail hold/high_rate/FF: -0.042117 ns (at least 0), req_operand[8] to request_fifo.fifo.push_stage.stage_data[72]$_DFF_P_/D; 97 of 47105 endpoints miss, by 0.4825 ns in all
            fail hold/scan_shift/FF: -0.039759 ns (at least 0), register_bridge.fabric_recovered$_SDFFE_PN0P_/QN to register_bridge.abort_seen$_SDFF_PN0_/D; 489 of 47112 endpoints miss, by 5.174 ns in all
    FAIL  electrical   10 of 20 items passed, 1258 s
            fail slew/high_rate/SS: 20 pins over; worst _145392_/A 0.3821 ns (at most 0.32)

Size, structure, placement, grid, equivalence, crossings, gatesim, macros,
parasitics, corners and power passed. The DRC deck and the LVS trace find
nothing in the GDS, so the router's 3,419 markers, whatever they are, break
none of the deck's rules and short no nets. The scan clock's buffer, the
removal checks in scan shift and ``pass_out[184]``'s output setup are met,
and their pending rows were taken out.

========================== ================== ===========================
Sign-off item              Run 16             Run 17
========================== ================== ===========================
Setup, high-rate, SS       -98.0 ps, 1,350    -42.8 ps, 11
Hold, functional, FF       -9.6 ps, 184       -42.1 ps, 97
Hold, scan shift, FF       -80.5 ps, 763      -39.8 ps, 489
Removal, scan shift, SS    -99.3 ps, 6        met
Output hold, scan shift    -10.9 ps, 23       -16.0 ps, 59
Slew pins at SS            271                20
LVS short                  1                  0
========================== ================== ===========================

Functional hold got worse at the one register the clock-slew buffer moved,
``request_fifo.fifo.push_stage.stage_data[72]``, whose clock now arrives
later behind ``clock_slew_7`` while its input port budget counts from the
tree's mean arrival. The stage's own hold repair read +2.2 ps there on run
16's extraction, which does not hold the buffer's new wires. The setup
endpoints left are ``batch_table.pick_bank``, as before the stage.

What was not run
----------------

The sign-off items routing, clocks, sdc, constrained, exceptions and ir had
not finished when this record was written and the run was stopped at the
end of the working session, so run 17 has no verdict. The own checks ran
beside it and were stopped with it.
