Clock tree and hold margin: trials on run 24's placement
========================================================

Run 24's global-route stage spent most of its time in the hold repair, which
adds about one buffer an iteration on global-route parasitics, and its clock
tree read 104.7 ps of core skew and up to 511 ps of insertion on the project's
clock tree report (placement parasitics). Four changes were tried on run 24's
placement and tree databases, in sessions of their own and in a separate
work folder, on four threads.

Hold margin of the tree stage
-----------------------------

The tree stage repaired hold to 10 ps and global route to 15 ps, so every
endpoint between the two was left to the slower repair. Global routing of
the tree database with the platform's layer adjustment, timed in the
high-rate mode at FF before any repair, counts the endpoints under each
slack:

=============================== ======================= =======================
Hold slack at FF                Run 24 (tree at 10 ps)  Trial (tree at 15 ps)
=============================== ======================= =======================
Placement parasitics, under 15  5,063                   896
Global route, under 0           829                     325
Global route, under 10          2,811                   1,180
Global route, under 15          6,350                   2,649
Hold buffers in the tree stage  6,254                   9,770
Tree stage's hold repair        286 s (8 threads)       1,076 s (4 threads)
=============================== ======================= =======================

The trial tree also had leaf clusters of 50 (below). With the flow's own
clusters of 30 and the PLL pin buffers (below), the tree stage repaired 7,148
endpoints with 10,775 hold buffers in 546 s on four threads and ended at
+0.3 ps of setup at SS and +15.0 ps of hold at FF, as run 24 did on setup::

    [INFO RSZ-0032] Inserted 10775 hold buffers.
    [INFO FLW-0953] After the tree at slow: setup WNS 0.3 ps, hold WNS 24.8 ps.
    [INFO FLW-0953] After the tree at fast: setup WNS 151.7 ps, hold WNS 15.0 ps.

The flow now repairs hold with 15 ps at both stages. That tree was not
routed globally, so its count under 15 ps at global route is not known.

Leaf clusters of 50
-------------------

Clusters of up to 50 registers gave 384 register clusters instead of 634
and one H-tree level less, but the core registers' clock arrived later, not
earlier, because each leaf buffer drives more load. Late arrivals at SS in
the high-rate mode, with clock wires estimated on M5 as the tree stage
estimates them:

=================== ============= ============= =============
Core flops          Min (ps)      Median (ps)   Max (ps)
=================== ============= ============= =============
Clusters of 30      373.0         391.1         424.2
Clusters of 50      363.1         397.2         417.6
=================== ============= ============= =============

The flow keeps clusters of 30.

Input buffers on the PLL pins
-----------------------------

The tree stage drives the clock mux gate straight from each PLL pin, 115 um
away, which loads the port's driving cell with 23 fF and gives 100 ps of
slew at the gate. A BUFx12 at each pin brought the core registers' median
arrival from 391.1 ps to 380.5 ps (minimum 362.4 ps, maximum 413.6 ps) on
run 24's tree, and the tree stage's own run with them gave the same figures
(median 380.5 ps, maximum 413.6 ps over the flops, SRAM clock pins 385.8 to
420.1 ps). The tree stage now inserts them.

The mux gate's output also reads 117 ps of late slew against 46 ps early,
because the timer carries the slew of the unbuffered ``test_mode`` net
(1.76 ns at the gate's select pin) through to the output although the pin is
held at 0. The global-route stage buffers that net, so the routed layout
does not see it, but the tree stage's repair does.

Clock slew repair without an extra stage
----------------------------------------

Run 19's clock skew came from the clock-slew buffers that the global-route
stage puts between a leaf driver and its far sinks, one stage deeper. The
repair now moves the far sinks onto a copy of the leaf driver fed from the
driver's own input net, at the same depth. On run 24's tree, at the flow's
56 ps limit, it moved the one register over the limit
(``read_return.alu_byte_enable[0]``, 81 um from its driver) and left
54.1 ps as the worst clock-pin slew::

    [INFO FLW-0975] Clock sinks over 56 ps: 1 on 1 nets, worst 97.1 ps.
    [INFO FLW-0976] Clock net clknet_1_0_0_read_return.operand_clock: 1 sinks get buffer clock_slew_0 at (82.8, 37.4) um, 81.4 um from the driver.
    [INFO FLW-0977] Clock sinks after the repair: worst slew 54.1 ps.

A net whose driver is not a buffer, such as a clock gate's output, still
gets an inserted buffer.

Not run
-------

None of these changes has been through detailed routing or sign-off's
extraction, so their effect on the routed skew, insertion and hold is not
known. The global-route counts are from a session with the high-rate mode's
constraints, not from the flow's own repair with the port budgets.
