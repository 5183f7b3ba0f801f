Run 16: port budgets measured at global route, and a bounded detailed route
===========================================================================

Run 16 is ``make finish`` from an empty build folder with the flow of
``e0935b4`` on the frozen RTL, in the flow variant ``base`` on eight
threads. It differs from run 15 in two places: the global-route stage
measures the port budgets again on its own parasitics before its repair, and
the detailed route ends after at most eleven passes and writes its database.

Machine
-------

This run had a faster machine than run 15. The stages up to the tree took
about 40% of run 15's time, and the tree stage wrote a database with the
same checksum as run 15's (``4_cts.odb``, md5 ``6782fb58...``), so the
layout up to the tree is run 15's.

============================ ============ ============
Step                         Run 15       Run 16
============================ ============ ============
Synthesis (Yosys)            14 min 51 s  5 min 22 s
Floorplan, macros, grid      4 min 48 s   2 min 11 s
Global placement             22 min 49 s  11 min 6 s
Resizing and detailed place  15 min 5 s   6 min 40 s
Clock tree and its repair    16 min 19 s  6 min 17 s
Global route and its repair  1 h 39 min   46 min 23 s
Detailed route, pin access   18 min       6 min 25 s
Detailed route, pass 0       69 min       34 min 47 s
Detailed route, pass 1       76 min       42 min 39 s
============================ ============ ============

Port budgets at global route
----------------------------

The mode constraints count each port budget from a register pin near the
mean clock arrival, so the budgets follow the tree. For repair the flow turns
them into numbers after the tree (``flow/numeric_budgets.tcl``), measured on
parasitics estimated from placement, and the global-route stage read those
numbers unchanged. On global-route parasitics the tree arrives later::

    after the tree:  Port budgets on clk_core count from 248.3 ps (slow), 163.2 to 248.3 ps over the corners
    global route:    Port budgets on clk_core count from 260.1 ps (slow), 172.6 to 260.1 ps over the corners
    after the tree:  Port budgets on clk_fabric count from 231.3 ps (slow), 147.5 to 231.3 ps over the corners
    global route:    Port budgets on clk_fabric count from 241.7 ps (slow), 154.9 to 241.7 ps over the corners

so every input's number read about 10 ps early for hold at global route, and
every output's about 10 ps late for setup. ``flow/pre_global_route.tcl`` now
wraps the stage's one call of ``repair_timing_helper``: ahead of it, the
constraints are read again as after the tree, the budgets are measured on the
global-route parasitics, and the port cells' minimum delays are annotated
afresh (``5_1_grt_port_delays.tcl``). The ECO stage annotates them afresh on
its own parasitics in the same way, where it used to apply the tree stage's
file; that stage has not run with the change.

A probe of the hook on the tree's database, with placement parasitics in
place of global-route ones and the stock repair replaced by a stub, ran it
in 81 s before the stage was started.

======================================== ================ ================
Global route                             Run 15           Run 16
======================================== ================ ================
Setup at the repair's start              -94.6 ps (1,135) -94.6 ps (1,135)
Hold endpoints at the repair's start     1,831            1,408
Hold buffers inserted                    1,966            1,515
Setup, slow, at the stage's end          -17.0 ps         -17.0 ps
TNS, slow, at the stage's end            -0.250 ns        -0.250 ns
Hold, fast, at the stage's end           8.4 ps           8.8 ps
Design area                              30,046 um2       30,013 um2
======================================== ================ ================

The stage's own report::

    [INFO FLW-0981] Port budgets on global-route parasitics at slow: setup WNS -94.6 ps, hold WNS 11.1 ps.
    [INFO FLW-0981] Port budgets on global-route parasitics at fast: setup WNS 121.3 ps, hold WNS -9.4 ps.
    [INFO FLW-0980] Routed globally at slow: setup WNS -17.0 ps, TNS -250.2 ps, hold WNS 22.0 ps.
    [INFO FLW-0980] Routed globally at fast: setup WNS 121.3 ps, TNS 0.0 ps, hold WNS 8.8 ps.

The worst hold endpoint is an SRAM data input, not a port register, so the
worst slack at the repair's start is unchanged. The 423 fewer endpoints were
not listed one by one; the change alters only the budgets of port paths and
the delays of the cells next to ports, so they are taken to be port paths.
The setup repair and the stage's end are unchanged: the worst path lies
inside the batch table. The fast corner's hold ends at 8.8 ps, under the
10 ps margin, after the stage's last incremental route, as in run 15.

Detailed route
--------------

The router ran its eleven passes in 2 hours 14 minutes on eight threads
(pin access 6 minutes 25 seconds), at a peak of 47.8 GB, and ended with six
markers in three places. Its count after each pass::

    pass  elapsed    markers        pass  elapsed    markers
    0     34 min 47 s  74,221       6     2 min 26 s      21
    1     42 min 39 s  17,698       7     2 min 15 s      10
    2     29 min  5 s  14,141       8     1 min 44 s       8
    3     15 min  4 s     975       9     1 min 30 s       8
    4      2 min 17 s     203       10    1 min  8 s       6
    5        59 s          62

Run 15 had 74,028 and 17,555 markers after its first two passes, the same
pace; its route was stopped in the third pass, so run 16 is the first
layout with the new grid and tree routed through the router's repair
passes. The six markers left (``5_route_drc.rpt``)::

    violation type: Lef58SpacingEndOfLine   srcs: net:_011784_ net:net31743   on Layer M2 at (43.889, 118.980)
    violation type: Lef58EolKeepOut (3)     srcs: net:_011784_ net:net31743   on Layer M2 at (43.889, 118.980)
    violation type: Short                   srcs: net:net32841 net:VDD        on Layer M3 at (163.527, 97.993)
    violation type: Metal Spacing           srcs: net:_018860_ net:VDD        on Layer M4 at (163.520, 94.782)

The count was still falling by one or two a pass when the bound stopped it,
so the flow's bound is raised to 31 passes after this run; a pass at this
stage costs one to two and a half minutes. The whole flow, from an empty build folder to the GDS and the final
report, took 3 hours 19 minutes.

The flow's final report, with the platform's M8 and M9 resistances set by
``flow/pre_final_report.tcl`` and the flow's own supply assumptions, reads
0.90% of static drop on VDD and 1.05% on VSS (run 11: 9.6% on the old
grid). Sign-off's drop analysis, with its own sources, is the one that
judges.

Sign-off of the routed layout
-----------------------------

``signoff run signoff/matutum_amo.toml -D variant=base -j 7 --out
build/signoff/run16 --only lock,size,placement,macros,grid,routing,antenna,drc,lvs,corners,parasitics,slack,clocks,electrical,sdc,constrained,exceptions,power,ir,equiv,structure,crossings,gatesim``
judged this layout, the flow's own ``6_final`` with no ECO stage, with the
configuration of ``e0935b4``. The bench, coverage, mutant, design and rtl
checks were left out: the RTL is that of run 12's whole sign-off. In the
tool's own words, as far as it had reported when this record was written::

    PASS  lock         2 of 2 items passed, 0 s
    N/A   antenna      the kit has no antenna rules
    PASS  size         2 of 2 items passed, 55 s
    PASS  structure    7 of 7 items passed, 64 s
    PASS  placement    4 of 4 items passed, 65 s
    PASS  grid         7 of 7 items passed, 111 s
    PASS  equiv        6 of 6 items passed, 140 s
    OPEN  lvs          6 of 7 items passed, 501 s
            fail shorts: 1 shorts: VDD to net32841
    PASS  crossings    12 of 12 items passed, 779 s
    PASS  gatesim      24 of 24 items passed, 981 s
    PASS  power        6 of 6 items passed, 1175 s
    PASS  macros       19 of 19 items passed, 1233 s
    PASS  parasitics   3 of 3 items passed, 1373 s
    FAIL  electrical   9 of 19 items passed, 1373 s
            fail port_buffers: 1 ports meet logic with no buffer or pad between: scan_clk
            fail slew/high_rate/SS: 271 pins over; worst _144306_/C 2.036 ns (at most 0.32), _135769_/A 2.036 ns (at most 0.32)
    FAIL  slack        49 of 66 items passed, 1378 s
            fail hold/high_rate/FF: -0.009642 ns (at least 0), scan_in[2] to dram_command0.dfi_row[20]$_SDFF_PP0_/SI; 184 of 47105 endpoints miss, by 0.4023 ns in all
            fail removal/scan_shift/SS: -0.099283 ns (at least 0), register_bridge.fabric_recovered$_SDFFE_PN0P_/QN to register_bridge.abort_sync.stage[0]$_DFF_PN0_/RESETN; 6 of 12 endpoints miss, by 0.5537 ns in all
            fail output_hold/scan_shift/FF: -0.010918 ns (at least 0), ahb_slave.ahb_hrdata[29]$_DFFE_PP_/QN to ahb_hrdata[29]; 23 of 1274 endpoints miss, by 0.1371 ns in all
            fail setup/high_rate/SS: -0.098019 ns (at least 0), bank_state.bank_row_ready[8]$_SDFF_PN0_/QN to batch_table.pick_bank[4]$_DFFE_PP_/D; 1350 of 47126 endpoints miss, by 29.85 ns in all
    PASS  corners      14 of 14 items passed, 1378 s
    FAIL  drc          3 of 4 items passed, 1546 s
            fail pending/rule/*: nothing fails under the pending row matutum_amo:drc:rule/*: remove the row
            note: the deck ran on 122 of the die's 608 windows; --seed draws others
            note: 63048 markers lie in 16 rules that stock blocks break too, and are not judged

The electrical and slack lines above are the worst of each kind; the slack
check lists 17 failing items in all (hold in both functional modes at each
corner, hold, removal and output hold in scan shift, setup at SS in the
high-rate mode, and output setup of ``pass_out[184]``, -21.9 ps, in both
functional modes). Every one of them has its row in ``signoff/pending``
from this commit on, with its figure. The DRC deck judged no marker in the
windows it ran, so the DRC row is removed; the LVS trace finds one short,
from one of the router's six markers, where run 12's GDS had 1,588.

Setup at SS reads -98.0 ps on 1,350 endpoints (TNS -29.85 ns) against
-17.0 ps at global route in the flow, the same loss from global route to
sign-off that run 11 showed (-2.1 ps to -81.2 ps). Slew, the unbuffered
``scan_clk``, removal and hold in scan shift are the misses that the ECO
stage repaired on run 11's layout (run 12); that stage has not run on this
one. The 184 hold misses at FF in the functional modes, up to 9.6 ps, are
nearly all on input-port registers (``req_operand``, ``dfi_pc0_rddata``,
``dfi_pc1_rddata``, ``ahb_hwdata``), whose budgets sign-off counts from the
routed tree's mean arrival; whether run 15's flow, which gave these paths
the tree stage's numbers at global route, would have met them is not known,
since run 15 was never routed in full.

Own checks on the routed database
---------------------------------

``scripts/report_clock_tree.tcl`` on ``6_final.odb`` with the flow's SPEF
(``build/views/clock_tree16.rpt``)::

    Domain          Mode       Cnr   Flops Gates SRAM  Miss  Ins min Ins avg Ins max     Skew  NoSRAM   Cells Levels
    core_high_rate  high_rate  slow  20131     6    8     0    314.4   357.0   380.8     66.4    66.4     868      9
    fabric          high_rate  slow   2835     0    0     0    233.2   247.8   280.9     47.7    47.7     121      6
    core_high_rate  high_rate  fast  20131     6    8     0    192.9   226.7   247.5     54.6    54.6     868      9
    core_low_rate   low_rate   slow  20131     6    8     0    312.9   355.5   379.4     66.4    66.4     868      9
    scan_core       scan_shift slow  20131     6    8     0    318.3   360.9   384.7     66.4    66.4     869     10

The routed core tree now meets the 80 ps skew target (66.4 ps at SS; run 12:
129.8 ps), and its insertion reads 380.8 ps against 350 ps (run 12:
506.8 ps); the SRAM clock pins arrive at 357.4 to 370.8 ps, inside the
flops' spread. The report counts from the PLL pin with the SDC's 5% derate.

``scripts/rate_change_sim.sh`` on the routed netlist, with slow-corner SDF
on the 25 mux cells (54 IOPATH and 54 INTERCONNECT entries, none rejected),
at the low-rate clock's phases 0.0, 0.3, 0.7 and 1.1 ns::

    rate_change: phy_clk_high to clock_mux.output_gate/Y 0.0850 ns rising and 0.0900 ns falling, so a 0.625 ns phase of the pin reads 0.630 ns high and 0.620 ns low there
    rate_change:   550.192 ns first rising edge of the new clock at clock_mux.output_gate/Y, 6.982 ns after the select change
    rate_change:  1078.210 ns first rising edge of the new clock at clock_mux.output_gate/Y, 7.914 ns after the select change
    rate_change: ERROR at  1580.450 ns: shortest pulses at clock_mux.output_gate/Y are 0.630 ns high and 0.620 ns low, under the plain 0.625 ns

Changes take 5.62 to 8.03 ns (3.4 to 4.8 cycles of 600 MHz) over the four
phases, with no runt; the steady-state low pulse is 620 ps (run 12: 609 ps),
from the 5 ps between the path's rise and fall delays (run 12: 16 ps), so
the plain 625 ps check still fails.

The run ended after this record was first written, in 1 hour 49 minutes,
with the checks below and its verdict::

    PASS  exceptions   3 of 3 items passed, 5142 s
    PASS  constrained  26 of 26 items passed, 5143 s
    FAIL  clocks       18 of 21 items passed, 5143 s
            fail slew/high_rate/TT: 103.38 ps (at most 60), request_fifo.fifo.push_stage.stage_data[72]$_DFF_P_/CLK; 34 of 22972 pins over
    PASS  sdc          32 of 32 items passed, 5146 s
    FAIL  ir           2 of 3 items passed, 5261 s
            fail pending/*: nothing fails under the pending row matutum_amo:ir: remove the row
    FAIL  routing      4 of 9 items passed, 6557 s
            fail shorts: 1 shorts: VDD to net32841 on M3 at 163.529 98.010 um
    SIGNOFF FAIL matutum_amo (not signed off): 15 passed; failed: routing, ir, drc, slack, clocks, electrical; open: lvs; not applicable: antenna; not run: design, bench, coverage, mutants, rtl, frozen, rebuilt, levels, goals, faults, record

The drop on the new grid passes: 1.3891% on VDD and 1.2689% on VSS at
84.6 mW (report.json), worst at ``sram_byte_enable.macro``, against 3%
(run 12 on the old grid: 19.1% and 20.0%), so the drop row is removed. The
constraint audits took about 64 minutes a mode on this machine. The clock
slew, routing shorts and the DRC and drop rows' removal account for the
checks that failed rather than stood open; each has its row from this
commit on.
