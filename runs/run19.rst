Run 19: the mended RTL from an empty build folder to GDS
========================================================

Run 19 is ``make finish`` from an empty build folder at ``e1eca7a``: the
RTL of ``59a708a``, which holds the six mends since the freeze, and the flow
of ``c1d3638``, with the closure repairs before detailed routing
(``runs/run18.rst``). It ran on eight threads on a new machine. Run 18, the
same RTL with the flow as it stood during that run, was stopped in its
detailed route and has no routed database.

Synthesis to global route
-------------------------

Synthesis gave 142,906 cells and 26,932 um2, as in run 18. The steps took,
on eight threads (the global-route stage shared the machine for its first
eleven minutes with a run of sign-off's function checks on four cores)::

    1_2_yosys.log          6:11
    3_3_place_gp.log      12:06
    3_4_place_resized.log  5:34
    3_5_place_dp.log       4:22
    4_1_cts.log            6:59
    5_1_grt.log         1:50:58

The global-route stage repeated run 18's figures up to its threshold-voltage
swap: 80 clock sinks over 56 ps on five nets before the repair and 54.2 ps
after it, port budgets of -89.3 ps (setup, SS) and -29.0 ps (hold, FF), the
stock repair to -9.2 ps with 1,961 hold buffers, and the emulated scan shift
hold repair with 223 buffers, which left one endpoint::

    [WARNING RSZ-0064] Unable to repair all hold checks within margin.
    register_bridge.abort_sync.stage[1]$_DFF_P_/D (SDFHx1_ASAP7_75t_L)  289.84  244.20  -45.64 (VIOLATED)

The swap took 2,105 cells to SL in six rounds (run 18: 2,091), and after the
stage's legalization and last incremental route::

    [INFO FLW-0980] Routed globally at slow: setup WNS 1.8 ps, TNS 0.0 ps, hold WNS 23.6 ps.
    [INFO FLW-0980] Routed globally at fast: setup WNS 140.2 ps, TNS 0.0 ps, hold WNS 3.9 ps.
    Design area 30554 um^2 52% utilization.

In the repair's table the worst hold slack stays at -46.8 ps on
``register_bridge.request_sync.stage[1]`` from iteration 530 to the end
while the total falls, so the repair did not move the synchronizers' first
stages; why it did not is not yet known.
Yosys numbers the two stages of ``amo_sync`` from the output end, so
``stage[1]`` is the first stage, whose D comes from a fabric register
through one gate. On the database after the tree, with propagated clocks and
placement parasitics at the fast corner in scan shift, that path reads
-94.4 ps: the fabric register's clock arrives at 152.6 ps and the core
register's at 278.1 ps.

Detailed route
--------------

The router started from the global-route database at 12:08 and ran on
eight threads at up to 47.9 GB, with up to 23 GB of swap in use. Its first
three passes repeated run 18's counts, and it reached no marker in its
seventh pass, in 2 hours 21 minutes::

    [INFO DRT-0199]   Number of violations = 73860.
    [INFO DRT-0199]   Number of violations = 16413.
    [INFO DRT-0199]   Number of violations = 13790.
    [INFO DRT-0199]   Number of violations = 869.
    [INFO DRT-0199]   Number of violations = 159.
    [INFO DRT-0199]   Number of violations = 41.
    [INFO DRT-0199]   Number of violations = 0.
    Total wire length = 1593773 um.
    Total number of vias = 1972017.

==== ================ ================
Pass Run 16 markers   Run 19 markers
==== ================ ================
0    74,221           73,860
1    17,698           16,413
2    14,141           13,790
3    975              869
4    203              159
5    62               41
6    21               0
==== ================ ================

Fill, the final report and the GDS took 9 minutes more. The final report
reads a static drop of 1.24% on VDD (7.8 mV) at the slow corner with the
flow's own power estimate. The whole run took about 5 hours on this machine,
the global-route stage about 20 minutes longer than in run 18, while the
function checks shared the machine.

.. figure:: routed19.png

   Run 19 after detailed routing, as drawn by the flow's final report; the
   router left no marker to draw.

Sign-off of the routed layout
-----------------------------

``signoff run signoff/matutum_amo.toml -D variant=base -j 12 --out
build/signoff/run19``, the whole run with the configuration of ``e1eca7a``,
judged this layout, the flow's own ``6_final`` with no ECO stage, from
14:39. In the tool's own words, as far as it had reported when this section
was written (each slack and electrical line gives the worst of its kind; the
notes on pending rows are cut)::

    PASS  lock         2 of 2 items passed, 0 s
    N/A   antenna      the kit has no antenna rules
    PASS  size         2 of 2 items passed, 56 s
    PASS  structure    7 of 7 items passed, 76 s
    PASS  placement    4 of 4 items passed, 85 s
    PASS  bench        18 of 18 items passed, 117 s
    PASS  design       14 of 14 items passed, 118 s
    PASS  grid         7 of 7 items passed, 121 s
    PASS  equiv        6 of 6 items passed, 172 s
    PASS  coverage     4 of 4 items passed, 174 s
    PASS  crossings    14 of 14 items passed, 291 s
    PASS  lvs          7 of 7 items passed, 884 s
    PASS  gatesim      24 of 24 items passed, 1013 s
    PASS  power        6 of 6 items passed, 1108 s
    PASS  mutants      2 of 2 items passed, 1123 s
    PASS  drc          3 of 3 items passed, 1333 s
            note: the deck ran on 122 of the die's 608 windows; --seed draws others
    PASS  macros       19 of 19 items passed, 1345 s
    PASS  parasitics   3 of 3 items passed, 1394 s
    OPEN  electrical   10 of 19 items passed, 1395 s
            fail slew/high_rate/SS: 273 pins over; worst _148122_/A 0.4635 ns (at most 0.32), pass_through.pass_out[257]$_DFF_P_/SI 0.4544 ns (at most 0.32)
            fail slew/high_rate/TT: 35 pins over; worst place36342/A 0.3445 ns (at most 0.32), _197039_/A1 0.3402 ns (at most 0.32)
            fail slew/high_rate/FF: 59 pins over; worst _197039_/A1 0.3477 ns (at most 0.32), _195626_/A1 0.3475 ns (at most 0.32)
    FAIL  slack        52 of 63 items passed, 1408 s
            fail output_setup/high_rate/SS: -0.053177 ns (at least 0), pass_through.pass_out[129]$_DFF_P_/QN to pass_out[129]; 1 of 1274 endpoints miss, by 0.05318 ns in all
            fail setup/high_rate/SS: -0.069215 ns (at least 0), rate_control.state[3]$_DFF_P_/QN to batch_table.pick_bank[2]$_DFFE_PP_/D; 476 of 47241 endpoints miss, by 7.786 ns in all
            fail hold/high_rate/FF: -0.006616 ns (at least 0), read_return.alu_operand[59]$_DFF_P_/QN to alu.job_operand[59]$_DFFE_PP_/D; 3 of 47219 endpoints miss, by 0.007647 ns in all
            fail hold/scan_shift/SS: -0.014283 ns (at least 0), scan_in[8] to batch_table.key[961]$_DFFE_PP_/SI; 1 of 47232 endpoints miss, by 0.01428 ns in all
            fail hold/scan_shift/TT: -0.017734 ns (at least 0), scan_in[8] to batch_table.key[961]$_DFFE_PP_/SI; 59 of 47232 endpoints miss, by 0.06596 ns in all
            fail hold/scan_shift/FF: -0.019196 ns (at least 0), register_bridge.fabric_request$_SDFFE_PN0P_/QN to register_bridge.request_sync.stage[1]$_DFF_P_/D; 284 of 47232 endpoints miss, by 1.153 ns in all
            fail output_hold/scan_shift/SS: -0.007708 ns (at least 0), ahb_slave.ahb_hrdata[19]$_DFFE_PP_/QN to ahb_hrdata[19]; 10 of 1274 endpoints miss, by 0.0282 ns in all
            fail output_hold/scan_shift/TT: -0.015049 ns (at least 0), ahb_slave.ahb_hrdata[19]$_DFFE_PP_/QN to ahb_hrdata[19]; 34 of 1274 endpoints miss, by 0.2458 ns in all
            fail output_hold/scan_shift/FF: -0.021711 ns (at least 0), ahb_slave.ahb_hrdata[19]$_DFFE_PP_/QN to ahb_hrdata[19]; 189 of 1274 endpoints miss, by 1.257 ns in all
    PASS  corners      14 of 14 items passed, 1410 s

The low-rate mode repeats the high-rate mode's slew, output setup and hold
lines; its setup at SS is met. Against run 16's sign-off of the RTL of
``f0f0de2`` with no ECO stage:

=============================== ============================ ============================
Sign-off item                   Run 16                       Run 19
=============================== ============================ ============================
Setup at SS, high-rate          -98.0 ps, 1,350 endpoints    -69.2 ps, 476 endpoints
Setup TNS at SS, high-rate      -29.85 ns                    -7.79 ns
Output setup at SS              ``pass_out[184]`` -21.9 ps   ``pass_out[129]`` -53.2 ps
Hold at FF, functional modes    -9.6 ps, 184 endpoints       -6.6 ps, 3 endpoints
Hold in scan shift (SS/TT/FF)   -102.6 ps at SS              -14.3 / -17.7 / -19.2 ps
Removal in scan shift           -99.3 ps on 6 reset pins     met
Output hold in scan shift (FF)  -10.9 ps, 23 ports           -21.7 ps, 189 ports
Slew pins over at SS            271, worst 2.036 ns          273, worst 463.5 ps
``scan_clk`` port buffer        missing                      met
LVS                             1 short                      7 of 7
=============================== ============================ ============================

Setup at SS reads -69.2 ps against +1.8 ps at global route in the flow,
the same kind of loss from global route to sign-off's extraction as in runs
11 (-2.1 to -81.2 ps) and 16 (-17.0 to -98.0 ps). The scan shift hold misses
are the fabric-to-core crossings and the scan inputs of core chains, and
the worst at FF ends on the synchronizer's first stage that the flow's
emulated repair left (above). Most of the slew misses at SS are the
pass-through flops' outputs and the scan inputs beside them, which drive the
nets from the fence at the die centre towards the ``pass_out`` ports; the
flow repaired slew before global routing on placement parasitics.

Own checks on the routed database
---------------------------------

The own checks ran on ``6_final.odb`` with the flow's SPEF, by the commands of
``make own-checks`` with the base variant's database:

- ``scripts/check_floorplan.tcl``: all checks pass; 51.8% routed
  utilization (cells and taps 21,672 um2, macros 8,882 um2), 16 chains of
  1,416 to 1,442 flops, none ending on a synchronizer, 23,009 of 23,022 flops
  scanned.
- ``scripts/check_vt.tcl``: SLVT 9.6% of 156,573 standard cells, pass.
- ``scripts/reset_x_sim.sh`` and ``scripts/scan_shift_sim.sh``: pass (16
  chains shift their pattern with the traced length and inversion).
- ``scripts/report_clock_tree.tcl`` fails on every domain::

    Domain          Mode       Cnr   Flops Gates SRAM  Miss  Ins min Ins avg Ins max     Skew  NoSRAM   Cells Levels
    core_high_rate  high_rate  slow  20181     6    8     0    317.5   372.6   405.5     88.0    88.0     874     10
    fabric          high_rate  slow   2835     0    0     0    210.4   223.8   323.2    112.9   112.9     122      7
    core_high_rate  high_rate  fast  20181     6    8     0    192.2   233.0   259.9     67.8    67.8     874     10
    fabric          high_rate  fast   2835     0    0     0    132.8   144.0   223.9     91.1    91.1     122      7
    core_low_rate   low_rate   slow  20181     6    8     0    309.8   364.9   397.8     88.0    88.0     874     10
    scan_core       scan_shift slow  20181     6    8     0    323.0   378.1   411.0     88.0    88.0     875     12
    scan_fabric     scan_shift slow   2835     0    0     0    234.1   247.6   347.0    112.9   112.9     122      8

  The core tree's insertion rose from run 16's 380.8 ps to 405.5 ps and its
  skew from 66.4 ps to 88.0 ps, over the 80 ps target; the fabric tree's skew
  rose from 47.7 ps to 112.9 ps. The latest fabric sink,
  ``request_fifo.fifo.store[787]``, hangs on ``clock_slew_143039``, one of
  the clock-slew buffers that the flow now adds before global routing, which
  take far sinks off their leaves at the cost of one more stage; the
  earliest, ``request_fifo.fifo.push_stage.stage_data[74]``, is on a leaf
  buffer of the tree.

ECO stage on the routed database
--------------------------------

``make eco ECO_SPEF_DIR=...`` with sign-off's extraction of run 19 (its
``SS.spef`` and ``FF.spef`` as ``slow.spef`` and ``fast.spef``) ran the
stage in its default, wire-neutral form. Its first start wrote the swapped
database and then stopped::

    Error: eco.tcl, 110 invoked "return" outside of a proc.

since ORFS runs the stage as the session's script, so the wire-neutral
branch had never reached its GDS. The stage now ends both branches in the
same place, and the second start ran through to the GDS. Its timer, with
both corners loaded and sign-off's parasitics, read sign-off's figures
before the swap::

    [INFO FLW-0991] ECO before at slow: setup WNS -69.2 ps, TNS -7871.0 ps, hold WNS 14.3 ps.
    [INFO FLW-0991] ECO before at fast: setup WNS 121.8 ps, TNS 0.0 ps, hold WNS -6.6 ps.
    [INFO FLW-0992] ECO before: 280 slew and 0 capacitance misses.
    [INFO FLW-0970] Vt swap round 1: 648 paths under 5 ps at slow, 663 cells to SL; setup WNS -51.0 ps, TNS -202.3 ps; SL share 10.1%.
    [INFO FLW-0970] Vt swap round 6: 5 paths under 5 ps at slow, 28 cells to SL; setup WNS -39.0 ps, TNS -102.4 ps; SL share 10.2%.
    [INFO FLW-0971] Vt swap for hold: 3 paths under 0 ps at fast, 0 cells to R; hold WNS -6.6 ps, setup WNS at slow -39.0 ps.
    [INFO FLW-0991] ECO after at slow: setup WNS -39.0 ps, TNS -102.4 ps, hold WNS 14.3 ps.

Both starts gave the same figures. The swap took 845 cells to SL in six
rounds; after the first, each round found five to fifteen paths under its
margin and gained 0.6 to 3.6 ps, so the last 39 ps need sizing or
buffering, which moves wires. The three functional hold endpoints at FF had
no cell that could go to R within the setup margin, and the slew misses are
untouched, since the stage changes no wire.

``scripts/rate_change_sim.sh`` on the routed netlist, with slow-corner SDF
on the 29 mux cells (58 IOPATH and 58 INTERCONNECT entries, none rejected),
at the low-rate clock's phases 0.0, 0.3, 0.7 and 1.1 ns::

    rate_change: phy_clk_high to clock_mux.output_gate/Y 0.1000 ns rising and 0.1010 ns falling, so a 0.625 ns phase of the pin reads 0.626 ns high and 0.624 ns low there
    rate_change:   550.201 ns first rising edge of the new clock at clock_mux.output_gate/Y, 6.973 ns after the select change
    rate_change:  1075.725 ns first rising edge of the new clock at clock_mux.output_gate/Y, 7.084 ns after the select change
    rate_change: ERROR at  1580.450 ns: shortest pulses at clock_mux.output_gate/Y are 0.626 ns high and 0.624 ns low, under the plain 0.625 ns

Changes take 6.97 to 8.07 ns (4.2 to 4.8 cycles of 600 MHz) over the four
phases, with no runt; the steady-state low pulse is 624 ps (run 16: 620 ps),
so the plain 625 ps check still fails, and its row stays in
``signoff/pending``.

End of the sign-off run
-----------------------

The whole run ended after about 1 hour 32 minutes, with the items below
and its verdict (notes cut)::

    PASS  rtl          6 of 6 items passed, 2725 s
    PASS  ir           2 of 2 items passed, 4617 s
    PASS  constrained  26 of 26 items passed, 4697 s
    FAIL  clocks       17 of 22 items passed, 4698 s
            fail port_skew/high_rate/SS/clk_fabric: 0.066379 ns (at most 0.05), pass_through.pass_out[241]$_DFF_P_/CLK at 0.2752, mean 0.2088; 18 of 1286 port registers over
            fail port_skew/high_rate/TT/clk_fabric: 0.055405 ns (at most 0.05), pass_through.pass_out[241]$_DFF_P_/CLK at 0.2157, mean 0.1603; 18 of 1286 port registers over
            fail pending/slew/*: nothing fails under the pending row matutum_amo:clocks:slew/*: remove the row
    PASS  exceptions   3 of 3 items passed, 4698 s
    PASS  sdc          32 of 32 items passed, 4701 s
    FAIL  routing      6 of 8 items passed, 5494 s
            fail pending/rules/*: nothing fails under the pending row matutum_amo:routing:rules/*: remove the row
            fail pending/shorts: nothing fails under the pending row matutum_amo:routing:shorts: remove the row
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        1 of 1 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    ERROR record       0 of 1 items passed, 0 s
            error run: runs/signoff.csv has no row for matutum_amo: run once with --record, and commit it
    SIGNOFF FAIL matutum_amo (not signed off): 24 passed; failed: routing, slack, clocks, record; open: electrical; not applicable: frozen, antenna, rebuilt, levels, faults

The routing item finds the layout clean: it fails only on the pending rows
of run 16's short and rule markers, which nothing fails under any more, so
those rows and the clock-slew row are removed. The static drop on the grid
is 1.39% on VDD and 1.27% on VSS, against 3%. The record item has no row to
compare with, since no run has yet been made with ``--record``. The clocks
item fails on the port skew of the 18 fabric port registers behind
clock-slew buffers (one more row in ``signoff/pending``).

Slack and electrical of the ECO stage's layout
----------------------------------------------

``signoff run signoff/matutum_amo.toml -j 4 --out build/signoff/eco19 --only
slack,electrical`` judged the ECO stage's layout (the configuration's
default variant ``eco``) on its own extraction, in 13 minutes::

    OPEN  electrical   10 of 19 items passed, 780 s
            fail slew/high_rate/SS: 273 pins over; worst _148122_/A 0.4635 ns (at most 0.32), pass_through.pass_out[257]$_DFF_P_/SI 0.4544 ns (at most 0.32)
    FAIL  slack        54 of 65 items passed, 782 s
            fail pending/output_setup/high_rate/SS: nothing fails under the pending row matutum_amo:slack:output_setup/high_rate/SS: remove the row
            fail setup/high_rate/SS: -0.039015 ns (at least 0), rate_control.state[3]$_DFF_P_/QN to batch_table.pick_bank[2]$_DFFE_PP_/D; 5 of 47241 endpoints miss, by 0.1024 ns in all
            fail hold/high_rate/FF: -0.006616 ns (at least 0), read_return.alu_operand[59]$_DFF_P_/QN to alu.job_operand[59]$_DFFE_PP_/D; 3 of 47219 endpoints miss, by 0.007647 ns in all
            fail hold/scan_shift/FF: -0.019196 ns (at least 0), register_bridge.fabric_request$_SDFFE_PN0P_/QN to register_bridge.request_sync.stage[1]$_DFF_P_/D; 284 of 47232 endpoints miss, by 1.153 ns in all
            fail output_hold/scan_shift/FF: -0.021711 ns (at least 0), ahb_slave.ahb_hrdata[19]$_DFFE_PP_/QN to ahb_hrdata[19]; 189 of 1274 endpoints miss, by 1.257 ns in all

Sign-off reads the stage's own -39.0 ps, now on 5 endpoints (TNS
-0.10 ns), and ``pass_out[129]`` meets its output budget, so the output
setup rows are removed; hold, output hold and slew are as before the
stage, which changes no wire. The other items were not run on this layout.
