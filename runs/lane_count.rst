ALU lane count
==============

The plan sizes the block at about 48,000 placed instances and lets ``LANES``
(4 to 8) bring the count near that figure. The cells were counted at the first
synthesis of the full RTL, with the flow's own settings, and again with
``LANES`` at 4 in a synthesis outside the flow, which mapped the same RTL
without the flow's buffering:

======= ============== ================================
LANES   Mapped cells   Source
======= ============== ================================
8       147,000        flow run 1, first synthesis
8       124,592        synthesis outside the flow
4       122,662        synthesis outside the flow
======= ============== ================================

Four lanes save about 1,900 cells, 1.5% of the netlist, because the ALU is
small beside the batch table (the 64-batch age order, its search and the
per-batch state, about 46,000 cells), the scheduler, the in-flight table and
the bank state. No lane count comes near 48,000, and neither padding nor cutting
function is a remedy, so ``LANES`` stays at 8, which also keeps the ALU at two
cycles (three with four lanes) and the forward and write-back latencies of the
specification.

The size has since moved with the RTL: 139,051 cells in run 4 and 141,659 in
run 6, each at eight lanes.
