Run 25: the mended RTL to global route with the new tree settings
=================================================================

Run 25 is the RTL of ``482fa89`` (the register bridge, read-phase and
refresh mends and the lookup a cycle ahead) from an empty build folder on
eight threads. ``make global-route`` ran the flow of ``482fa89`` up to the
tree stage's database, whose steps are those of ``a3078f7``: hold repaired to
15 ps at the tree stage, buffers at the PLL pins, and far clock sinks moved
onto copies of their leaf driver. Its first global-route stage was stopped
in the setup repair, because the trial below showed that the stage would stop
in its scan shift hold repair. The stage was then run again from the tree's
database with the flow of ``b64c65b``, which releases the kept port cells for
that repair, and a third time with the flow of ``4f687c8`` after it stopped
in the other hold repair.

Synthesis to the clock tree
---------------------------

Synthesis gave 144,140 cells (27,194 um2). The placement repair ended at
+22.4 ps of setup at SS, worst on ``scheduler.burst_mask[31]``, and the tree
stage at +1.2 ps, with 11,265 hold buffers for 7,611 endpoints under its
15 ps margin::

    [INFO FLW-0970] After repair at slow: setup WNS 22.4 ps, TNS 0.0 ps.
    [INFO RSZ-0046] Found 7611 endpoints with hold violations.
    [INFO RSZ-0032] Inserted 11265 hold buffers.
    [INFO FLW-0953] After the tree at slow: setup WNS 1.2 ps, hold WNS 20.6 ps.
    [INFO FLW-0953] After the tree at fast: setup WNS 140.4 ps, hold WNS 15.0 ps.

The steps took 6:57 (synthesis), 13:39 (global placement), 7:28 (placement
repair), 5:30 (detailed placement) and 18:45 (clock tree).

The project's clock tree report on the tree's database (placement
parasitics, the platform's clock wire estimate, ``test_mode`` not yet
buffered) reads, at SS in the high-rate mode::

    Domain          Mode       Cnr   Flops Gates SRAM  Miss  Ins min Ins avg Ins max     Skew  NoSRAM   Cells Levels
    core_high_rate  high_rate  slow  20445     6    8     0    413.7   446.9   517.4    103.6    94.3     905      9
    fabric          high_rate  slow   2839     0    0     0    244.2   286.3   329.3     85.1    85.1     130      6

Global route
------------

The clock-slew repair found 58 sinks over 56 ps on five nets (worst
142.2 ps), most on leaves of the read return's gated operand clock with
registers 55 to 69 um from their leaf buffer, and moved them onto copies
of their leaf drivers, which left 53.1 ps. Global routing had no overflow
(37.5% of the resources).

On global-route parasitics the port budgets read -247.0 ps of setup at SS
and -74.9 ps of hold at FF (run 24: -194.4 ps and -16.5 ps), and the setup
repair, on the worst tenth of 3,788 failing endpoints, ended at -100.0 ps on
38 endpoints, again on the column pick's bank::

    [INFO FLW-0981] Port budgets on global-route parasitics at slow: setup WNS -247.0 ps, hold WNS -28.0 ps.
    [INFO FLW-0981] Port budgets on global-route parasitics at fast: setup WNS 95.1 ps, hold WNS -74.9 ps.
        final |      11 |    1835 |      328 |     10 |   110 |    +0.1% | -100.039 |   -12947.6 |     -516.6 |     38 | batch_table.pick_bank\[3\]$_DFFE_PP_/D

The stock hold repair then found 2,240 endpoints under its 15 ps margin
(runs 23 and 24: about 5,000), and at its iteration 470 (-29.2 ps, 967
buffers) it stopped the stage with the same error that had ended the trial
below, this time in the stock repair::

    [WARNING RSZ-3015] insertBufferBeforeLoads: no loads specified
    [ERROR RSZ-3009] insert_buffer failed on drvr_pin '_156394_/Y'.

``_156394_`` is the inverter on ``merge_buffer.dfi_pc0_wrdata[25]``'s
output, and its only load is the kept port cell of ``dfi_pc0_wrdata[25]``.
The flow of ``4f687c8`` therefore repairs setup alone in the stock step and
hold with the kept port cells released in both hold repairs, and the stage
was started a third time from the tree's database. Global routing took 11 minutes 40 seconds
and the pin access 6 minutes, and the setup repair about 55 minutes on eight
threads.

=============================================== =========== ===========
Figure                                          Run 24      Run 25
=============================================== =========== ===========
Cells after synthesis                           144,265     144,140
Placement repair, end (ps)                      +6.9        +22.4
Hold buffers in the tree stage                  6,254       11,265
Tree stage, setup at SS (ps)                    +0.3        +1.2
Global-route start, setup WNS at SS (ps)        -194.4      -247.0
Global-route start, hold WNS at FF (ps)         -16.5       -74.9
End of the setup repair, WNS (ps)               -56.3       -100.0
End of the setup repair, endpoints under 0      33          38
Endpoints under the hold margin at global route 4,905       2,240
=============================================== =========== ===========

The lookup's path no longer appears among the worst, but the column pick's
bank starts global routing 53 ps worse than in run 24 and the repair ends
44 ps worse. The RTL of the column pick is the same in both runs, so the
difference lies in the placement of the batch table and in what the refresh
mends add around the bank state; the trial of ``runs/pick_bank_trial.rst``
saw placements of RTL that differs by one flop move the same group by up to
100 ps. A layout that starts detailed routing from this stage would fall
far behind run 19's -39.0 ps after the ECO stage, so run 25 is not routed.

The trial that led to the restart
---------------------------------

Run 24's tree database, taken through the tree stage again with the flow of
``a3078f7`` (``runs/tree_trials.rst``) and then through the global-route
stage on four threads, ended its setup repair at -60.4 ps (run 24: -56.3 ps)
and found 1,670 endpoints under the hold margin, which the stock repair took
in about 20 minutes. The emulated scan shift hold repair after it then
stopped the stage::

    [WARNING RSZ-3015] insertBufferBeforeLoads: no loads specified
    [ERROR RSZ-3009] insert_buffer failed on drvr_pin '_138451_/Y'.

``_138451_`` is the inverter on ``ahb_slave.ahb_hrdata[22]``'s output, which
drives the port cell ``output1352`` and the flop's own hold multiplexer. With
80 ps more asked of the fabric outputs while scan shift is emulated, the
repair chose the port cell as the load to buffer, and that cell is kept
(dont_touch) since the tree stage for its annotated delays, so no load was
left. The flow of ``b64c65b`` releases the 2,571 kept port cells for that
repair and keeps them again after it.

Not run
-------

In the stage's third start the setup repair ended as before, and the hold
repair with the kept port cells released went past the iteration of the
stop: at iteration 610 it stood at -29.2 ps with 1,153 buffers. When this
record was written it was still running, so its end, the emulated scan shift
hold repair, the swap to SL and the last incremental route have not been
seen. Detailed routing,
the ECO stage, the own checks and sign-off were not run on this RTL, and the
tree's skew and insertion have not been measured on routed wires.
