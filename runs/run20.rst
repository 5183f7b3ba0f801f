Run 20: first placement of the RTL of 5c99cf3
==============================================

Run 20 is ``make finish`` from an empty build folder at ``5c99cf3``, on eight
threads: the RTL with the register bridge's reset catch and tag, the late
refresh sized from its own wait, and the scheduler's balanced read phases,
with the flow of ``35e4bf2`` and the 25 um leaf clusters of ``dbd5017``. It
was stopped after the placement stage's timing repair, because setup there
was far from the figure that run 19's RTL reached at the same point.

Placement repair
----------------

Synthesis gave 146,137 cells (27,261 um2), 1.2% more area than run 19's
142,906 cells. The repair after global placement began and ended as follows,
with placement parasitics at the slow corner::

    Iteration | Removed | Resized | Inserted | Cloned |  Pin  |   Area   |    WNS   |   StTNS    |   EnTNS    |  Viol  | Worst
           0* |       0 |       0 |        0 |      0 |     0 |    +0.0% | -429.989 |  -367902.6 |  -996421.7 |   6708 | batch_table.pick_bank\[2\]$_DFFE_PP_/D
        final |       0 |    3115 |      112 |     12 |   167 |    +0.1% | -236.207 |  -229903.8 |  -663458.5 |   6313 | dram_command1.refresh_late$_SDFF_PN0_/D

Run 19 began that repair at -136.0 ps on 3,186 endpoints and ended it at
+19.9 ps. A session on the repaired database grouped the 3,000 worst
endpoints by their registers:

================================================ ======== =========
Start to end                                     Worst    Endpoints
================================================ ======== =========
timing registers to ``refresh_late``             -236.2   2
``refresh_bank`` to the write burst registers    -232.2   256
batch banks to the batch age order               -225.1   958
bank precharge waits to the batch age order      -222.1   1,058
batch banks to the per-bank waiting counts       -221.1   158
in-flight jobs to the write burst registers      -210.5   232
in-flight banks to the fullest write group       -169.5   4
rate control to the column pick's bank           -140.8   4
================================================ ======== =========

Cause and fix
-------------

Three of the mends put arithmetic or priority logic on single-cycle paths.
The late-refresh call summed eight timing fields, compared and subtracted
twice more and compared with the refresh timer in one cycle, although its
inputs change only with the timing registers. The write pick ran three
cascaded priority passes (lowest entry, fullest bank group, the late
refresh's bank) over 32 entries before the burst registers, with the
refresh bank compared against every entry on the way, and the group counts
added 32 bits four times before a three-way comparison. The backlog counter
sat behind the insert and the pick.

Commit ``0dcbe40`` registers the refresh schedule's figures (a new timing
value takes effect three cycles after its write), the late refresh's write
priority and the group counts (one cycle behind their inputs), and the
backlog counter's inputs, and gives the write pick one priority encoder over
a candidate set narrowed first to the due bank, else to the fullest group.
Bench 18 of 18 and coverage pass, and intake reads 2.000 over 12,000 atomics
at seeds 1 to 8 with eight and four lanes at both rates.

The batch age order and the waiting counts did not change in the RTL. Their
paths were 22 and 26 levels at +96.8 ps and +70.4 ps in run 19's placement and 28
levels at -225 ps here, through slower cells, since the repair stopped with
most of its resizing spent on the worst paths. Whether they recover once the
new registers take the worst paths away is for the next placement to show.

Not run
-------

Nothing after the placement repair: no tree, no routing and no sign-off.
