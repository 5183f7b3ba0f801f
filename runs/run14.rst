Run 14: a shallower core tree and port hold at each corner
==========================================================

Run 14 repeats run 13 from the clock tree on, with three changes to the tree
stage and one to the port budgets that its repair uses. It takes run 13's
placed database unchanged. The tree stage ran in a trial folder on four
threads, and its result was copied into the flow variant ``run14``, whose
global route runs on eight. The same stage on eight threads, as a clean
``make`` runs it, wrote a database with the same checksum.

Causes
------

Run 12's routed core tree read 506.8 ps of insertion at SS against 350 ps.
Its latest path, read in sign-off's timer on the flow's SPEF, spent 140 ps
between the PLL pin and the clock mux output: 44.6 ps on the pin's 92 um net
to the die centre, where the placer puts the mux gate, 56 ps in two buffers
that the tree builder put in front of the gate, and 39 ps in the gate. The
tree after it had ten buffer levels of about 30 ps. The SRAM clock pins came
last, 52 ps after their leaf buffer, since each hung on a register's leaf net
up to 44 um away.

Run 13's repair after the tree inserted 15,909 hold buffers at 5,338
endpoints. A count by the net that each chain sits on put about 4,800 of them
on paths from input ports or to output ports. The numeric port budgets take
an input's earliest arrival from the fast corner and an output's latest
requirement from the slow one, so the slow corner saw every input about 90 ps
early, and the fast corner every output about 90 ps late. For the scan input
``scan_in[6]`` the slow corner read +11.5 ps with the budget's number and
+108.0 ps with the arrival of its own corner; three BUFx2 stood on that path
for nothing. The same chains on output paths delayed ``scan_out[14]`` and
``scan_out[15]`` past their setup budget in run 12.

Changes
-------

- ``flow/post_cts.tcl`` connects the mux gate to the PLL pins' nets again and
  deletes the buffers that the tree builder placed between them.
- Each SRAM clock pin gets a BUFx12 of its own beside the pin, fed from the
  net above the leaf buffer of the nearest register on its tree.
- Leaf clusters hold up to 30 flops within 80 um (``CTS_CLUSTER_SIZE`` and
  ``CTS_CLUSTER_DIAMETER``), in place of the tree builder's choice of 10 within
  50 um.
- ``flow/numeric_budgets.tcl`` annotates, at the corner where the number is
  not exact, the minimum delay of the cell next to each port (the input
  buffer, or the driver of an output) with the difference of the two
  arrivals, and keeps those cells and the port nets from repair. The
  annotations are written to ``4_cts_port_delays.tcl`` in the stage's results
  and applied again before global route and in the ECO stage.

A first trial kept the reference pin on the minimum side of each port budget
instead. In the flow's two-corner session OpenSTA then counted the input's
arrival from 0 (``clock network delay (propagated) 0.0`` on ``scan_in[6]``),
and the repair began at -256 ps of hold on scan inputs, so it was stopped.

Results after the tree
----------------------

The clock report below is ``scripts/report_clock_tree.tcl`` on each stage's
database with parasitics estimated from placement. Run 12 shows how far that
estimate lies from the routed tree: 317.5 ps estimated against 506.8 ps after
routing, so these figures rank the trees and do not judge them.

===================================== ============== ============== ==============
Clock tree stage                      Run 13         Trial, 20/60   Run 14, 30/80
===================================== ============== ============== ==============
Core mean arrival, from the mux, SS   274.6 ps       261.0 ps       248.3 ps
Core insertion max, SS (estimate)     317.5 ps       not measured   244.2 ps
Core skew, SS (estimate)              49.8 ps        not measured   42.4 ps
Fabric insertion max, SS (estimate)   182.4 ps       not measured   160.8 ps
Core tree buffers and gates           3,454          not measured   868
Hold endpoints at the repair's start  5,338          3,543          3,447
Hold buffers inserted                 15,909         6,546          5,833
Setup WNS after repair, SS            +6.1 ps        +9.0 ps        +3.6 ps
Hold WNS after repair, FF             +10.0 ps       +10.0 ps       +10.0 ps
===================================== ============== ============== ==============

The tree of 30-flop clusters was kept. It has one level fewer, a quarter of
the buffers, and 10,000 fewer hold buffers than run 13's.

Global route
------------

Run 13's global route read -156.5 ps of setup after its last incremental
route (``run13.rst``), so run 14 leaves out its layer adjustments and routes
globally with run 11's settings. ``flow/pre_global_route.tcl`` now only
applies the port annotations. The stage took 1 hour 41 minutes on eight
threads, 63 minutes of it in repair. Setup repair began at -94.6 ps on 1,135
endpoints and met the period::

       0* |       0 |       0 |        0 |      0 |     0 |    +0.0% |  -94.563 |   -15367.6 |   -23997.7 |   1135 | scheduler.burst_mask\[54\]$_DFF_P_/D
    final |      12 |     621 |      147 |      0 |    64 |    +0.1% |    0.134 |    -6250.7 |        0.0 |      0 | batch_table.older\[469\]$_DFF_P_/D

Hold repair began at -9.4 ps on 1,831 endpoints, mostly SRAM data inputs and
port registers. From about its 500th pass the worst slack stood at +2.9 ps
(``request_fifo.fifo.push_stage.stage_data[209]``, an input-port register)
while one buffer a pass was added, as in run 13's stall at -22.5 ps; it
ended at +10.0 ps after about 1,500 passes with 1,966 buffers, about half of
them from the stall. The cause was not traced. The stage's own report after
its last incremental route::

    [INFO FLW-0980] Routed globally at slow: setup WNS -17.0 ps, TNS -250.2 ps, hold WNS 25.3 ps.
    [INFO FLW-0980] Routed globally at fast: setup WNS 131.7 ps, TNS 0.0 ps, hold WNS 8.4 ps.

=========================== ================= ================= ================
Global route                Run 11            Run 13            Run 14
=========================== ================= ================= ================
Setup at the repair's start -119.2 ps (2,648) -169.5 ps (2,879) -94.6 ps (1,135)
Setup at the stage's end    -2.1 ps           -156.5 ps         -17.0 ps
TNS at the stage's end      -0.005 ns         -260.6 ns         -0.250 ns
Hold buffers in the stage   972               358               1,966
Wire                        1,924,299 um      2,003,341 um      1,839,828 um
M2 demand                   648k              508k              619k
Overflow                    0                 0                 0
Design area                 31,161 um2        31,251 um2        30,046 um2
=========================== ================= ================= ================

Open
----

The 17 ps lost between the repair's end and the stage's end come from the
last incremental route, as in run 13 but far smaller. The detailed route of
this database, with every repair pass, is the next long run. Its first pass
was started after the stage and had 16,932 markers at 30% (run 11: 17,819;
run 13 with the adjustments: 12,078) when this record was written, and was
stopped before the end of the pass. The routed tree's insertion and skew, the
rate-change pulse on the new root path, and whether sign-off's hold agrees
with the annotated port budgets are known only after routing.
