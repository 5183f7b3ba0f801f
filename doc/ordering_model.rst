Matutum-AMO ordering model
==========================

Atomics to one 32-byte sector must take effect in arrival order, although the
block reads each sector once for a whole chain of atomics, forwards results
between ALU jobs and writes the merged sector back later. Two Murphi models
check the rules that make this work before their RTL is written. Both are in
``model/`` and are run by ``make model`` (or ``make -C model``) with Rumur.

``sector_messages.m`` is untimed. Issue, the in-flight table, the DRAM, the ALU
and merge path and the response path exchange messages in any order that the
protocol allows. ``sector_pipeline.m`` steps the issue-to-write pipeline one
core cycle at a time, with every table and only the stalls and bypasses of
*Matutum-AMO specification* (Issue and in-flight table, ALU slots, Merge and
write-back, rules H1 to H8).

Both models use the smallest case in which requests collide: three atomics,
two sectors and two in-flight entries. Every start state is checked, which
means every placement of the second and third atomic on the two sectors and
every choice of add or exchange for each atomic. The pipeline model also tries
both sectors on one pseudo-channel and on different ones. Operands are 1, 2
and 3 in arrival order and values are taken modulo 4, with DRAM starting at 0.
After an exchange the value therefore names the atomic that wrote it, and a
value taken from the wrong place cannot match the expected one by chance.

Message model
-------------

Each channel is an ordered queue. A receiver takes a message only in a state
that expects it. A message that no state expects stays at the head of its
queue, and the run ends in a deadlock, which is reported.

============================ =================================================
Channel                      Messages
============================ =================================================
issue to in-flight table     join an open entry, allocate, or wait for a free
                             entry
command bus to DRAM          RD and WR in the order sent
DRAM to read return          read data tagged with entry and generation
write group                  scheduled entries, then write commands awaiting
                             their burst read
write data to DRAM           the burst, read from the merge slot named by entry
                             and generation
ALU to response path         old values in completion order
============================ =================================================

The DRAM handles its commands in order and holds a read behind an earlier write
until that write's data has arrived, as tWTR does in the device. Write
scheduling, write commands and every delivery happen at any time, so every
write group policy and every latency is covered.

Pipeline model
--------------

The pipeline model has one rule, a core cycle. In each cycle it chooses freely
which queued atomic the pick takes (the oldest queued atomic of its sector, or
none), whether a read command leaves, whether a write is scheduled and whether
a scheduled write leaves. Everything else follows from the registers at the
start of the cycle. Cycles are counted from the first pick, which is odd.

=========================== ====================================================
Cycle                       Step
=========================== ====================================================
p (odd)                     Pick stage 1
p + 1                       Pick stage 2
p + 2                       Issue, header read
p + 3                       Lookup of the newest entry of the sector, including
                            a write scheduled in this cycle, result registered.
                            With no free entry for a new one the atomic stays
                            here and issue stops.
p + 4                       Commit, which joins or allocates a new entry (held
                            when an older entry of the sector is still valid)
odd, at least p + 6         Read command. At most one over both pseudo-channels
                            in a cycle, which books the ALU slot of its return.
read + RL (odd)             ALU slot u of the first member, from the read data
odd, after predecessor      ALU slot u of a chained member, the first odd cycle
                            with no read return, at least two cycles after its
                            commit
u + 1                       ALU stage 1. A chained member takes the result
                            register if its predecessor had slot u − 2,
                            otherwise the merge slot read in cycle u.
u + 2                       ALU stage 2, result register loaded
u + 3 (even)                Merge slot write
after the chain is done     Write scheduled, entry closed
at least one cycle later    Write command, burst read from the merge slot in the
                            same cycle, entry freed. The burst lands WL later.
=========================== ====================================================

A held entry's read is released in the cycle after the older entry's write
command and leaves once no write burst is pending on its pseudo-channel. RL is
4 and WL is 2 in the model instead of 10 and 4, because only the parity of RL
and RL being longer than WL matter to ordering.

Checks
------

Both models check the same four properties.

=========== ===================================================================
Property    Check
=========== ===================================================================
ownership   At most one entry owns a sector's data at a time (a held entry does
            not count), and each sector has at most one write per read. In the
            pipeline model an atomic never joins an entry whose write command
            has left, a chained read finds its predecessor's result in the
            merge slot, and a burst never leaves without every member's result.
data        Every old value equals the value before that atomic when the
            atomics are applied one by one in arrival order, and at the end
            DRAM holds the value after the last.
order       Every sector completes (pipeline) or responds (message model) in
            arrival order.
deadlock    No state is without a next step, and from every state a state can
            be reached in which every atomic has completed and every write has
            landed.
=========== ===================================================================

Covers confirm that the cases the rules exist for are reached in the fixed
models: a chained atomic reading its merge slot after another sector's job
(R1), a held entry allocated in the cycle in which the old write leaves (R6),
a held read released (S2), a forwarded result, an atomic joining in the cycle
in which its entry's write is scheduled, and in the message model an entry
reused while its old burst is pending. A cover that is never hit fails the run.

Running the models
------------------

``make -C model all`` (or the targets ``messages`` and ``pipeline``) generates
each verifier with ``rumur --threads 2 --deadlock-detection stuck``, compiles it
with ``cc -O2 -mcx16`` and runs it, with all files under ``build/model/``. A
run fails on any error, on a cover not hit, or when it passes 300 s. Each
variant changes one constant of the model and must fail with the named check.
Variants run without covers, because a changed rule can leave a cover
unreachable. The counterexample trace of each variant is in
``build/model/<model>.<constant>_<value>.log``.

The results of one run on this machine:

===================== ========= ======== ========
Run                   Result    States   Time (s)
===================== ========= ======== ========
``sector_messages``   no error  70,184   2
``sector_pipeline``   no error  136,576  35
===================== ========= ======== ========

About 9 s of the pipeline run explores the states, and the rest proves the
deadlock property. Every variant fails within 10 s, and the whole ``make``
takes about 3.5 minutes, most of it compiling 17 verifiers.

Counterexamples on the plan
---------------------------

Each of these runs is the plan without one rule. All of them fail, and all of
them pass with the rule.

================================ ===== ================================================================
Constant                         Case  Counterexample (model cycles)
================================ ===== ================================================================
``FORWARD_RULE=1``               R1    A (sector S, add 1), B (T, add 3) and A2 (S, add 2) are picked
                                       in cycles 1, 3 and 5 and issued in 3, 5 and 7. A2 joins A's
                                       entry in 9 while A's read is out. The ALU slots are A 11, B 13
                                       and A2 15. A2 takes the result register, which holds B's result
                                       (3), and returns 3 instead of 1.
``CLOSE_AT_SCHEDULE=false``      R6    A to S has slot 11. A2 to S is picked in 13, issued in 15 and
                                       matches A's entry E in 16. E's write is scheduled in 15 and
                                       leaves in 16, freeing E, and A2 commits into E in 17, so its
                                       update would never reach DRAM. The same failure is found with
                                       the write leaving in 17, which is the timing of R6.
``NEW_ENTRY_AT_CLOSED=false``    S2    E (S) is scheduled in 15. A1 to S matches E in 16, finds it
                                       closed and goes back to its batch. E's write leaves in 16. A2 to
                                       S, picked in 15, misses in 18 and gets a new entry, and A1,
                                       picked again, joins behind A2 in 21. A2 completes first.
``WRITE_WAITS_FOR_JOINS=false``  H4    A2 to S matches open E in 14. E's chain looks done, so its write
                                       is scheduled in 15, the cycle in which A2 joins. The write
                                       leaves in 16 without A2's result.
``SEND_AFTER_SCHEDULE=false``    new   A2 to S matches open E in 14. E's write is scheduled and sent in
                                       15, the cycle in which A2 commits into E, so A2 joins a freed
                                       entry. Rules H1 to H8 allow this.
``FORWARD_RULE=0``               R1    Without the forward, A2 in the slot right after A reads the
                                       merge slot in the cycle before A's result is written there.
================================ ===== ================================================================

Faults that show each check working:

=================================== ========== ========= ==================================================
Constant                            Model      Check     What goes wrong
=================================== ========== ========= ==================================================
``HOLD_READ_BEHIND_WRITE=false``    both       ownership A new entry reads S while the closed entry still
                                                         owns it.
``FREE_AT_WRITE_COMMAND=false``     messages   ownership The entry is freed when its write is scheduled,
                                                         and S is read again before that write.
``READS_WAIT_FOR_WRITES=false``     messages   data      A held read passes the older write at the DRAM
                                                         and returns the stale value.
``WRITE_FROM_MERGE_SLOT=false``     both       data      The burst carries the read data instead of the
                                                         merged result, and DRAM ends wrong.
``RESPONSES_IN_ORDER=false``        messages   order     Old values leave in any order.
``PARTIAL_WRITE_GROUPS=false``      both       deadlock  A write group waits to fill, and no entry is
                                                         ever freed (F6).
=================================== ========== ========= ==================================================

In the two ``WRITE_FROM_MERGE_SLOT`` runs the old-value check fails first on
most paths, so these runs look for the final DRAM check among all errors
rather than as the first.

Rules the specification must state
----------------------------------

The models pass only with all of these:

1. A chained atomic takes the result register only when its predecessor had
   the ALU slot two cycles before its own. Otherwise it reads the merge slot in
   its slot cycle. The forward itself is needed, because a merge slot written
   in cycle u + 3 cannot be read for slot u + 2 (H1).
2. The registered lookup treats an entry as closed when its write was
   scheduled before or in the lookup cycle (H4).
3. An atomic that meets a closed entry gets a new held entry when it commits.
   The held read leaves after the old write command and after tWTR on its
   pseudo-channel. Later atomics match only the newest entry (H7).
4. A write command leaves only when every member of its entry is applied,
   because an atomic looked up in the cycle before scheduling joins in the
   scheduling cycle (H4).
5. A write command leaves no earlier than the cycle after its write is
   scheduled. H4 does not say this yet. An equivalent rule is that the write
   scheduler never picks the entry named by the registered lookup.
6. A read command never passes an earlier write command of its pseudo-channel
   at the DRAM.
7. A write group that is not full still leaves when nothing else can free an
   entry (H8).

Decisions made for the models
-----------------------------

The plan leaves these open, and the models take the following choices. The
RTL may differ where the rules above still hold.

- Issue does not reserve an in-flight entry. The lookup stage holds an atomic
  that needs a new entry while none is free, and issue and the pick stop behind
  it. Issue cannot reserve ahead, because it does not know whether the atomic
  will join.
- A chained member takes the first odd slot after its predecessor's slot and
  at least two cycles after its commit, and a read return takes precedence.
- The write burst is read from the merge slot in the cycle of the write command,
  and the command waits for a cycle with no ALU write and no chained read on
  that merge SRAM. The specification lets the read follow in a booked cycle
  before WL, which the models do not try.
- The merge slot generation bit is kept as planned. Both models also pass with
  the bit held at 0, because a reused entry writes its slot only after its own
  read data, which the DRAM returns after the older burst. The bit is needed
  only if a burst read can come later than that.
- DRAM returns the value at the read command, and writes land WL after their
  command.

What the models leave out
-------------------------

The queue starts with the three atomics. Intake, the batch table, row commands,
the address map, refresh and bank timing other than tWTR are not modelled.
Their delays are covered by the free choice of picks and of read and write
commands. Read and write phases of the two pseudo-channels are not modelled,
only one read command a cycle. The models have no byte enables, compare-and-swap
or status, no four-lane ALU, no old-value credits and no back-pressure on the
response link. They have two in-flight entries, not 32, and do not measure
throughput, the forward latency of the interface page or the 9-cycle
write-back. Resets and rate changes are not modelled.

Testbench cases
---------------

Each counterexample is a case of ``hot_sector``. Sector S is byte address
``0x40`` and T is ``0x60`` (pseudo-channel 0, bank 0, row 0, columns 2 and 3),
preloaded with ``0x100`` and ``0x200`` in every lane. Operands are the same in
every lane, and all byte enables are set. The model's cycles do not carry over
to the RTL, because RL and WL differ, so the cases that depend on a window
sweep the gap instead.

================ ========================================================= =============================================
Case             Sequence                                                  Expected
================ ========================================================= =============================================
R1               With the bank closed and the queue empty, send A (ADD 1   Old values ``0x100``, ``0x200`` and
                 to ``0x40``), B (ADD 3 to ``0x60``) and A2 (ADD 2 to      ``0x101``, final S ``0x103`` and T ``0x203``.
                 ``0x40``) back to back. They issue in consecutive issue   The fault returns ``0x203`` for A2.
                 slots.
forward          As R1, but in the order A, A2, B.                         A2 takes the forwarded ``0x101``.
R6, H4, rule 5   A (ADD 1 to S), then after g idle intake slots A2 (ADD 2  A2 returns ``0x101`` and S ends at ``0x103``
                 to S), for g from 0 to 30. Run one pair at a time, each   for every g. The last write burst to S
                 on a fresh sector preloaded like S, and let its write     carries ``0x103``.
                 land before the next.
S2               A (SWAP 1 to S), then after g idle intake slots A1 (ADD 2 Old values ``0x100``, 1 and 3, S ends at 5,
                 to S) and A2 (SWAP 5 to S) back to back, for g from 0 to  and the responses come in arrival order. The
                 30, one set at a time.                                    fault gives A2 1, A1 5 and S 7.
================ ========================================================= =============================================

The scoreboard also checks that every sector's responses come in arrival order.
