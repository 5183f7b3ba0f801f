Matutum-AMO verification
========================

The top-level testbench ``matutum_amo_tb`` drives ``matutum_amo`` only through
its ports and checks every transaction against a reference model. It is written
from *Matutum-AMO interface* and *Matutum-AMO specification*, not from the RTL.

============================= ===============================================================
Module                        Role
============================= ===============================================================
``matutum_amo_tb``            Clocks, resets, the runs, link and port checks, end-of-run checks
``amo_reference``             Memory image, operations, status bits and per-sector order
``amo_reference_pkg``         Address map, operations, register offsets and timing sets
``amo_dfi_model``             HBM3 pseudo-channel pair and PHY behind DFI, with timing checks
``amo_request_driver``        Request link, valid held until the transfer
``amo_response_monitor``      Response link, ``rsp_ready`` pattern and hold rule
``amo_ahb_master``            AHB-Lite transfers and the slave's response rules
============================= ===============================================================

Running the bench
-----------------

The bench builds with Verilator (``--binary --timing``, timescale 1 ns/1 ps)
and runs once per test, chosen with ``+test=NAME``. ``+period_ns`` sets the
period of ``phy_clk_high`` (1.25 by default). The other clocks run at their
stated periods in every run: ``phy_clk_low`` 1.667 ns, ``fabric_clk`` 1.0 ns
and ``scan_clk`` 10 ns, with ``test_mode`` and ``scan_enable`` at 0. Add
``+trace`` to print every request, response, AHB transfer and DRAM command.

A run prints its progress and ends with ``BENCH PASS`` or ``BENCH FAIL``. Every
failed check prints a line with ``BENCH ERROR``, and a run stops early after 40
of them (``+error_limit=N`` changes that). A watchdog fails a run that is still
going after 40 us of simulated time, or after 90 us for ``workload`` and
``workload_low``, 150 us for ``row_conflict`` and ``reset_core`` and 400 us
for ``refresh``.

Runs
----

Every run starts with power-on (both resets asserted together for 40 ns) and
waits for ``STATUS.READY``. Except where a run tests the reset values or
gives another value, it then programs ``WRITE_GROUP`` to 14 as the
specification asks. It ends by waiting for every response and for
``STATUS.IDLE``, and then compares the DRAM with the reference image and reads
``LEVEL``, ``COMPLETED`` and ``ACTIVATES``. Several runs go on to further
checks, each of which starts again from power-on and ends in the same way.

.. list-table::
   :header-rows: 1
   :widths: 14 34 34 18

   * - Run
     - Drives
     - Checks
     - Review cases
   * - ``workload``
     - The reference workload of the specification, 12,000 atomics at high
       rate, request valid every fabric cycle, response link always ready
     - Prints ``FIGURE intake_cycles_per_atomic``, which must be at most 2.0
       (one fabric cycle is allowed for sampling). Other banks of a
       pseudo-channel take ACT and column commands within tRFCpb of a REFPB.
       Gives the power activity.
     - R2, R5, R7, S1
   * - ``workload_low``
     - The same at low rate, after a change through ``CONTROL.RATE``
     - Prints ``FIGURE intake_cycles_per_atomic_low``, with the same checks
     - R2, R7, S1, S5
   * - ``hot_sector``
     - A to S, B to T, A2 to S in rounds. 32 back-to-back atomics to S. Three
       exchanges to S with a gap of 0 to 47 fabric cycles after the first, so
       that the later ones meet the in-flight entry around its write. Twelve
       pairs of atomics to the sectors of S's row, queued under
       ``CONTROL.HOLD`` with tCCD_L programmed to its largest value (4), so
       that the reads are booked ever further ahead and each partner waits
       many slots for the forward. S mixed with its row, a conflicting row of its bank and the
       other pseudo-channel, with the response link stalled at random.
     - Old values and status by tag, per-sector order, final DRAM contents
     - R1, R6, R7, F11, S2
   * - ``hot_row``
     - 64 atomics on one row queued under ``CONTROL.HOLD``, then released, then
       a stream of 300 on the row
     - The reads of the row before its first write leave exactly two core
       cycles apart, at least eight of them
     - R4
   * - ``row_conflict``
     - A lone hit on an open row while a row of the same bank waits, twelve
       times with different gaps. Then ``AGE_LIMIT`` at 40 and 96 atomics on
       row 300 queued ahead of one on row 301 of the same bank. Then, under
       ``CONTROL.HOLD``, 27 rows of pseudo-channel 1, a hit on the open row of
       bank 4 and a row of the idle bank 5, held for 200 cycles. Then four
       atomics to each of two rows of bank 3, queued under ``CONTROL.HOLD``,
       for every ``AGE_LIMIT`` from 0 to 12 at high rate and from 0 to 8 at
       low rate. Then, at low rate with tRAS 52 and tRC 61, 2,000 atomics at
       full intake over three rows in each of four banks (banks 2 and 9 of
       both pseudo-channels), and 2,000 more with ``AGE_LIMIT`` at 16.
     - Every write goes to the row its read used (DFI model). After a lone
       hit the row closes no more than 16 cycles after tWR allows it. Row 300
       takes no read later than 48 cycles after its first while row 301
       waits, and row 301 opens before row 300 is done. The row of bank 5
       opens within tRFCpb + tRP + 16 cycles of its acceptance, without
       waiting for the release. At every short age limit all eight atomics
       are answered and every opening of bank 3 serves a read, unless a
       refresh closes it. With the long tRAS, every PRE and every PREA of an
       open bank comes tRAS or more after its ACT, and at least one of them
       is a refresh PRE.
     - R3, R5
   * - ``alu_ops``
     - Every register, then all 16 opcodes under eight byte-enable patterns,
       compare-and-swap on both halves with matching and failing lanes and
       with byte enables outside the half, then each lane of each half
       enabled alone, matching and failing, then random operations
     - Reset values, writable fields, ERROR for every other size, unaligned
       and unmapped addresses with nothing changed, writes to read-only
       registers without effect. A ``TIMING0`` write reads back with tCCD_L
       held to at most 4, a ``TIMING1`` write with WL, RL and tRTW held to
       their served ranges, and a ``TIMING2`` write of 0 with TREFI 1,024.
       Old values and status bits.
     - None
   * - ``rate_change``
     - A change to low rate and one back, each with 300 atomics on one row of
       every bank offered and the response link stalled. Chained atomics at low rate. A field test of the
       high-rate timing set while the low rate runs.
     - Handshake order, MRS of the new latencies, data at the new RL and WL,
       requests taken while the PHY changes frequency, old values. An
       all-ones write to each high-rate timing register reads back as the
       value held.
     - R7, R9, S5
   * - ``reset_core``
     - At low rate, a core reset alone in mid-traffic. Then a core reset just
       after ``dfi_init_start`` rises in a change to high rate, and one after
       ``dfi_init_complete`` has fallen in a change to low rate. Each reset
       asserts 300 ps before a fabric edge with the request FIFO full, and a
       register write and a request are offered in the first cycle after
       release. Then, at high rate under random traffic, 30 ``core_rst_n``
       pulses of 50 ps to 2 ns at random points of the core cycle. Both ends
       of a pulse are kept 10 ps from a core edge, because a reset edge on a
       clock edge is a race in simulation. Then, under traffic, a core reset
       15 ps after a core edge whose next fabric edge is 125 to 240 ps away,
       so that each FIFO's fabric side sees the reset's busy level two fabric
       edges ahead of its flag and acknowledges before the core side asks.
       Then, after a fresh power-on at high rate, eight core resets at random
       points of the fabric cycle, kept 10 ps from the port checks' sample,
       each 2 to 6 wait states into a register read and each followed by a
       release with a register write in the first cycle.
       At the end, 67 core resets early in word writes of ``AGE_LIMIT`` and
       ``WRITE_GROUP`` on an idle block. Pulses of 920 ps start 0.1 and
       1.1 ns after the write's address-phase edge, and pulses of 158 ps
       0.6 and 1.6 ns after it. Then pulses of 158 ps, 620 ps and 1.37 ns
       start at 21 points from 0.85 ns before that edge to 3.35 ns after it,
       so that they hold none, one or two fabric edges. Last, 199 core resets
       in writes that follow a register read at once, so that the early ones
       reach the register bridge while it still releases the read: a pulse
       of 182 ps 19 ps after the write's address-phase edge, then pulses of
       158 ps, 620 ps and 1.37 ns at 66 points from 0.85 ns before that edge
       to 14.75 ns after it, which is past the end of the write. Both ends of
       each of these pulses are kept 10 ps from every clock edge and from the
       port checks' sample 100 ps before each fabric edge.
     - The rate is kept and a started change completes (DFI model clock
       check), no response for a dropped atomic, PREA, a refresh and MRS
       before the first ACT, write bursts still WL after their command, ERROR
       for register accesses during the first reset, a register read caught
       in flight by the second reset ends (with ERROR if it ends more than
       four fabric cycles after the reset), DRAM contents. Every short pulse, also one that holds no core
       edge, resets the core and its registers as a long reset does, and the
       ALU's ``fixed_latency`` assertion holds. Responses, DRAM contents and
       counters are checked after the last pulse and again after the reset
       ahead of the flag. Each of the last eight
       reads ends with ERROR, because the core cannot have answered it that
       early, and ``ahb_hresp`` rises no sooner than the fourth fabric edge
       after the reset (see below).
       Each write caught by one of the last 266 pulses ends with ERROR,
       unless it ends within four fabric cycles of the reset, and the
       register then reads its reset value (128 and 12). With the default
       seed 60 of the 198 swept writes that follow a read end with OKAY, all
       of them from pulses 10.19 ns or more after the address-phase edge.
     - R8, R10, R11, F3, F4, S3 (protocol only), S4
   * - ``reset_fabric``
     - A fabric reset alone in mid-traffic, then one with the response link
       stalled, each timed and followed up as in ``reset_core``. Then a fabric
       reset of the idle block, with a byte write in the first cycle after
       the release. Then both resets and ``test_mode`` for four ``scan_clk``
       cycles. At the end, 100 atomics to 25 sectors of one row in each of
       four banks of pseudo-channel 0, queued under ``CONTROL.HOLD``, with
       issue released as a fabric reset asserts that is held for two tREFI.
     - Ports idle at once, at most ten atomics unanswered per reset, every
       other atomic answered once and correctly, DRAM contents. The transfer
       in the first cycle after each release gets no response before the
       third fabric edge after the release (see below). In test mode
       ``pass_out`` takes ``pass_in`` only on ``scan_clk`` edges. During the
       long fabric reset every sector read is written back within the bound
       that ``refresh`` checks.
     - R8, R11, F5, S3 (protocol only)
   * - ``full``
     - Under ``CONTROL.HOLD``, 64 open batches and a 65th row. Then 300
       atomics, of which the first 64 open all 64 batches and the rest join
       them with the table full. Issue released with the response link
       stalled.
     - ``req_ready`` stays low, ``LEVEL`` shows 64 and 256, no more than 32
       sectors in flight, issue stops while the old-value SRAM is full,
       nothing lost after the release
     - F6
   * - ``latency``
     - Eight isolated atomics. Then 16 rounds of 24 atomics to one, two,
       four, eight or 16 banks of one pseudo-channel, each followed after 0
       to 11 fabric cycles by a lone atomic to bank 8 of the other, so that
       it completes while the first pseudo-channel drains or writes. The lone
       atomic is on pseudo-channel 0 in the first 12 rounds and on
       pseudo-channel 1 in the last four. Then three chains of 16 atomics to
       one sector queued under ``CONTROL.HOLD``. Then a change to low rate
       and one back, each requested in the AHB transfer after the one that
       releases a lone atomic on pseudo-channel 0, and between them an
       isolated atomic and four such rounds at low rate. Then six
       ``TIMING1`` settings outside the served ranges, each written to the
       set of the rate not in use and brought into force by a rate change:
       WL 12, WL 1, RL 63, WL 0 with RL 61 and tRTW 2, RL 30 with WL 8, and
       tRTW 3 with RL 16 and WL 4. Each is followed by four isolated atomics
       to new sectors and 300 atomics at full intake over two rows of every
       bank.
     - Write command at most 9 core cycles after the read burst, also beside
       the other pseudo-channel's write phase, at low rate and for the atomic
       that the drain of a rate change finds in flight. That atomic's read
       must leave before the change is requested and its write after, or the
       run fails, and the drain check (see Port checks) expects that write
       five cycles after the burst. A chain makes
       one read and one write, its write leaves at most 9 + 2(N − 1) cycles
       after the burst, and its responses come at one atomic every two core
       cycles. Each ``TIMING1`` setting reads back as the value held (see
       *Matutum-AMO interface*, Registers), mode register 2 of both
       pseudo-channels takes that value in the change, each isolated atomic
       makes exactly one RD and one WR, and the traffic passes the DFI model,
       the reference model and the memory check.
     - R7, F11
   * - ``refresh``
     - 600 atomics, each to a random bank and row, then no traffic for 29
       refresh intervals, of which the last 28 are checked. Then three
       workloads. In the first, 100 atomics to 25 sectors of an open row in
       each of banks 4 and 12 of both pseudo-channels, with the response link held
       stalled for two tREFI and ``WRITE_GROUP`` at random from 6 to 14. In
       the second, four atomics to one bank, then one sector of the bank
       eight away in its pseudo-channel at full intake for three tREFI (4,680 atomics). In the
       third, at low rate with tREFI 1,170, 12,000 atomics at full intake to
       random sectors of one row in each of the 32 banks. The fourth repeats
       the third on row 0x5900 of banks 3, 7, 11 and 15 only, in random
       pseudo-channels, so that every completed write lies in bank group 3:
       8,000 atomics with tCCD_L 4, then 3,000 with each other tCCD_L from 2
       to the largest value that ``TIMING0`` holds after a write of 15. The
       fifth repeats the fourth with 4,000 atomics at tCCD_L 4, with tRP 63,
       tRRD 15, WL 10, RL 10, tWR 63 and tRTW 15, which makes the late wait
       of the specification 262 cycles and the interval 56. Each run of the
       fourth and fifth is followed by one tREFI and then 28 intervals with no
       traffic. Then three workloads at full intake to random sectors of rows
       0x5A00 and 0x5A01 of all 32 banks, so that every bank reaches its
       refresh with a row open: 4,000 atomics at low rate with tREFI 1,170,
       tRP 56, tRAS 7, tRCD 4 and tRC 63 (a late wait of 164 cycles and an
       interval of 62), then 3,000 at low rate and 3,000 at high rate with
       every timing field at its largest and TREFI written below 1,024 (a
       late wait of 268 cycles and an interval of 47). Two one-bank workloads
       follow them, 3,000 atomics at full intake to row 0x5A00 of bank 5,
       the first half in pseudo-channel 0 and the second in pseudo-channel 1,
       and then 3,000 to bank 12 in the same way, at low rate with the reset
       timings. ``+all_bank=N`` runs only the Nth of these five
       workloads, counted from 0. Last, with no traffic at low rate, tREFI is stepped from 1,024
       to 1,039 at each of two timing sets: tRP 63, tRRD 15, tCCD_L 4, tRTW
       15, tWR 63, RL 10 and WL 10 (a late wait of 262 cycles), then tRP 42,
       tRRD 9, tCCD_L 3, tRTW 10, tWR 37, RL 12 and WL 6 (192 cycles).
     - Every bank opens a row within tRFCpb of a REFPB to another bank of its
       pseudo-channel. With no traffic, each REFPB to a bank that has stayed
       closed since its last refresh falls on one schedule of 16 intervals
       in tREFI (170 cycles at high rate), and the PREs fall on
       another of the same interval. A REFPB after a PRE comes tRP after it.
       The last PRE and REFPB of each bank are taken from the DFI model when
       the check starts, because the check can start between the two.
       Pseudo-channel 1 runs exactly half an interval plus one cycle after
       pseudo-channel 0 (86 of 170 cycles). In the first two workloads every
       sector read is written back within 192 cycles of its read burst (the
       specification's bound), and the second tREFI of the stall is held to
       the same schedule. In the third, every REFPB comes in bank order and at most tREFI − 16
       intervals (146 cycles) after its turn, and 28 idle intervals of 64
       cycles follow, held to the schedule with an offset of 33 cycles. In
       the fourth, each bank's longest time without REFPB, from its last
       REFPB before the log (or the end of tXS after the rate change) to the
       end of the run, is measured over the whole run and must not exceed
       tREFI. Every bank over it is reported, and the worst gap is printed
       for each tCCD_L with its bank and cycle. The fifth, the all-bank
       workloads and the one-bank workloads are held to tREFI in the same
       way, and every atomic of the last five must be answered. In the first
       one-bank workload, every RD to bank 5 from 70 cycles after the REFPB of
       bank 4 (a read is booked at most 63 cycles ahead) to the REFPB of bank
       5 finds at most five other sectors of bank 5 read and not yet written,
       because the bank next to be asked for refresh takes a new hit only
       while fewer than four are in flight and two picks can be on their way.
       The second holds bank 12 to the same rule after the REFPB of bank 11.
       Each must see at least eight such RDs, so that the check cannot pass
       empty. The 28 idle
       intervals after each of the fourth and fifth runs
       are held to the schedule as above, with an interval that the bench
       works out from the timing values read back. It is tREFI less the
       larger of tREFI/8 and the late wait, divided by 16 and rounded down,
       with the late wait summed as in the specification's table. That gives
       64 cycles in the fourth and 56 in the fifth, where the late wait is the
       larger. In the last, at every tREFI, each REFPB of a pseudo-channel
       comes exactly one interval after the one before, over six intervals
       that follow two for the new value to take over. The interval is 47 or
       48 cycles with the first set and 52 with the second. Because 16
       tREFI in a row take the interval through every remainder, a late
       wait that is wrong by any amount at either set moves the interval at
       one tREFI at least.
     - None

The specification's review cases R12 and R13 are checked by the flow's own
reports, not by the bench.

Reference model
---------------

``amo_reference`` applies each atomic when the request link takes it, so it
knows the value that each response must return. It checks the old value and
status of every response by tag, the arrival order of the responses of each
sector, and that no response is unexpected or repeated. At the end of a run
every atomic must be answered and every sector that any atomic touched must
hold the reference value in the DFI model's memory.

A reset leaves some outcomes open, and the model accepts exactly those that
the specification allows:

- After a core reset no outstanding atomic may be answered, and every sector
  touched since the last comparison may hold the result of any prefix of its
  atomics, because a write whose atomics were already answered can still be
  lost.
- After a fabric reset an outstanding atomic may be answered, and must then be
  correct, or lost. A sector may hold the result of any prefix of its atomics
  that includes every answered one. At most ten atomics may go unanswered for
  one reset, which covers the two FIFOs and their port registers.
- The first atomic that reaches such a sector after the reset settles it. Its
  old value must be one of the allowed prefix results, and the sector is
  followed exactly from there on.

Sectors with no new atomic are settled from the DRAM once the block is idle.

DFI model
---------

``amo_dfi_model`` samples the command words in the middle of each core cycle,
on the PLL clock that the PHY runs at, and drives read data and
``dfi_init_complete`` at the same point. Memory is sparse. A sector that no
write has reached holds a fixed function of its address, and read data outside
a burst is noise. Every DFI output must change on an edge of that clock only,
which shows a core clock that did not follow the PHY. During a frequency change
either PLL clock is allowed.

Timings are checked in core cycles against the timing set of the current rate
as the registers hold it. The model keeps the set of each rate, returns both to
their reset values at power-on and at a core reset, and takes the new rate's
set at a frequency change. The bench passes every timing that it programs to
the model as well. The end of a write burst is the end of the cycle WL after
its command.

============================ =====================================================================
Rule                         Check
============================ =====================================================================
ACT                          Bank closed, tRP after its PRE, tRC after its ACT, tRRD after any ACT,
                             at most four in tFAW
PRE, PREA                    PRE only to an open bank, tRAS after ACT, tWR after the end of the
                             last write burst, no read of the open row still waiting for its write
RD, WR                       Bank open, tRCD after ACT, tCCD_L in the bank group (tCCD_S of one
                             cycle holds by construction), RD tWTR after the end of a write burst,
                             WR tRTW after a RD
Write to the read row        Every WR matches an earlier RD of the same sector in the row that is
                             open, and every read is written back by the end of the run
Data                         Read burst exactly RL after RD, write data exactly WL after WR and
                             never without one, no read and write burst in one cycle
Mode register 2              RL and WL come only from MRS to mode register 2 and must be those that
                             the current rate's set holds. No RD or WR before the first MRS, after a
                             frequency change or after a core reset until it is rewritten.
REFPB                        Bank closed, tRP after its PRE and tRC after its ACT, tRRD after any
                             ACT and tRREFD after the last REFPB of the pseudo-channel. No command
                             to that bank for tRFCpb after it, and no ACT to another bank for
                             tRREFD. Column commands to other banks may share its cycle.
REFAB                        All banks closed, tRP passed and no bank within tRFCpb of its REFPB.
                             Nothing for tRFC after it.
Refresh interval             Every bank is refreshed, by REFPB or REFAB, within tREFI of its last
                             refresh (3,120 cycles at high rate and 2,340 at low rate with the
                             reset values), counted from tXS after self-refresh exit. There is no
                             postponement credit.
Self-refresh                 SRE with CKE falling in the same cycle, all banks closed, tRP passed.
                             No command while CKE is low, and nothing for tXS after CKE rises.
MRS                          All banks closed, nothing for tMRD after it
PREA, SRE, MRS               No bank within tRFCpb of its REFPB
Core reset                   No command and no CKE change in a cycle that starts in reset. Before
                             the first ACT after the reset, PREA and MRS to mode register 2, and
                             before the first ACT to a bank, a refresh of that bank. Refresh stops
                             in reset, so a bank's refresh interval that spans a reset may end as
                             late as tXS + tREFI/8 after the release. A core reset that holds no
                             edge of the PLL clock counts as a reset at the next edge.
============================ =====================================================================

tRFCpb and tRREFD are the fixed values of *Matutum-AMO specification*, section
Refresh, self-refresh and rate change, for the current rate.

The PHY raises ``dfi_init_complete`` 16 cycles after power-on. In a frequency
change it drops ``dfi_init_complete`` four cycles after ``dfi_init_start``
rises, and from then on runs on the new clock. It raises ``dfi_init_complete``
eight cycles of the new clock after ``dfi_init_start`` falls. The model checks
the order of *Matutum-AMO interface*, Rate change:

- ``dfi_frequency`` changes only with both pseudo-channels in self-refresh and
  never while ``dfi_init_start`` is high, and matches the PHY's rate whenever
  CKE is high.
- ``dfi_init_start`` rises only after SRE in both pseudo-channels and tCKSRE.
- ``dfi_init_start`` falls only after ``dfi_init_complete`` has fallen, and no
  less than 16 cycles of the new clock (``SWITCH.STABLE``) after it.
- CKE rises only once ``dfi_init_complete`` is high again.

Port checks
-----------

These checks run in every run:

- ``pass_out`` equals ``pass_in`` of the previous fabric cycle, through both
  resets, except in the test-mode check of ``reset_fabric``.
- Fabric-side outputs change only on a ``fabric_clk`` edge or when a reset
  asserts, which also shows that ``req_ready`` does not follow ``req_valid``.
- ``req_ready`` and ``rsp_valid`` fall at once when either reset asserts and
  stay low during it. ``ahb_hreadyout`` is high and ``ahb_hresp`` low at once
  when ``fabric_rst_n`` asserts.
- ``req_ready`` stays low after power-on until mode register 2 is written.
- A response held with ``rsp_ready`` low keeps its valid, data, tag and status.
- The AHB slave gives the two-cycle ERROR response, and with no transfer in its
  data phase ``ahb_hreadyout`` is high and ``ahb_hresp`` low.
- A register write offered in the first cycle after a reset either gets OKAY
  and takes effect or gets ERROR and changes nothing.
- Each atomic that a self-refresh entry's drain finds in flight is written at
  r + 5, as described under Drain write-back below.

The slave's state machine leaves a fabric reset through the two-flop fabric
reset synchronizer, and only its bus release flop leaves it at the first edge
(*Matutum-AMO specification*, section Resets). A transfer offered in the first
cycle after ``fabric_rst_n`` is released is therefore held with wait states,
``ahb_hresp`` low, until the third fabric edge after the release. It gets at
least two wait states before an OKAY, and at least three, counting the first
cycle of the ERROR response, before an ERROR. The refused byte write of
``reset_fabric`` is the case that shows it, because a register access waits
longer on the register bridge.

A register transfer that is waiting on the core when ``core_rst_n`` asserts
can only learn of the reset through the register bridge's catch of the core
reset and the two-flop synchronizer of the fabric clock behind it, after which
the bridge's decision and the slave's response are each registered once, so
``ahb_hresp`` cannot rise before the fourth fabric edge after the assertion.

Drain write-back
~~~~~~~~~~~~~~~~

A self-refresh entry's drain holds the write phase, so an atomic that the drain
finds in flight is written as soon as its result is done, in cycle r + 5 of the
cycle budget in *Matutum-AMO specification*, section Merge and write-back. The
bench checks this at every SRE that follows a rate request, which is an AHB
write to ``CONTROL`` that gets OKAY and asks for the other rate. The drain is
taken to have begun by the end of that transfer. Self-refresh is entered only
in a rate change, so these are all the drains that the bench produces.

The check times every atomic that is alone in its entry and whose read burst r
came no earlier than four cycles before the end of the request. The ports show
an atomic alone when no other atomic to its sector was accepted before the write
and still unanswered at the read, or when its sector has had as many writes as
accepted atomics. Its write command must leave on ``dfi_pcN_col`` in cycle
r + 5. It may leave later only if every cycle from r + 5 until it leaves is
held by one of these:

- another write command of the pseudo-channel in that cycle,
- a column command to the same bank group less than tCCD_L before it,
- a read command of the pseudo-channel less than tRTW before it, or any later
  read of the drain, because the write phase starts tRTW after the last read,
- the merge SRAM, when the cycle of the burst read falls on the result write
  (r' + 3) of another atomic of the pseudo-channel with read burst r', or
  within the span from the read burst of an entry of several atomics to two
  cycles before its write.

The span of an entry stands in for its chained atomics, which have no command
of their own at the ports. The specification books the burst read when the
command leaves but does not say in which cycle before the data, so the bench
accepts any offset from the command between 0 and WL − 1, as long as every
timed write at one write latency allows the same offset. Where a run shows
it, the offset is 0 at low rate and 1 at high rate. A write before r + 5 fails
as well. Each run prints, for every drain and pseudo-channel, the writes after
the request and the delays of the timed atomics. With seed 1, which sign-off
gives every run, the drains that time an atomic are:

=============== =================================== ======= ==============================
Run             Drain                               Timed   Cycles after the read burst
=============== =================================== ======= ==============================
``latency``     change to low, pseudo-channel 0     1       5
``latency``     change to high, pseudo-channel 0    1       5
``rate_change`` change to low, pseudo-channel 1     6       5, 5, 13, 13, 8, 24
``rate_change`` change to high, pseudo-channel 1    7       10, 10, 6, 11, 11, 9, 24
``reset_core``  change to high, pseudo-channel 1    7       10, 10, 16, 7, 12, 7, 13
``reset_core``  change to low, pseudo-channel 0     3       5, 5, 5
``reset_core``  change to low, pseudo-channel 1     4       7, 7, 6, 5
=============== =================================== ======= ==============================

Each write after r + 5 in these drains is held, in every cycle from r + 5
until it leaves, by one of the causes above.

Coverage and mutants
--------------------

``signoff`` measures both from the runs. On the RTL of commit ``d0c1537``
every coverage item passes, with one exclusion (the default of the rate
controller's state case, which no input reaches). On that RTL the mutant check
catches all 30 mutants drawn over all modules and 19 of 20 in control logic,
which meets the bars of 26 and 14. The tool set two mutants aside by its rule
(each changes only a RAM's idle pins, unused reads or order of words, or scan
mode) and drew others in their place. Mutant 95 of that draw, the scheduler's
dispatch condition inverted (mutant 94 of the table below), survives in
control logic and is proved equivalent at every port
(``scripts/prove_mutants.sh``). On the RTL of ``68cbe9b`` the draw included
the changed read-phase condition, and the mutant that holds its reader and
no-hit terms at 1, so that every read phase ends as soon as an entry is in
flight, is caught by ``hot_row``.

Two branch points of ``amo_async_fifo``, where a side in reset waits in
ANNOUNCE for the other side's acknowledge to fall, were reached on the RTL
of ``e3a0eba`` only by the random point of the last reset during a register
read in ``reset_core``. The mend of ``68cbe9b`` changes the random draws
before it, so the run now makes the core reset ahead of the flag, which
reaches both at every seed tried (1 to 8).

On the RTL of ``0deb8cd``, which holds and closes every owed bank ahead of its
REFPB, and on the merged RTL of ``1b73b49``, mutant 7 of the draw survived
over all modules. It inverts bit 3 of the bank constant in the refresh
crowding limit of bank 12, so that bank 12 takes no new hit with four
sectors in flight while bank 4 is next in line, and none while it is next
itself. A second one-bank workload of ``refresh`` therefore loads bank 12. Copies
of the RTL with that change in the limit of bank 12 of either pseudo-channel
fail the new workload at seed 1, and the RTL as it stands passes it at seeds
1 to 8 (43 to 56 RDs to bank 12 in its windows). With both pseudo-channels
loaded at once, each bank took a hit only every four cycles, and in sign-off's
mutant run bank 12 never held more than four sectors while next in line, so
each half of the workload now loads one pseudo-channel. The mutant check on
``d0c1537`` catches it. A change of the same kind in the limit of a bank that no workload loads would
still go unseen.

On the RTL of ``5c99cf3`` a mutant that held at zero the count by which the
write pick finds the bank group with the most completed writes also survived.
Every write phase then takes bank group 0 first, which changes only the order
of writes within a phase, so no run sees it. The draw on the RTL of
``0dcbe40`` does not include it.

Mutant numbers are those of the sign-off's draw, which follows the text of the
RTL. The table gives the numbers of the draw on the RTL of ``59a708a``, except
mutant 16, which is numbered in the draw on the RTL of ``0dcbe40``. In that
draw mutants 19, 97 and 105 of the earlier one are 20, 98 and 108, mutants 5,
30 and 94 keep their numbers, and mutant 20 is not drawn.

The mutants below survived an earlier bench, or still survive. Each has
been traced to the ports, with this outcome:

.. list-table::
   :header-rows: 1
   :widths: 8 22 44 26

   * - Mutant
     - Change
     - Effect at the ports
     - Outcome
   * - 5
     - The top-level fabric reset synchronizer is bypassed, so the AHB
       slave's state machine leaves reset with ``fabric_rst_n``
     - A transfer in the first cycle after a fabric reset is served one fabric
       cycle sooner. A refused transfer gets its ERROR after two wait states
       instead of three. A register access ends in the same cycle as before,
       because the register bridge is still recovering when the slave passes
       it on.
     - Caught by the refused byte write after the third fabric reset of
       ``reset_fabric``.
   * - 16
     - Bit 3 of 82 + tRTW stuck at 0 in the sum of the late wait, so the
       late wait is 8 cycles short for tRTW 6 to 13 and right otherwise
     - The lead before a late call is 8 cycles longer. Where the late wait is
       larger than tREFI/8 the reserve shrinks by 8 cycles, so the interval can
       come out one cycle longer. With the fifth workload's fields (tRTW 15)
       nothing changes, and at every other setting of the earlier bench
       tREFI/8 is the larger, so only the lead changes and every bank still
       meets tREFI.
     - Caught by the last check of ``refresh``. With the second timing set
       (tRTW 10, a late wait of 192 cycles) the REFPBs come 53 cycles apart
       from tREFI 1,032 on, and the run fails with ``pc0 REFPB of bank 6 at
       cycle 12023, 53 cycles after the one before, not 52 (tREFI 1032)``.
   * - 19
     - Write enable of ``sram_operand0`` stuck high
     - Each operand read is also a write of the entry being read, so the
       macro gives no read data in that cycle.
     - Caught since every macro is simulated with the project's own model,
       whose output is unknown after a write cycle. The operand read then
       returns no data and the old values at ``rsp_*`` are wrong. The kit's
       model returns the stored word during a write, which hid the mutant.
   * - 20
     - The refresh timer of pseudo-channel 0 (``dram_command0``) starts from
       ``refresh_interval`` instead of ``refresh_interval - 1`` after
       power-on, a self-refresh exit or a core reset's REFAB
     - Every REFPB of pseudo-channel 0 comes one cycle later. Pseudo-channel 1
       then runs exactly half an interval after pseudo-channel 0 (85 of 170
       cycles at high rate, 64 of 128 at low rate), where the specification
       gives half an interval plus one cycle (86 and 65). The first REFPB of
       a closed bank 0 on pseudo-channel 0 comes 180 cycles after the end of
       the release sequence at high rate and 138 at low rate, against 179 and
       137. Pseudo-channel 1 is unchanged.
     - ``refresh`` holds the offset to exactly half an interval plus
       one cycle (86 of 170 at high rate, 33 of 64 with tREFI halved at low
       rate), so the mutant's exact half fails it. Caught by ``refresh``. No run
       times the first REFPB after a restart.
   * - 30
     - ``solo`` set during the drain of a rate change
     - While the drain waits for results, the write phase falls back to the
       read phase and returns, as it does outside a drain when the other
       pseudo-channel has no hit. A write command can then leave up to two
       cycles later. The lone atomic that ``latency`` catches in the change
       to high rate is written 6 cycles after its read burst instead of 5.
     - Caught by the drain check (see Port checks). The specification has a
       self-refresh entry's drain hold the write phase, so an atomic that it
       finds in flight is written at r + 5, which normal operation does not
       promise. Applied by hand to the RTL of ``68cbe9b``, the mutant fails
       ``latency`` with ``pc0 cycle 7422: lone atomic written 6 cycles after
       its read burst in the drain, not held in cycle 7421``. ``reset_core``
       and ``rate_change`` pass with it.
   * - 94
     - The ``d1_*`` dispatch registers load in every cycle without a dispatch
       and hold at the dispatch
     - None. The even cycle before each dispatch loads the same job record,
       which no booking can change in between.
     - Proved equivalent by ``scripts/prove_mutants.sh``.
   * - 97
     - ``register_bridge.core_settled_sync`` takes its output from its first
       stage, so the fabric half sees the core half's settled level one
       fabric edge after it changes instead of two
     - A register transfer waiting on the core when ``core_rst_n`` asserts
       gets its ERROR one fabric cycle sooner, with ``ahb_hresp`` rising at
       the third fabric edge after the assertion. After a release, a
       transfer that reaches the bridge before the core half has settled is
       passed to the core one fabric cycle sooner, which its wait states need
       not show, because they vary by a cycle with the phase of the core
       clock.
     - Caught by the eight resets during a register read at the end of
       ``reset_core``, each of which fails with ``ERROR for a register read
       waiting on the core started at fabric edge 3 after the core reset``.
   * - 105
     - ``slot_forward`` forced for the slot 27 cycles ahead
     - A chained atomic whose predecessor runs more than 27 cycles ahead takes
       that slot as a forward, before its predecessor, and returns a wrong old
       value.
     - Caught by the chained pairs of ``hot_sector``.

Equivalence proofs
~~~~~~~~~~~~~~~~~~

``scripts/prove_mutants.sh`` applies each mutant that it lists to a renamed
copy of its module and proves the copy equal to the original with Yosys. The
two copies are matched signal by signal (``equiv_make``), except the registers
that the mutant loads at other times. The first four cycles from a start of
zeros are checked, and every match is then proved from the matches of the four
cycles before it (``equiv_simple``, ``equiv_induct``). Because the module's
inputs are left free, a proof holds inside the block as well. The script fails
when a match stays unproven or a proof runs past 600 s (``PROVE_SECONDS``
changes that). Mutant 94 is proved in under five minutes.

You can give another mutant on the command line, as its name, file, line, the
text on that line and its replacement, followed by any registers to leave
unmatched:

.. code-block:: sh

   scripts/prove_mutants.sh solo_forced rtl/amo_scheduler.sv 591 \
       '!force_write[p] && !pick_demand' "1'b1 && !pick_demand"

Given this way, mutant 31 fails in the first cycles from zeros and mutant 108
leaves ``slot_forward[13]`` unproven, as they should.

Not covered
-----------

- Each reset reaches the other clock domain only as a level through a
  two-flop ``amo_sync`` synchronizer, and only ``req_ready`` and ``rsp_valid``
  take the other side's busy level directly, so that they close at once. A
  race at these crossings (review case S3) needs real delays, which a
  zero-delay simulation does not have. The bench therefore checks only the
  protocol (no replay, no phantom entry), and the crossings rest on the
  crossings check of sign-off, which lists the direct path to ``req_ready``
  and ``rsp_valid`` with its reason.
- The batch table compares its keys one cycle ahead of the lookup, with the
  word that the request FIFO's output register takes at the next edge, and no
  run can tell that from a comparison in the lookup cycle. The batch table was
  proved equal to its earlier form with the head modelled as a register that
  loads that word (``runs/lookup_path_trial.rst``). No proof covers the FIFO's
  side of that relation, which rests on its RTL, where the word shown and the
  word loaded come from the same read of the store on the same enable.
- The bench does not override ``LANES``, so the four-lane ALU (F9) is not run.
  The drain check assumes the eight-lane cycle budget, so ``rate_change``,
  ``reset_core`` and ``latency`` fail it at four lanes. The ``workload`` and ``workload_low`` runs of a copy of
  the RTL with ``LANES`` set to 4 read 2.000 at seeds 1 to 24, but that copy is
  no part of the bench.
- No run changes RL or WL of the current rate (F10).
- The 9-cycle write-back beside the other pseudo-channel's write phase is
  checked only with the reset timings, in the 20 fixed rounds of ``latency``,
  each a lone atomic behind 24 atomics of the other pseudo-channel.
- The floor of tRTW at RL − WL + 1 only keeps a write burst out of the cycle
  of a read burst. Any further turnaround that the DRAM needs must be
  programmed, and the bench does not check it. The 300 atomics after the
  RL 30 and tRTW 3 settings of ``latency`` bring a read and a write burst
  together only at some seeds when a setting is not held, so the read-back of
  those settings is the check that holds at every seed.
- The specification's 192-cycle write bound holds only with the timing
  registers at their reset values, and the bench checks it only there. It
  grows with tCCD_L, and ``hot_sector`` programs tCCD_L 4 without holding
  the writes to it.
- The all-bank workloads of ``refresh`` measure at most 1,097 cycles without
  REFPB against tREFI 1,170 and 939 against 1,024, at either rate, over
  eight seeds, and 1,084 and 942 over four seeds with a copy of the RTL at
  four lanes. On the RTL of ``e3a0eba``, which serves one refresh at a time
  and takes no pick while a second refresh is owed, the first stops with 261
  atomics never answered (run alone, after 1,079 of its 4,000 are taken),
  because each REFPB of an open bank takes longer than the 62-cycle interval
  and two refreshes stay owed. The other two fail the DFI model's tREFI
  check in their first round (bank 12 of pseudo-channel 0 at low rate,
  bank 14 at high rate). The one-bank workload of bank 5 passes there, because it checks only the limit on the bank next in
  line, which that RTL has too.
- The fifth workload of ``refresh`` measures at most 1,123 cycles without
  REFPB over eight seeds, against tREFI 1,170. On RTL that sizes the slack as
  an eighth of tREFI it fails with 1,176 cycles, and on RTL that sizes it
  from the late wait but serves one refresh at a time and takes picks while
  a second refresh is owed, with 1,199 cycles (11 banks over).
- The specification's late wait is counted by hand and is not proven. For a
  refresh that queues behind a late one no bound is derived, and the runs
  above are the only evidence that such a refresh also meets tREFI.
- The bank-group case of ``refresh`` measures at most 1,125 cycles without
  REFPB over eight seeds (tCCD_L 2 to 4, tREFI 1,170), which is 101 cycles
  after the 1,024 of 16 intervals, against the specification's late wait of 129.
  On RTL that accepts any tCCD_L and calls a refresh late only after half an
  interval, it fails at each of the five seeds tried: at tCCD_L 4 at three of
  them (1,172 to 1,201 cycles), and at every one of them at tCCD_L 5 to 9
  (up to 1,291 cycles).
- The tREFI-halved workload over all 32 banks catches a REFPB held behind
  writes only at some seeds. On RTL without the flush for a late refresh it
  fails at three of eight seeds, the default seed among them.
- The long fabric reset of ``reset_fabric`` queues its atomics for
  pseudo-channel 0 only.
- ``reset_core`` failed at seed 4 on the RTL of ``e3a0eba`` and of
  ``ca53a2d``: in the drain of the change to high rate, two lone atomics of
  pseudo-channel 1 were written 10 core cycles after their read bursts, where
  the drain check expects r + 5. It passes at seeds 1 to 8 on the RTL of
  ``482fa89``, which holds the read-phase mend of ``68cbe9b``; that the mend
  is the reason was not traced.
- The core resets in register writes run at high rate only. No run asserts a
  core reset while the register bridge recovers from a fabric reset. In
  ``reset_fabric`` that recovery ends 8 to 9 ns after the release at high
  rate, and the bridge sees a core reset two or three fabric cycles after it
  asserts, so the 10 ns that the interface asks between the two resets leaves
  no room for it there. It may at low rate, which is not measured. The bridge
  ends a waiting transfer in that recovery by the same term that ends it in
  the release of a read, which the sweep exercises.
- A rate change's drain with the response link stalled has no check of its
  own.
- The count of owed refreshes saturates at seven without any report, and no
  run checks that case.
- Scan shift is not exercised, and ``scan_out`` is not checked. Test mode is
  raised only under reset, to check the fabric tree's test select.
- Runs keep the reset timings except tCCD_L in ``hot_sector``, tRAS and tRC
  in ``row_conflict``, tREFI and tCCD_L in ``refresh`` (and tRP, tRRD, WL,
  RL, tWR and tRTW in its fifth workload and its last check, tRP, tRAS, tRCD
  and tRC in its first all-bank workload, and every field in the other two)
  and WL, RL and tRTW in ``latency``. Only these parts of ``refresh``
  program tRRD above tRREFD.
- Traffic with TREFI below 1,170 runs only at 1,024, in two all-bank
  workloads of ``refresh``, and only with every field at its largest.
- The refresh schedule is checked to the cycle only while no atomic is
  issued. The first REFPB after a restart is not timed. With the schedule
  started tMRD after the mode register write instead of at the end of tXS,
  the all-bank workloads still pass, at up to 1,004 cycles without REFPB
  against 1,024, so no run fails on that start.
  The specification does not tie the cycle of a refresh's PRE to that of a
  closed bank's REFPB, so the PREs and the REFPBs of closed banks are each held
  to a schedule of their own.
- The lead before a refresh is called late is not timed at the ports. The late
  wait is checked exactly only at the two timing sets of the last check of
  ``refresh``, and through the interval of its fifth workload, which stays at
  56 cycles for any late wait from 259 to 274. At every other setting that the
  bench runs, tREFI/8 is the larger, so the late wait changes only that lead.
  An error of the late wait that shows only at other field values passes.
- The drain check times only atomics alone in their entry. Chained atomics do
  not show at the ports, so an entry of several atomics excuses a late write
  of another entry over its whole span. Atomics done before the end of the
  rate request are not timed, because the drain may have begun after them.
