Run 11: the frozen RTL to a first GDS
=====================================

Run 11 took the frozen RTL (``f0f0de2``) from synthesis to GDS on eight cores
with the flow of ``e69242b``, which is run 9's flow with the platform's layer
adjustments at global route. Its detailed route was cut to one pass to reach a
first layout and a whole sign-off run in one working day, so the layout is
not clean.

Synthesis to the tree took 75 minutes. After the tree the figures equal run
10's::

    [INFO RSZ-0032] Inserted 15950 hold buffers.
    [INFO FLW-0953] After the tree at slow: setup WNS 3.7 ps, hold WNS 10.1 ps.
    [INFO FLW-0953] After the tree at fast: setup WNS 106.3 ps, hold WNS 10.0 ps.

Global route
------------

Global route had no overflow. M5 and M7 carry little wire, as in run 9::

    Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
    M2             1274063        647559           50.83%             0 /  0 /  0
    M3             1762961        731070           41.47%             0 /  0 /  0
    M4             1357746        679121           50.02%             0 /  0 /  0
    M5             1398276        241820           17.29%             0 /  0 /  0
    M6             1092216        464823           42.56%             0 /  0 /  0
    M7             1074781         22619            2.10%             0 /  0 /  0
    Total          7960043       2787012           35.01%             0 /  0 /  0
    [INFO GRT-0018] Total wirelength: 1924299 um

The repair on the worst tenth of the endpoints began at -119.2 ps on 2,648
endpoints and ended at +0.04 ps by its own estimate, after 171 buffers, 691
resized cells and 972 hold buffers::

    [INFO FLW-0980] Routed globally at slow: setup WNS -2.1 ps, TNS -4.5 ps, hold WNS 2.2 ps.
    [INFO FLW-0980] Routed globally at fast: setup WNS 71.4 ps, TNS 0.0 ps, hold WNS 9.6 ps.
    Design area 31161 um^2 53% utilization.

The stage took 79 minutes (8.1 GB peak), 45 of them in the repair.

Detailed route
--------------

The route was given ``DETAILED_ROUTE_END_ITERATION=1``, meant as one pass. The
router counts that bound inclusively, so it ran two passes, 0 and 1. The first
took 75 minutes and ended much as run 9's did::

    [INFO DRT-0199]   Number of violations = 75155.
    Viol/Layer          M1     M2     V2     M3     V3     M4     V4     M5     V5     M6     V6     M7
    EOL                  0   5066      0   1181      0    620      0     39      0      3      0      0
    Metal Spacing       79   2041      0   3967      0    880      0     38      0      5      0      1
    Recheck             27   8964      0   6108      0   1662      0    298      0     49      0      6
    Short                0   7944    314   1866     47   1350     29    126      9    101      1      1
    eolKeepOut           0  24336      0   3849      0   2841      0    178      0      9      0      0

The second took 83 minutes::

    [INFO DRT-0199]   Number of violations = 17330.
    Viol/Layer          M1     M2     V2     M3     V3     M4     V4     M5     V5     M6
    CutSpcTbl            0      0      0      0    344      0    147      0     26      0
    EOL                  0   1396      0    369      0    319      0     41      0      5
    Metal Spacing       57    411      0   1947      0    252      0     29      0      5
    Recheck             13    556      0    460      0     78      0      9      0      2
    Short                0   1065     33    564      3    421      4     27      0      8
    eolKeepOut           0   5883      0   1214      0   1446      0    177      0     18
    [INFO DRT-0267] cpu time = 10:02:35, elapsed time = 01:22:46, memory = 45087.05 (MB), peak = 47730.27 (MB)
    Total wire length = 1631091 um.
    Total number of vias = 2016205.

The router held 5.4 GB before the first pass and 34 GB a fifth of the way
into it, and worked from swap (64 GB were set up) from the end of that pass
on. The stage took 2 hours 56 minutes. The antenna check found nothing, as the
platform has no antenna rules. Two thirds of the remaining markers are on M2
and M3, most of them end-of-line keep-outs, and M5 and M7 stay nearly empty, as
at global route.

Sign-off
--------

Fill and the stock final report followed, and the GDS was merged at 23:52 of
the run's day, 5 hours 42 minutes after synthesis began. The final report's
own grid analysis, fed by the platform's default sources, read a worst drop of
9.64% on VDD and 10.10% on VSS, against the 3% of the requirements; its
sources are not those of sign-off, whose ``ir`` check judges the drop.

``routed.png`` is the final report's routing image: the markers that the
router left are the white crosses, thickest in the west half of the core's
middle band and along the pass-through fence.

Sign-off of the routed layout
-----------------------------

``signoff run signoff/matutum_amo.toml -D variant=base -j 6`` judged this
layout before the ECO stage. It began at 01:28 of the next day and had not
ended 5 hours 30 minutes later, when this record was written, so it has no
verdict. The checks that passed by then:
lock, design, size, bench (18 of 18), structure, placement, coverage,
grid, equiv, crossings (12 of 12), gatesim (24 of 24 on the synthesized
and the final netlist), corners, macros, mutants and rtl. Antenna, rebuilt
and frozen had nothing to judge. What failed, with the tool's own lines:

- ``lvs``: 901 shorts in the GDS, among them VDD to VSS, from the router's
  remaining markers::

      fail shorts: 901 shorts: pass_out[201] to pass_out[210], clknet_leaf_17_read_return.read_gate1.gated_clock to dfi_pc1_rddata[24], VDD to VSS to _000356_ to _000427_, ...

- ``drc``: on 122 of the die's 608 windows, 545 markers in nine rules on M4
  to M6 and V3 to V5 (M4.S.2 237, M4.AUX.3 137, M4.S.1 100, M5.S.2 34,
  V4.S.1-2-3 23, V5.S.1-2-3 5, M6.S.2 4, V3.S.2 4, V3.S.1 1); another 58,459
  markers lie in 17 rules that the tool also finds in stock blocks and does
  not judge.
- ``parasitics``: 64 of 163,129 loaded nets have no or partial parasitics,
  that is, they are open (``_009506_``, ``scan_in_buffered[13]`` and 62 more).
- ``electrical``: 331 pins over the 320 ps slew limit at SS (174 at TT, 195
  at FF) in each mode, worst 1.721 ns, on 149 nets; the largest groups are 42
  pins behind one BUFx10 and 26 pins on ``test_mode`` itself, an input that
  the flow's constraints hold constant. The flow's own timer, reading the
  same parasitics in the ECO stage, counted 348 slew misses. And ``scan_clk``
  reaches the clock mux gates with no input buffer, since the flow's port
  buffering skips an input held by case analysis.
- ``slack``, high-rate mode at SS::

      fail setup/high_rate/SS: -0.081167 ns (at least 0), batch_table.batch_bank[109]$_DFFE_PP_/QN to batch_table.older[287]$_DFF_P_/D; 1294 of 47126 endpoints miss, by 26.51 ns in all

  The flow's last figure for this layout was -2.1 ps at global route; the
  router's detours and the extracted wires cost the rest. The low-rate mode
  meets setup (+12.4 ps at SS), and hold is met in both functional modes at
  every corner (worst +1.6 ps at FF).
- ``slack``, scan shift: hold misses at every corner (201 endpoints, worst
  -101.5 ps at SS; 232 and -82.4 ps at TT; 321 and -75.8 ps at FF), removal
  on six reset pins of synchronizer flops (worst -103.3 ps), and 4 to 8 ps of
  output hold at ``scan_out[14]`` at TT and FF. Every failing path runs from
  a fabric flop into a core flop: FIFO words into the pop side, the register
  bridge's held request, Gray pointers and handshakes into their
  synchronizers. In scan shift both trees hang from ``scan_clk``, and the
  core tree, behind the clock mux, reaches its flops about 110 ps later than
  the fabric tree at SS; the functional modes bound these crossings by a
  maximum delay and drop their hold check.
- ``power`` and ``ir`` stopped: the parasitics did not fit the layout,
  because the scan stitch had named its port buffers ``scan_in_buffer[N]``
  and ``scan_out_buffer[N]``, which a SPEF reader takes for bus bits::

      error run: the parasitics do not fit the layout (instance scan_out_buffer\[12\]:A not found)

  So the static drop of this layout has not been judged.

Not reported by then: ``routing`` (its tiled check of the routed nets was on
its third tile), ``clocks``, ``sdc``, ``constrained`` and ``exceptions``
(the constraints audit, one session a mode at SS, took 3 hours 14 minutes
for each functional mode and was a third through scan shift), and
``goals``, ``record``, ``levels`` and ``faults``, which come last. The run
went on past the record; what it reports after is not part of this one.

Own checks on the routed database
---------------------------------

``scripts/run_check.sh`` ran the project's checks on ``6_final.odb``:

- floorplan and scan targets (``scripts/check_floorplan.tcl``): every item
  passes, among them utilization 52.8% (cells and taps 22,279 um2, macros
  8,882 um2, core 59,003 um2), the routed signal layers (M2 to M7, none
  above) and 16 chains of 1,412 to 1,438 flops.
- SLVT share: 9.4% of 162,530 standard cells.
- four-state reset simulation on the routed netlist: passes.
- scan shift simulation on the routed netlist: all 16 chains shift their
  pattern with the traced length and inversion.
- skew and insertion (``scripts/report_clock_tree.tcl``, the flow's SPEF, the
  SDC's 5% derate): the fabric tree meets both targets in every mode (67.4 ps
  and 298.2 ps at SS), the core tree misses them in both rate modes and in
  scan shift: 129.4 ps of skew at SS (84.4 ps over the flops alone, since the
  SRAM clock pins arrive last) and 513.0 ps of insertion in the high-rate
  mode, against 80 ps and 350 ps. The report after the tree had read 48.3 ps
  and 316.7 ps with estimated wires.
- rate-change simulation on the routed netlist, slow-corner SDF on the mux
  cells, four phases of the low-rate clock: every change completes in 4.1 to
  4.9 cycles of the slower clock, with no pulse under the steady-state pulse
  at the mux gate, but that pulse is 610 ps low (the path from the PLL pin
  rises 134 ps and falls 149 ps after it), under the plain 625 ps, so the
  check fails as on run 8's netlist (601 ps there).
