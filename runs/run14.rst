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
applies the port annotations. The stage was started on eight threads from
the tree above; its result is not in this record yet.
