Matutum-AMO specification
=========================

Matutum-AMO is the far-atomic row batcher of one HBM3 channel slice. It takes
atomic operations from the fabric, queues them in SRAM, groups them by DRAM
row, reads each 32-byte sector once, applies the operations in a lane-parallel
ALU, writes the merged sector back over DFI and returns the old value of the
sector to the requester. The chip has one slice for each of its 128 channels.

The block is one flat level, ``matutum_amo``, built in ASAP7 and closed at
800 MHz at SS, 0.63 V and 100 C with 5% on-chip variation. What you see at the
ports and registers is defined in *Matutum-AMO interface*. This page gives the
structure, timing and floorplan that the RTL, the testbench and the flow are
built and verified from. Faults found in the plan and how each is covered are
listed in *Matutum-AMO design review*.

Data flow
---------

An atomic crosses from the fabric clock into the core clock through the request
FIFO. Intake writes it into the queue SRAMs and files it in a batch of its DRAM
row. The row arbiters open rows, the column pick chooses the oldest hit on an
open row, and issue sends a read command or chains the atomic behind an atomic
already in flight to the same sector. Read data, or the chained sector value,
goes through the ALU. The result is kept in the merge SRAM of its
pseudo-channel until its write burst leaves, and the old value waits in the
old-value SRAM until the response FIFO takes it back to the fabric clock.

::

   req_* --> request FIFO --> intake --> operand, header, byte-enable, row-link SRAMs
                                |
                                v
                           batch table --> row arbiters -------------> dfi_pcN_row
                                |
                                v
                           column pick --> issue, in-flight table ---> dfi_pcN_col (RD, WR)
                                                |
   dfi_pcN_rddata --> read return --> ALU --> merge SRAMs -----------> dfi_pcN_wrdata
                                           \
                                            -> old-value SRAM --> response FIFO --> rsp_*

=========================== ====== ===========================================================
Unit                        Clock  Function
=========================== ====== ===========================================================
``amo_request_fifo``        both   Asynchronous FIFO of five atomics (four-entry store, core-side output register), Gray pointers, staging register at the port
``amo_response_fifo``       both   Four-entry asynchronous FIFO, Gray pointers, two output registers
``amo_ahb_slave``           fabric AHB-Lite slave, wait states on ``ahb_hreadyout``
``amo_register_bridge``     both   Request and acknowledge handshake into the core clock
``amo_pass_through``        fabric One flop stage for the neighbour's read-return bus
``amo_intake``              core   Pops the request FIFO and writes the queue SRAMs
``amo_address_map``         core   Splits the sector address into column, pseudo-channel, bank and row
``amo_free_list``           core   256 queue entries
``amo_batch_table``         core   64 open batches, first two entries of each
``amo_bank_state``          core   Open row and timers of each of the 32 banks
``amo_scheduler``           core   Row arbiters, column pick, read and write phases
``amo_inflight_table``      core   32 sectors in flight, chaining and hazards
``amo_dram_command``        core   DFI commands of one pseudo-channel, with refresh
``amo_rate_control``        core   Self-refresh, frequency change and power-on sequences
``amo_read_return``         core   Read data into the ALU
``amo_alu``                 core   Eight (or four) 32-bit lanes
``amo_merge_buffer``        core   Merge SRAM arbiters and write bursts
``amo_response``            core   Old-value SRAM into the response FIFO
``amo_registers``           core   Registers of the interface page
``amo_clock_mux``           PLL    Glitch-free core clock mux
=========================== ====== ===========================================================

Clock gates, synchronizers, reset synchronizers and SRAMs are used only through
the wrappers ``amo_clock_gate``, ``amo_sync``, ``amo_reset_sync`` and
``amo_sram_*``.

Clocks and modes
----------------

=============== ================ ========== ===================================================
SDC name        Source           Period     Relation
=============== ================ ========== ===================================================
``clk_high``    ``phy_clk_high`` 1.250 ns   PHY PLL, 6.4 Gb/s mode
``clk_low``     ``phy_clk_low``  1.667 ns   PHY PLL, 4.8 Gb/s mode, asynchronous to ``clk_high``
``clk_core``    mux output       1.250 ns   Generated from the selected PLL clock, or
                                 or 1.667   from ``clk_scan`` in test
``clk_fabric``  ``fabric_clk``   1.000 ns   Asynchronous to every other clock
``clk_scan``    ``scan_clk``     10 ns      Scan shift only
=============== ================ ========== ===================================================

Three modes are closed on one layout. Each has its own SDC, and ``clk_high``
and ``clk_low`` are defined in all three because the mux's own flops run on
them.

=============== ============================ ================================================
Mode            Case settings                Core clock
=============== ============================ ================================================
``high_rate``   ``test_mode`` 0              ``clk_high``, ``clk_low`` exclusive at the mux
``low_rate``    ``test_mode`` 0              ``clk_low``, ``clk_high`` exclusive at the mux
``scan_shift``  ``test_mode`` 1,             ``clk_scan`` on the core and fabric trees
                ``scan_enable`` 1
=============== ============================ ================================================

Core clock mux
~~~~~~~~~~~~~~

``amo_clock_mux`` is built from kit standard cells. Each PLL side has a
two-flop synchronizer for its select and a falling-edge enable flop, both on
its own clock. A side may raise its enable only after the other side's enable
has fallen, which it sees through its synchronizer. One AO222 gate forms the
core clock from ``clk_high`` and its enable, ``clk_low`` and its enable, and
``scan_clk`` and ``test_mode``. Both enables are forced low while ``test_mode``
is 1. The mux's flops reset asynchronously, and only at power-on, to high rate
selected and enabled. They are never scanned.

A switch takes at most three and a half cycles of the old clock (two
synchronizer stages, up to one cycle of alignment and the falling edge) and
then the same of the new clock. That is 10.2 ns in either direction, or 6.1
cycles of the 600 MHz clock, against a limit of 12. The switch time is counted
from the change of the select input (``clock_mux.select_inverter/A``) to the
first rising edge of the new clock at the AO222 output. Because each enable
changes only while its own clock is low, the AO222 passes only whole pulses,
and the shortest is the 625 ps half period of the high-rate clock. The pulse limit
is measured at the AO222 output (``clock_mux.output_gate/Y``) with both PLL
clocks at 50% duty. The buffers and the gate between each PLL pin and that
output have different rise and fall delays, so every pulse there is longer or
shorter than its phase at the pin by a fixed amount, in steady state as well as
in a switch. The simulation therefore makes two checks. No pulse in a switch
may be shorter than the steady-state pulse of the same polarity, which shows
that a switch makes no runt pulse. Every pulse must also be at least 625 ps,
which the distortion of the mux path counts against. The PLL clocks must have
high and low phases of at least 625 ps, since the bound has no margin of its
own.

Clock trees
~~~~~~~~~~~

The PLL pins are in the middle of the south edge. The placer puts the mux gate
near the die centre, where the core tree is rooted and balanced, so each PLL
pin's net runs about 90 um to it. The tree builder would
buffer that net as well, so the flow removes those buffers after the tree is
built, and the mux gate is the only cell between each PLL pin and the tree.
The insertion delay is budgeted as follows:

========================================== =========
Segment                                    Budget
========================================== =========
PLL pin to the tree root, through AO222    50 ps
Root to the flop clock pins                280 ps
Margin                                     20 ps
Limit, per domain and in both rate modes   350 ps
========================================== =========

To keep within it, the mux gate, the clock gates and the clock buffers are
SLVT cells, the tree's wires are estimated on M5, and each leaf buffer drives
a cluster of up to 30 flops, which keeps the tree to nine levels. The tree
builder measures the cluster diameter against the shorter side of each clock
net's sink region, so the flow sets it to 25 um. A wider setting leaves
registers of the wide fabric and gated nets far from their leaf buffer, and
the slew buffers that those registers then need put them one stage late.
Skew is at most 80 ps per domain in both rate modes on the one tree. The SRAM
clock pins are on the same tree as the flops, not on a separate macro tree,
because an early SRAM clock turns directly into hold buffers at its inputs.
Each SRAM clock pin has its own BUFx12 beside the pin, driven from the net
above the leaf buffer of the nearest register, so that the pin's load stays
off the registers' leaf nets.

The fabric tree is rooted in the middle of the north edge and reaches the
pass-through strip at the die centre. Its root has a test select of the same
kind as the core mux, so that in ``scan_shift`` both trees carry ``scan_clk``
and the scan chains shift on the functional trees.

Port budgets count from the mean clock arrival at the port registers, and
every port register's arrival must lie within 5% of the period of that mean
(62 ps on the core clock at high rate, 50 ps on the fabric clock).

Scan
~~~~

Flops are swapped for SDFHx1 after the floorplan and stitched into 16 chains
by location after global placement. Core and fabric flops are on separate
chains: the fabric flops take chains 14 and 15, which the port constraints time
on ``clk_fabric``, and the core flops the other fourteen. No chain ends on the first stage of
a synchronizer. The reset synchronizers and the clock mux's flops have
asynchronous resets, which no ASAP7 scan flop offers, so they stay unscanned.
SDFHx1 has only an inverted output, so every chain inverts at each stage and
the shift simulation accounts for it.

Resets
------

Each domain has its own reset, ``core_rst_n`` and ``fabric_rst_n``. Each is
asserted asynchronously and released through ``amo_reset_sync`` in its domain.
Flops use synchronous resets wherever scan is needed. Power-on means both
resets asserted at the same time.

The clock mux's flops and the power-on reset synchronizer take power-on from an
OR of the two pins, on their asynchronous set and reset. At SS the kit's
DFFASRHQNx1 needs a low pulse of 22 to 63 ps on those pins for edges up to
40 ps, longer on set than on reset. A shorter pulse at low rate can therefore
turn the high side's enable on and leave the low side's on as well, which puts
both PLL clocks on the core tree, and any longer one is a power-on. The
functional constraints bound each reset pin's path at 1 ns, so a gap of up to
1 ns between the two pins can still make a pulse at the OR, and an overlap can
lose up to 1 ns there. The least overlap at power-on and the least gap between
the release of one reset and the assertion of the other, 10 ns each in
*Matutum-AMO interface*, Resets, cover both figures with a wide margin.

One flop departs from this on purpose: the AHB slave's bus release is a single
flop, set by ``fabric_rst_n`` and cleared at the first ``clk_fabric`` edge after
it ends, so that an access in the first cycle after a fabric reset is held with
wait states and then answered. Its output has one fabric period, less the logic
behind it, to settle, where a synchronizer would give two. It is set rather than
cleared by the reset so that synthesis keeps it apart from the first stages of
the fabric reset synchronizers.

Every level that crosses into a synchronizer leaves its domain from a register:
the request FIFO's open level, a decode of the rate control's state, is
registered on the core side before the fabric side's synchronizer takes it.

.. list-table::
   :header-rows: 1
   :widths: 14 28 30 28

   * - Item
     - ``fabric_rst_n`` alone
     - ``core_rst_n`` alone
     - Both (power-on)
   * - Ports
     - ``req_ready`` and ``rsp_valid`` low, ``ahb_hreadyout`` high and
       ``ahb_hresp`` low at once. The pass-through runs on.
     - ``req_ready`` and ``rsp_valid`` low at once. AHB transfers get ERROR.
       DFI command words idle, but a write burst whose command has left still
       follows WL later. ``dfi_pcN_cke``, ``dfi_frequency`` and
       ``dfi_init_start`` keep their values.
     - Every output at its reset value, ``dfi_pcN_cke`` low,
       ``dfi_frequency`` 0.
   * - Request FIFO
     - Cleared. Atomics in it are dropped, not applied and not answered.
     - Cleared, as for a fabric reset.
     - Cleared.
   * - Response FIFO
     - Cleared. Responses in it are lost, though their atomics were applied.
       It then looks full to the core until the fabric side is out of reset.
     - Cleared. Responses in it are lost.
     - Cleared.
   * - Queue and in-flight atomics
     - Continue. Their responses wait in the old-value SRAM, and issue stops
       when all 64 old-value slots are taken.
     - Dropped. Each may or may not have reached DRAM, and none is answered.
     - Dropped.
   * - Registers
     - Kept.
     - Reset, except ``CONTROL.RATE``, which is kept. A register access in
       flight ends with ERROR.
     - Reset.
   * - DRAM state
     - Unaffected. Refresh continues.
     - Clock mux select, current rate, DRAM power state and a rate change
       already started are kept. Refresh stops until the release sequence.
     - High rate, DRAM not initialized.

A core reset alone holds the power-on sequence where it is, and the sequence
continues after the release. It holds a rate change that has reached its
self-refresh entry (its PREA sent and tRP passed) in the same way.
``STATUS.READY`` then stays 1 and ``req_ready`` rises a few cycles after the
release, while the change runs to its end. Issue resumes when it ends, with no
PREA or REFAB, because the change ends with its own self-refresh exit, mode
register write and tMRD. On every other release the controller waits tXS of the
current rate, which covers every DRAM timing that the reset may have cut short
(tRFC, tRAS, tWR, tRP and tMRD), precharges all banks and refreshes each
pseudo-channel once, because the refresh interval was lost. It then writes mode
register 2 in both pseudo-channels with the RL and WL of the current timing
set, which the reset has returned to their reset values, waits tMRD and raises
``STATUS.READY``. A rate change that the reset caught before its self-refresh
entry then starts again, because ``CONTROL.RATE`` keeps its value. Refresh
stops for as long as the core is in reset, so you keep a core reset well under
tREFI while the DRAM holds data.

After power-on, the controller follows the sequence on the interface page.

These rules hold in every case:

- Each asynchronous FIFO resets as a unit. A reset is carried into the other
  domain as a level through ``amo_sync``, and that side stops its pushes or
  pops three or four of its own clock edges later, so the core can still take
  up to two atomics after ``fabric_rst_n`` asserts. That side then
  acknowledges, and only then are both pointers cleared. A side's busy level
  stays up until that acknowledge, so a reset pulse of any width is carried
  over. The register bridge carries the settled level of each half over in the
  same way. Apart from the bridge's catch of ``core_rst_n`` below, no flop of
  the other domain sees a reset asynchronously. The core's level also reaches
  ``req_ready`` and ``rsp_valid`` directly, so that a core reset closes them at
  once.
- ``req_ready``, ``rsp_valid`` and ``ahb_hreadyout`` are forced to their idle
  value by the asynchronously asserted local reset, after the port register,
  so no transfer is taken in the cycle in which a reset arrives.
- The register bridge starts a request only when both of its halves are idle,
  and an acknowledge left over from before either reset never completes a new
  access.
- The fabric half of the register bridge learns of every core reset from a
  one-flop reset synchronizer of the fabric clock, which ``core_rst_n`` clears.
  It stays low until the first fabric edge after the pin rises, where the
  two-flop synchronizer behind it takes the low, so a pulse that holds no
  fabric edge is seen too. Nothing else takes the catch's output, and it stays
  in the path in test mode. A short reset shows on ``core_in_reset`` for one
  fabric cycle only, so the fabric half ends a waiting transfer with ERROR in
  whatever state it is in during that cycle. That includes the release of
  the transfer before, which lasts until its acknowledge falls, and through
  which the next transfer waits when it follows at once. The AHB slave ends a
  transfer with ERROR in the same way in the cycle before it reaches the
  bridge.
- The fabric half can raise a request in the cycles before it sees a core
  reset, and withdraws it when it does. After each core reset the core half
  therefore sets a one-bit tag to the complement of the echo that it sees, and
  serves no request until the fabric half has echoed the new tag. The fabric
  half echoes only with its request down and the core half seen unsettled, so
  a request that the fabric half has ended never reaches a register.
- No port accepts a transfer while the logic behind it is in reset. A transfer
  may be offered in the first cycle after a reset ends, and it is accepted once
  ``req_ready`` rises.

Address map
-----------

The map is open page and follows the optimized row-bank-column mapping of the
thesis *DDR SDRAM controller design and verification* (chapter 4, the section
on the address-mapping strategy). Above the 5-bit column of a 1 KB page come
the pseudo-channel bit and then the four bank bits, with the bank group in
their low two bits, and the row on top. The field table is on the interface
page. A linear stream therefore alternates pseudo-channels from page to page
and then steps through bank groups, so consecutive pages never wait on each
other's tCCD_L or tRC.

Normal operation
----------------

Intake and issue share the core cycles. Intake runs on even cycles and issue on
odd cycles, and each single-port queue SRAM has at most one access in each
parity:

====================== ======================= =========================
SRAM                   Even cycle              Odd cycle
====================== ======================= =========================
operand, two macros    write at intake         read for the ALU job
header                 write at intake         read at issue
byte enables           write at intake         read for the ALU job
row links              write at intake         read at issue
old values             one of the two          the other
====================== ======================= =========================

The old-value SRAM is written with the ALU result and read for the response in
opposite parities, which the ALU latency decides. The merge SRAMs are not on
this scheme (see Merge and write-back).

Intake and queue
~~~~~~~~~~~~~~~~

On an odd cycle intake maps the address of the atomic at the head of the
request FIFO and looks up the batch table by pseudo-channel, bank and row. On
the next even cycle it pops the atomic, takes an entry from the 256-entry free
list and writes operand, header and byte enables at that entry. A hit appends
the entry to that batch, and a miss opens a new batch. The head changes only
when it is popped, so the lookup still belongs to it. A hit on a batch that
the column pick empties in the lookup cycle counts as a miss.

The key comparisons run one cycle ahead of the lookup, so that the odd cycle
only reduces registered results. Each batch holds one comparison result. In a
cycle in which the request FIFO's output register loads a new head, every
batch compares its key with that word as it leaves the store. A batch opened
in a cycle compares the key that it takes with the head of the next cycle.
Otherwise a batch keeps its result. The hit and index are therefore exactly
those of a comparison made in the lookup cycle. The store word reaches these
registers on the same qualified load as the output register.

The batch table holds the first two entries (head and next) and the tail of
each batch. An append to a batch of one entry sets its next field directly, and an append to
a longer batch writes the new entry's number into the row link of the tail. A queue entry returns to the free list when its
operand and byte enables have been read for its ALU job.

Intake waits when the free list is empty or all 64 batches are open and the
atomic opens a new one. An atomic that joins an open batch is taken with the
table full. ``req_ready`` falls once the request FIFO is full.

Row commands
~~~~~~~~~~~~

Each pseudo-channel has its own row arbiter, which runs every cycle on its own
row command word. It activates the oldest waiting batch whose bank is idle or
closable, within tRRD, tFAW, tRC and tRP, independently of the column pick. An
open row is closed when:

- no hit on it remains and another row of the bank waits,
- it has served hits for more than ``AGE_LIMIT`` cycles, counted from its
  first hit, while another row of the bank waits (from then on it takes no new
  hit), or
- its bank is due for a per-bank refresh, or a self-refresh entry needs all
  banks closed.

A row never closes while its bank has an atomic whose read has gone out and
whose write has not, or whose write burst ended less than tWR ago, because an
HBM3 write carries no row address. A batch whose row closed with hits left
waits for the row to be opened again.

Column pick
~~~~~~~~~~~

One column pick is made every two cycles, pipelined over two stages. Each bank
offers the head of the batch that matches its open row, once tRCD has passed,
and the oldest offer over the 16 banks of the pseudo-channel in its read phase
wins. The winning batch moves its next entry up to head at once, so the next
pick can take the same batch again, and the issue stage reads the row link of
the new head to refill next. A batch therefore issues in consecutive slots, one
every two cycles, for as long as it lasts. When the row link being read belongs
to the batch's tail, its contents are not valid yet. The batch then has one
entry left, and an append in the same or the next cycle fills next directly.

Issue and in-flight table
~~~~~~~~~~~~~~~~~~~~~~~~~

On an odd cycle issue reads the header of the picked entry and looks up its
sector in the 32-entry in-flight table. Each entry holds a sector, its
members, and a state that is held, reading, open or closed. Issue also takes
an old-value credit (64 in all), and nothing is issued until every resource
that the read return will need is booked, because read data cannot be stalled.

- A miss allocates an entry and queues a read command. Issue waits when no
  entry is free.
- A match against the newest entry of the sector, if that entry is held,
  reading or open, chains the atomic behind it. No DRAM read is made.
- A match against an entry that is closed, or that is being closed in the same
  cycle, allocates a new entry for the sector at once in the held state. Its
  read command leaves only after the old entry's write command has left. From
  then on later atomics match only the new entry.

An entry closes to new members when its write is scheduled, which is allowed
only when every member's result is in its merge slot. It is freed when its
write command leaves.

ALU slots
~~~~~~~~~

Every issued atomic, chained or not, takes one ALU slot, and ALU slots fall on
odd cycles. In its slot a job's operand and byte enables are read, and its
read data, if it has any, arrives at the port. A read command books its slot
before it leaves, RL after it, and leaves on the parity that puts that slot on
an odd cycle. Only one read command leaves in a cycle. A chained atomic takes
the first odd slot after its predecessor's that no read has booked. An atomic chained behind a held entry cannot use an earlier
slot than the held read's, so it waits for a free slot after it.

Hazard rules
~~~~~~~~~~~~

Every rule below is needed. *Matutum-AMO ordering model* gives the failing
traces that the Murphi models found for the rules they cover.

.. list-table::
   :header-rows: 1
   :widths: 8 62 30

   * - Rule
     - Statement
     - Case
   * - H1
     - A chained atomic takes the forwarded result from the ALU result register
       only when it is the next ALU job after its predecessor. Otherwise it
       reads the sector's current value from its merge slot.
     - R1
   * - H2
     - A row stays open while its bank has a read whose write has not gone
       out, and until tWR after that write burst.
     - R3
   * - H3
     - The batch table holds the head and next entry of each batch, and issue
       reads the row link of the new head, so a batch issues every two cycles.
     - R4
   * - H4
     - The sector lookup treats an entry as closed when its write was
       scheduled before or in the lookup cycle. An atomic looked up before the
       schedule may still join in the scheduling cycle, so a write command
       leaves only when every member is applied, and no earlier than the cycle
       after its write was scheduled.
     - R6, F11
   * - H5
     - All ALU jobs fall on odd cycles. Read commands leave on the parity that
       returns their data on an odd slot at the programmed RL.
     - R7
   * - H6
     - One scheduler alternates the pseudo-channels' read and write phases and
       books each ALU slot before the read command leaves.
     - S1
   * - H7
     - An atomic that meets a closed entry gets a new entry at once, with its
       read held until the old write command has left. Later atomics match only
       the newest entry of the sector. A read command never overtakes an
       earlier write command of its pseudo-channel.
     - S2
   * - H8
     - A read phase ends when the in-flight table is full, and a write phase
       never waits for a full group, because the writes that free entries
       leave only outside their pseudo-channel's read phase.
     - F6

ALU
~~~

The operations and status bits are those of the interface page. With eight
lanes the ALU is a two-stage pipeline. A job runs its two stages in the two
cycles after its slot, and its result register is ready for the first stage of
the job in the next slot, so the next atomic to the sector takes the result in
the cycle after it is computed. With four lanes each job takes lanes 0 to 3 in
its first stage cycle and lanes 4 to 7 in the next. A forwarded job then takes
each half from the same half of the result register, which keeps the forward
at one slot.

A compare-and-swap works only on the half selected by address bit 4.

Merge and write-back
~~~~~~~~~~~~~~~~~~~~

Each pseudo-channel has a 64 x 256 merge SRAM. A merge slot is named by the
in-flight entry and a generation bit, so the new owner of a freed entry writes
the other slot and never overwrites a burst that is still being read. Each merge
SRAM has its own arbiter with three requesters, in priority order: the ALU
result write, the read of a chained atomic, and the read of a write burst. A
write command books the read of its burst when it leaves, so it waits until
that read finds the merge SRAM free of ALU writes and chained reads, which are
known in advance from the booked ALU slots. The write mask covers the bytes
that no member enabled.

Under load, writes leave in read and write phases. One pseudo-channel reads
while the other writes. A read phase ends after ``WRITE_GROUP`` reads if the
other pseudo-channel has a hit to offer, when its own pseudo-channel has no hit
to offer, when a self-refresh entry drains the block, or when the in-flight
table is full. The lack of a hit ends the read phase in any phase of the other
pseudo-channel, whose writes use their own DFI buses and merge SRAM, so that a
completed write never waits for the other's write phase. A pseudo-channel that
leads the other in waiting atomics reads on past ``WRITE_GROUP`` (see Queue
balance). A read phase also ends, whatever the other pseudo-channel does, once
completed writes of its pseudo-channel have waited 64 cycles without a break,
or once a late refresh waits on one of them (see Refresh). Its next read phase
then starts only after every completed write has left, so writes never wait on
a stream of chained hits or on issue that has stopped for old-value credits.
With the timing registers at their reset values, a sector's write command
leaves at most 192 core cycles after the ALU slot of its last atomic. The
write phase starts tRTW after
the last read command and sends every entry that its pseudo-channel held when
the phase started, one a cycle. Of the completed entries, those of the bank
group with the most, counted two cycles earlier, go first wherever tCCD_L
allows, so that one group is not left alone at the end of the phase. The next read command of that pseudo-channel comes no earlier
than tWTR after the end of its last write burst. With no read waiting on its
pseudo-channel, an entry's write leaves as soon as its chain is done. The cycle
budget of that case is:

=========== ===============================================================
Cycle       Step
=========== ===============================================================
r           The booked slot. Read burst with ``rddata_valid`` high, operand
            and byte-enable reads
r + 1       ALU stage 1, from the port and operand registers
r + 2       ALU stage 2, result register loaded
r + 3       Merge and old-value writes
r + 4       Chain done, write scheduled
r + 5       Write command on ``dfi_pcN_col``
=========== ===============================================================

That leaves four cycles of the 9-cycle latency for arbitration at the merge
SRAM and for the phase change. When the other pseudo-channel has no hit to
offer, the write phase falls back to the read phase while nothing is ready and
returns three cycles later, so a lone atomic at low rate is written at r + 6,
and the writes of one to four atomics of one pseudo-channel leave at r + 5 to
r + 8. A self-refresh entry's drain holds the write phase instead, so the
atomics that it finds in flight are written as soon as they are done.

Response
~~~~~~~~

The old value is written to the old-value SRAM in ALU order, which is the
completion order, and read in the other parity into the response FIFO with
its tag and status. The tags and status bits of the 64 waiting responses are kept in
flops beside the SRAM, because the header SRAM has no spare access for them.
The old-value credit returns when the response enters the response FIFO.

Refresh, self-refresh and rate change
-------------------------------------

Each pseudo-channel refreshes its banks with REFPB, in the fixed order 0 to
15, and starts again at bank 0. The controller keeps a reserve at the end of
tREFI, the larger of tREFI/8 and the late wait given below, and a
timer asks for one REFPB every sixteenth of the rest. That is 170 cycles at
high rate and 128 at low rate with the reset values. Every bank is therefore
refreshed once in each tREFI, and the slack of the schedule (tREFI less 16
intervals) is left for a REFPB that has to wait.
A refresh that is still waiting when the next one is asked for is owed and is
sent as soon as it can be, so the schedule never drifts. Pseudo-channel 1's
schedule runs half an interval plus one cycle after pseudo-channel 0's (86 of
170 cycles at high rate, 65 of 128 at low rate).

The bank next to be asked for takes a new hit only while fewer than four of
its sectors are in flight. From the request for bank b until its REFPB, the
bank takes no new hit from the column pick and no ACT from the row arbiter.
The controller closes the banks of the owed refreshes one after another in
bank order. Four cycles after it turns to bank b, once the picks already made
are counted in the bank, it closes the open row with PRE as soon as rule H2
and tRAS allow, or finds the bank closed, and then turns to the next owed
bank. A refresh whose row is still held is late once it has waited the slack
of the schedule less the wait in the table below, counted from the timer's
request, or once another refresh is owed. From the time the controller turns
to a late refresh's bank, the four cycles included, until the row can be
closed, that pseudo-channel takes no new pick, and once a write to bank b is
complete it ends its read phase and sends its completed writes (see Merge and
write-back). Bank b's writes go first, and writes of the other bank groups
only fill the gaps that tCCD_L leaves between them. The REFPBs follow in bank
order, and the controller sends REFPB with b in the bank field when all of
the following hold:

- the controller has closed the bank, and tRP (and tRC after its last ACT)
  has passed,
- at least tRREFD has passed since the last REFPB of the pseudo-channel,
- at least tRRD has passed since the last ACT, and
- tRFC has passed since a REFAB.

The bank takes no ACT for tRFCpb after its REFPB, and an ACT to any other bank
waits the longer of tRRD and tRREFD. The other 15 banks carry on with picks,
column commands, ACT and PRE throughout, and a column command may share the
cycle of a REFPB. The PRE and REFPB of a refresh go out in either parity and
come before the row arbiter's commands, and a REFPB comes before the PRE of a
later refresh. A command of the sequencer (PREA, SRE, REFAB or MRS) comes
before them. Because every PREA waits until no bank is within tRFCpb of its
REFPB, a self-refresh entry never cuts a bank refresh short.

A refresh that is called late as soon as it can be waits for the steps
below, from the timer's request to its REFPB. A read is booked at most 63
cycles ahead, so the reads booked before the pseudo-channel stopped taking
picks leave the bus free for writes within 62 − RL + tRTW cycles. Bank b then
has at most six sectors in flight, the four that the limit allows and two
picks already on their way. An ACT to another bank just before the REFPB
adds tRRD. The steps are counted by hand, and four cycles of guard are added
to them.

=========================================== ===================== ====== ======
Step                                        Cycles                High   Low
=========================================== ===================== ====== ======
Request, settle, late call, last bookings   12                    12     12
Reads already booked, then tRTW             62 − RL + tRTW        60     61
Six writes of bank b, one per tCCD_L        6 × tCCD_L            24     24
Write recovery after the last write         WL + tWR + 2          19     15
PRE, then tRP                               tRP + 1               13     10
tRRD after an ACT, then REFPB               tRRD + 1              3      3
Guard                                       4                     4      4
Late wait                                                         135    129
=========================================== ===================== ====== ======

The figures are for the reset values with tCCD_L 4, the largest value that
``TIMING0`` holds. The controller computes the late wait, the interval and
the lead before a late call from the current timing set, one registered step
each, so a new timing value reaches the refresh schedule three cycles after
its write or after a rate change. It reserves at least the late wait at the end of tREFI, so the
slack always covers it, and it calls a refresh late once the slack less the
late wait has passed since the request. A refresh that starts on its request
is therefore sent within the slack, and its bank meets tREFI, for every value
that the registers accept. The late wait assumes that tRAS and tRC have run
out by the PRE. They have, because the bank takes no ACT once its refresh is
requested, and the counted steps before the PRE take at least 76 cycles,
more than the largest tRAS or tRC (63).

``TIMING2`` raises TREFI to at least 1,024. With every other field at its
largest the late wait is 272 cycles, and at that tREFI the interval is 47
cycles and the slack 272, less than six intervals, so one late refresh never
brings the count of owed refreshes to its limit of seven. The table gives
the schedule for some settings (tCCD_L 4 in the last three rows).

========================================== ===== ======== ====== ===========
Setting                                    tREFI Interval Slack  Late call
========================================== ===== ======== ====== ===========
Reset values, high rate                    3120  170      400    when owed
Reset values, low rate                     2340  128      292    when owed
tREFI halved, high rate                    1560  85       200    65
tREFI halved, low rate                     1170  64       146    17
Largest fields, smallest tREFI             1024  47       272    0
========================================== ===== ======== ====== ===========

The late call is in cycles after the request. A refresh is also late as soon
as the next one is owed, which comes first at the reset tREFI.

Refreshes queue whenever one takes longer than an interval. That happens
under load at small tREFI, and with an open bank and a long tRP even without
a late call, because the settle, the PRE and tRP alone take tRP + 7 cycles.
A queued refresh holds its bank from its own request, and its PRE goes out as
soon as the banks ahead are closed, so its settle, PRE and tRP overlap the
wait of the refresh ahead. Once their banks are closed, queued refreshes
leave one per tRREFD, or per tRRD where an ACT comes between, which is
shorter than the smallest interval that the registers give (47 cycles).
When a queued bank is still busy, its flush follows that of the refresh
ahead with no new pick in between. The count above is made for one refresh.
For a refresh that queues behind a late one it is not proved, and the runs
of the testbench are what show it (*Matutum-AMO verification*, Runs).

The per-bank times are fixed rather than programmed, because they do not
change with the other DRAM timings. They are the JEDEC HBM3 values for the
device (160 ns for tRFCpb and 8 ns for tRREFD), rounded up to core cycles and
selected by the current rate:

========= ====== ======
Time      High   Low
========= ====== ======
tRFCpb    128    96
tRREFD    7      5
========= ====== ======

REFAB is sent only in the release sequence of a core reset, where it refreshes
every bank at once after the PREA. After power-on, a self-refresh exit or that
REFAB, the per-bank schedule restarts at bank 0. It counts from tRP after the
PREA at power-on, from the end of tXS after a self-refresh exit, and from
tMRD after the last MRS after a REFAB. Pseudo-channel 0 asks for its first
REFPB a full interval later, and pseudo-channel 1 half an interval plus one
cycle later. After a self-refresh exit a REFPB that falls due before the MRS
and tMRD are over waits for them, so that the first round keeps the whole of
tREFI, which the DRAM counts from the end of tXS.

Self-refresh entry stops issue, drains the in-flight table, precharges all
banks and sends SRE with CKE low on both pseudo-channels. Exit raises CKE and
waits tXS before the next command.

A rate change follows the ten steps of the interface page. The order matters in
two places. The DFI frequency handshake brackets the mux switch, so
``dfi_init_start`` rises with the new ``dfi_frequency`` and the controller waits
for ``dfi_init_complete`` to fall before the mux switches, and drops
``dfi_init_start`` only after the new clock has run for ``SWITCH.STABLE``
cycles. The controller waits for the new side's enable, not for a count of
edges, because the switch time depends on the phase of the two clocks.
Self-refresh keeps the DRAM's mode registers, so after tXS the controller
writes mode register 2 with the new rate's RL and WL in both pseudo-channels
and waits tMRD before issue resumes.

The rate-change sequencer, ``dfi_init_start``, ``dfi_frequency``, the mux select
and the DRAM power state are reset only at power-on. A change that a core reset
catches after its self-refresh entry runs to its end, and one caught earlier
starts again after the release sequence, so the PHY and the core never end at
different rates.

Mode register 2 is written only after power-on, in a rate change and after a
core reset. A write to RL or WL of the current rate's timing set changes the
controller's latencies at once but not the DRAM's, so you change them only
through the other set and a rate change.

Throughput budget
-----------------

Intake takes one atomic every two core cycles. With traffic spread over both
pseudo-channels, each pseudo-channel carries one read and one write burst every
four cycles. A burst is eight beats of 32 bits, which is one core cycle at
either rate (tBL = 1). The ALU and the queue SRAMs have exactly one slot every
two cycles, so no slot lost anywhere can be made up later.

Write group size
~~~~~~~~~~~~~~~~

Let each pseudo-channel read G sectors in a read phase and write them in the
write phase that follows. While pseudo-channel 0 reads G
sectors, one every two cycles (2G cycles), pseudo-channel 1 must send its G
writes and turn its bus around twice, and then the roles swap. The last read
of a read phase is two cycles before the other pseudo-channel's first, so the
read-to-write turnaround beyond the read phase is tRTW − 2. The write-to-read
turnaround after the last write command is WL + tBL + tWTR − 1. The G write
commands take G cycles, so both turnarounds must fit in the remaining G cycles:

.. math::

   G \ge (t_{RTW} - 2) + (WL + t_{BL} + t_{WTR} - 1)

With the reset values of the timing registers:

=================================== ======== ========
Quantity                            High     Low
=================================== ======== ========
RL, WL (core cycles)                10, 4    8, 3
tWTR, tRTW                          3, 8     3, 7
Read-to-write turnaround tRTW − 2   6        5
Write-to-read turnaround            7        6
Smallest G                          13       11
=================================== ======== ========

At G = 13 the high rate has no slack at all. A single write group that cannot
avoid two consecutive writes in one bank group (tCCD_L is two cycles) then
delays the next read phase by one cycle, which costs a whole odd slot. One
cycle of margin covers that case, and ``WRITE_GROUP`` is one register for both
rates, so you program ``WRITE_GROUP`` to 14 before traffic. Its reset value of
12 is enough at low rate but loses about one slot in every 25 at high rate.

Queue balance
~~~~~~~~~~~~~

Each atomic of the reference workload goes to either pseudo-channel with equal
chance, so once the queue is full the difference between the two
pseudo-channels' waiting atomics drifts. Left alone, one pseudo-channel comes to
hold most of the queue, and the other runs out of hits while the first writes.
The batch table therefore counts the waiting atomics of each pseudo-channel. A
reader with more than 16 waiting beyond the other's reads on past
``WRITE_GROUP``, up to 23 reads. Its write group of R entries then takes R
cycles plus both turnarounds, during which the other pseudo-channel reads
about half as many:

.. math::

   R_{other} \approx (R + (t_{RTW} - 2) + (WL + t_{BL} + t_{WTR} - 1)) / 2

At high rate with R = 23 the other reads about 18, so each stretched phase
moves the difference by about 5 atomics.

In-flight occupancy
~~~~~~~~~~~~~~~~~~~

An entry lives from issue to its write command. With d cycles from issue to the
read command, writes sent in read order and one atomic issued every two
cycles, the mean lifetime is 1.5G − 1.5 + tRTW + d and the mean occupancy half
of that. The peak comes just before a write phase starts, when one
pseudo-channel holds its whole group and the other has begun its reads. A
stretched read phase (see Queue balance) raises the peak, with R reads in
place of G:

=========================================== ================================= ====== ======
Quantity                                    Formula                           High   Low
=========================================== ================================= ====== ======
Mean occupancy (G = 14, d = 4)              (1.5G − 1.5 + tRTW + d) / 2       15.8   15.3
Peak occupancy (G = 14, d = 4)              G + floor((tRTW − 3 + d) / 2) + 1 19     19
Peak occupancy, stretched (R = 23, d = 4)   R + floor((tRTW − 3 + d) / 2) + 1 28     28
=========================================== ================================= ====== ======

The formulas take the shortest d. Under load a pick may also queue behind up
to RL/2 + 6 booked jobs, which delays the old reader's last read and so its
first write, and raises the stretched peak by a few entries. The 32 entries
therefore suffice only if the pick can use every one of them. The free count
reaches the scheduler two cycles after an allocation and three after
a write, so the pick adds back the writes of the last two cycles and takes off
the allocation of the last cycle and the atomic in stage B. A fixed margin of
three entries would instead stall the new reader at the hand-over after a
stretched read phase, before the old reader's writes begin to free the table.
The 13 entries left over at the unstretched peak take held entries (rule H7)
and row changes that stall one pseudo-channel's reads, including those of a
bank that is being refreshed.

Refresh
~~~~~~~

Per-bank refresh takes one bank out of service for about tRFCpb + tRP + tRCD
plus the wait for its row, which is some 160 cycles at high rate and 120 at
low rate, once in every interval of 170 or 128 cycles. One of the 16 banks of
each pseudo-channel is therefore closed most of the time. The reference
workload sends an atomic to a given bank about once in 64 cycles, so two or
three atomics wait in the queue for the refreshed bank while the other 15
banks carry the reads and writes. The column pick and the row arbiter pass
over that bank, so the refresh itself costs no slot as long as the queue holds
hits for other banks.

Reference workload
~~~~~~~~~~~~~~~~~~

The intake figure is measured on this workload, exactly:

   32 active rows, one in each bank of both pseudo-channels, chosen at
   random; each atomic picks one active row and one sector in it uniformly at
   random, with a random opcode and byte enables; after every 64 atomics one
   active row is replaced by a new random row of the same bank; unique tags;
   response link always ready; request valid every fabric cycle; the figure is
   core cycles per accepted atomic from the 256th accepted atomic to the last.

The run sends 12,000 atomics with ``WRITE_GROUP`` programmed as above and the
timing registers at their reset values, and prints ``FIGURE
intake_cycles_per_atomic``. The goal is at most 2.0 at either rate. A stream
confined to one bank is bounded by tCCD_L and tRC and is not claimed.

Memories
--------

All eight macros are single-port kit fakerams with typical-only views, so their
delays carry a 10% derate, early and late, on top of the 5% on-chip variation.
``fakeram7_64x256`` ships only an empty stub, and the kit's other models OR
writes into memory, so the project's own behavioural models of all four macro
types are used in simulation.

==================== ===================== ===================== ============== =================
Instance             Macro                 Use                   Size (um)      Accesses per atomic
==================== ===================== ===================== ============== =================
``sram_operand0``    ``fakeram_256x128``   operand bits 127:0    16.72 x 84.0   one write, one read
``sram_operand1``    ``fakeram_256x128``   operand bits 255:128  16.72 x 84.0   one write, one read
``sram_header``      ``fakeram_256x64``    header                16.72 x 42.0   one write, one read
``sram_byte_enable`` ``fakeram7_256x32``   byte enables          8.36 x 42.0    one write, one read
``sram_row_link``    ``fakeram7_256x32``   next entry of a batch 8.36 x 42.0    at most one of each
``sram_merge0``      ``fakeram7_64x256``   merge, channel 0      33.25 x 46.8   arbitrated
``sram_merge1``      ``fakeram7_64x256``   merge, channel 1      33.25 x 46.8   arbitrated
``sram_old_value``   ``fakeram7_64x256``   old values            33.25 x 46.8   one write, one read
==================== ===================== ===================== ============== =================

Each macro is inside its wrapper as instance ``macro``. The clock-to-output
time of every macro is 218 ps, or 240 ps with the derate, and setup and hold
are 50 ps at each input.

Floorplan
---------

Size
~~~~

Utilization counts standard cells with taps plus macros over the core area, on
the routed design, so the core is sized from a routed estimate:

=========================================================== ===========
Item                                                        Area (um2)
=========================================================== ===========
Standard cells after synthesis (15,000 scan flops at 0.36,
30,000 other cells)                                         9,000
Growth for scan, clock tree and repair (15%)                1,350
Hold buffers at 1,226 SRAM data inputs, about five BUFx2
each                                                        450
Tap cells                                                   180
Macros                                                      8,880
Routed total                                                19,860
Core at 52%                                                 38,190
=========================================================== ===========

The core is 255 x 150 um (38,250 um2, 1.7:1) with its long sides north and
south, with a 1.08 um margin to the die edge for the pins. The trial run
re-derives the size by the same rule. The hold buffers are also the largest
addition to the instance count, which should come to about 52,000 placed
instances with the macros.

Macros
~~~~~~

Every macro has its pins on one vertical edge on M4, and its obstructions stop
at M4, so M5 to M7 are free over it. Macros are flipped to face their pins to
the logic and are never rotated. Lower-left corners are from the core origin.

==================== ====== ================ =============================================
Instance             Orient Lower left (um)  Placement
==================== ====== ================ =============================================
``sram_merge0``      MY     0, 0             South-west corner
``sram_operand0``    MY     0, 50.8          Above ``sram_merge0``, 4 um apart
``sram_merge1``      R0     221.75, 0        South-east corner
``sram_operand1``    R0     238.28, 50.8     Above ``sram_merge1``, 4 um apart
``sram_header``      MY     30.0, 108.0      North edge, pins facing the byte enables
``sram_byte_enable`` R0     58.72, 108.0     One 12 um pin channel east of the header
``sram_row_link``    MY     71.08, 108.0     Back to back with the byte enables, pins east
``sram_old_value``   R0     192.03, 103.2    North edge, 13 um clear of ``sram_operand1``
==================== ====== ================ =============================================

The east column holds only ``sram_merge1`` and ``sram_operand1``, because a
third macro would need 177.6 um of height. The old-value macro therefore stands
on the north edge under the response pins, with a channel between its back and
the pin edge of ``sram_operand1`` for that macro's upper pins.

Each pin edge has a 6 um band, and every other macro edge 2 um, in which the
placer puts no logic. The band is a soft blockage, so timing repair can still
put the hold buffers of the macro's inputs there. The 4 um gaps between stacked
macros and the narrow strips between the north macros and their neighbours are
closed by soft blockages. ``sram_merge0`` and ``sram_merge1`` each have a band
beside their pin edge for the write-data registers of their pseudo-channel.

Logic regions
~~~~~~~~~~~~~

The FIFOs and the AHB slave lie along the north edge. The batch table,
scheduler and in-flight table fill the centre, the ALU lanes and read return
lie south of the centre, and the DFI command and data registers form a band
along the south edge. The 288 pass-through flops sit in a fenced strip at the
die centre, level with their pins. The bus runs on M6 from the west edge over
``sram_operand0`` to the strip and on to the east edge over ``sram_operand1``,
crossing the scheduler and in-flight table. The 512 bits of write data from the
two merge macros run to the south edge on M5 and M7, at right angles to it.

Pins
~~~~

=============== ========================================== ====== ============ ==============
Edge            Ports                                      Pins   Stretch (um) Pitch (um)
=============== ========================================== ====== ============ ==============
North, west     request link                               354    about 94     0.27 on M5
North, middle   AHB-Lite, ``fabric_clk``, ``scan_clk``,    97     about 17     0.18 on M5
                resets
North, east     response link                              276    about 92     0.33 on M5
South, west     DFI of pseudo-channel 0                    619    about 87     0.14 on M5
South, middle   shared DFI, PLL clocks                     9      about 5      0.5
South, east     DFI of pseudo-channel 1                    619    about 87     0.14 on M5
West, middle    ``pass_in``                                288    about 38     0.13 on M6
West, south     ``test_mode``, ``scan_enable``, scan ports 34     about 36     1.1 on M6
East, middle    ``pass_out``                               288    about 38     0.13 on M6
=============== ========================================== ====== ============ ==============

The DFI stretches are the densest, at three M5 tracks (0.048 um) a pin, so they
use the whole width between the merge macros' keep-outs and the middle. Pins
that lie over a macro (request pins over the north macros, test pins over
``sram_merge0``, pass-through pins over the operand macros) reach the logic on
M5 to M7 above it.

Power
~~~~~

The grid has M1 and M2 rails under every row, M5 straps of 0.12 um at a 5.4 um
pitch, and an M8 and M9 mesh at a 10.8 um pitch. Each M5 strap rises to every
M8 strap that it crosses through a stack of two cuts on each of V5, V6 and V7.
M6 and M7 carry no straps, only the stacks' pads, and keep their tracks for
signals. A pad is as long as the M8 strap is wide, so the M8 straps are 0.4 um
wide and the M9 straps, which carry no stacks, 1.6 um. Over each SRAM, M5
straps at a 2.7 um pitch cross its M4 supply pins, 1.5 um clear of its edges.
The block is fed over its M9 pins, which run from edge to edge. Signals are
routed on M2 to M7.

Static IR drop must stay within 3% per rail. Sign-off adds 1.5 mW to each
SRAM's Liberty power, about 3.9 mW in all, and takes the rest from the activity
of the workload run. Because the chip's own grid adds its drop above the M9
pins, the block should keep well inside its 3%.

The sizes follow from the current. At 98 mW and 0.7 V the block draws 140 mA,
about 2.4 uA per um2 of core. An M5 strap collects a 5.4 um column, 13 uA per
um, through 3.9 ohm per um, so it drops about 0.8 mV midway between stacks
10.8 um apart. Each stack carries 0.14 mA through about 14 ohm, or 2 mV. An
M8 strap collects a 10.8 um row and is fed by M9 every 10.8 um, which adds
less than 1 mV. A narrow SRAM (8.36 um) draws 5.6 mA. Under the core straps
alone it would meet one strap of each supply, which is why it gets straps of
its own. The first grid had M6 and M7 straps at a 43.2 um pitch, and its drop
was 19.1% on VDD in sign-off of run 12 (see the run records). Each M6 strap
there carried the current of a 43.2 um square to its M7 crossings, and each M7
strap fed those crossings from M8 straps up to 25 um away.

Port timing budgets
-------------------

The outside budget is what the neighbour uses before the port, counted from the
mean clock arrival at the port registers. The inside budget is what is left
for the path between the pin and the port register after the setup
uncertainty, and it must also cover the 5% derate, the register's setup or
clock-to-output time and the wire.

==================== ============== ========== ===================== =================== ==========================
Ports                Clock          Period     Outside, in and out   Setup uncertainty   Inside, in and out
==================== ============== ========== ===================== =================== ==========================
``dfi_*``            ``clk_core``   1250 ps    450 ps                35 ps               765 ps
``dfi_*``, low rate  ``clk_core``   1667 ps    600 ps                50 ps               1017 ps
``req_*``, ``rsp_*`` ``clk_fabric`` 1000 ps    500 ps                30 ps               470 ps
``ahb_*``            ``clk_fabric`` 1000 ps    550 ps                30 ps               420 ps
``pass_in``          ``clk_fabric`` 1000 ps    550 ps in             30 ps               420 ps in
``pass_out``         ``clk_fabric`` 1000 ps    500 ps out            30 ps               470 ps out
==================== ============== ========== ===================== =================== ==========================

Every input reaches its port register through at most a few gates, and every
output leaves from a flop or from a 2:1 multiplexer of two flops. The request
FIFO has a staging register at the port, which takes ``req_header``,
``req_operand`` and ``req_byte_enable`` in every cycle with no enable, and a
valid flop behind one AND gate of ``req_valid`` and ``req_ready``. The staged
word is written into the store in the next cycle, and ``req_ready`` counts it,
so the staging register adds no entry. The FIFO holds five atomics in all, four
in its store and one in the core-side output register. The response FIFO shows
its word from one of two output registers through a 2:1 multiplexer whose
select is a flop. Each register is refilled from the store only while it is
empty, and the store entry stays occupied until its word is taken, so
``rsp_ready`` moves the select, two full flags and the read pointer and never
the 274 data enables.

The pass-through flops sit 127 um from each of their pins, and a buffered M6
wire of that length takes well under the 400 ps or so that is left
after setup or clock-to-output. Each input has a hold budget of 0 ps outside,
so its path to the port register must be longer than the hold time plus that
register's clock lateness against the mean (up to 5% of the period) plus 8 ps of
hold uncertainty, and hold repair adds buffers at the ports where it is not.
Hold is checked at both SS and FF.

The known risks are the in-flight sector match, the oldest-hit pick over the
banks and the 512-bit paths from the merge macros to the south edge. Each is
registered on both sides and pipelined in the RTL, with no multicycle path.

Verification
------------

The testbench is written from this page and the interface page, independently
of the RTL, with a SystemVerilog reference model of the transactions and an
HBM3 DFI model that checks the JEDEC timings. The runs and what each checks
are in *Matutum-AMO verification*.

================ ==================================================================
Run              Covers
================ ==================================================================
``workload``     Reference workload at high rate, intake figure, power activity
``workload_low`` Reference workload at low rate
``hot_sector``   Chaining, forwarding and held entries on one sector
``hot_row``      One batch issuing every two cycles
``row_conflict`` Rows kept open for their writes, age limit down to 0, long tRAS
``alu_ops``      Every operation and status bit, every register
``rate_change``  Both directions, DFI handshake order, new latencies
``reset_core``   Core reset in traffic, at low rate, in a rate change, short pulses
``reset_fabric`` Fabric reset in traffic, and held for two tREFI
``full``         Full queue, batch table, in-flight table and old-value SRAM
``latency``      The forward, the 9-cycle write-back, also beside the other
                 pseudo-channel's writes, latencies out of range
``refresh``      Per-bank refresh schedule, other banks working during REFPB, and
                 write-back and refresh with a stalled link, a hot sector or tREFI
                 halved, the last also with every write in one bank group
================ ==================================================================

The per-sector ordering rules are model-checked in Murphi before their RTL, by
``make model``. ``sector_messages`` covers the messages between issue, the
in-flight table, the DRAM, the ALU and merge path and the response path, and
``sector_pipeline`` covers the pipeline cycle by cycle.
*Matutum-AMO ordering model* gives their sizes, what they leave out and what
each counterexample showed.

The project's own scripts cover what sign-off does not measure:

=================================== =====================================================
Script or run                       Checks
=================================== =====================================================
placed-design check in CI           Utilization, outline, keep-outs, pin sides, macro
                                    orientation, routing layers and scan share of the
                                    placed design and the flow's settings
utilization report                  Utilization and outline of the routed design
skew and insertion report           Skew and insertion delay per domain in both rate
                                    modes, from the routed database
rate-change netlist simulation      A change in each direction on the netlist, against
                                    the pulse width and switch time of the core clock
                                    mux. The mux cells and the buffers from the PLL pins
                                    carry slow-corner SDF delays from the database, the
                                    rest runs in zero delay, because Icarus reads an SDF
                                    of the whole netlist for hours
scan shift simulation               A pattern through every chain
four-state reset simulation         No control output unknown after reset (Icarus)
SLVT share                          At most 28% of the standard cells
=================================== =====================================================
