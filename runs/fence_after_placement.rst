Pass-through fence and global placement
=======================================

Global placement diverged when the pass-through fence was drawn at the
floorplan, with the macro keep-outs and channel blockages in place::

   [INFO GPL-0032] ---- Initialize Region: pass_through
   [INFO GPL-0015] Region area:                   204.120 um^2
   [INFO GPL-0017] Fixed instances area:         3555.916 um^2
   [INFO GPL-0019] Utilization:                    -2.820 %
   [WARNING GPL-0302] Target density 0.6200 is too low for the available free area.
   [ERROR GPL-0305] RePlAce diverged during gradient descent calculation, resulting in an invalid step length (Inf or NaN).

The run used a development top with the block's ports, the eight macros and
the pass-through, before the RTL was complete.

Cause
-----

The placer charges every placement blockage of the core to each fence region,
not only the blockages inside it. The twelve soft blockages (keep-outs along
the macro pin edges and the channels between macros) cover 3,506 um2, so the
204 um2 strip had negative free area.

A first attempt had a second fault: the scan swap rebuilds each flop as a new
instance, so flops fenced before the swap fell out of the group, and the region
was empty (GPL-0304).

Fix
---

The scan swap runs first in ``flow/floorplan.tcl``. The fence is drawn after
global placement by ``flow/fence.tcl``, and the same hook legalizes the design
at once, which moves the 288 flops into the strip before repair buffers their
wires (run 3 showed what happens otherwise, see ``first_placement.rst``).
Global placement already puts them near the middle, since each flop hangs
between a west and an east pin.

=============================== ========================== ============================
Figure                          Fence at floorplan         Fence after global placement
=============================== ========================== ============================
Fence region free area          -3,352 um2                 not seen by global placement
Global placement                GPL-0305 at iteration 287  converges (runs 3 and 4)
=============================== ========================== ============================
