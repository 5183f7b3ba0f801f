Matutum-AMO interface
=====================

Matutum-AMO takes atomic operations from the fabric, applies them to 32-byte
sectors of the HBM3 channel behind it and returns the old value of each sector.
This page gives what you see at the ports and registers. It is the reference
for the testbench and for integration. Internal structure is in the
specification.

All times are in cycles of the clock named for the port. Core cycles are
cycles of the core clock at the current rate (1.250 ns at high rate, 1.667 ns
at low rate).

Ports
-----

Clocks, resets and test
~~~~~~~~~~~~~~~~~~~~~~~

================== ====== ===== ==========================================================
Port               Dir    Width Description
================== ====== ===== ==========================================================
``phy_clk_high``   in     1     PHY PLL output for the 6.4 Gb/s mode, 800 MHz
``phy_clk_low``    in     1     PHY PLL output for the 4.8 Gb/s mode, 600 MHz
``fabric_clk``     in     1     Fabric clock, 1.0 GHz, asynchronous to both PLL clocks
``scan_clk``       in     1     Scan shift clock, 100 MHz, used only when ``test_mode`` is 1
``core_rst_n``     in     1     Core domain reset, active low, asynchronous assertion
``fabric_rst_n``   in     1     Fabric domain reset, active low, asynchronous assertion
``test_mode``      in     1     1 selects ``scan_clk`` for both trees; 0 in functional use
``scan_enable``    in     1     1 shifts the scan chains; 0 in functional use
``scan_in``        in     16    Scan chain inputs
``scan_out``       out    16    Scan chain outputs
================== ====== ===== ==========================================================

Both PLL clocks must run whenever ``core_rst_n`` or ``fabric_rst_n`` is
released, with high and low phases of at least 625 ps each. ``test_mode`` and ``scan_enable`` must be 0 in functional use.

Request link (fabric clock)
~~~~~~~~~~~~~~~~~~~~~~~~~~~

======================= ==== ===== ======================================
Port                    Dir  Width Description
======================= ==== ===== ======================================
``req_valid``           in   1     Request valid
``req_ready``           out  1     Block accepts the request
``req_header``          in   64    Header, see below
``req_operand``         in   256   Operand, 8 lanes of 32 bits, lane 0 in bits 31:0
``req_byte_enable``     in   32    Byte enables, bit n for byte n of the sector
======================= ==== ===== ======================================

A request is transferred at a rising edge of ``fabric_clk`` with both
``req_valid`` and ``req_ready`` high. ``req_ready`` does not depend on
``req_valid``. The requester must hold ``req_valid`` and the payload until the
transfer.

Header fields:

============ ============ ==================================================
Bits         Field        Description
============ ============ ==================================================
29:0         address      Byte address. Bits 29:5 name the sector. Bit 4 selects the half for compare-and-swap. Bits 3:0 are ignored.
31:30        reserved     Ignored
35:32        opcode       Operation, see below
47:36        reserved     Ignored
63:48        tag          Returned unchanged with the response
============ ============ ==================================================

Response link (fabric clock)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

=================== ==== ===== ===========================================
Port                Dir  Width Description
=================== ==== ===== ===========================================
``rsp_valid``       out  1     Response valid
``rsp_ready``       in   1     Receiver accepts the response
``rsp_data``        out  256   Sector value just before this atomic was applied
``rsp_tag``         out  16    Tag of the request
``rsp_status``      out  2     Bit 0: unsupported opcode. Bit 1: compare-and-swap compare failed in at least one lane
=================== ==== ===== ===========================================

A response is transferred at a rising edge of ``fabric_clk`` with both
``rsp_valid`` and ``rsp_ready`` high. While ``rsp_valid`` is high and
``rsp_ready`` is low, the response is held unchanged.

Configuration port, AHB-Lite slave (fabric clock)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

===================== ==== ===== ==========================================
Port                  Dir  Width Description
===================== ==== ===== ==========================================
``ahb_hsel``          in   1     Slave select
``ahb_haddr``         in   12    Byte address
``ahb_htrans``        in   2     Transfer type, NONSEQ or SEQ starts a transfer
``ahb_hwrite``        in   1     Write
``ahb_hsize``         in   3     Transfer size, only 3'b010 (word) is accepted
``ahb_hburst``        in   3     Burst type, not used beyond the AHB-Lite rules
``ahb_hprot``         in   4     Protection, not used
``ahb_hwdata``        in   32    Write data, in the data phase
``ahb_hready``        in   1     Previous transfer on the bus has ended
``ahb_hreadyout``     out  1     Low inserts wait states
``ahb_hresp``         out  1     1 is ERROR, with the two-cycle AHB error response
``ahb_hrdata``        out  32    Read data
===================== ==== ===== ==========================================

A transfer starts with ``ahb_hsel``, ``ahb_hready`` and ``ahb_htrans[1]`` high.
Every register access crosses into the core domain and back, so each transfer
has wait states. Away from resets and rate changes there are 11 to 14 at high
rate and up to 18 at low rate. Only aligned word accesses to mapped addresses
are accepted. Any other size, an unaligned address, an unmapped address, or any
transfer while the core domain is in reset gets an ERROR response and changes
nothing.

PHY, DFI (core clock)
~~~~~~~~~~~~~~~~~~~~~

The ports of pseudo-channel N (0 on the west half, 1 on the east half):

=========================== ==== ===== =================================================
Port                        Dir  Width Description
=========================== ==== ===== =================================================
``dfi_pcN_row``             out  40    Row command word for the core cycle
``dfi_pcN_col``             out  32    Column command word for the core cycle
``dfi_pcN_cke``             out  1     Clock enable, low in self-refresh
``dfi_pcN_wrdata``          out  256   Write burst, 8 beats of 32 bits, beat 0 in bits 31:0
``dfi_pcN_wrdata_en``       out  1     Write data valid in this core cycle
``dfi_pcN_wrdata_mask``     out  32    1 masks byte n of the burst
``dfi_pcN_rddata``          in   256   Read burst
``dfi_pcN_rddata_valid``    in   1     Read data valid in this core cycle
=========================== ==== ===== =================================================

Shared ports:

======================= ==== ===== ======================================================
Port                    Dir  Width Description
======================= ==== ===== ======================================================
``dfi_init_start``      out  1     Requests a PHY frequency change to ``dfi_frequency``
``dfi_init_complete``   in   1     PHY ready; low while the PHY changes frequency
``dfi_frequency``       out  5     0 selects 6.4 Gb/s (high rate), 1 selects 4.8 Gb/s (low rate)
======================= ==== ===== ======================================================

The PHY serializes each command word onto the HBM3 row and column pins over
the four DRAM clock phases of the core cycle. Each word carries at most one
command. Row command word:

========= ========== ====================================================
Bits      Field      Description
========= ========== ====================================================
2:0       opcode     0 RNOP, 1 ACT, 2 PRE, 3 PREA, 4 REFAB, 5 SRE, 6 REFPB, 7 unused
6:3       bank       Bank of ACT, PRE and REFPB; bank group in bits 4:3
21:7      row        Row of ACT
39:22     zero
========= ========== ====================================================

Column command word:

========= ========== ====================================================
Bits      Field      Description
========= ========== ====================================================
2:0       opcode     0 CNOP, 1 RD, 2 WR, 3 MRS, 4 to 7 unused
6:3       bank       Bank of RD and WR; mode register number for MRS
11:7      column     Sector within the 1 KB page, for RD and WR
18:7      value      Mode register value, for MRS
31:19     zero
========= ========== ====================================================

Mode register 2 holds the latencies in core cycles: read latency RL in value
bits 5:0 and write latency WL in bits 11:6. The DRAM uses the latencies of the
last MRS to mode register 2, whatever the rate. A read command in core cycle
``t`` returns its burst with ``dfi_pcN_rddata_valid`` in cycle ``t + RL``. A
write command in cycle ``t`` takes its burst with ``dfi_pcN_wrdata_en`` in cycle
``t + WL``.

Pass-through (fabric clock)
~~~~~~~~~~~~~~~~~~~~~~~~~~~

=============== ==== ===== =====================================================
Port            Dir  Width Description
=============== ==== ===== =====================================================
``pass_in``     in   288   Read-return bus of the west neighbour
``pass_out``    out   288  ``pass_in`` delayed by exactly one ``fabric_clk`` cycle
=============== ==== ===== =====================================================

The pass-through has no reset and no enable, and neither reset affects it. It
runs on ``fabric_clk`` while ``test_mode`` is 0 and on ``scan_clk`` while
``test_mode`` is 1.

Address map
-----------

The sector index is ``address[29:5]``. From the least significant bit it
splits into:

============= ============== =============================
Sector bits   Field          Width
============= ============== =============================
4:0           column         5 (32 sectors, one 1 KB page)
5             pseudo-channel 1
9:6           bank           4 (bank group in bits 7:6)
24:10         row            15
============= ============== =============================

Consecutive 1 KB pages therefore alternate between the pseudo-channels and
then step through the bank groups.

Operations
----------

Each operation reads the sector, computes a new value for every byte whose
byte enable is set, writes the sector back and returns the old sector. Bytes
with a clear byte enable keep their old value. Operations work on eight
independent 32-bit lanes, little-endian, and a lane's result is computed on
all 32 bits before the byte enables select the bytes that are written.

======= ======== ===========================================================
Opcode  Name     New lane value
======= ======== ===========================================================
0       ADD      old + operand, modulo 2^32
1       AND      old & operand
2       OR       old | operand
3       XOR      old ^ operand
4       SMIN     signed minimum of old and operand
5       SMAX     signed maximum of old and operand
6       UMIN     unsigned minimum of old and operand
7       UMAX     unsigned maximum of old and operand
8       SWAP     operand
9       CAS      see below
10-15   (none)   old value, unchanged, and ``rsp_status[0]`` is set
======= ======== ===========================================================

Compare-and-swap works on the 16-byte half of the sector selected by address
bit 4 (lanes 0 to 3, or lanes 4 to 7). For half lane ``i`` (0 to 3) the
compare value is operand lane ``i`` and the swap value is operand lane
``i + 4``. A lane whose old value equals its compare value takes the swap value
under the byte enables. Lanes of the other half and byte enables outside the
selected half are ignored. ``rsp_status[1]`` is set when at least one lane of
the selected half had at least one enabled byte and did not compare equal.

Ordering and outcomes
---------------------

============================================== ==========================================================================
Requests that meet on                          Outcome
============================================== ==========================================================================
one sector                                     Applied in arrival order. Each response carries the sector value left by the atomic before it. The DRAM ends with the value after the last.
one row, other sectors                         Order is free. Each sector's outcome is as if the atomics ran alone.
one bank, other rows                           Order is free.
full queue (256 atomics)                       ``req_ready`` stays low until an entry is free. No request is lost.
full batch table (64 open batches)             An atomic that joins an open batch is taken. One that needs a new batch waits at the head of the request FIFO, and ``req_ready`` falls once that FIFO is full.
full in-flight table (32 sectors)              Issue waits. Queued atomics keep their order per sector.
response link stalled                          Responses wait in the response FIFO and the old-value memory (64 sectors), then issue waits. No response is lost or reordered.
AHB access during a rate change                Accepted, with more wait states while the core clock switches.
AHB access while the core is in reset          ERROR response, nothing changes. A transfer in whose address or data phase the reset is asserted, for however short a time, also ends with ERROR, unless the core had answered it just before, in which case it can end with OKAY up to four fabric cycles after ``core_rst_n`` falls. A ``CONTROL`` write that the reset ends with ERROR may have taken effect, so read ``CONTROL`` after the release.
link transfer while either domain is in reset  Not possible. ``req_ready`` and ``rsp_valid`` are low.
============================================== ==========================================================================

Responses leave in completion order, which is arrival order only per sector.
The testbench matches responses to requests by tag, so tags of outstanding
requests should differ.

Each atomic is written back in a write burst to the row its read used. A
sector's write may merge the results of several atomics to it that were in
flight together, so the DRAM may see one read and one write for many atomics.
``dfi_pcN_wrdata_mask`` masks the bytes that no merged atomic enabled. Only
bytes that the operation can change count as enabled, so a compare-and-swap
enables only its enabled bytes in the selected half, and opcodes 10 to 15 enable
no byte.

Latency
-------

Two latencies are fixed, because the row stays open meanwhile:

- The next atomic to a sector takes the result of the one before it in the
  core cycle after that result is computed, when it is the next ALU job.
- Without other traffic on its pseudo-channel, a sector's write command leaves
  at most 9 core cycles after its read burst arrives, not counting WL. Traffic
  on the other pseudo-channel, its write phase included, does not lift this
  bound.

Throughput
----------

Intake is one atomic every two core cycles, sustained, at either rate, on the
reference workload of the specification. A stream confined to one bank is
bounded by tCCD_L and tRC and is not covered by this figure.

Resets
------

Both resets assert asynchronously and release synchronously in their own
domain. Power-on means both resets asserted together, and they must then be low
together for at least 10 ns. At least 10 ns must also pass between the release
of one reset and the assertion of the other when a domain is reset alone. The
block takes power-on from an OR of the two pins, so a shorter overlap, or one
left by skew when a controller ends one reset and starts the other in the same
step, can reset the core clock mux only in part, with both PLL clocks on the
core tree, or make an unplanned power-on (high rate, CKE low, DRAM contents
lost). *Matutum-AMO specification*, section Resets, derives the figure.

================================ ==============================================================================================
Event                            What you see
================================ ==============================================================================================
``fabric_rst_n`` asserted        ``req_ready``, ``rsp_valid`` and ``ahb_hresp`` low and ``ahb_hreadyout`` high at once. Both asynchronous FIFOs are emptied, so requests still in the request FIFO are dropped without a response and responses in the response FIFO are lost. The core sees the reset through a synchronizer, so it can still take up to two atomics from the request FIFO after the assertion. Atomics taken by the core continue. Their responses wait in the old-value memory, and issue stops when it is full. They leave once the fabric side is out of reset. A register write whose transfer the reset ends may still take effect.
``core_rst_n`` asserted          ``req_ready`` and ``rsp_valid`` low at once. Queued and in-flight atomics are dropped, and both FIFOs are emptied. AHB transfers get ERROR. The current rate, the mux select, ``dfi_frequency``, the DRAM power state and a rate change already started are kept. DFI outputs go idle (no command).
``core_rst_n`` released          A rate change that has reached its self-refresh entry (PREA sent and tRP passed) goes on where the reset held it. ``STATUS.READY`` stays 1 and ``req_ready`` rises a few cycles after the release, and issue resumes at the end of the change, with no PREA or REFAB, because the change ends with its own self-refresh exit. Otherwise, and outside the power-on sequence, the controller waits tXS, precharges all banks (PREA) and sends REFAB to each pseudo-channel. It then writes mode register 2 with the current rate's latencies, waits tMRD, raises ``STATUS.READY`` and accepts traffic. A rate change that the reset caught earlier then starts again.
both asserted (power-on)         Everything resets. High rate is selected.
after power-on                   The controller waits for ``dfi_init_complete``, raises CKE, waits tXS, writes mode register 2 in both pseudo-channels, waits tMRD and precharges all banks. ``STATUS.READY`` then rises and ``req_ready`` may rise. A core reset alone during this sequence does not restart it, and the sequence continues after the release.
================================ ==============================================================================================

No port accepts a transfer while the logic behind it is in reset, and a
transfer may be offered in the first cycle after a reset ends. A reset pulse of
any width acts as a long one, also when it holds no edge of the domain's clock
or of the other clock. Atomics dropped
by a core reset may have been applied to DRAM or not, and get no response.
A sector with an atomic in flight at a core reset is left undefined, because
its write burst may have been cut off.

Rate change
-----------

Write the other rate to ``CONTROL.RATE``. The block then:

1. stops issue and waits until every in-flight atomic is written back,
2. precharges all banks and enters self-refresh in both pseudo-channels (SRE with CKE low), then waits tCKSRE,
3. raises ``dfi_init_start`` with the new ``dfi_frequency``,
4. waits for ``dfi_init_complete`` to fall,
5. switches the core clock mux and waits until the new clock's enable is set,
6. waits the clock-stable time (``SWITCH.STABLE`` core cycles),
7. drops ``dfi_init_start`` and waits for ``dfi_init_complete`` to rise,
8. exits self-refresh (CKE high) and waits tXS of the new rate,
9. writes mode register 2 with the new rate's RL and WL in both pseudo-channels and waits tMRD,
10. resumes issue and clears ``STATUS.BUSY``.

The core clock must never have a pulse shorter than 625 ps at the mux output
gate, and the mux switch in step 5 must complete within 12 cycles of the slower
PLL clock, counted from the change of the mux select to the first rising edge
of the new clock at that gate. The specification, section "Core clock mux",
gives how both are measured. Intake continues into the queue throughout. A rate
written to ``CONTROL`` before ``STATUS.READY`` rises is acted on when the
power-on sequence ends.

Registers
---------

Registers are 32 bits wide at word addresses. Unlisted bits read 0 and ignore
writes. Times are in core cycles of the rate that the set belongs to.

========= ================ ==== =====================================================
Offset    Name             Type Description
========= ================ ==== =====================================================
0x000     ID               RO   0x414D4F01
0x004     CONTROL          RW   Bit 0 RATE: 0 high rate, 1 low rate, reset 0 only at power-on and kept over a core reset alone. Bit 1 HOLD: 1 stops issue, reset 0
0x008     STATUS           RO   Bit 0 current rate. Bit 1 BUSY, a rate change is in progress. Bit 2 IDLE, no atomic queued or in flight. Bit 3 READY, traffic allowed. Bit 4 pseudo-channel 0 in self-refresh. Bit 5 pseudo-channel 1 in self-refresh
0x00C     LEVEL            RO   Bits 8:0 queued atomics. Bits 21:16 in-flight sectors
0x010     AGE_LIMIT        RW   Bits 9:0, core cycles a row may serve hits while another row of its bank waits. Reset 128
0x014     WRITE_GROUP      RW   Bits 4:0, reads of a pseudo-channel's read phase under load, and so the least writes of its write phase. Reset 12, program 14 before traffic. 0 acts as 1
0x018     COMPLETED        RO   Atomics applied since reset, answered or not, wraps
0x01C     ACTIVATES        RO   ACT commands since reset, wraps
0x020     SWITCH           RW   Bits 7:0 STABLE, core cycles of the new clock before ``dfi_init_start`` falls. Reset 16
0x040     TIMING0_HIGH     RW   see timing sets
0x044     TIMING1_HIGH     RW
0x048     TIMING2_HIGH     RW
0x04C     TIMING3_HIGH     RW
0x060     TIMING0_LOW      RW
0x064     TIMING1_LOW      RW
0x068     TIMING2_LOW      RW
0x06C     TIMING3_LOW      RW
========= ================ ==== =====================================================

A write to ``CONTROL.RATE`` during a rate change is kept, and acted on when
the change ends. A write to the timing set of the current rate takes effect
at once, so program it only while ``STATUS.IDLE`` is set. RL and WL of the
current rate must not be changed, because the DRAM takes them only from the
mode register write of a rate change or of a reset release. Program them in
the other set and change rate.

Timing sets, with reset values at high and low rate:

============ ====== ========= ===================================== ====== =====
Register     Bits   Field     Meaning                               High   Low
============ ====== ========= ===================================== ====== =====
TIMING0      5:0    TRCD      ACT to RD or WR, same bank            12     9
TIMING0      11:6   TRP       PRE to ACT, same bank                 12     9
TIMING0      17:12  TRAS      ACT to PRE, same bank                 27     20
TIMING0      23:18  TRC       ACT to ACT, same bank                 39     29
TIMING0      27:24  TRRD      ACT to ACT, other bank                2      2
TIMING0      31:28  TCCD_L    column to column, same bank group,    2      2
                              at most 4. A larger value written
                              is lowered to 4
TIMING1      5:0    TFAW      window of four ACT                    13     10
TIMING1      9:6    TWTR      end of write burst to RD              3      3
TIMING1      13:10  TRTW      RD to WR command, at least            8      7
                              RL − WL + 1. A smaller value written
                              is raised to RL − WL + 1
TIMING1      19:14  TWR       end of write burst to PRE             13     10
TIMING1      25:20  RL        read latency, at most WL + 14. A      10     8
                              larger value written is lowered to
                              WL + 14
TIMING1      30:26  WL        write latency, 3 to 10. A value       4      3
                              written outside takes the nearer end
TIMING2      15:0   TREFI     refresh interval of each bank, at     3120   2340
                              least 1,024. A smaller value written
                              is raised to 1,024
TIMING2      24:16  TRFC      REFAB to any command                  280    210
TIMING3      9:0    TXS       self-refresh exit to any command      288    216
TIMING3      15:10  TMRD      MRS to any command                    8      6
TIMING3      21:16  TCKSRE    SRE to ``dfi_init_start``             8      6
============ ====== ========= ===================================== ====== =====

Column commands of other bank groups may follow each other in consecutive
core cycles (tCCD_S is one core cycle, one burst).

The per-bank refresh times tRFCpb and tRREFD have no register. They are fixed
for each rate and are given, with the rules of REFPB, in *Matutum-AMO
specification*, section Refresh, self-refresh and rate change.
