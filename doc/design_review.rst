Matutum-AMO design review
=========================

The plan of Matutum-AMO was reviewed against its requirements by readers who
had no part in it, each working concrete cases through it. Cases R1 to R13 come
from that review, and S1 to S5 from a second reading of the plan. F1 to F11
were found while the specification and the ordering models were written, by
working their budgets, resets, hazards and floorplan through in the same way.
Each row gives the failing case as it stood in the plan, the fix now in
*Matutum-AMO specification* or the reason for none, and what covers it.
Testbench runs are named as in ``+test=NAME``, and the Murphi models are run
by ``make model``.

.. list-table::
   :header-rows: 1
   :widths: 5 43 7 27 18

   * - ID
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - R1
     - A to sector S, B to sector T and A2 to S issue in cycles 1, 3 and 5.
       A2 chains on A, but the forward register holds B's result, so A2
       returns a wrong old value and its write undoes A's update.
     - high
     - Forward only to the next ALU job, otherwise read the merge slot (rule
       H1).
     - ``sector_pipeline``, ``hot_sector``
   * - R2
     - Writing each sector back at once turns the bus around after about every
       second read, for one atomic in 5 to 6.5 cycles against 2.
     - high
     - Writes leave in groups per pseudo-channel, eagerly only when no read
       waits. The group size is derived in the throughput budget.
     - ``workload``, ``workload_low``
   * - R3
     - Bank 4 has row 100 open with one hit A while row 200 waits. A issues,
       the row closes and row 200 opens before A's write, which then lands in
       row 200.
     - high
     - A row stays open until its writes have gone and tWR has passed (rule
       H2).
     - ``row_conflict``, with the DFI model's check that each write goes to
       the row its read used
   * - R4
     - Issue learns the next entry of a batch from the row link one cycle
       late, so a hot row issues once every four cycles and intake halves
       once the queue fills.
     - high
     - The batch table keeps head and next, and issue reads the link of the new
       head (rule H3).
     - ``hot_row``
   * - R5
     - Rows were opened only when no hit won the pick, so every new row waited
       tRCD after the last hit and idle banks behind an old batch stayed shut.
     - medium
     - A row arbiter per pseudo-channel runs every cycle within tRRD and tFAW.
     - ``workload``, ``row_conflict``, DFI model timing checks
   * - R6
     - A2 issues in cycle c−1 while entry E's write goes out in c+1 and frees
       E. A2's registered match still sees E and chains behind a write that
       has gone, so its update never reaches DRAM.
     - high
     - The lookup treats an entry as closed once its write is scheduled, in or
       before the lookup cycle (rule H4).
     - ``sector_pipeline``, ``hot_sector``
   * - R7
     - At eight lanes a chained atomic one slot after its predecessor needs an
       operand read in an intake cycle, and an odd RL at one rate puts every
       operand read there.
     - high
     - Every ALU job is on an odd cycle, and read commands take the parity
       that RL needs (rule H5).
     - ``workload``, ``workload_low``, ``hot_sector``, ``latency``
   * - R8
     - After five atomics, a core reset alone sets the read pointer to 0 and
       the core pops entries again, replaying applied atomics. A fabric reset
       alone makes three phantom entries.
     - high
     - Each FIFO resets as a unit through a handshake, and the ports stay idle
       until both sides are out of reset.
     - ``reset_core``, ``reset_fabric``
   * - R9
     - The DFI frequency handshake ended before the mux switched, so the
       controller waits forever for ``dfi_init_complete``, or the clock changes
       under a PHY that has reported ready.
     - high
     - The handshake brackets the mux switch, in the order of the interface
       page.
     - ``rate_change``, rate-change netlist simulation
   * - R10
     - At low rate with rows open, a core reset alone resets the mux select,
       so the clock and ``dfi_frequency`` change under an active DRAM. A core
       reset in a rate change leaves both pseudo-channels in self-refresh.
     - high
     - Mux select, rate, DRAM power state and ``dfi_frequency`` reset only at
       power-on. A change past its self-refresh entry runs to its own
       self-refresh exit, and an earlier one starts again after the release
       sequence.
     - ``reset_core``
   * - R11
     - ``fabric_rst_n`` falls 300 ps before an edge with ``req_ready`` high,
       and an atomic counted by the requester is lost. With the core in reset
       AHB wait states stall the bus, and a stale acknowledge completes the
       first access after a fabric reset.
     - medium
     - Handshake outputs are forced idle after the port register, AHB answers
       ERROR while the core is in reset, and the bridge starts only with both
       halves idle.
     - ``reset_fabric``, ``reset_core``
   * - R12
     - AND, OR and a test mux from ``phy_clk_high`` cost 87 to 145 ps at SS,
       for 410 to 460 ps of insertion against 350.
     - high
     - One SLVT AO222 forms the core clock. Tree cells are SLVT and wires are
       estimated on M5. The budget is 50 ps to the root and 280 ps in the tree.
     - skew and insertion report, both rate modes
   * - R13
     - Sized from synthesis area, the routed design reaches 57 to 62% of
       240 x 140 um once scan, the tree, repair, hold buffers and taps are in.
     - medium
     - The core is sized from the routed estimate, 255 x 150 um.
     - placed-design check in CI, utilization report
   * - S1
     - Two pseudo-channels writing groups of G independently need 2G odd ALU
       slots for their reads. If both write together no data returns for G
       cycles, which gives 2.5 cycles an atomic before turnarounds.
     - high
     - One scheduler alternates the read and write phases of the
       pseudo-channels and books each ALU slot before its read leaves. G is
       sized so that both turnarounds fit in G cycles, and the 32 in-flight
       entries are checked against the occupancy (rule H6).
     - ``workload``, ``workload_low``
   * - S2
     - Entry E of sector S has its write scheduled. A1 to S matches E and must
       wait, A2 to S overtakes it after E is freed and reads S, and A1 chains
       behind A2. Two exchanges end with the wrong value and wrong old values.
     - high
     - A1 gets a new entry at once with its read held until E's write command
       has left, and later atomics match only the newest entry (rule H7).
     - ``sector_pipeline``, ``sector_messages``, ``hot_sector``
   * - S3
     - A fabric reset alone reaches the core's scanned pointer flops through
       their synchronous resets at any time. The read pointer clears one cycle
       before the synchronized write pointer, the FIFO looks non-empty for a
       cycle, and intake executes an applied add again.
     - high
     - The reset is carried over as a level through ``amo_sync``, pushes and
       pops are blocked and acknowledged, and only then are the pointers
       cleared.
     - ``reset_fabric``, ``reset_core`` for the protocol. Zero-delay
       simulation cannot show the race itself, which rests on the crossing
       check of sign-off.
   * - S4
     - A core reset arrives during a change from 800 to 600 MHz, after
       ``dfi_frequency`` has moved but before the mux switched. The sequencer
       and ``dfi_init_start`` reset, the PHY finishes at 600 MHz and traffic
       resumes with the core at 800 MHz.
     - high
     - The sequencer and ``dfi_init_start`` reset only at power-on, so the
       change completes, or starts again after the release sequence, before
       traffic.
     - ``reset_core`` during a rate change
   * - S5
     - Self-refresh keeps the DRAM's mode registers, so after a rate change the
       DRAM still uses the old RL and WL. With a shorter WL in the new set,
       write data arrives a cycle early and wrong data is stored.
     - high
     - After tXS the controller writes mode register 2 with the new latencies
       in both pseudo-channels and waits tMRD. The DFI model takes RL and WL
       only from those writes.
     - ``rate_change``, ``workload_low``
   * - F1
     - At high rate G must be at least 13, but ``WRITE_GROUP`` resets to 12.
       Each pair of phases then runs one cycle long, which costs an odd slot
       in about every 25.
     - medium
     - ``WRITE_GROUP`` resets to 12, and you program it to 14 before traffic,
       which also covers one bank-group conflict in a group.
     - ``workload``
   * - F2
     - REFAB shuts a pseudo-channel for about 325 cycles every tREFI at high
       rate. The other
       pseudo-channel cannot take the slots, and no slot can be made up, so
       about 9% are lost and intake settles near 2.2 cycles an atomic. The
       queue hides most of it over the reference workload, whose figure may
       still come out slightly above 2.0.
     - high
     - Per-bank refresh replaces REFAB. Each bank gets one REFPB in seven
       eighths of tREFI, in a fixed order, while the other banks keep working
       (see *Matutum-AMO specification*, section "Refresh, self-refresh and
       rate change"). REFAB stays only in the core-reset release sequence.
     - ``workload``, ``workload_low``, over the 12,000 atomics of the
       reference workload
   * - F3
     - A core reset alone cuts tRFC, tRAS or tWR short and loses the refresh
       interval. It also returns RL and WL to their reset values while the
       DRAM keeps the programmed ones.
     - high
     - On release the controller waits tXS, precharges all banks, refreshes
       once and rewrites mode register 2 before traffic.
     - ``reset_core``
   * - F4
     - A core reset in the WL cycles after a write command leaves the DRAM
       storing whatever is on the data bus, so the sector is neither updated
       nor unchanged.
     - medium
     - A write burst whose command has left still follows after WL, and no
       other DFI activity follows until release.
     - ``reset_core``, with the DFI model's check of write data WL after
       each write command
   * - F5
     - A fabric reset alone empties both FIFOs. Accepted atomics in the
       request FIFO are never applied, and responses in the response FIFO are
       lost though their atomics were applied. The plan did not say so.
     - medium
     - Both outcomes are stated with the resets, so the testbench expects them.
     - ``reset_fabric``
   * - F6
     - A write phase that waits for a full group, or a read phase that goes on
       while the in-flight table is full, stops for good, since only writes
       free entries.
     - high
     - A read phase ends when the table is full, and a write phase sends
       whatever is ready (rule H8).
     - ``sector_messages``, ``full``
   * - F7
     - The east column cannot hold ``sram_merge1``, ``sram_operand1`` and the
       old-value macro, which need 177.6 um of the 150 um height.
     - low
     - The old-value macro stands on the north edge with a channel to the pin
       edge of ``sram_operand1``.
     - placed-design check in CI
   * - F8
     - The 625 ps limit on core-clock pulses equals the high-rate half period.
       A PLL clock with 49% duty gives 612 ps pulses through a correct mux.
     - low
     - None in the block. The PLL clocks must have phases of at least 625 ps,
       which is stated for integration.
     - rate-change netlist simulation, with ideal clocks, and the pulse-width
       check of sign-off
   * - F9
     - At four lanes a sector takes two cycles, and a forward of the whole
       result register would reach the next job a cycle late.
     - medium
     - Each half is forwarded from the same half of the result register.
     - ``hot_sector`` and ``latency`` at eight lanes only. The testbench does
       not override ``LANES``, so four lanes are not run.
   * - F10
     - A write to RL or WL of the current rate's timing set takes effect in the
       controller at once, but the DRAM keeps the latencies of the last write
       of mode register 2.
     - medium
     - You change RL and WL only through the other set and a rate change. A
       rewrite of mode register 2 on such a write is proposed for the
       interface.
     - Not covered. No run changes the latencies of the current rate.
   * - F11
     - A2 to S matches open entry E, and E's write is scheduled and sent in the
       cycle in which A2 joins E. A2 joins an entry that is already freed, and
       its update never reaches DRAM.
     - high
     - A write command leaves no earlier than the cycle after its write is
       scheduled (rule H4).
     - ``sector_pipeline``, ``hot_sector``
