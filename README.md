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
(`doc/verification.rst`). Runs 16 and 17 below are layouts of the RTL of
`f0f0de2`. The layout of the mended RTL is run 18 (`runs/run18.rst`), which
read -0.3 ps of setup at SS and +3.9 ps of hold at FF at global route, with
no overflow; its detailed route was stopped in the fourth pass (13,790
markers after the third, against 14,141 in run 16), so the mended RTL has no
routed layout, GDS or sign-off yet, and the figures in the table below that
name runs 16 and 17 are of the RTL of `f0f0de2`. Since run 18 the flow runs the ECO stage's closure repairs
(slew in every mode, far clock sinks, the scan clock's input buffer, setup by
threshold-voltage swap and hold with the scan shift check emulated) before
detailed routing, so that their cells are routed with the rest, and the ECO
stage on the routed database by default only swaps threshold-voltage
flavours, which changes no wire. The ECO stage as run 17 ran it, with its
reroute and the two pins it routed afresh, is the stage of `8ed8122`.

Run 16 (`runs/run16.rst`) is the newest flow layout of the RTL of `f0f0de2`:
`make finish` from an empty build folder with the flow of `e0935b4`, with the
rebuilt power grid (M5 to M8 stacks, an M8 and M9 mesh every 10.8 um) and the
shallower clock tree of run 14, port budgets measured again at global route,
and a detailed route of eleven passes that left six router markers. The whole
flow took 3 hours 19 minutes. Sign-off of its routed layout, with no ECO
stage, passes size, structure, placement, grid, equivalence, crossings,
gatesim, power, macros, parasitics and corners, and the DRC deck judges no
marker; it fails on one short in LVS, on setup in the high-rate mode at SS
(-98.0 ps on 1,350 endpoints), on small hold misses at input ports (up to
9.6 ps at FF), on scan shift hold and removal, on 271 slew pins and the
unbuffered scan clock pin, all listed in `signoff/pending`. It meets the
static drop on the new grid (1.39% on VDD, 1.27% on VSS) and passes sdc,
constrained and exceptions; clock-pin slew at TT misses on 34 fabric pins
(103.4 ps against 60 ps), and the routing check fails on the six router
markers. Verdict: SIGNOFF FAIL. The routed core tree meets the skew target
(66.4 ps) and misses insertion (380.8 ps against 350 ps).

Run 17 (`runs/run17.rst`) is the ECO stage on run 16's routed database
with sign-off's extraction, in its fifth start with the stage of `8ed8122`.
A swap of 2,362 combinational cells to their SL twins, which share the same
layout, and the setup repair took setup at SS from -98.0 ps on 1,350
endpoints to +5.0 ps by the stage's own count, at an SL share of 10.2%.
Eight buffers took the far clock sinks off their leaves, and 3,886 hold
buffers went into the emulated scan shift hold. The router stopped three
times in its third pass on register pins without access point
(DRT-1231), on nets the repair had not touched. The stage now restarts it,
but the restart in the same session left the 3,419 markers that it began
with unrepaired (981 shorts among them), so run 17's layout is not clean.
On run 16's extraction, which does not hold the new wires, the stage read
-6.8 ps of setup at SS, +2.2 ps of hold at FF and 120 slew misses after its
route. Sign-off of run 17's layout, stopped before its last items
(routing, clocks, sdc, constrained, exceptions, ir), passed DRC and found no
short in LVS, and read -42.8 ps of setup at SS on 11 endpoints, functional
hold -42.1 ps at FF on 97 endpoints (the register behind a clock-slew
buffer), scan shift hold -39.8 ps at FF and 20 slew pins; it has no verdict.

Earlier layouts: flow run 11 took the frozen RTL to a first GDS on the old
grid, and the ECO stage repaired it with sign-off's parasitics (run 12,
`runs/run12.rst`), whose whole sign-off read a static drop of 19.1% on VDD
and 20.0% on VSS, which led to the new grid. Runs 13 to 15 built the new
grid and tree up to global route.

![Layout after the ECO stage, run 17](runs/routed17.png)

Run 17, the ECO stage on run 16's layout, as drawn by its final report: the
white crosses are the 3,419 markers that its router left.

![Routed layout, flow run 16](runs/routed16.png)

Flow run 16 after detailed routing, as drawn by the flow's final report:
the router's six remaining markers are the white crosses at the left and
at the centre.

![Routed layout, flow run 11](runs/routed.png)

Flow run 11 after detailed routing, as drawn by the flow's final report: the
white crosses are the router's remaining markers.

![Routed layout after the ECO stage, run 12](runs/routed_eco.png)

Run 12, the ECO stage on run 11's routed layout, as drawn by its final
report: its one router pass around 3,993 new hold buffers left 35,249 markers,
crowded in the core's middle band.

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
Flow slack is the flow's own, with both corners loaded and the implementation
constraints; before routing it uses estimated parasitics. The own checks ran
on run 16's routed database; rows that name run 11 or 12 are from those
layouts.

| Target | Goal | Measured | Source |
| --- | --- | --- | --- |
| Setup at SS, `high_rate`, 1.25 ns | WNS >= 0 | run 17 (ECO stage): -42.8 ps on 11 endpoints (TNS -0.19 ns) in sign-off. Run 16: -98.0 ps on 1,350 endpoints (TNS -29.85 ns) in sign-off, -17.0 ps at global route in the flow; `pass_out[184]` misses its output budget by 21.9 ps. Earlier: -81.2 ps on 1,294 endpoints (TNS -26.5 ns) after routing in sign-off; -78.8 ps on 378 (TNS -9.5 ns) after the ECO stage (sign-off of run 12); +3.7 ps after the tree and -2.1 ps at global route in the flow; `low_rate` +12.4 ps | sign-off of run 11, `runs/run11.rst` |
| Hold, every mode and corner | >= 0 | run 17 (ECO stage): functional modes -42.1 ps on 97 endpoints at FF, scan shift -39.8 ps (FF, 489), removal met, output hold -16.0 ps (FF, 59). Run 16 (no ECO stage): functional modes -9.6 ps on 184 endpoints at FF, nearly all input-port registers; scan shift -102.6 ps (SS, 286 endpoints), removal -99.3 ps on 6 reset pins, output hold -10.9 ps on 23 `ahb_hrdata` ports (FF). Run 11: +1.6 ps (FF) and +24.8 ps (SS); scan shift -101.5 ps (SS, 201 endpoints), -75.8 ps (FF, 321), removal -103.3 ps on 6 reset pins. After the ECO stage: functional modes met, scan shift -13 ps (TT, 2 endpoints) and -27 ps (FF, 6), removal met | sign-off of run 17 (partial), of run 16, of run 11 and of run 12 |
| Intake, reference workload, 800 MHz | <= 2.0 core cycles per atomic | 2.000 over the reference workload of 3,000 atomics; about 2.015 averaged over 12,000 atomics at eight seeds, outside the bench (see What is open) | `signoff --only bench`, RTL of `59a708a` |
| Intake, reference workload, 600 MHz | <= 2.0 core cycles per atomic | 2.000 | `signoff --only bench`, RTL of `59a708a` |
| Testbench runs | all pass | bench 18 of 18 on the RTL of `59a708a` with the bench of `a6ab4b9`; gatesim 24 of 24 on run 16's routed netlist (RTL of `f0f0de2`) | `signoff --only design,bench`; sign-off of run 16 |
| Coverage | 90% of lines and branches | 4 of 4 items pass (1 of 879 points excluded with its reason) | `signoff --only coverage`, RTL of `59a708a`, bench of `d08400d` |
| Mutants | 26 of 30, 14 of 20 control | 30 of 30, 19 of 20 control; mutant 94 survives and is proved equivalent at every port | `signoff --only mutants`, RTL of `59a708a` with the bench of `6d87329` (2 more proved equivalent by the tool, 1 set aside); `scripts/prove_mutants.sh` |
| Crossings, structure, equivalence | pass | crossings 14 of 14 items on run 18's database after the clock tree (RTL of `59a708a`, with its scan chains), with the narrowed reset entries, which fail on the synthesized netlist of `f0f0de2` (26 unlisted crossings); structure 7 of 7 and equiv 6 of 6 on run 16's routed netlist (RTL of `f0f0de2`) | `signoff --only crossings` on run 18's `4_cts.odb`; sign-off of run 16 |
| Size | about 48,000 placed instances | 140,436 cells (22,972 registers) after synthesis, 166,608 instances at detailed routing | run 8 |
| Outline | about 1.7:1, long sides north and south | core 316.7 x 186.3 um (1.70:1), die 318.9 x 188.5 um | `flow/config.mk` |
| Utilization (routed) | 52% | 50.9% (cells and taps 21,131 um2, macros 8,882 um2, core 59,003 um2; run 11: 52.8%) | run 16, `scripts/check_floorplan.tcl` |
| Scan | 16 chains, core and fabric apart | 14 core chains and 2 fabric chains of 1,412 to 1,438 flops, 22,945 scan flops; shift simulation passes through every chain on the routed netlist | run 16, `scripts/check_floorplan.tcl`, `scripts/scan_shift_sim.sh` |
| Four-state reset | no control output unknown after reset | passes on the routed netlist (15 control outputs) | run 16, `scripts/reset_x_sim.sh` |
| Skew, insertion per domain | 80 ps, 350 ps | run 16: core 66.4 ps of skew, met, and 380.8 ps of insertion at SS in the high-rate mode (379.4 ps low-rate, 384.7 ps scan shift), missed; fabric 47.7 ps and 280.9 ps, met. Run 12: fabric 67.4 ps and 288.2 ps (SS); core 129.8 ps and 506.8 ps (SS) in the high-rate mode, 499.8 ps in the low-rate mode, 460.3 ps in scan shift: missed, the SRAM clock pins arriving last (85.1 ps of skew over the flops alone); run 11: 129.4 ps and 513.0 ps | run 16 (and run 12) with the flow's SPEF, `scripts/report_clock_tree.tcl` |
| SLVT share | at most 28% | 8.6% of 149,677 standard cells (run 11: 9.4%) | run 16, `scripts/check_vt.tcl` |
| Rate change, netlist simulation | no core-clock pulse under 625 ps, change within 12 cycles of 600 MHz | changes take 3.4 to 4.8 cycles in both directions at four phases; no runt, but the mux path's own distortion (85 ps rising, 90 ps falling from the PLL pin) gives 620 ps low pulses at the mux gate in steady state, under 625 ps (run 12: 609 ps) | run 16's routed netlist with slow-corner SDF on the mux cells, `scripts/rate_change_sim.sh` |
| Static IR drop | at most 3% per rail | run 12: 19.1% (VDD) and 20.0% (VSS) at 98.3 mW, worst at `sram_row_link`: missed. Run 16, on the rebuilt grid: 1.39% (VDD) and 1.27% (VSS) at 84.6 mW, worst at `sram_byte_enable`: met | sign-off of run 16 and of run 12 |

## What is open

- Sign-off verdict: SIGNOFF FAIL on run 16 (`runs/run16.rst`), run with
  `--only` and without the function checks that follow the RTL (bench,
  coverage, mutants, design, rtl), as the RTL is that of run 12's whole
  sign-off. Routing, slack, clocks and electrical fail on the misses below,
  each with its row in `signoff/pending`. The constraint audits took about
  64 minutes a mode on this machine. The layout is not signed off.
- Clock-pin slew: 34 fabric clock pins read up to 103.4 ps at TT against
  60 ps on run 16, each 36 to 130 um from its leaf buffer. Run 17 gives
  those sinks eight buffers of their own (`flow/clock_slew.tcl`), not yet
  routed or judged.
- Detailed routing. Run 16's router ran its eleven passes in 2 hours
  14 minutes on eight threads at 47.8 GB and left six markers (74,221 after
  the first pass, 975 after the fourth, then 203, 62, 21, 10, 8, 8, 6), so
  the bound stopped a route that was still converging; sign-off's LVS trace
  finds one short (VDD to `net32841`) and its DRC deck judges no marker.
  The bound is now 31 passes; run 18 is the first to route with it. Runs 11 and 12 had 17,330 and 35,249 markers
  after two passes and one ECO pass.
- ECO stage. On run 16's layout (run 17) the stage swapped threshold
  voltages for setup, buffered far clock sinks, repaired slew and hold, and
  routed 6,785 nets again. Its router stopped in the third pass with
  DRT-1231 on `request_fifo.fifo.store[804]` SE, then on
  `batch_table.next[351]` D, then on `request_fifo.fifo.pop_data[88]` SE,
  nets it had not touched; pin access run on its own beforehand found no
  standard-cell pin without an access point. The stage routes the listed
  pins' nets afresh (`ECO_REROUTE_PINS`), saves its database after global
  route, and restarts the router on a stopping pin, but a restart in the
  same session leaves the markers of the first attempt unrepaired (3,419 in
  run 17). Since run 18 these repairs are made before detailed routing,
  and the stage by default only swaps threshold-voltage flavours, which needs
  no routing; run 17's layout is not repaired further. The stage
  reads the constraints again after its scan shift hold repair, since the
  emulation had taken the 1 ns bound off the fabric-to-core crossings in the
  session (-333.3 ps read at SS, +5.0 ps once read again). The fifth start
  took 3 hours 29 minutes to its GDS on eight threads at up to 47.7 GB.
- Setup: the ECO stage's threshold-voltage swap and repair read +5.0 ps on
  run 16's extraction, and -6.8 ps after its route on that same extraction
  (run 17, not yet judged by sign-off).
  Sign-off reads -98.0 ps on 1,350 endpoints at SS in the high-rate
  mode on run 16 (TNS -29.85 ns), worst `bank_state.bank_row_ready[8]` to
  `batch_table.pick_bank[4]`, against -17.0 ps at global route in the flow:
  the same loss from global route to sign-off as run 11's (-2.1 ps to
  -81.2 ps). The low-rate mode meets setup. `pass_out[184]` misses its
  output budget by 21.9 ps.
- Hold: in the functional modes 184 endpoints at FF miss by up to 9.6 ps on
  run 16, nearly all input-port registers, whose budgets sign-off counts from
  the routed tree's mean arrival. In scan shift every fabric-to-core path
  misses hold (-102.6 ps at SS), six synchronizer reset pins miss removal
  (-99.3 ps) and 23 `ahb_hrdata` outputs miss output hold (-10.9 ps at FF),
  since both trees hang from `scan_clk` there and the core tree, behind the
  clock mux, arrives later. The flow never times scan shift; the ECO stage
  emulates it (run 12: -27 ps left at FF, removal met).
- Slew and the scan clock pin: 271 pins over the slew limit at SS on run 16
  (worst 2.036 ns) and an unbuffered `scan_clk`, both from test inputs that
  the flow holds constant. The ECO stage lifts those constants and buffers
  the pin (run 12: 76 pins left, pin met).
- Power and drop: met on run 16's new grid (1.39% on VDD, 1.27% on VSS at
  84.6 mW, against 3%; run 12 on the old grid: 19.1% and 20.0%).
- Clock tree: run 16's routed core tree reads 66.4 ps of skew, within 80 ps,
  and 380.8 ps of insertion at SS against 350 ps (run 12: 129.8 ps and
  506.8 ps). The earliest flop sees its clock at 314.4 ps, so the root path
  and the tree's first levels hold most of the insertion.
- Port budgets in the flow: after the tree, the flow repairs against numeric
  budgets (`flow/numeric_budgets.tcl`) and a plain core clock
  (`flow/plain_core_clock.tcl`), since reference pins and the generated clock
  with both corners loaded made repair many times slower. One number serves
  both corners, exact at one of them, and the minimum delay of the cell next
  to each port is annotated at the other corner with the difference of the
  two arrivals. The numbers follow the parasitics of each stage: run 16
  measures them again at global route, where the tree arrives about 10 ps
  later than on placement estimates, which took the stage's hold repair from
  1,831 endpoints to 1,408. Sign-off times the ports with their reference
  pins.
- Rate-change pulse width: on run 16's routed netlist the mux makes no runt
  pulse in either direction and each change takes 3.4 to 4.8 cycles, but the
  path from the PLL pin to the mux output rises 85 ps and falls 90 ps after
  the pin, so the high-rate clock's low pulses read 620 ps there in steady
  state, against the 625 ps of the requirement (run 12: 609 ps). Icarus
  takes the worst of each gate's conditional arcs, so the figure is
  pessimistic. The check is kept against a plain 625 ps and fails. Since the
  half period is 625 ps, any difference between the path's rise and fall
  delays puts one of the two pulses under it.
- Sustained intake: over 12,000 atomics, outside the bench, intake averages
  about 2.015 core cycles per atomic at eight seeds (2.020 on the RTL of
  `f0f0de2`), above the 2.0 of the requirement. The reference workload of
  3,000 atomics reads 2.000 because the 256-entry queue absorbs the lost
  slots. Not mended.
- Write-back and refresh bounds: the specification's bound of 192 core
  cycles from an atomic's ALU slot to its write command holds with the
  timing registers at their reset values and grows with tCCD_L. With tREFI
  halved (1,170 cycles) no bound on a late REFPB is proved, since it can wait
  behind up to 31 completed writes of one bank group (worst seen 102 of the
  146 cycles of slack). The owed-refresh count saturates at seven and nothing
  reports it.
- Bench limits: the tREFI-halved workload fails on the RTL of `f0f0de2` at
  three of eight seeds only (at the bench's seed among them), the long
  fabric reset loads one pseudo-channel only, a rate change's drain with the
  response link stalled has no check, the tRTW floor of RL - WL + 1 only
  keeps a write burst out of a read burst's cycle, and the drain check of
  `reset_core` assumes eight ALU lanes, so it fails at four.
- Reset crossings: sign-off's crossings check takes the path from each
  FIFO's core-side busy level to `req_ready` and `rsp_valid` on its written
  reason (scheme other), without tracing it.
- The scan clock is held at 0 in the flow's constraints (a clean build stopped
  in the floorplan's endpoint check on it when free); its net is about 100 um
  with two sinks.
- Size: the netlist is about three times the planned size; `LANES` moves it by
  about 2,000 cells only (`runs/lane_count.rst`).
- CI took about 55 minutes in a local run on an earlier machine (four flow
  threads, beside a detailed route), and the last recorded CI run 35 minutes,
  against the aim of 20 minutes. Synthesis and global placement set most of
  it (5 and 11 minutes on eight threads in run 16).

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
| `make eco` | ECO stage on the routed database: repair with extracted parasitics, reroute the touched nets, final database and GDS in the flow variant `eco` |
| `make prove-mutants` | Equivalence proofs of the surviving mutants that no port shows |
| `make sim-reset`, `make sim-scan` | Four-state reset simulation on the synthesized netlist, scan shift through every chain on the placed netlist |
| `make views` | Hand-off views from the routed database: LEF, Liberty per mode and corner, netlists, SPEF, SDC per mode (GDS comes from the flow) |
| `make own-checks` | The project's checks on the routed database: floorplan and chains, SLVT share, skew and insertion, reset, scan shift and rate-change simulations |
| `make signoff` | Flow to GDS, the ECO stage, views, the whole `signoff run` and the own checks; fails on what fails |
| `make model` | Murphi models of the per-sector ordering rules (outside CI) |

`build/` is a working folder and is never committed.
