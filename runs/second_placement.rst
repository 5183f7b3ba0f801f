Placement of the pipelined RTL
==============================

Run 4 took a later RTL, in which the row pick of the batch table is
registered, through placement on a core sized from the first runs.

Size
----

Synthesis finished in 10 minutes::

   139051 2.64E+04 cells
   Chip area for module '\matutum_amo': 26352.109500

The first placement (``first_placement.rst``) showed that the plan's 15%
allowance for scan, the tree and repair is too small for this netlist. From
synthesis to global placement the standard cells grew by 20.5% (scan 8.8%,
port buffers 0.9%, taps, timing-driven buffering, less the ABC buffers that
placement removes), and setup repair, the tree and hold buffers still follow.
The core is therefore sized by the plan's rule with a 25% allowance:

=================================== ==============
Term                                Area (um2)
=================================== ==============
Synthesized standard cells          17,472
Growth of 25%, taps and hold        4,368
Macros                              8,880
Routed estimate                     30,720
Core at 52%                         59,077
Core used, 316.71 x 186.30 um       59,003
=================================== ==============

Placement measured 19,803 um2 of cells and taps, 48.6% with the macros, which
leaves 3.5 points for the tree and hold buffers.

Changes from run 3
------------------

- The pass-through fence is legalized right after global placement, so that
  repair buffers the 288 flops' wires from the strip. The pass-through paths
  left the list of worst paths.
- The M8 straps no longer reach the die edge, so the block's supply pins are
  on M9 alone.
- The reset bound in scan shift is half the shift period.

Results
-------

Parasitics are estimated from placement with ideal clocks, so these are
estimates. Hold is repaired after the tree.

========== ====== ============== ============== ==============
Mode       Corner Setup WNS (ps) Setup TNS (ns) Hold WNS (ps)
========== ====== ============== ============== ==============
high_rate  slow   3.1            0              11.8
high_rate  fast   150.6          0              -10.0
low_rate   slow   4.7            0              11.8
low_rate   fast   150.6          0              -10.0
scan_shift slow   4.7            0              18.8
scan_shift fast   150.6          0              -6.1
========== ====== ============== ============== ==============

Repair took the high-rate WNS from -157.7 ps over 604 endpoints to +0.1 ps in
ten minutes, with 227 Vt swaps and 45 upsizes. SLVT is 4.9% of the cells.

The tightest paths after placement:

=================================================== ========= =========================================
Path                                                Slack     Note
=================================================== ========= =========================================
``batch_table`` row pick to ``pick_bank``           3.1 ps    core clock, high rate; 405 ps at low rate
``req_valid`` to ``request_fifo.fifo.store``        4.7 ps    500 ps outside budget, enable of 352 flops
reset synchronizer to ``core_settled_sync`` reset   525.5 ps  bounded crossing
=================================================== ========= =========================================

The request link's valid still drives the write enable of the FIFO storage
straight from the port. A port register in front of the FIFO would give that
path a whole cycle.

Global placement's routing estimate ended at a total overflow of 155 (0.93% of
the tiles), down from 672 in run 3.

``scripts/check_floorplan.tcl`` passes every check on the global placement and
on the detailed placement. The first early sign-off run on the placed database
failed one item::

   fail reasons: 1 of 32 exceptions have no reason (a comment of three words or more right above or after it, or -comment): set_false_path at constraints/ports.sdc:50

The reset exceptions shared one comment two lines up. Each now has its own,
and the second run passed lock, placement, sdc, constrained and exceptions
(SIGNOFF PARTIAL, 13 minutes on four cores).

Run time on eight cores: synthesis 10 min, floorplan 7 min, global placement
21 min, repair 11 min, detailed placement 13 min.

Not run: the clock tree, routing, hold repair, scan stitching.
