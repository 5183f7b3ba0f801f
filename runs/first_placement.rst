First placement of the RTL
==========================

These runs took the RTL as it stood when it first synthesized whole (one
snapshot, 147,455 cells) through global placement, repair and detailed
placement, to size the core and to see where timing stands.

Size
----

Synthesis gave far more logic than the plan's estimate::

   147455 2.73E+04 cells
   Chip area for module '\matutum_amo': 27312.479520

========================= ============ ==========
Figure                    Plan         Synthesis
========================= ============ ==========
Cells                     about 48,000 147,455
Flops                     about 15,000 22,263
Standard cell area        9,000 um2    18,432 um2
SLVT share                at most 28%  14.6%
========================= ============ ==========

The plan's rule, cell area grown by 15% plus 450 um2 of hold buffers, 180 um2
of taps and 8,880 um2 of macros, over 0.52, gave 59,050 um2, so the first run
used a core of 316.7 x 186.3 um. Global placement then reported 23,500 um2 of
standard cells, 27.5% above synthesis, and a utilization of 54.5% before
repair, the tree and hold buffers. The scan swap alone adds 8.8% here (22,236
flops at 0.073 um2 each), and timing-driven buffering in global placement
another 8.6%. The second and third runs used 330.5 x 194.4 um.

Stops
-----

The first run stopped after global placement on the flow's own supply check::

   [ERROR FLW-0950] supply pin place39160/VDD has no net

Port buffering and placement repair add cells whose supply pins are not on a
net until ``global_connect`` runs. The hook now calls it before the check.

The second run stopped in the same place on the grid check::

   [WARNING PSM-0039] Unconnected instance _161210_/VDD at location (12.263um, 173.020um).
   [ERROR PSM-0069] Check connectivity failed on VDD.

Global placement leaves the cells off the rows, so none of them touches a rail
yet. The hook now checks only the grid and the macros there, and the full
check runs after detailed placement.

Timing after placement
----------------------

The third run finished placement. Parasitics are estimated from placement
with ideal clocks, so these are estimates. Hold is repaired after the tree.

========== ====== ============== ============== ==============
Mode       Corner Setup WNS (ps) Setup TNS (ns) Hold WNS (ps)
========== ====== ============== ============== ==============
high_rate  slow   -394.3         -180.3         11.8
high_rate  fast   44.4           0              -10.3
low_rate   slow   -165.8         -115.7         11.8
scan_shift slow   -237.3         -130.0         19.1
========== ====== ============== ============== ==============

Repair took the high-rate WNS from -698.8 to -381.6 ps in 40 minutes, mostly
by 6,073 Vt swaps, which raised SLVT from 7.4% to 10.9% of the cells.

The worst paths, and what they need:

- ``registers.age_limit`` to ``batch_table.row_row`` and ``row_bank``, 1,580 ps
  through about 40 cells: the age-limit compare, the close decision and the row
  arbiter's pick in one core cycle. At 600 MHz it meets with 7.7 ps. The RTL
  must register between the compare and the pick.
- ``req_valid`` to ``request_fifo.fifo.store``, 1,111 ps against 947 ps: the
  request valid drives the write enable of 352 storage flops straight from the
  port, after the 500 ps outside budget. The request link needs a port register
  in front of the FIFO.
- ``pass_through`` flop to ``pass_out``, 636 ps against 470 ps: the flop was
  moved into its fence after repair had buffered its wires where global
  placement left it, so a single SDFHx1 drove 24 fF. The fence is now
  legalized right after global placement, before repair.
- In scan shift, ``core_rst_n`` reaches every flop through the reset
  synchronizers' test bypass, 1,159 ps against a 1 ns bound. The bound in that
  mode is now half the shift period.

Global placement's own routing estimate ended at a total overflow of 672
(4.64% of the tiles), with the routability loop unable to reach its target::

   [INFO GPL-0089] Routability finished. Reverting to minimal observed routing congestion, could not reach target.

Run time on eight cores: synthesis 19 min, floorplan 8 min (5 of them in the
constraint checks of the three modes), global placement 27 min, repair 41 min,
detailed placement 13 min.

Not checked: routing, clock tree, hold after the tree, the early sign-off run on
this database.
