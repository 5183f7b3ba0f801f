Run 13: a second power grid and global-route layer adjustments
===============================================================

Run 13 repeats run 11 from the power grid on, with the grid of
``flow/pdn.tcl`` rebuilt, layer adjustments for global routing
(``flow/pre_global_route.tcl``) and a setup margin of 50 ps for the repair at
global route. It ran on eight cores in the flow variant ``run13``, from copies
of run 11's synthesis and floorplan, whose inputs are unchanged, and was
judged at global route. Its detailed route has not run.

Power grid
----------

Sign-off's drop check on run 12 read 19.1% on VDD and 20.0% on VSS against 3%.
Its map of VDD, read in 20 um tiles, showed a drop of 7 to 9% over the whole
core and up to 19% over the two narrow SRAMs on the north edge
(``sram_byte_enable`` and ``sram_row_link``, 8.36 um wide). The sources were
the M9 straps from edge to edge, so the drop lay below M9: M6 straps of
0.288 um every 43.2 um carried the current of a 43.2 um square each, fed from
M7 straps at crossings up to 25 um from the nearest M8 strap, and each narrow
SRAM met one M5 strap of each supply.

Grids were compared on run 12's routed database. A script removed the grid,
built a candidate with pdngen, set the kit's layer and via resistances, gave
each instance the power that sign-off's drop check of run 12 had used (98.3 mW,
each SRAM 3.9 mW) and solved VDD with ``analyze_power_grid``, fed over the M9
pins. The old grid rebuilt in this way read 19.13%, the figure of sign-off.
These are estimates for choosing the grid. Sign-off of the routed run 13 is
the judgement, and VSS was not solved (its solve had not ended after 15
minutes and was stopped).

======================================================================== ============
Grid (M1 and M2 rails and M5 straps every 5.4 um in all)                  VDD drop
======================================================================== ============
M6 and M7 straps every 43.2 um, M8 and M9 every 43.2 um (run 11)          19.13%
M5 to M8 stacks, M8 1.6 um every 10.8 um, M9 every 21.6 um, SRAM straps   1.34%
the same with M8 every 21.6 um                                            2.66%
the same as the second, without SRAM straps                               3.11%
M8 0.4 um every 10.8 um, M9 every 21.6 um, SRAM straps                    1.90%
M8 0.288 um every 10.8 um, M9 every 21.6 um, SRAM straps                  2.19%
M8 0.4 um and M9 1.6 um, both every 10.8 um, SRAM straps (run 13)         1.39%
======================================================================== ============

With M8 1.6 um wide, each M5 to M8 stack had pads of 0.12 x 1.6 um on M6 and
M7, which would have cut about 30% of the M6 tracks every 5.4 um. The M8 straps
are therefore 0.4 um wide, and M9, which carries no stack, makes up the
difference at a 10.8 um pitch. The grid's worst point stays at the narrow
SRAMs. The derivation is in the power section of the specification.

Global route
------------

Run 11 routed globally with M2 and M4 half full and M5 and M7 almost empty,
and its detailed router left its markers on M2 to M5. Run 13 takes 0.45 of M2,
0.35 of M3 and M4 and 0.15 of M5 to M7 (the platform takes 0.25 of every
layer), and has no M6 and M7 straps::

    Layer   run 11 demand (usage)   run 13 demand (usage)
    M2      647,559 (50.8%)         508,043 (55.8%)
    M3      731,070 (41.5%)         676,176 (46.0%)
    M4      679,121 (50.0%)         637,453 (58.9%)
    M5      241,820 (17.3%)         375,662 (24.1%)
    M6      464,823 (42.6%)         607,745 (47.9%)
    M7       22,619 (2.1%)           71,707 (5.7%)
    wire    1,924,299 um            2,003,341 um

Global routing ended without overflow. The wire is 4% longer and a fifth of
M2's wire moved up. Run 10 reserved more of M2 to M4 (0.50, 0.40 and 0.30),
kept the others at 0.25, and read -306.5 ps after its repair at global route,
a cause that was never found. Run 13 leaves M5 to M7 freer instead. The tree was built as in run 11 (after the tree: setup
+6.1 ps at the slow corner, run 11 +3.7 ps; 15,909 hold buffers, run 11
15,950).

The first start of the stage gave its repair a setup margin of 50 ps, since
run 11 read -2.1 ps at global route and -81.2 ps in sign-off once routed.
Setup repair worked through the worst tenth of 4,844 endpoints and ended
30.4 ps short of its margin, so +19.6 ps against the period::

    [INFO RSZ-0051] Resized 1675 instances: 233 up, 0 up match, 0 down, 1442 VT
    [WARNING RSZ-0062] Unable to repair all setup violations.
        final |       0 |    1675 |      185 |      2 |    60 |    +0.1% |  -30.352 |    -6901.1 |     -105.4 |    983 | batch_table.pick_bank\[0\]$_DFFE_PP_/D

Its 1,442 threshold-voltage swaps shortened the short paths too, and the hold
repair that followed began at -104.2 ps on 1,528 endpoints (run 11: 955). It
brought the total to -23.8 ps in about 930 passes. From then on the count of
inserted buffers rose by one a pass while neither the worst slack (-22.5 ps
at the scan input of ``read_return.read_data0[23]``, against its 10 ps
margin) nor the total changed, and the stage was stopped after 1,010 passes,
two and a half hours in. The second start leaves the margin out, as in run 11.

The second start's setup repair began at -169.5 ps on 2,879 endpoints, where
run 11's began at -119.2 ps on 2,648: the adjustments cost setup at global
route, as run 10's did. It worked through the worst tenth and ended at
-35.8 ps on ten endpoints (run 11: +0.04 ps), in 80 minutes::

       0* |       0 |       0 |        0 |      0 |     0 |    +0.0% | -169.461 |   -28363.6 |  -153656.7 |   2879 | batch_table.row_winner\[7\]$_SDFFE_PN0P_/D
    final |       3 |    1637 |      137 |      2 |    55 |    +0.1% |  -35.791 |    -6685.6 |     -110.4 |     10 | batch_table.pick_bank\[4\]$_DFFE_PP_/D

Its hold repair met the same stall at the scan input of
``read_return.read_data0[23]`` (-22.5 ps), with the buffer count rising each
pass, but then went on and ended at +10.0 ps with 358 hold buffers kept
(run 11: 972). So the margin was not the stall's cause, and the first start
was stopped too early.

End of the stage
----------------

The stage ended after 2 hours 20 minutes. Its repair of setup and hold took
90 minutes (5,402 s). After the detailed placement and the last incremental
route that follow the repair, the stage's own report read::

    [INFO FLW-0980] Routed globally at slow: setup WNS -156.5 ps, TNS -260613.1 ps, hold WNS 11.5 ps.
    [INFO FLW-0980] Routed globally at fast: setup WNS 75.4 ps, TNS 0.0 ps, hold WNS 8.3 ps.

Run 11 read -2.1 ps and -4.5 ps of TNS at the same point. The same database,
timed with parasitics estimated from placement, reads +23.3 ps of setup at
the slow corner and no TNS, so the loss lies in the global routes of the
nets, not in the netlist. The paths were not traced further. The likely
cause is that, with the shares of M2 to M4 held back, the incremental route
after the repair gave many nets longer routes than those the repair had
timed. The adjustments are taken out again from
run 14 on, which returns global routing to run 11's settings.

Open
----

The detailed route of this database was started to count the router's
markers with the new grid and the adjustments against run 11's. It was
stopped 14 minutes into its first pass, at 38 GB, to leave the memory to run
14's global route. At 30% of that pass it had 12,078 markers, where run 11's
router had 17,819 at the same point (75,155 at the end of its first pass). The new
grid has not been through the kit's rules in sign-off, so its stacked cuts
on V5 to V7 and its VSS drop are unchecked.
