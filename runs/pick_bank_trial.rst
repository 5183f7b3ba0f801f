Column pick's bank: a placement trial to global-route timing
============================================================

With the lookup's comparisons a cycle ahead (``runs/lookup_path_trial.rst``),
every one of the worst endpoints on global-route parasitics is a register of
``batch_table.pick_bank``. On run 24's tree database, before any repair, the
worst path into it from each kind of startpoint read as follows::

    -130.2 ps  bank_state.bank_hit_ready[26]  -> batch_table.pick_bank[3]
    -117.4 ps  bank_state.bank_row_ready[25]  -> batch_table.pick_bank[2]
    -101.4 ps  batch_table.batch_bank[271]    -> batch_table.pick_bank[2]

This trial moves each batch's lookup of its bank's readiness ahead of a
register, without changing what any port sees in any cycle, and places the
result from synthesis.

Cause and fix
-------------

On the lookup trial's placement, the worst path started at a bank state flag
(``bank_hit_ready[17]``), which fanned out through three buffers to the 64
per-batch bank selects. Each select was a 32-way multiplexer on the batch's
key, so the flag had used 418 ps of the 1,186 ps allowed before it reached
the batch's offer. The offer, the contender multiplexer and its fanout to the
age order then took the path to 675 ps, the 64-way winner to 1,080 ps and
the winner's bank to 1,333 ps. The row-ready flags and the batch keys reach
the same selects.

The bank state now gives its next readiness (``bank_hit_next``,
``bank_row_next``) instead of registering it, and the batch table keeps one
hit and one row flag per batch (``batch_hit_ready``, ``batch_row_ready``),
loaded in every cycle from the next value of the batch's bank. The ACT and
PRE of the cycle arrive late from the command decode, so they are left out of
the bank state's hit term and applied per batch, as the batch's open flag
already does. A batch opened at the edge loads the flags of its new bank
through one multiplexer at the register. The key of a batch changes only when
it is opened, so every valid batch's flags equal those of its bank in every
cycle. The flags of an invalid batch are never read, since every offer and
row candidate is masked by ``valid``, so the new registers have no reset.
The age order therefore starts from flip-flops, and the bank selects sit in
the cycle before, where their select is a register.

The two registers per batch replace the bank state's 64 flags. This first
form synthesizes to 146,523 cells (27,395 um2), 1,597 cells
and 127 um2 more than the lookup trial's second form.

On global-route parasitics the first form's worst path into ``pick_bank``
started at the scheduler's cycle count instead (``scheduler.now[0]``, -150.0
ps). Its bit 0 is the parity (``odd``) that every unit reads, and it reached
the contender multiplexer (``odd ? row_candidate : hit_offer``) at 475 ps,
through a buffer of fanout 55 and a long wire (189 ps into the first
gate). A second form gave the batch table a parity flop of its own (``row_turn``),
cleared on the same reset as the cycle count and toggled in every cycle, to
select the contenders. Its worst path into ``pick_bank`` then started at the
next shared scheduler flop (``scheduler.reader``, through ``pick_channel``)
at -152.8 ps, so the flop was taken out again. Neither form is in the tree:
the RTL at the head keeps the bank state's registered flags.

Proofs
------

The bank state and batch table together were proved equal to those of
``70066ed`` at every port. Each copy joins the two modules as the top level
does, and every flip-flop of both was cut into an input for its value and an
output for its next value (``expose -evert-dff``). The step check starts
from every state in which the registers that both copies hold agree, and in
which each valid batch's two flags in the new copy equal the original's bank
flags at the batch's key. From such a state every port and every next common
register must agree, and the next state must keep the relation. The column
pick's bank, which has no reset and is read only while a pick is pending, is
required to agree only then. A second check takes the reset transition from
any state in which the common registers agree, with no relation on the flags.
Reset clears ``valid`` and ``pick_pending``, so the relation holds after it,
and the two checks cover every state after a reset. ABC reduced each check to
a constant false output, which ``iprove`` confirmed, and the whole script
takes about 35 s::

    prove: aig 10492 10492 0 1 0
    UNSATISFIABLE  Time =     0.01 sec

The first form, which is the head's RTL, was proved with ``odd`` as a free
input. For the second form ``odd`` was modelled in both copies as the
scheduler makes it, a flop that clears on reset and toggles, and the
relation added that ``row_turn`` equals it.

Broken copies failed at once. For the first form, these were an opened batch
loading the flags of its old bank, the hit flag without the ACT term, the
opened batch's hit flag without the PRE term and the row flag loaded from
the insert's bank (step check), and the pick's pending flag without its
reset (reset check). For the second form, ``row_turn`` reset to 1 (both
checks) and stuck at 1 or inverted at the multiplexer (step check) failed
as well. The scripts are under the build folder
(``build/prove_pick/prove.sh``, ``MODE=reset`` for the second check).

The lookup trial's step check compared its 1-bit ports only through their
registers, because its list of port names left out ports without a width.
This trial's script compares all 30 ports of the two modules.

Checks
------

The first mutant run drew mutant 5 onto the new per-batch row-ready select
(bank 18 stuck at 1 for batch 29), and no run caught it. A waiting row that
claims its busy bank wins the row arbiter, and the command decode, which
checks the bank again, issues nothing. Only the other banks' row commands
are delayed. The trial's bench therefore made ``row_conflict`` hold a hit
on the open row of banks 0 to 14 of pseudo-channel 1 under
``CONTROL.HOLD``, queue 45 rows on those banks into batches 15 to 59, and
check that a row of the idle bank 15 still opens within tRFCpb + tRP + 16
cycles. That check is not in the tree's bench. The design opens it after 23 cycles at seeds
1 to 5, and the mutated netlist after 441 cycles::

    row_conflict: the row of the idle bank opened 23 cycles after its atomic was taken
    BENCH ERROR row_conflict: the row of the idle bank opened 441 cycles after its atomic was taken, behind rows of busy banks

=============================================== ======================================
Check (head, the first form)                    Result
=============================================== ======================================
Bank state and batch table against ``70066ed``  proved, step and reset, broken copies fail
``design``, ``bench``, ``coverage``             14 of 14, 18 of 18, 4 of 4
``mutants``, before the new check               29 of 30, and 19 of 20 in control logic
``mutants``                                     30 of 30, and 19 of 20 in control logic
``scripts/prove_mutants.sh`` (mutant 94)        PASS
Intake, seeds 1 to 8, both rates, 8 and 4 lanes 2.000 in all 32 runs
``scripts/reset_x_sim.sh``, synthesis netlist   PASS, 15 control outputs known
=============================================== ======================================

The control survivor is mutant 94 on ``amo_scheduler.sv`` line 453, as on
``70066ed``, and the script's line numbers did not move. The four-lane intake
runs used a copy of the RTL with ``LANES`` set to 4 outside the repository,
and every intake run ended in ``BENCH PASS``. The second form passed the
same checks, with the same mutant draw and counts.

Placement
---------

``make NUM_CORES=4 place`` ran from synthesis on an empty build folder for
each form. The first form's placement repair began at -32.0 ps, still on
``pick_bank``, and the second form's at -92.8 ps on the insert path into
``open``::

           0* |       0 |       0 |        0 |      0 |     0 |    +0.0% |  -32.031 |    -4439.3 |      -99.8 |    486 | batch_table.pick_bank\[2\]$_DFFE_PP_/D
        final |       0 |     134 |       14 |      0 |     0 |    +0.0% |   41.004 |    -4400.0 |        0.0 |      0 | scheduler.burst_mask\[52\]$_DFF_P_/D
           0* |       0 |       0 |        0 |      0 |     0 |    +0.0% |  -92.801 |    -6240.1 |   -34691.8 |   4397 | batch_table.open\[38\]$_SDFFE_PP0P_/D
        final |       0 |     901 |       77 |      1 |    10 |    +0.0% |   30.911 |    -4400.0 |        0.0 |      6 | dram_command0.dfi_col\[4\]$_SDFF_PN0_/D

====================================== =========== =========== ===========
Figure                                 Lookup      First form  Second form
====================================== =========== =========== ===========
Cells after synthesis                  144,926     146,523     146,263
Placement repair, start (ps)           -138.4      -32.0       -92.8
Placement repair, end (ps)             +35.8       +41.0       +30.9
After detailed placement (ps)          +37.0       +46.0       +40.1
====================================== =========== =========== ===========

Global route
------------

Each placed database was routed globally in a separate OpenROAD session on
four threads with the lookup trial's script, which reads both corners, the
database and the high-rate constraints with ideal clocks, runs the
platform's layer adjustments, ``global_route -congestion_iterations 30`` and
``estimate_parasitics -global_routing``, and lists the worst setup endpoints
at SS before any repair. A second session with the same steps
(``build/grt_timing/grt_paths.tcl``) gave the worst path into each register
group, and was also run on the lookup trial's placed database::

    grt_timing: slow setup WNS -150.0 ps TNS -13449.8 ps hold WNS 12.4 ps
    grt_timing: slow setup WNS -152.8 ps TNS -219831.9 ps hold WNS 12.3 ps

================================================ =========== =========== ===========
Before repair, SS, ideal clocks                  Lookup      First form  Second form
================================================ =========== =========== ===========
Setup WNS (ps)                                   -146.7      -150.0      -152.8
Setup TNS (ns)                                   -28.42      -13.45      -219.83
Worst into ``pick_bank`` (ps)                    -146.7      -150.0      -152.8
Worst into ``pick_onehot`` (ps)                  -40.4       +14.1       -53.8
Worst into ``batch_hit_ready`` (ps)              n/a         -6.5        -94.2
Worst into ``batch_row_ready`` (ps)              n/a         +45.9       -20.9
Worst into ``row_winner`` (ps)                   -32.1       +38.7       -15.8
Worst into ``head_equal`` (ps)                   -86.1       +76.2       -46.2
Worst into ``open`` (ps)                         -75.8       -4.5        -77.3
Worst into ``older`` (ps)                        -73.1       -50.8       -147.0
Worst into ``waiting_count`` (ps)                -72.7       -23.7       -119.1
================================================ =========== =========== ===========

The worst endpoints at SS, the lookup trial on the left and the first form
on the right::

      -146.7  pick_bank[3]          -150.0  pick_bank[3]
      -140.5  pick_bank[2]          -146.7  pick_bank[0]
      -129.5  pick_bank[1]          -143.2  pick_bank[2]
      -122.3  pick_bank[0]          -100.5  scheduler.burst_bytes[448]
      -118.6  pick_bank[4]           -86.2  scheduler.burst_mask[32]
       -86.1  head_equal[47]         -86.0  scheduler.burst_bytes[288]
       -75.8  open[18]               -85.9  scheduler.burst_bytes[320]
       -75.2  open[20]               -85.6  scheduler.burst_bytes[352]
       -73.1  older[378]             -85.0  scheduler.burst_bytes[384]
       -72.7  waiting_count[153]     -84.7  scheduler.burst_bytes[416]

The change did what it was meant to at the start of the path: no worst path
begins at the bank state or at a batch key's bank select any more, and the
first form halves the TNS. The column pick's bank itself did not improve.
Its path now begins at a scheduler flop that every pick reads, the parity in
the first form and ``reader`` in the second, and reaches the contenders at
440 to 475 ps. From there the 64-way winner and the winner's bank take
another 870 to 890 ps, which leaves no margin for a wire from the scheduler.
The target of about -60 ps at the start of global routing is therefore not
reached. Taking the winner's bank off the path, the second restructuring
below, is the next step, since the path into ``pick_onehot``, which stops
before the winner's bank, reads +14.1 and -53.8 ps.

The new registers' worst paths come from the bank state's age comparison
(``age >= age_limit``, a ripple of nine majority cells) in the first form,
-6.5 ps, and from a batch key's bank select in the second, -94.2 ps. The
second form's placement is worse throughout the batch table, although its
RTL differs by one flop, and the first form's moves the write pick's burst
registers to -100.5 ps. The spread between placements is as large as the
effect being measured, so neither comparison settles the RTL alone.

Not run
-------

The clock tree, the global-route stage's repairs, detailed routing and
sign-off were not run on either form, so the figures above are before any
repair and with ideal clocks, and are not comparable with run 24's figures
on the tree's database. The second restructuring that was considered, taking
``pick_bank`` from ``pick_onehot`` and the batch keys after the edge, was not
made. It is exact only while no batch is opened over a valid one. The batch
table's ports allow that, and a proof that intake never does it would have
to span intake and the batch table, which did not fit in the time. Each
form was placed once, so the spread of its figures from one placement to the
next is not known beyond the difference between the two forms.
