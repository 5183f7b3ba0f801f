Scan chains and the first clock tree
====================================

Run 6 took the RTL of commit ``f93cd00`` (port registers, per-bank refresh,
fabric test select) through scan stitching and placement into the clock tree.
Run 5 had started on the RTL of ``c486ce3`` and was stopped in global
placement when that RTL landed, so it has no figures.

Synthesis gave 141,659 cells (26,799 um2), against 139,051 in run 4. The scan
swap replaced 22,943 flops and left 34 set/reset flops plain.

Scan chains
-----------

The chains are stitched right after global placement, by location, in bands
across the core. The flow printed::

   [INFO FLW-0945] Scan stitch: 20120 core and 2823 fabric flops.
   [INFO FLW-0943] Scan chain 0: 1437 core flops, ends on merge_buffer.stage\[0\].data\[34\]$_DFF_P_.
   [INFO FLW-0943] Scan chain 12: 1411 fabric_clk flops, ends on request_fifo.fifo.store\[510\]$_DFFE_PP_.
   [INFO FLW-0944] Scan stitch: 22943 flops in 16 chains, 2 on the fabric clock.

The floorplan check's chain walk then failed on the placed database::

   check_floorplan: scan_chains  FAIL  chain 12 does not reach scan_out[12] after 705 flops, ...

The chains were whole. Timing repair had put buffers on some shift nets, and
the walk stopped at the first one. It now follows buffers and inverters, and
passes with 16 chains of 1,411 to 1,438 flops. The scan shift simulation
(``scripts/scan_shift_sim.sh``) shifted a pattern through all 16 chains on the
stitched and on the placed netlist and passed, and it failed as intended on a
copy with one shift pin cut.

Scan enable in the flow
-----------------------

The flow's constraints free ``scan_enable`` so that its net is buffered and the
shift paths get hold repair. At first it kept the functional scan budget of
625 ps, and the repair after global placement started from::

   0* | ... | -263.876 | -5789.4 | -1158907.6 | 15191 | pass_through.pass_out\[173\]$_DFF_P_/SE

Every mode holds the enable constant, so its budget is only a bound for the
tree of 23,000 pins. It now gets a whole core period, and the placement stages
read the implementation constraints again before repair, so the run restarted
from the repair step::

   0* | ... | -147.102 | -5525.5 | -35250.9 | 1565 | batch_table.pick_bank\[4\]$_DFFE_PP_/D

The first repair after the clock tree then stopped on shift paths from the scan
ports (``request_fifo.fifo.store\[1098\]$_DFFE_PP_/SI`` at -222.6 ps), which no
mode times at the functional budget either. The scan ports now get a whole
period in the flow as well, and the tree was built again.

Placement results
-----------------

Global placement ended with a routing overflow of 103.2 in 0.63% of the tiles.
Estimated parasitics and ideal clocks, from ``scripts/report_timing.tcl`` on
the placed database:

========== ====== ============== ============== ==============
Mode       Corner Setup WNS (ps) Setup TNS (ns) Hold WNS (ps)
========== ====== ============== ============== ==============
high_rate  slow   3.7            0              11.9
high_rate  fast   239.1          0              -5.2
low_rate   slow   83.7           0              11.9
low_rate   fast   239.1          0              -5.2
scan_shift slow   521.4          0              12.6
scan_shift fast   551.6          0              -5.2
========== ====== ============== ============== ==============

The link ports are no longer among the worst paths, and low rate gained 79 ps
over run 4, where the fabric paths had set it. Standard cells with taps take
20,415 um2, 49.7% of the core with the macros, and SLVT is 7.3% of 142,571
cells.

Clock tree
----------

The tree builder took the core tree from the mux gate (18,562 register sinks,
six clock gates) and the fabric tree from the new test select (2,833 sinks).
The eight SRAM clock pins were taken off before the tree and hung on the leaf
of the nearest register of the core tree after it, between 3.3 and 44.4 um
from that register. Building the tree took 8.5 minutes.

Timing repair after the tree is slow on this design. About ten repair
iterations take three minutes, against about 800 in five minutes before the
tree. The repair started at -77.4 ps with 478 failing endpoints and had reached
-1.4 ps, with four endpoints failing, after 789 iterations, nearly three hours
in::

   0* | ... |  -77.440 | -6821.9 | -14453.0 | 478 | pass_through.pass_out\[190\]$_DFF_P_/SE
   789+ | ... |  -1.439 | -6565.3 |     -1.4 |   4 | batch_table.pick_bank\[1\]$_DFFE_PP_/D

The setup pass had not printed its final line, and the hold pass had not
run, when this record was written, so the run has no saved tree database yet.

A separate session on the placed database of run 6 (tree built with the same
settings, four threads) measured where the time goes:

=========================================== ==================== ====================
Step                                        Budgets as numbers   Budgets from pins
=========================================== ==================== ====================
Reading the implementation constraints      not measured         454 s
First full timing update                    408 s                424 s
Ten cell swaps, each with a timing update   4.5 s                15.8 s
=========================================== ==================== ====================

Budgets counted from reference pins make each incremental update about 3.5
times slower, and every full update takes about seven minutes at 145,000
cells. The flow should read the budgets as plain numbers (each budget plus the
mean clock arrival of its clock) for repair, and leave the reference pins to
the mode constraints that sign-off reads.

Not checked
-----------

No figure here comes from routed parasitics. The hold repair after the tree,
the skew and insertion report, global and detailed routing, and the routed
timing were not reached in this run.
