# Matutum-AMO

Matutum-AMO is the far-atomic row batcher of one HBM3 channel slice. It takes
atomic operations (add, min, max, logic, exchange, compare-and-swap) from the
fabric over a valid/ready link, queues them in SRAM, groups them by DRAM row,
reads each 32-byte sector once, applies the operations in an eight-lane ALU,
writes the merged sector back over DFI and returns the old value. The block is
one flat level, `matutum_amo`, in ASAP7 at 800 MHz (SS, 0.63 V, 100 C), with
three modes on one layout: `high_rate` (800 MHz core), `low_rate` (600 MHz
core) and `scan_shift`.

The design is **not signed off**. The RTL is frozen at commit `f0f0de2`
(die 318.87 x 188.46 um, core 316.71 x 186.30 um; see `runs/rtl_freeze.rst`).
Flow run 11 took the frozen RTL to a first GDS, and the ECO stage repaired it
with sign-off's parasitics (run 12, `runs/run12.rst`). A whole `signoff run`
of run 12's layout has passed function, logic, crossings, equivalence,
placement, grid, power and macros so far, and fails on what detailed routing
left (1,588 shorts, about 940 judged DRC markers), on setup in the high-rate
mode at SS (-78.8 ps on 378 endpoints), on scan shift hold (-27 ps on six
endpoints), on two scan outputs, on 76 slew pins and on the static drop
(19.1% on VDD and 20.0% on VSS against 3%). The drop came from the power grid, which has been
rebuilt (M5 to M8 stacks and an M8 and M9 mesh every 10.8 um, an estimated
1.4%). Run 13 carried the new grid and layer adjustments for global routing
to global route (`runs/run13.rst`), which ended at -156.5 ps (run 11:
-2.1 ps), so the adjustments were dropped. Run 14 (`runs/run14.rst`) rebuilds
the clock tree with one level fewer and a quarter of the buffers, and
repairs port hold at each corner's own arrival, which cuts the hold buffers
after the tree from 15,909 to 5,833. Its global route ends at -17.0 ps of
setup (TNS -0.25 ns) with 4% less wire than run 11's. Run 15
(`runs/run15.rst`) is the same flow from an empty build folder with
`make finish`. It gave run 14's figures exactly up to global route, and its
detailed route with every repair pass had 17,555 markers after two passes
(run 11: 17,330) and was stopped in its third, so no layout with the new
grid and tree has been routed in full.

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
the flow of this commit from the clock tree on (`runs/run14.rst`). Run 8 is the
same RTL with the flow of `cd4364c` from its clock tree on (`runs/run8.rst`).
Flow slack is the flow's own, with both corners loaded and the implementation
constraints; before routing it uses estimated parasitics. The own checks ran
on run 11's routed database, and the skew and rate-change reports also on
run 12's.

| Target | Goal | Measured | Source |
| --- | --- | --- | --- |
| Setup at SS, `high_rate`, 1.25 ns | WNS >= 0 | -81.2 ps on 1,294 endpoints (TNS -26.5 ns) after routing in sign-off; -78.8 ps on 378 (TNS -9.5 ns) after the ECO stage (sign-off of run 12); +3.7 ps after the tree and -2.1 ps at global route in the flow; `low_rate` +12.4 ps | sign-off of run 11, `runs/run11.rst` |
| Hold, every mode and corner | >= 0 | functional modes +1.6 ps (FF) and +24.8 ps (SS); scan shift -101.5 ps (SS, 201 endpoints), -75.8 ps (FF, 321), removal -103.3 ps on 6 reset pins. After the ECO stage: functional modes met, scan shift -13 ps (TT, 2 endpoints) and -27 ps (FF, 6), removal met | sign-off of run 11 and of run 12 |
| Intake, reference workload, 800 MHz | <= 2.0 core cycles per atomic | 2.000 | `signoff --only bench`, RTL of `f0f0de2` |
| Intake, reference workload, 600 MHz | <= 2.0 core cycles per atomic | 2.000 | `signoff --only bench`, RTL of `f0f0de2` |
| Testbench runs | all pass | bench 18 of 18 on the RTL; gatesim 24 of 24 on the synthesized and the routed netlist | sign-off of run 11 |
| Coverage | 90% of lines and branches | 99.4% of lines, 99.1% of branches | `signoff --only coverage`, commit `35a2ffd`; coverage 4 of 4 items in the sign-off of run 11 |
| Mutants | 26 of 30, 14 of 20 control | 29 of 30, 19 of 20; mutant 94 proved equivalent, mutant 30 survives with its reason | sign-off of run 11 (mutants 2 of 2 items); `scripts/prove_mutants.sh` |
| Crossings, structure, equivalence | pass | crossings 12 of 12 items, structure 7 of 7, equiv 6 of 6, rtl 6 of 6 on the routed netlist | sign-off of run 11 |
| Size | about 48,000 placed instances | 140,436 cells (22,972 registers) after synthesis, 166,608 instances at detailed routing | run 8 |
| Outline | about 1.7:1, long sides north and south | core 316.7 x 186.3 um (1.70:1), die 318.9 x 188.5 um | `flow/config.mk` |
| Utilization (routed) | 52% | 52.8% (cells and taps 22,279 um2, macros 8,882 um2, core 59,003 um2) | run 11, `scripts/check_floorplan.tcl` |
| Scan | 16 chains, core and fabric apart | 14 core chains and 2 fabric chains of 1,412 to 1,438 flops; shift simulation passes through every chain on the routed netlist | run 11, `scripts/scan_shift_sim.sh` |
| Four-state reset | no control output unknown after reset | passes on the routed netlist | run 11, `scripts/reset_x_sim.sh` |
| Skew, insertion per domain | 80 ps, 350 ps | fabric 67.4 ps and 288.2 ps (SS); core 129.8 ps and 506.8 ps (SS) in the high-rate mode, 499.8 ps in the low-rate mode, 460.3 ps in scan shift: missed, the SRAM clock pins arriving last (85.1 ps of skew over the flops alone); run 11: 129.4 ps and 513.0 ps | run 12 with the flow's SPEF, `scripts/report_clock_tree.tcl` |
| SLVT share | at most 28% | 9.4% of 162,530 standard cells | run 11, `scripts/check_vt.tcl` |
| Rate change, netlist simulation | no core-clock pulse under 625 ps, change within 12 cycles of 600 MHz | changes take 4.1 to 4.9 cycles in both directions at four phases; no runt, but the mux path's own distortion gives 609 ps low pulses at the mux gate in steady state, under 625 ps (run 11: 610 ps) | run 12's routed netlist with slow-corner SDF on the mux cells, `scripts/rate_change_sim.sh` |
| Static IR drop | at most 3% per rail | 19.1% (VDD) and 20.0% (VSS) at 98.3 mW, worst at `sram_row_link`: missed. The rebuilt grid of run 13 reads an estimated 1.39% on VDD on run 12's placement and power; it is not yet routed or signed off | sign-off of run 12; grid comparison in `runs/run13.rst` |

## What is open

- Sign-off verdict. Neither whole `signoff run` has ended: that of run 11
  (`-D variant=base`, `runs/run11.rst`) was stopped with the machine after
  five and a half hours, and that of run 12 (`runs/run12.rst`) was still
  going at this commit. Between them every check but `clocks`, `sdc`,
  `constrained`, `exceptions`, `goals` and `record` has reported (the
  constraints audit takes over three hours a mode), and every miss stands in
  `signoff/pending` with its figure. A separate run of those checks on run
  12's layout finished the high-rate and low-rate audits but was stopped in
  the scan shift audit. The layout is not signed off.
- Detailed routing. Run 11's router ran two passes (2 hours 56 minutes on
  eight threads, 47.7 GB) and left 17,330 markers; sign-off then found 901
  shorts in the GDS (VDD to VSS among them), 545 markers in nine judged rules
  on M4 to M6 and V3 to V5, and 64 open nets. The ECO stage's router keeps
  routed nets, but each of its first passes visits the whole block in about
  an hour at 45 GB, and run 12's one pass, with 8,610 nets to route again
  around 3,993 new hold buffers, ended at 35,249 markers (1,588 shorts and
  about 940 judged markers in sign-off). A clean route needs the router's
  repair passes, hours at this size. Run 13 moved a fifth of M2's wire to M5
  to M7 at global route, without overflow, but its global routes cost
  setup (-156.5 ps at the end of the stage, against +23.3 ps on the same
  database with estimated wires). Run 14, without the adjustments, ends its
  global route at -17.0 ps with 1,839,828 um of wire and no overflow. Run 15
  repeats it from a clean build and routes it in detail with the router's
  default of up to 64 passes. Its first pass took 69 minutes at 47.8 GB on
  eight threads and left 74,028 markers (run 11: 75,155), two thirds of
  them on M2, and its second pass took 76 minutes and left 17,555 (run 11:
  17,330). The route was stopped in its third pass. At that pace a clean
  route runs for many hours, so it must start from a kept global-route
  database.
- Setup: sign-off read -81.2 ps in the high-rate mode at SS on run 11's
  routed layout (1,294 endpoints), against -2.1 ps at global route in the
  flow. Run 12's repair with sign-off's parasitics reached -41.6 ps by the
  flow's timer and stopped (RSZ-0062) after 795 resizes.
  On run 12's layout sign-off reads -78.8 ps on 378 endpoints (TNS -9.5 ns,
  from -26.5 ns): the rerouted nets lost what the repair had gained on the
  worst paths. Two scan outputs miss their functional budget there by up to
  71 ps after the stage's hold repair.
- Scan shift hold: every fabric-to-core path misses hold in scan shift (run
  11: -101.5 ps at SS, 321 endpoints at FF, and removal on six reset pins of
  synchronizers), since both trees hang from `scan_clk` there and the core
  tree, behind the clock mux, arrives about 110 ps later. The flow never
  times scan shift. Run 12 emulated it in its hold repair with a minimum delay
  of -35 ps, which a recount after the run puts at +85 ps, so the stage now
  uses +85 ps; the run's result is in `runs/run12.rst`.
- Slew and the scan clock pin: 331 pins over the slew limit and an unbuffered
  `scan_clk` in run 11, both from test inputs that the flow holds constant.
  The ECO stage lifts those constants for its slew repair and buffers the
  pin. On run 12 the scan clock pin passes and 76 pins remain over the
  slew limit at SS (worst 442 ps).
- Power and drop: sign-off read 19.1% on VDD and 20.0% on VSS on run 12,
  worst at the narrow `sram_row_link` macro, against 3%. M6 straps every
  43.2 um carried the current of a 43.2 um square each, fed from M7 crossings
  up to 25 um from an M8 strap, and each narrow SRAM met one M5 strap of each
  supply. The grid is rebuilt in `flow/pdn.tcl` (M5 to M8 stacks, M8 and M9
  every 10.8 um, M5 straps over the SRAMs); rebuilt on run 12's database with
  sign-off's instance powers it reads an estimated 1.39% on VDD (VSS not
  solved). Sign-off has not yet judged it on a routed layout.
- Clock tree: after the ECO stage the core tree reads 129.8 ps of skew and
  506.8 ps of insertion at SS against 80 ps and 350 ps (the flops alone:
  85.1 ps), with the SRAM clock pins last; the fabric tree meets both. The
  latest path spent 140 ps between the PLL pin and the mux output, 56 ps of
  it in two buffers that the tree builder had put in front of the mux gate.
  Run 14 removes those, gives each SRAM clock pin its own buffer and builds
  leaf clusters of 30 flops: with wires estimated from placement its core tree
  reads 244.2 ps and 42.4 ps where run 13's read 317.5 ps and 49.8 ps. The
  routed tree has read 190 ps more than that estimate, so it is not yet met.
- Port budgets in the flow: after the tree, the flow repairs against numeric
  budgets (`flow/numeric_budgets.tcl`) and a plain core clock
  (`flow/plain_core_clock.tcl`), since reference pins and the generated clock
  with both corners loaded made repair many times slower. One number serves
  both corners, exact at one of them. From run 14 on, the minimum delay of the
  cell next to each port is annotated at the other corner with the difference
  of the two arrivals, so that hold repair sees each corner's own budget; in
  run 13 about 4,800 of the 15,909 hold buffers after the tree stood on port
  paths for the gap between the corners. The annotations are an estimate
  made after the tree, and sign-off times the ports with their reference
  pins.
- Rate-change pulse width: on run 12's routed netlist the mux makes no runt
  pulse in either direction and each change takes 4.1 to 4.9 cycles, but the
  path from the PLL pin to the mux output rises 133 ps and falls 149 ps after
  the pin, so the high-rate clock's low pulses read 609 ps there in steady
  state, against the 625 ps of the requirement. Icarus takes the worst of each
  gate's conditional arcs, so the figure is pessimistic. The check is kept
  against a plain 625 ps and fails. On run 15's tree-stage database, with
  wires estimated from placement, the pulses read 632 ps and 618 ps, and 629
  and 621 ps on a copy with the mux gate beside the PLL pins. Since the half
  period is 625 ps, any difference between the path's rise and fall delays
  puts one of the two pulses under it.
- Mutants: mutant 30 (the write phase ending during the rate-change drain)
  survives. It makes the drain write as normal operation does, which delays a
  write command by up to two cycles, inside the 9-cycle write-back bound. The
  `latency` run drives it with an atomic in flight at each rate change and
  passes on it, because no document bounds the drain more tightly than normal
  operation. It is listed in `doc/verification.rst`.
- The scan clock is held at 0 in the flow's constraints (a clean build stopped
  in the floorplan's endpoint check on it when free); its net is about 100 um
  with two sinks.
- Size: the netlist is about three times the planned size; `LANES` moves it by
  about 2,000 cells only (`runs/lane_count.rst`).
- CI took about 55 minutes in a local run of this commit (four flow threads,
  beside a detailed route), against the aim of 20 minutes. Synthesis
  (15 minutes) and global placement (23 minutes) set most of it.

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
