Flow checks on bad inputs
=========================

The flow stops on an unconstrained endpoint, a constraint that matches nothing,
an illegal macro or an unconnected supply, and the floorplan and Vt scripts
fail on a miss. Each was run once on a damaged copy of a good input, and each
failed as intended. The good inputs were the floorplan and global placement
databases of run 4 (for the scan chains, run 4's global placement stitched by
the flow's own script), and the damaged copies were kept out of the flow's own
folders.

=============================== ======================================== ==========================================================
Check                           Damage                                   What it printed
=============================== ======================================== ==========================================================
constraint matches nothing      DFI output delay on ``no_such_port``     ``port 'no_such_port' not found.`` (check_constraints.tcl)
unconstrained endpoint          DFI output delays left out               ``There are 660 unconstrained endpoints.`` then FLW-0960
illegal macro                   ``sram_merge0`` turned to R90            FLW-0941 ``macros may be flipped but never rotated``
unconnected supply              ``sram_old_value`` VDD pin disconnected  FLW-0950 ``supply pin response.sram_old_value.macro/VDD has no net``
floorplan targets               ``sram_operand1`` turned to MXR90,       ``macro_places``, ``macro_pins_facing`` and ``pin_sides``
                                ``pass_out[0]`` moved to the south edge  FAIL, ``3 checks failed``
SLVT share                      40,000 RVT cells swapped to SLVT         ``SLVT is 33.6% of 138467 standard cells, above 28%``
scan chains                     SI of chain 5's last flop disconnected   ``scan_chains FAIL chain 5 does not reach scan_out[5] after``
                                                                         ``1456 flops, 1 scan flops in no chain``
routed signal layers            one signal net's wire replaced by a      ``routing_layers FAIL signals M2 to M7, 1 signal shapes``
                                segment on M8 (run 11's routed layout,   ``above M7``, then ``1 checks failed, 0 open``
                                ``scripts/damage_wire_layer.tcl``)
=============================== ======================================== ==========================================================

The grid check also caught a real fault while the floorplan was developed.
With the north-row macros all facing east, the 4 um rows left between two of
them had no strap via, and check_power_grid stopped the floorplan::

   [WARNING PSM-0038] Unconnected shape on net VSS at (66.204um, 107.451um) - (70.146um, 107.469um), layer: M1.

The byte-enable macro now faces the header across one pin channel, and the
row-link macro stands back to back with it, so no short row remains.

Two checks found faults in the flow itself on the first RTL runs (see
``first_placement.rst``): supply pins of new buffers without a net, and a grid
check that cannot judge unlegalized cells.
