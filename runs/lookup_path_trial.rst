Lookup path: a placement trial to global-route timing
=====================================================

Before any repair on global-route parasitics, run 24's worst endpoint was the
batch table's ``lookup_hit`` (-172.0 ps, ``runs/run24.rst``). In the odd
cycle, the request FIFO's output register fanned the request key out to the
64 batch keys through five levels of buffers. Each compare was then reduced
through AND4 and AND5 cells, the 64 results through an OR tree, and the hit
was masked by a batch that the column pick empties. This trial moves the
compares into the cycle before the lookup without changing what any port
sees in any cycle. It places the result from synthesis.

Cause and fix
-------------

Intake pops only in even cycles, and the FIFO's output register takes its next
word from the store on a load that follows from the synchronized write
pointer. The word that the lookup of an odd cycle will see is therefore known
in the cycle before, as it leaves the store. The FIFO now shows that word and
its load (``pop_following``, ``pop_advance``), and intake maps it to a key as
it does the head. The batch table keeps one registered result per batch
(``head_equal``). When the output register loads, every batch compares its
key with the next word, and a batch opened in the same cycle compares the key
that it takes. Otherwise each batch keeps its result. The odd cycle only ANDs
the results with ``valid`` and reduces them. Only a batch that is opened
changes its key, so a kept result stays exact for every valid batch.

A first form (``6551faa``) compared every key twice, with the head and with
the next word, into two 64-bit registers. It took the lookup off the
critical list, but synthesis grew by 2,432 cells and the column pick and age
order placed far worse. The second form (``6af03c9``) keeps one comparison
and adds 661 cells (86 um2).

The next word reaches the new registers from the fabric domain through the
store's read mux, as it reaches the output register, and the registers load
on the same enable. The mode constraints bound that path to 1,000 ps without
clock latency, as for every FIFO word, and their comment now names it.

Proofs and checks
-----------------

The batch table was proved equal to the module of ``e3a0eba`` at every port.
Both copies were wrapped so that their lookup key is a register that loads a
free input word on a free load input, which is what the FIFO's output
register does. The second copy takes that word and load as its new inputs.
Every flip-flop of both wrappers was cut into an input for its value and an
output for its next value (``expose -evert-dff``). The check then covers one
transition from every state in which the registers of the two copies agree,
every valid batch's ``head_equal`` matches its key against the head, and
``next_valid`` implies ``valid``. From such a state, every port and every
next register must agree, and the next state must keep those conditions.
Reset clears ``valid`` and ``next_valid``, so every state after a reset is
covered. Yosys's AND mapping with ABC reduced the check to a constant false
output, which ABC's ``iprove`` confirmed. Two broken copies failed it in
under a second (the opened batch compared with the head when the head is
replaced, and a compare on every cycle instead of a kept result). The
scripts are under the build folder (``build/prove_lookup2/prove.sh``) and
take 18 s. As first run, the check compared the next registers and only
the ports wider than one bit, so ``lookup_hit``, ``space``, ``link_write``,
``link_read`` and ``pick_fire`` were left out as ports; the first two are
registers, whose next values were compared. Run again on the RTL of
``1b73b49`` with all 60 port and register signals compared, the check is
still a constant false output, and copies with ``link_write``'s insert term
or ``lookup_hit``'s emptied-batch term removed fail it. The FIFO's side is not proved. In its RTL the word shown and the
word loaded are one read of the store, with one enable.

The first form was not proved. With the method of
``scripts/prove_mutants.sh`` (``equiv_make``), the four cycles from zeros
were still in the solver when they were stopped after about 9 minutes. A
temporal induction with Yosys's ``sat``, every register but the new ones
compared, proved the first cycle from zeros but failed its step at lengths 1
and 3, and the cause (an unreachable start state or a real difference) was
not found before the second form replaced the first.

=============================================== ======================================
Check (second form)                             Result
=============================================== ======================================
Batch table against ``e3a0eba``, one step       proved, 18 s, two broken copies fail
``scripts/prove_mutants.sh`` (mutant 94)        PASS, scheduler line 453 unchanged
``design``, ``bench``, ``coverage``             14 of 14, 18 of 18, 4 of 4
``mutants``                                     30 of 30, and 19 of 20 in control logic
Intake, seeds 1 to 8, both rates, 8 and 4 lanes 2.000 in all 32 runs
``scripts/reset_x_sim.sh``, synthesis netlist     PASS, 15 control outputs known
=============================================== ======================================

The mutant survivor is mutant 94 on ``amo_scheduler.sv`` line 453, as on
``e3a0eba``. The four-lane intake runs used a copy of the RTL with
``LANES`` set to 4 outside the repository. Every run ended in ``BENCH PASS``.
The first form passed the same bench, coverage, mutant and intake checks.

Placement
---------

``make NUM_CORES=4 place`` ran from synthesis for each form, on an empty
build folder. The baseline is the placed database of the RTL of ``e3a0eba``
from the same command, whose figures are those of
``runs/pick_paths_trial.rst``.

====================================== ========== =========== ===========
Figure                                 Baseline   First form  Second form
====================================== ========== =========== ===========
Cells after synthesis                  144,265    146,697     144,926
Placement repair, start (ps)           -151.9     -141.5      -138.4
Placement repair, end (ps)             +6.9       -38.5       +35.8
After detailed placement (ps)          +9.0       -34.9       +37.0
====================================== ========== =========== ===========

The second form's placement repair ended as follows::

        final |       0 |    1475 |       88 |      2 |    53 |    +0.1% |   35.807 |    -4400.0 |        0.0 |      1 | batch_table.pick_bank\[2\]$_DFFE_PP_/D
    [INFO FLW-0971] Placed at slow: setup WNS 37.0 ps, TNS 0.0 ps, hold WNS 11.9 ps.
    [INFO FLW-0971] Placed at fast: setup WNS 249.5 ps, TNS 0.0 ps, hold WNS -6.3 ps.

Global route
------------

Each placed database was routed globally in a separate OpenROAD session on
four threads (``build/grt_timing/grt_timing.tcl``). The session read both
corners' libraries, the database and ``constraints/high_rate.sdc`` with ideal
clocks (``::clock_tree_built`` 0). It ran the platform's layer adjustments,
``global_route -congestion_iterations 30`` and ``estimate_parasitics
-global_routing``. It then listed the worst setup endpoints at SS, before any
repair.

================================================ ========== =========== ===========
Before repair, SS, ideal clocks                  Baseline   First form  Second form
================================================ ========== =========== ===========
Setup WNS (ps)                                   -123.6     -244.2      -146.7
Setup TNS (ns)                                   -18.99     -23.18      -28.42
Worst into ``lookup_hit`` (ps)                   -108.7     +371.1      +467.7
Worst into ``lookup_index`` (ps)                 +12.9      +470.2      +499.0
Worst into ``head_equal`` (ps)                   n/a        n/a         -86.1
Worst into ``older`` (ps)                        -58.6      -60.2       -73.1
Worst into ``pick_bank`` (ps)                    -123.6     -244.2      -146.7
================================================ ========== =========== ===========

The worst endpoints at SS, the baseline on the left and the second form on
the right::

      -123.6  pick_bank[3]          -146.7  pick_bank[3]
      -108.7  lookup_hit            -140.5  pick_bank[2]
      -101.8  pick_bank[1]          -129.5  pick_bank[1]
       -99.8  pick_bank[0]          -122.3  pick_bank[0]
       -97.6  pick_bank[2]          -118.6  pick_bank[4]
       -74.7  pick_bank[4]           -86.1  head_equal[47]
       -65.1  valid[12]              -75.8  open[18]
       -61.0  open[3]                -75.2  open[20]
       -60.6  open[15]               -73.1  older[378]
       -60.4  open[41]               -72.7  waiting_count[153]

Every endpoint above is a register of ``batch_table``. The lookup is off the
list. Its worst path now starts at ``pick_onehot`` (the emptied batch's mask),
and the compare of the next word has 38.6 ps left in the 1,000 ps bound from
the fabric clock. The column pick's bank, whose logic did not change, leads
both lists and reads 23.1 ps worse, although it placed 28 ps better. Its path
has the same shape in both, from ``bank_state.bank_hit_ready`` through the
bank lookup, the age order and the winner's bank. A new near-critical group
is ``head_equal`` itself. Its late input is the opened batch's select, which
comes from ``insert_open`` through the same insert path that ends at ``open``
and ``older``, one mux further on. The age order lost 14.5 ps.

The per-group figures come from a second script with the same steps
(``build/grt_timing/grt_paths.tcl``), except that of ``head_equal``, which
that script read in the fabric-clock group, and which is taken from the
first list.

Not run
-------

The clock tree, the global-route stage's repairs, detailed routing and
sign-off were not run on either form, so the figures above are before any
repair and with ideal clocks. They are not comparable with run 24's
-172.0 ps, which was timed on the tree's database. The sign-off crossings
check needs the routed database and was not run. The new registers take the
store word behind a load that follows from the write pointer's synchronizer,
which the check's qualified scheme asks for, but that has not been checked on
a netlist. The column pick's bank and the age order were not changed.
