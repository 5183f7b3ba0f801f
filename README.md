# Matutum-AMO

Matutum-AMO is the far-atomic row batcher of one HBM3 channel slice. It takes
atomic operations (add, min, max, logic, exchange, compare-and-swap) from the
fabric over a valid/ready link, queues them in SRAM, groups them by DRAM row,
reads each 32-byte sector once, applies the operations in an eight-lane ALU,
writes the merged sector back over DFI and returns the old value. The block is
one flat level, `matutum_amo`, in ASAP7 at 800 MHz (SS, 0.63 V, 100 C), with
three modes on one layout: `high_rate` (800 MHz core), `low_rate` (600 MHz
core) and `scan_shift`.

The design is **not signed off**. The RTL frozen at commit `f0f0de2` (die
318.87 x 188.46 um, core 316.71 x 186.30 um; see `runs/rtl_freeze.rst`) has
since taken six mends, each in a commit of its own, and the RTL of `59a708a`
holds all of them:

- a row's age counts from its first hit, so an age limit below tRCD no longer
  closes every row before it serves a hit (`0b7a1ce`);
- a PRE waits for the longer of tRAS and write recovery (`7ec6029`);
- the ALU's latency assertion skips jobs that a short core reset cut off
  (`62228c1`);
- TIMING1 holds only write and read latencies that the scheduler serves (WL 3
  to 10, RL up to WL + 14, tRTW at least RL - WL + 1), so no value it accepts
  loses a write or skips a read (`e82ca28`);
- a pseudo-channel ends its read phase once its completed writes have waited
  64 cycles or a late refresh waits on one of them, so that a stalled response
  link, a hot counter or twice the refresh rate no longer hold writes back
  without bound or let the refresh schedule drift (`6187917`);
- each FIFO and the register bridge carry a reset into the other clock domain
  only as a level through a two-flop synchronizer, and sign-off's crossing
  check now judges those paths instead of waiving them (`6bf10e9`, `bbef5a7`).

The bench gained a check for each, which fails on the RTL of `f0f0de2`
(`doc/verification.rst`).

The RTL of `5c99cf3` takes three more mends, each with a bench check that
fails on the RTL of `6a83837`:

- the register bridge catches every core reset, also a pulse that holds no
  fabric edge, in a one-flop reset synchronizer ahead of its level
  synchronizer, and after a reset the core half serves no request until the
  fabric half has echoed a new reset tag, so a write that ends with ERROR is
  never executed (`0b4088e`);
- a late refresh is called by the slack that its longest wait leaves, stops
  new picks in its pseudo-channel, and sends its bank's writes first; the
  schedule reserves the larger of tREFI/8 and that wait, TIMING0 holds
  tCCD_L to 4 and TIMING2 holds TREFI to 1,024 or more, so that the longest
  wait of a late refresh, as the specification counts it, fits the slack for
  every value the registers accept; the count is made by hand and checked by
  runs, not proved (`dfa7750`, `1610e67`, `f1c4c10`, `64d1246`, `7d4986b`);
- the scheduler pulls the two pseudo-channels' shares of the queue back
  towards balance, a write phase sends the writes it held at its start, and
  the in-flight table's free count is exact, so intake holds one atomic
  every two core cycles over 12,000 atomics (`5abf5d1`).

Run 20 placed the RTL of `5c99cf3` and was stopped after the placement
repair at -236.2 ps of setup on 6,313 endpoints (`runs/run20.rst`): the
late-refresh arithmetic, the write pick's priority passes and the backlog
counter lay on single-cycle paths. The RTL of `0dcbe40` registers them
(after `43fded5`, which only moves one declaration), and its placement repair
ends at -35.1 ps (run 19's RTL: +19.9 ps), worst on the column pick's bank as
in run 19. Runs 21 and 23, its layouts, stopped in the global-route stage
(`runs/run21.rst`, `runs/run23.rst`).

The RTL of `fc122fb` shortens the two paths that set those
figures, with no change at any port in any cycle (`runs/pick_paths_trial.rst`).
The batch table applies the pseudo-channel's issue permission after the age
order instead of to the bank hit offers ahead of it (`bf229ff`), and the
write pick selects the burst mask and command fields by its one-hot pick
instead of through an encoded index (`a97e1c2`). The scheduler is proved
equal to the RTL of `0dcbe40` at every port; the batch table's proof takes
its first cycle and its step apart, since the project's proof method did not
finish on it. Bench, coverage, mutants and the sustained intake over eight
seeds at both rates and both lane counts are unchanged. Its placement repair
ends at +6.9 ps, and the clock tree stage at +0.3 ps of setup at SS. Run 24
took it to the global-route stage, whose setup repair ended at -56.3 ps on
global-route parasitics (`runs/run24.rst`); it is not routed.

The RTL at the head of the tree takes four more mends, each with a bench
check that fails on the RTL of `e3a0eba`:

- the register bridge ends a waiting transfer with ERROR at a core reset in
  every state of its fabric half, so a short core reset that falls in the
  release of the previous transfer, or before the request reaches the
  bridge, no longer lets the transfer be served after the reset and end
  OKAY (`ca53a2d`);
- a pseudo-channel with no hit to offer leaves its read phase whatever the
  other pseudo-channel does, so a lone atomic's write leaves within 9 cycles
  of its read burst also while the other pseudo-channel writes (`68cbe9b`);
- each owed bank is held from its refresh request and closed in bank order
  ahead of its REFPB, so the tRP of queued refreshes overlap, and picks stop
  only while the bank being closed is late and its row is still held; a
  long tRP with tREFI halved no longer stops a pseudo-channel for good, and
  with every timing field at its largest the queued refreshes no longer
  fall behind until banks miss tREFI (`eb1abed`, `4e064a0`);
- after a self-refresh exit the refresh schedule counts from the end of tXS
  rather than from the mode register write after it (`763265d`).

It also shortens the batch table's key lookup with no change at any port in
any cycle: each batch compares its key with the request FIFO's next word a
cycle ahead and keeps the result, and the odd cycle only reduces the
registered results (`6af03c9`, `runs/lookup_path_trial.rst`). The batch table
is proved equal to the RTL before it at every port by a first-state and
step proof. Bench 18 of 18, coverage 4 of 4 and the mutant check (30 of 30,
19 of 20 with mutant 95, the scheduler's dispatch condition, proved
equivalent) pass on it (bench and coverage at `6bdc4d3`, mutants at `d0c1537`, the same RTL), the sustained intake reads 2.000 over
12,000 atomics at seeds 1 to 8 at both rates, with eight lanes and with a
copy at four, and `reset_core` now passes at seeds 1 to 8. Run 25 took it to the global-route stage
(`runs/run25.rst`): on global-route parasitics it
starts at -247.0 ps of setup at SS, and the repair ends at -100.0 ps on the
column pick's bank, far behind run 19, so it is not routed. Every layout
figure below is of the RTL of `59a708a` or older.

The layout of the RTL of `59a708a` is run 19 (`runs/run19.rst`): `make finish`
from an empty build folder at `e1eca7a`, with the flow of `c1d3638`, on eight threads. The flow makes its closure repairs (slew in
every mode with the test pins' constants lifted, far clock sinks, the scan
clock's input buffer, hold with the scan shift check emulated, and setup by
threshold-voltage swap) before detailed routing, so that their cells are
routed with the rest. It read +1.8 ps of setup at SS and +3.9 ps of hold at
FF at global route with no overflow, and its detailed route reached no
marker in seven passes (2 hours 21 minutes). The ECO stage on the routed
database by default only swaps threshold-voltage flavours, which changes no
wire: on run 19 with sign-off's extraction it took 845 cells to SL and setup
at SS from -69.2 ps to -39.0 ps by its own count, whose figures before the
swap equal sign-off's. The ECO stage as run 17 ran it,
with its reroute and the two pins it routed afresh, is the stage of
`8ed8122`, kept in the tree and outside the build.

The whole sign-off of run 19's routed layout with no ECO stage
(`signoff run -D variant=base`, 1 hour 32 minutes on twelve cores) ends
**SIGNOFF FAIL**: 24 items pass, among them lock, size, structure,
placement, bench, design, grid, equivalence, rtl, coverage, crossings, LVS
(7 of 7, no short), gatesim, power, mutants, DRC, macros, parasitics,
corners, ir (1.39% on VDD, 1.27% on VSS), constrained, exceptions, sdc and
goals. It fails on slack: setup at SS in the high-rate mode reads -69.2 ps
on 476 endpoints (TNS -7.79 ns), `pass_out[129]` misses its output budget by
53.2 ps, three functional hold endpoints miss by up to 6.6 ps at FF, and
scan shift misses hold by up to 19.2 ps and output hold by up to 21.7 ps at
FF. Clocks fail on the port skew of 18 fabric port registers (66.4 ps
against 50 ps), behind the clock-slew buffers that now keep every clock pin
within its slew limit. Electrical is open on slew (273 pins at SS, worst
463.5 ps). Routing finds the layout clean and failed only on the pending
rows of run 16's markers, now removed; record has no earlier `--record` run
to compare with. Sign-off of the ECO stage's layout, slack and electrical
only, reads -39.0 ps of setup on 5 endpoints, meets the output budget of
`pass_out[129]`, and leaves hold and slew as they were. Every miss has its
row in `signoff/pending`. The layout is not signed off.

Runs 16 and 17 (`runs/run16.rst`, `runs/run17.rst`) are the layouts of
the RTL of `f0f0de2`: run 16 the flow to GDS with six router markers, whose
sign-off failed on one short, setup (-98.0 ps at SS on 1,350 endpoints),
hold, slew and clock slew, and run 17 the ECO stage of `8ed8122` on it,
which left 3,419 router markers. Flow run 11 took the frozen RTL to a first
GDS on the old grid, and the ECO stage repaired it with sign-off's
parasitics (run 12, `runs/run12.rst`), whose whole sign-off read a static
drop of 19.1% on VDD and 20.0% on VSS, which led to the new grid. Runs 13
to 15 built the new grid and tree up to global route, and run 18 was the
mended RTL's first route, stopped in its fourth pass.

![Routed layout, flow run 19](runs/routed19.png)

Flow run 19 after detailed routing, as drawn by the flow's final report; the
router left no marker.

![Routed layout, flow run 16](runs/routed16.png)

Flow run 16 (RTL of `f0f0de2`) after detailed routing, as drawn by the
flow's final report: the router's six remaining markers are the white
crosses at the left and at the centre.

![Detailed placement, flow run 6](runs/placed.png)

Flow run 6 after detailed placement, 316.7 x 186.3 um core: macros dark grey,
the pass-through fence at the centre, flops coloured by unit (batch table
blue, bank state red, scheduler orange, in-flight table green, ALU purple).

## Targets and results

Figures name the run and the commit that gave them. Run 11 is the frozen RTL
of `f0f0de2` with the flow of `e69242b` (see `runs/run11.rst`); "sign-off of
run 11" is the whole `signoff run -D variant=base` of its routed layout with
the configuration of `690b4cc`, which times each mode one corner at a time on
its own extraction. Run 12 is the ECO stage of `5ca7872` on run 11's routed
database (`runs/run12.rst`); "sign-off of run 12" is the whole `signoff run`
of its layout with the configuration of `363df4f`. Run 13 is the flow of
`de2f7f8` from the power grid to global route (`runs/run13.rst`), and run 14
the flow of `57e8413` from the clock tree on (`runs/run14.rst`). Run 16 is the
flow of `e0935b4` from an empty build folder to GDS (`runs/run16.rst`); "sign-off
of run 16" is `signoff run -D variant=base --only ...` of its routed layout
with the configuration of `e0935b4`, with no ECO stage. Run 8 is the
same RTL with the flow of `cd4364c` from its clock tree on (`runs/run8.rst`).
Run 19 is the RTL of `59a708a` with the flow of `c1d3638` from an empty build folder to GDS
(`runs/run19.rst`); "sign-off of run 19" is the whole `signoff run -D
variant=base` of its routed layout with the configuration of `e1eca7a`, with
no ECO stage.
Flow slack is the flow's own, with both corners loaded and the implementation
constraints; before routing it uses estimated parasitics. The own checks ran
on run 19's routed database with the flow's SPEF; rows that name runs 11,
12 or 16 are from those layouts, of the RTL of `f0f0de2`.

| Target | Goal | Measured | Source |
| --- | --- | --- | --- |
| Setup at SS, `high_rate`, 1.25 ns | WNS >= 0 | run 19 after the wire-neutral ECO stage: -39.0 ps on 5 endpoints (TNS -0.10 ns), `pass_out[129]` met. Run 19 without it: -69.2 ps on 476 endpoints (TNS -7.79 ns), worst `rate_control.state[3]` to `batch_table.pick_bank[2]`, against +1.8 ps at global route in the flow, and `pass_out[129]` 53.2 ps over its output budget; `low_rate` met. Run 16 (RTL of `f0f0de2`): -98.0 ps on 1,350 endpoints | sign-off of run 19 (whole, and `--only slack,electrical` after the ECO stage) and of run 16 |
| Hold, every mode and corner | >= 0 | run 19: functional modes -6.6 ps on 3 endpoints at FF; scan shift -14.3 ps (SS, 1 endpoint), -17.7 ps (TT, 59), -19.2 ps (FF, 284), worst `register_bridge.fabric_request` to `request_sync.stage[1]`; output hold in scan shift -7.7 ps (SS, 10 ports), -15.0 ps (TT, 34), -21.7 ps (FF, 189), all `ahb_hrdata`; removal met. Run 16: functional -9.6 ps on 184 endpoints at FF, scan shift -102.6 ps (SS), removal -99.3 ps | sign-off of run 19 and of run 16 |
| Intake, reference workload, 800 MHz | <= 2.0 core cycles per atomic | 2.000 over 12,000 atomics at seeds 1 to 8, with eight and with four lanes (2.002 to 2.091 and 2.015 to 2.124 on the RTL of `6a83837`) | `signoff --only bench` and the `workload` run at eight seeds, RTL of `d0c1537` and a copy of it with `LANES` set to 4 |
| Intake, reference workload, 600 MHz | <= 2.0 core cycles per atomic | 2.000 over 12,000 atomics at seeds 1 to 8, with eight and with four lanes (2.000 to 2.084 and 2.008 to 2.112 on the RTL of `6a83837`) | `signoff --only bench` and the `workload_low` run at eight seeds, RTL of `d0c1537` and a copy of it with `LANES` set to 4 |
| Testbench runs | all pass | bench 18 of 18 at `6bdc4d3`; gatesim 24 of 24 on run 19's synthesized and routed netlists (RTL of `59a708a`) | `signoff --only bench` and sign-off of run 19 |
| Coverage | 90% of lines and branches | 4 of 4 items pass (1 of 942 points excluded with its reason) | `signoff --only coverage` at `6bdc4d3` |
| Mutants | 26 of 30, 14 of 20 control | 30 of 30, 19 of 20 control; mutant 95 of this draw (the scheduler's dispatch condition inverted) survives and is proved equivalent at every port (see *Matutum-AMO verification*, Coverage and mutants) | `signoff --only mutants` at `d0c1537` (two mutants set aside by the tool's rule and redrawn); `scripts/prove_mutants.sh` on the same RTL |
| Crossings, structure, equivalence | pass | crossings 14 of 14 items with the narrowed reset entries, which fail on the synthesized netlist of `f0f0de2` (26 unlisted crossings), and 13 of 13 on run 25's placed database (RTL of `482fa89`, `signoff --only crossings` with that database in place of the routed one); structure 7 of 7; equiv 6 of 6; LVS 7 of 7 (no short); DRC 3 of 3 on 122 of 608 windows | sign-off of run 19 |
| Size | about 48,000 placed instances | 142,906 cells (26,932 um2) after synthesis; 162,101 placed instances after routing, fill left out (23,022 registers, 26,641 repair buffers, 999 clock buffers and inverters) | run 19 |
| Outline | about 1.7:1, long sides north and south | core 316.7 x 186.3 um (1.70:1), die 318.9 x 188.5 um | `flow/config.mk` |
| Utilization (routed) | 52% | 51.8% (cells and taps 21,672 um2, macros 8,882 um2, core 59,003 um2) | run 19, `scripts/check_floorplan.tcl` |
| Scan | 16 chains, core and fabric apart | 16 chains of 1,416 to 1,442 flops, one clock domain each, none ending on a synchronizer; 23,009 of 23,022 flops scanned; shift simulation passes through every chain on the routed netlist | run 19, `scripts/check_floorplan.tcl`, `scripts/scan_shift_sim.sh` |
| Four-state reset | no control output unknown after reset | passes on the routed netlist | run 19, `scripts/reset_x_sim.sh` |
| Skew, insertion per domain | 80 ps, 350 ps | run 19: core 88.0 ps of skew and 405.5 ps of insertion at SS in the high-rate mode (397.8 ps low-rate, 411.0 ps scan shift), both missed; fabric 112.9 ps of skew, missed, and 323.2 ps of insertion, met, with its latest sinks behind the flow's clock-slew buffers. Run 16: core 66.4 ps and 380.8 ps, fabric 47.7 ps and 280.9 ps | run 19 and run 16 with the flow's SPEF, `scripts/report_clock_tree.tcl` |
| SLVT share | at most 28% | 9.6% of 156,573 standard cells | run 19, `scripts/check_vt.tcl` |
| Rate change, netlist simulation | no core-clock pulse under 625 ps, change within 12 cycles of 600 MHz | changes take 4.2 to 4.8 cycles in both directions at four phases; no runt, but the mux path's own distortion (100 ps rising, 101 ps falling from the PLL pin) gives 624 ps low pulses at the mux gate in steady state, under 625 ps (run 16: 620 ps) | run 19's routed netlist with slow-corner SDF on the mux cells, `scripts/rate_change_sim.sh` |
| Static IR drop | at most 3% per rail | run 19: 1.39% (VDD) and 1.27% (VSS) at 84.9 mW: met. Run 12 on the old grid: 19.1% and 20.0% | sign-off of run 19 and of run 12 |

## What is open

- Sign-off verdict: SIGNOFF FAIL on run 19 (`runs/run19.rst`), the whole
  run on the routed layout with no ECO stage; slack, clocks and record fail
  and electrical is open, each miss with its row in `signoff/pending`. The
  record item needs a whole run with `--record`, which has not been made.
  The ECO stage's layout, which `make signoff` judges, has had slack and
  electrical only. The layout is not signed off. The RTL at the head, with
  the mends and the shorter paths since, has been laid out to the
  global-route stage only (run 25), so the whole sign-off with `--record`
  that it needs has not been run either.
- Setup: on the RTL of `0dcbe40` the placement repair ends at -35.1 ps and
  the tree stage at -13.5 ps, worst on the column pick's bank (run 19's RTL:
  +19.9 ps after placement). On global-route parasitics it begins at
  -192.1 ps, worst on the write pick's path into the burst registers, and the
  repair ends at -83.4 ps in run 21 and at -39.4 ps in run 23, whose tree has
  the clock gates' branch balance. The RTL of `fc122fb` places at +6.9 ps and
  ends the tree stage at +0.3 ps; its worst path after placement runs from
  the bank state's row-ready flags through the odd cycle's row candidates and
  the shared age order into `batch_table.pick_bank`, which loads only in even
  cycles, so the path never takes effect but is timed as a single cycle.
  On global-route parasitics the RTL of `fc122fb` begins at -194.4 ps, as
  the RTL of `0dcbe40` does, and the repair ends at -56.3 ps on the column pick's bank
  (run 24). Before repair, the worst global-route paths are the batch
  table's key lookup (-172.0 ps: one request word fanned out to 64 key
  compares), the column pick's bank (-145.2 ps) and the age order
  (-127.2 ps), so those need shorter logic or a floorplan that keeps the
  batch table compact before a layout is worth routing. A placement repair
  on signal wires 1.5 times the platform's estimate starts global routing at
  -140.7 ps but ends its repair at -68.4 ps (`runs/wire_scale_trial.rst`),
  so the flow keeps the platform's estimate. A column pick with an age
  winner of its own removes the path from the row candidates and places at
  +21.6 ps, but starts global routing at -213.5 ps
  (`runs/column_winner_trial.rst`), so it is not in the tree.
  Comparing the batch keys a cycle ahead, with the request FIFO's next
  word, takes the lookup off the list. Before repair with ideal clocks it
  has +467.7 ps against -108.7 ps on the RTL of `e3a0eba`, and the design
  places at +37.0 ps. The column pick's bank then leads at -146.7 ps
  against -123.6 ps, and the age order reads -73.1 ps against -58.6 ps
  (`runs/lookup_path_trial.rst`). Registering each batch's bank readiness
  a cycle ahead, proved equal at the ports, takes the bank state off the
  column pick's path and halves the TNS, but the path then starts at the
  scheduler's cycle parity and still reads -150.0 ps, because the 64-way age
  winner and the winner's bank take about 870 ps after the contenders; it
  is not in the tree (`runs/pick_bank_trial.rst`). Taking the winner's bank
  off the path, from the registered one-hot pick, needs a proof that no
  batch is opened over a valid one, which has not been made. The head's RTL
  starts global routing at -247.0 ps in run 25 (`runs/run25.rst`), worse
  than run 24 (-194.4 ps), on the same column pick's bank; placement alone
  moves this path by tens of picoseconds from run to run, so single
  placements do not settle small RTL changes.
  A write pick with its entry comparisons registered and three encoders side
  by side placed worse (-173.2 ps after the placement repair) and is not in
  the tree. The global-route stage's swap to SL now
  keeps 75 ps of margin, the loss that run 19 showed from global route to
  sign-off. Run 19: -69.2 ps on 476 endpoints at SS in the high-rate mode (TNS
  -7.79 ns), worst `rate_control.state[3]` to `batch_table.pick_bank[2]`,
  against +1.8 ps at global route in the flow: the loss from global route to
  sign-off's extraction that runs 11 (-2.1 to -81.2 ps) and 16 (-17.0 to
  -98.0 ps) showed too. The low-rate mode meets setup. `pass_out[129]`
  misses its output budget by 53.2 ps in both modes. The ECO stage's
  threshold-voltage swap on sign-off's extraction reads -39.0 ps (TNS
  -0.10 ns) after six rounds, by its own count and in sign-off (5
  endpoints), and meets `pass_out[129]`'s budget; the later rounds gain
  under 4 ps each, so the rest needs sizing or buffering, which moves wires.
- Hold: in the functional modes three endpoints miss by up to 6.6 ps at FF.
  In scan shift, where both trees hang from `scan_clk` and the core tree
  arrives later, fabric-to-core paths and scan inputs of core chains miss by
  up to 19.2 ps at FF (284 endpoints), and 189 `ahb_hrdata` outputs miss
  output hold by up to 21.7 ps. The worst ends on a synchronizer's first
  stage (`register_bridge.request_sync`): the flow's emulated hold repair
  stayed at -46.8 ps there from its iteration 530 to its end (740), while a
  session on the global-route database with placement parasitics reads 670
  to 715 ps of setup slack on those paths at SS, so setup is unlikely to
  have stopped it; why it stopped is not known (with the emulation applied
  by hand on run 23's tree database, the crossing keeps its 1 ns bound, at
  +760.2 ps of setup). Removal in scan shift is met. Scan shift counts the
  fabric outputs' budgets from the mean arrival of all its registers, most on
  the core tree, about 70 ps later than the fabric tree's mean at FF, which
  the flow's functional sessions did not see; the flow now asks those outputs
  80 ps more while it emulates scan shift in its hold repairs. On run 23's
  tree database, before that repair, 65 fabric outputs miss by up to 19.3 ps
  at FF. The global-route stage's hold repair, with its margin of 15 ps,
  takes about a buffer and an iteration for each endpoint under the margin
  (about 5,000 in runs 23 and 24, over an hour), and in run 23 it left a DFI
  read data bit behind its port buffer at -40.1 ps for a reason not found
  (`runs/run23.rst`). The tree stage now repairs hold to the same 15 ps: a
  trial on run 24's placement then found 1,670 endpoints at global route,
  repaired in about 20 minutes (`runs/tree_trials.rst`). That trial's
  emulated scan shift hold repair stopped the stage with RSZ-3009, on an
  `ahb_hrdata` output whose kept port cell was the only load on the failing
  path. Run 25's stage then stopped the same way in the stock hold repair,
  so both hold repairs at global route now release the kept port cells
  (`4f687c8`). In run 25's third start the stock hold repair went past the
  iteration where it had stopped; the stage had not ended when this was
  written.
- Slew: 273 pins over the 320 ps limit at SS in every mode (worst
  463.5 ps), 35 at TT and 59 at FF. Most are the pass-through flops' outputs
  and the scan inputs beside them, on the nets from the fence at the die
  centre towards the `pass_out` ports. The flow repairs slew before global
  routing on placement parasitics. The `scan_clk` port buffer is met.
- Clock port skew: 18 of 1,286 port registers on `clk_fabric` arrive up to
  66.4 ps from the ports' mean at SS (55.4 ps at TT), against 50 ps, worst
  `pass_through.pass_out[241]`, which hangs on a clock-slew buffer. Clock-pin
  slew now meets its limit in every mode.
- Clock tree: run 19's routed core tree reads 405.5 ps of insertion at SS
  against 350 ps and 88.0 ps of skew against 80 ps; the fabric tree 112.9 ps
  of skew, its latest sinks behind the clock-slew buffers that the flow adds
  before global routing to keep clock-pin slew under the limit (run 16 had
  34 clock pins over 60 ps at TT without them, and 66.4 ps and 47.7 ps of
  skew). The flow now builds leaf clusters of 25 um instead of 80 um
  (`runs/clock_clusters.rst`), so that far registers need no buffer below
  their leaf. On run 21's placement, with placement parasitics, that gives
  the fabric tree 66.8 ps of skew, but the core tree 114.7 ps without the
  SRAM pins (126.3 ps with them) and 492.4 ps of insertion: the registers on
  the read return's gated operand clock, seven buffers from the mux, arrive
  about 57 ps before the register tree's leaves, nine deep, and the tree
  builder does not balance the gated branch (`runs/run21.rst`). The flow now
  puts buffers ahead of each early clock gate after the tree
  (`flow/clock_balance.tcl`): on the same placement the core tree reads
  103.1 ps of skew with placement parasitics, 91.5 ps without the SRAM pins,
  with the SRAM byte-enable clock pin latest at 492.4 ps. The clock-slew
  repair before global routing now moves far sinks onto a copy of their leaf
  driver, at the same depth, instead of a buffer below it, and the tree
  stage buffers each PLL pin where it enters the die, which brought the core
  registers' clock 10.6 ps earlier on run 24's tree (`runs/tree_trials.rst`).
  No routed tree of this flow has been measured yet.
- Slew margin and hold leftovers: a 25% slew margin in the repair before
  global routing stopped run 21's first global-route stage on RSZ-3006,
  because the port budgets keep the port cells dont_touch, and it was taken
  out again. A pass that gives the hold endpoints which repair_timing leaves
  (the synchronizer first stages in scan shift) delay buffers by
  insert_buffer stopped OpenROAD with a floating-point exception when tried
  after global routing on run 19's database, so it is not in the flow.
- Port budgets in the flow: after the tree, the flow repairs against numeric
  budgets (`flow/numeric_budgets.tcl`) and a plain core clock
  (`flow/plain_core_clock.tcl`), since reference pins and the generated clock
  with both corners loaded made repair many times slower. One number serves
  both corners, exact at one of them, and the minimum delay of the cell next
  to each port is annotated at the other corner with the difference of the
  two arrivals. Sign-off times the ports with their reference pins.
- Rate-change pulse width: on run 19's routed netlist the mux makes no runt
  pulse in either direction and each change takes 4.2 to 4.8 cycles, but the
  path from the PLL pin to the mux output rises 100 ps and falls 101 ps after
  the pin, so the high-rate clock's low pulses read 624 ps there in steady
  state, against the 625 ps of the requirement (run 16: 620 ps). Icarus
  takes the worst of each gate's conditional arcs, so the figure is
  pessimistic. The check is kept against a plain 625 ps and fails. Since the
  half period is 625 ps, any difference between the path's rise and fall
  delays puts one of the two pulses under it.
- Write-back and refresh bounds: the specification's bound of 192 core
  cycles from an atomic's ALU slot to its write command holds with the
  timing registers at their reset values and grows with tCCD_L. The longest
  wait of a late refresh, which sizes the refresh schedule's reserve, is a
  sum counted by hand (with four cycles of guard and tRRD added), checked by
  the refresh runs and not proved; it assumes tRAS and tRC have run out by
  the PRE. Refreshes that queue behind a late one are bounded by runs only
  (at most 1,125 cycles against tREFI 1,170 in one bank group, and 939
  against 1,024 over all 32 banks with the largest fields), the schedule's
  start at the end of tXS has no run that fails without it, and intake with
  tREFI halved is not measured. The owed-refresh
  count still saturates at seven and nothing reports it.
- Register bridge: the catch of a core reset is one flop, so a runt pulse
  whose both ends fall within the setup window before one fabric edge could
  be missed; a second flop would hold `core_in_reset` a cycle longer after
  the release. The reset tag relies on the core period being longer than the
  fabric period, so that two changes one core edge apart cross in order; no
  assertion or model checks it. A fabric reset in a write's data phase
  releases the bus, which reads as OKAY, and the write can still land if the
  core had taken the request; the interface states this. No run asserts a
  core reset while the bridge recovers from a fabric reset, which ends 8 to
  9 ns after the release at high rate, within the 10 ns that the interface
  asks between the two resets; at low rate this is not measured.
- Bench limits: the tREFI-halved workload
  fails on the RTL of `f0f0de2` at three of eight seeds only (at the
  bench's seed among them), the long
  fabric reset loads one pseudo-channel only, a rate change's drain with the
  response link stalled has no check, the tRTW floor of RL - WL + 1 only
  keeps a write burst out of a read burst's cycle, and the drain check
  assumes eight ALU lanes, so `rate_change`, `reset_core` and `latency` fail
  it at four. The DFI model allows tXS + tREFI/8 for the first refresh
  after a core reset, less than the design's reserve with large timing
  fields, so it could report a miss that the design does not have; no run
  covers that case. The 9-cycle write-back beside the other
  pseudo-channel's writes is checked only in the 20 fixed rounds of
  `latency`, at the reset timings. With
  `+verilator+rand+reset+2 +verilator+seed+3` the ALU's `fixed_latency`
  assertion fires at time 0, before reset. The order of writes within a
  write phase has no check (a mutant that held the bank-group count at zero
  survived on the RTL of `5c99cf3`; the later draw does not include it), the
  lead before a late refresh call is not timed at the ports, and the late
  wait is checked exactly at two timing sets only, and the sustained-intake figure rests on settings (a backlog
  lead of 16, at most 23 reads a phase) near which untested values swung
  between 2.000 and 2.03 from seed to seed.
- Reset crossings: sign-off's crossings check takes the path from each
  FIFO's core-side busy level to `req_ready` and `rsp_valid` on its written
  reason (scheme other), without tracing it.
- The scan clock is held at 0 in the flow's constraints (a clean build stopped
  in the floorplan's endpoint check on it when free); its net is about 100 um
  with two sinks.
- Size: the netlist is about three times the planned size; `LANES` moves it by
  about 2,000 cells only (`runs/lane_count.rst`).
- CI: the last recorded CI run took 1,380 s (23 minutes), against the aim
  of 20 minutes, and `make ci` from a fresh clone of `b52f9c1` passed in
  1,535 s beside a flow run on eight threads. Synthesis and global placement set most of it (7 and 14
  minutes on eight threads in run 25), and the refresh run is longer since
  its crowding workloads.

## Repository

| Folder | Contents |
| --- | --- |
| `rtl/` | SystemVerilog, one module per file, top `matutum_amo` |
| `models/` | Behavioural models of the four kit SRAM macros, for simulation |
| `tb/` | Self-checking testbench with an HBM3 DFI model |
| `model/` | SystemVerilog reference model, and the Murphi ordering models |
| `constraints/` | One SDC per mode |
| `flow/` | OpenROAD-flow-scripts configuration and Tcl hooks |
| `scripts/` | Own checks (floorplan and scan targets, constraints, Vt share, clock tree) and the netlist simulations' drivers |
| `tests/` | Netlist testbenches: four-state reset, scan shift, rate change |
| `signoff/` | Sign-off configuration, locked limits and open items |
| `doc/` | Specification, interface, design review, ordering model, verification plan |
| `runs/` | Run records and the layout picture |

## Building

You need OpenROAD-flow-scripts with its asap7 platform in `$FLOW_HOME`,
Yosys with read_slang, OpenROAD, Verilator, Icarus Verilog, KLayout, rumur (for
`make model` only) and the `signoff` command, which is the project's sign-off.

| Command | What it does |
| --- | --- |
| `make ci` | Test command: bench and coverage through `signoff`, the flow through global placement, mutants, the mutant proofs and the early sign-off, and the floorplan and scan check |
| `make synth`, `make floorplan`, `make place`, `make cts`, `make route`, `make finish` | Flow stages, results in `build/flow` |
| `make do-STEP` | One flow step without its prerequisites, to restart from a changed stage |
| `make eco` | ECO stage on the routed database: threshold-voltage swap for setup on extracted parasitics (sign-off's, with `ECO_SPEF_DIR` holding `slow.spef` and `fast.spef`), which changes no wire; with `ECO_WIRE_NEUTRAL=0` also repair and reroute of the touched nets; final database and GDS in the flow variant `eco` |
| `make prove-mutants` | Equivalence proofs of the surviving mutants that no port shows |
| `make sim-reset`, `make sim-scan` | Four-state reset simulation on the synthesized netlist, scan shift through every chain on the placed netlist |
| `make views` | Hand-off views from the routed database: LEF, Liberty per mode and corner, netlists, SPEF, SDC per mode (GDS comes from the flow) |
| `make own-checks` | The project's checks on the routed database: floorplan and chains, SLVT share, skew and insertion, reset, scan shift and rate-change simulations |
| `make signoff` | Flow to GDS, the ECO stage, views, the whole `signoff run` and the own checks; fails on what fails |
| `make model` | Murphi models of the per-sector ordering rules (outside CI) |

`build/` is a working folder and is never committed.
