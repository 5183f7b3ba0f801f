Run 12: the ECO stage on run 11's routed layout
===============================================

Run 12 is the ECO stage (``make eco``, ``flow/eco.tcl``) on run 11's routed
database, in the flow variant ``eco``, on eight cores. It read sign-off's
own extraction of run 11 (``ECO_SPEF_DIR`` with its slow and fast SPEF) and
the list of nets that sign-off found open, and was given
``ECO_SETUP_ITERATIONS=80``. Three earlier starts of the stage were
stopped. The first read its own extraction, which the timer never took in (it
read +73.3 ps of setup where sign-off read -81.2 ps), and then stopped with a
segmentation fault in OpenSTA's fanout count. The second stopped when its
script was edited while it ran, since OpenROAD reads a script as it goes. The
third let its router run the passes that repair markers and was stopped a
fifth of the way into its first pass, once that pass proved to take as long
as a whole first route (45 GB, with swap). The stage now reads its own
extraction through a SPEF, counts no fanout misses, and by default runs only
the router's first pass.

Repair
------

With sign-off's parasitics the stage's timer agreed with sign-off::

    [INFO FLW-0991] ECO before at slow: setup WNS -81.2 ps, TNS -26511.3 ps, hold WNS -5.5 ps.
    [INFO FLW-0991] ECO before at fast: setup WNS 66.3 ps, TNS 0.0 ps, hold WNS -60.2 ps.
    [INFO FLW-0992] ECO before: 348 slew and 0 capacitance misses.

The fast corner's hold miss is the flow's port budgets (see the README), not
sign-off's, which read +1.6 ps there. The stage lifted the case analysis on
``test_mode`` and ``scan_clk``, put a BUFx12 at the ``scan_clk`` pin and
repaired slew (70 buffers on 52 nets). Setup repair ended short::

    [INFO RSZ-0051] Resized 795 instances: 70 up, 0 up match, 0 down, 725 VT
    [WARNING RSZ-0062] Unable to repair all setup violations.
        final |       0 |     795 |        4 |      0 |    25 |    +0.0% |  -41.608 |    -7144.3 |     -154.7 |     16 | batch_table.pick_bank\[2\]$_DFFE_PP_/D

Hold repair then also judged the fabric-to-core crossings with a same-edge
check shifted by a minimum delay, in place of scan shift, which the stage
does not time. It inserted 3,993 hold buffers on 432 endpoints (0.9% more
area). The shift was -35 ps in this run. Counted again after the run, it
should have been about +85 ps: in the stage's session ``clk_core`` is a plain
clock on the mux output, so its latency leaves out the 85 ps from the clock
pin through the mux gate that scan shift has. So this run asked about 120 ps
too little of those paths at the slow corner, and ``flow/eco.tcl`` now uses
+85 ps.

::

    [INFO FLW-0994] ECO: 56 nets that sign-off's extraction found open are routed again.
    [INFO FLW-0993] ECO: 4831 instances added, resized or moved; 8610 nets routed again.

Routing
-------

The router's pin access took 25 minutes and its one pass 65 minutes (peak
46.1 GB, with swap; ``ECO_ROUTE_END_ITERATION`` at its default of 0). That
pass routes only the nets without wires and leaves the others, but it visits
the whole block, and it counted the markers of the routed layout with those
of the new wires::

    [INFO DRT-0199]   Number of violations = 35249.
    Viol/Layer          M1     M2     V2     M3     V3     M4     V4     M5     V5     M6     V6     M7
    CutSpcTbl            0      0      0      0    896      0    473      0     53      0     40      0
    EOL                  0   1825      0    747      0    557      0     83      0     29      0      1
    Metal Spacing      102    954      0   2473      0    407      0     67      0     28      0      1
    Recheck              0    476      0    353      0    516      0    172      0     22      0      2
    Short                0   4097    238   3201     23   2201     84    457      7    238      0      5
    eolKeepOut           0   8535      0   2689      0   2705      0    384      0    105      0      3
    Total wire length = 1636997 um.
    Total number of vias = 2063293.

Twice run 11's 17,330: the 3,993 hold buffers went in where the layout was
already crowded, and no repair pass followed. ``routed_eco.png`` is the final
report's routing image of this layout (reduced as ``routed.png`` is); the
markers crowd the core's middle band. With run 11's parasitics, stale on the
8,610 rerouted nets, the stage's timer read after routing::

    [INFO FLW-0991] ECO after at slow: setup WNS -41.6 ps, TNS -161.2 ps, hold WNS 5.8 ps.
    [INFO FLW-0991] ECO after at fast: setup WNS 66.1 ps, TNS 0.0 ps, hold WNS 5.1 ps.
    [INFO FLW-0992] ECO after: 118 slew and 0 capacitance misses.

Cells and macros take 31,462 um2 (run 11: 31,161). The final report's own
grid analysis, with the platform's default sources, read 9.94% (VDD) and
10.40% (VSS) of static drop at 55 mW. The stage ran from 03:43 to 06:06,
with names, final report and GDS.

Sign-off
--------

``signoff run signoff/matutum_amo.toml --only
slack,electrical,parasitics,lvs,power,ir,equiv,placement,grid -j 6 --out
build/signoff/eco`` judged this layout from 06:06, beside the whole run of
run 11, which was still going. It is no sign-off (``--only``); the checks it
leaves out are those of run 11's whole run. What it had reported when this
record was written:

- ``placement`` 4 of 4, ``equiv`` 6 of 6 (the ECO netlist against the
  synthesized one), ``grid`` 7 of 7: pass.
- ``lvs``: 1,588 shorts (run 11: 901), VDD to VSS among them, from the
  router's pass above::

      fail shorts: 1588 shorts: pass_out[201] to pass_out[210], VDD to VSS to _000119_ to _000356_, ...

- timing, one corner at a time on sign-off's extraction of this layout, as
  far as it had gone: every loaded net now carries parasitics (run 11: 64
  open). Setup in the high-rate mode at SS reads -78.8 ps on 378 endpoints
  (TNS -9.5 ns; run 11: -81.2 ps on 1,294, -26.5 ns), worst at
  ``batch_table.pick_bank[2]``, the stage's own worst endpoint, which its
  timer had put at -41.6 ps on run 11's wires: the rerouted nets lost the
  rest. The low-rate mode meets setup at SS (+30.1 ps, run 11 +12.4 ps), but
  ``scan_out[14]`` and ``scan_out[15]`` miss their output budget in both
  modes by 63 and 71 ps, since the stage's hold repair delayed them for the
  flow's fast-corner port budgets. Hold in the functional modes is met (+4.7
  ps at FF). In scan shift, hold misses on two endpoints by 13 ps at most at
  TT and on six by 27 ps at most at FF (run 11: 232 and 321 endpoints, -82.4
  and -75.8 ps), and removal is met (+91.4 and +54.7 ps).

- ``parasitics`` passes, and ``power`` (98.3 mW at the signed-off period).
- ``electrical``: the scan clock pin now has its buffer; 76 pins stay over
  the slew limit at SS (64 at TT, 96 at FF), worst 442 ps (run 11: 331 pins,
  1.721 ns).
- ``ir``, with sign-off's own sources, judged for the first time::

      fail drop/VDD: 19.125 % (at most 3), 134 mV at sram_row_link.macro (76.34, 166.512)
      fail drop/VSS: 20.041 % (at most 3), 140 mV at sram_row_link.macro (76.34, 166.128)

The run's last line::

    SIGNOFF FAIL matutum_amo (not signed off): 3 passed; failed: power, parasitics, slack, electrical; open: ir, lvs; ...

where power and parasitics "failed" only because ``signoff/pending`` still
held run 11's rows for them, which nothing failed under; those rows and the
rows for removal, output hold in scan shift and the scan clock pin are gone
since.

Whole sign-off
--------------

``signoff run signoff/matutum_amo.toml -j 7 --record --out
build/signoff/whole12`` then judged this layout in full, with the
configuration of ``363df4f``. At this record's commit it
was still going. What it had reported by then, in its own words::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  size         2 of 2 items passed, 102 s
    PASS  design       14 of 14 items passed, 142 s
    PASS  bench        18 of 18 items passed, 144 s
    PASS  structure    7 of 7 items passed, 180 s
    PASS  coverage     4 of 4 items passed, 259 s
    PASS  placement    4 of 4 items passed, 359 s
    PASS  equiv        6 of 6 items passed, 458 s
    OPEN  lvs          6 of 7 items passed, 1266 s
    PASS  gatesim      24 of 24 items passed, 1828 s
    PASS  crossings    12 of 12 items passed, 1955 s
    PASS  grid         7 of 7 items passed, 2414 s
    PASS  power        6 of 6 items passed, 2688 s
    PASS  mutants      2 of 2 items passed, 3258 s
    OPEN  drc          3 of 17 items passed, 3406 s
    PASS  parasitics   3 of 3 items passed, 3833 s
    OPEN  electrical   10 of 19 items passed, 3834 s
    OPEN  slack        61 of 66 items passed, 3853 s
    PASS  corners      14 of 14 items passed, 3859 s
    PASS  rtl          6 of 6 items passed, 5944 s
    OPEN  ir           0 of 2 items passed, 15781 s
    PASS  macros       19 of 19 items passed, 15939 s
    FAIL  routing      4 of 43 items passed, 18653 s

OPEN marks a check whose every miss is listed in ``signoff/pending``. LVS,
electrical, slack and the drop (19.125% on VDD, 20.041% on VSS) repeat the
figures of the partial run above. The deck
ran on the same 122 of 608 windows as for run 11 and judged markers in 14
rules (run 11: nine), 940 in the twelve rules that the log prints::

    fail rule/M4.S.2: 375 of 'Min. horizontal spacing between M4 : 40nm' at (44.16, 118.24) ...
    fail rule/M4.AUX.3: 206 of 'M4 may not bend' at (44.72, 111.50) ...
    fail rule/M4.S.1: 140 of 'Min. vertical spacing between M4 : 24nm' at (76.98, 101.51) ...
    fail rule/V4.S.1-2-3: 103 of 'Min. spacing between V4 : 33nm' at (40.52, 114.56) ...
    fail rule/M5.S.2: 80 of 'Min. vertical spacing between M5 : 40nm' at (41.15, 118.26) ...
    fail rule/M6.S.2: 20 of 'Min. horizontal spacing between M6 : 40nm' at (151.57, 103.50) ...
    note: 59363 markers lie in 17 rules that stock blocks break too, and are not judged

and M3.S.6, M3.W.1, M7.S.2, V3.S.1, V3.S.2 and V3.W.1 with seven markers or
fewer each. The routing check, reported for this layout for the first time,
reads the same markers from the database (M2 end-of-line keep-out 8,523, V3
cut spacing 892, V4 471, V2 cut shorts 234 among 39 failing rule items); it
failed rather than stood open, since ``signoff/pending`` had no row for it,
which it has since. ``clocks``, ``sdc``, ``constrained``, ``exceptions``,
``goals`` and ``record`` had not reported after six hours, the audit of the
low-rate mode still running. A later ``signoff run --only
clocks,sdc,constrained,exceptions,goals -j 6`` on the same layout, with the
configuration of ``de2f7f8`` and its own ``--out``, audited the high-rate and
low-rate constraints in 3 hours 4 minutes and 3 hours 7 minutes; the scan
shift audit had not ended when the run was stopped, so those checks still
have no verdict on this layout.

The project's own checks ran on this layout in the same way as on run 11's:
floorplan (utilization 53.3%), SLVT share (9.6% of 166,598 cells), the
four-state reset and the scan shift through all 16 chains pass. The skew and
insertion report reads 129.8 ps and 506.8 ps for the core tree at SS in the
high-rate mode (the flops alone: 85.1 ps of skew), and the rate-change
simulation reads 609 ps low pulses at the mux gate in steady state, with
changes of 6.82 to 8.11 ns; both stay open in ``signoff/pending``.
