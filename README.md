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
Flow run 11 took the frozen RTL to a first GDS: no overflow at global route,
-2.1 ps of setup and +2.2 ps of hold at the slow corner after the repair
there, and two detailed-route passes that left 17,330 of the router's markers,
most of them on M2 and M3 (see `runs/run11.rst`). The ECO stage has not run
on it. A whole `signoff run` of that layout was started; its verdict is not
part of this commit.

![Routed layout, flow run 11](runs/routed.png)

Flow run 11 after detailed routing, as drawn by the flow's final report: the
white crosses are the router's remaining markers.

![Detailed placement, flow run 6](runs/placed.png)

Flow run 6 after detailed placement, 316.7 x 186.3 um core: macros dark grey,
the pass-through fence at the centre, flops coloured by unit (batch table
blue, bank state red, scheduler orange, in-flight table green, ALU purple).

## Targets and results

Figures name the run and the commit that gave them. Run 11 is the frozen RTL
of `f0f0de2` with the flow of `e69242b` (see `runs/run11.rst`). Run 9 is the
same RTL with the flow of `45173af` through the clock tree and of `f0d0a78`
from global routing on (`runs/run9.rst`). Run 8 is the same RTL with the
flow of `cd4364c` from its clock tree on (`runs/run8.rst`). Slack is the flow's
own, with both corners loaded and the implementation constraints; before
routing it uses estimated parasitics. `signoff --only` figures come from runs
on the RTL of `f0f0de2` and on run 8's netlists.

| Target | Goal | Measured | Source |
| --- | --- | --- | --- |
| Setup at SS, `high_rate`, 1.25 ns | WNS >= 0 | +37.9 ps placed (ideal clocks), +3.7 ps after the tree and its repair, -2.1 ps at global route (TNS -4.5 ps) after a repair that started at -119.2 ps; not yet read after routing | run 11, `runs/run11.rst` |
| Hold, both corners | >= 0 | +10.1 ps after the tree (15,950 hold buffers), +2.2 ps (SS) and +9.6 ps (FF) at global route (972 more); not yet read after routing | run 11 |
| Intake, reference workload, 800 MHz | <= 2.0 core cycles per atomic | 2.000 | `signoff --only bench`, RTL of `f0f0de2` |
| Intake, reference workload, 600 MHz | <= 2.0 core cycles per atomic | 2.000 | `signoff --only bench`, RTL of `f0f0de2` |
| Testbench runs | all pass | 18 of 18 items on RTL; gatesim 24 of 24 on the synthesized netlist (the final netlist part needs the routed database) | `signoff --only bench,gatesim` |
| Coverage | 90% of lines and branches | 99.4% of lines, 99.1% of branches | `signoff --only coverage`, commit `35a2ffd` |
| Mutants | 26 of 30, 14 of 20 control | 29 of 30, 19 of 20; mutant 94 proved equivalent, mutant 30 survives with its reason | `signoff --only mutants` on the bench of this commit; `scripts/prove_mutants.sh` |
| Crossings, structure, equivalence | pass | crossings 12 of 12 items (3,758 crossings), structure 7 of 7, equiv 6 of 6 | `signoff --only`, run 8's placed netlist |
| Size | about 48,000 placed instances | 140,436 cells (22,972 registers) after synthesis, 166,608 instances at detailed routing | run 8 |
| Outline | about 1.7:1, long sides north and south | core 316.7 x 186.3 um (1.70:1), die 318.9 x 188.5 um | `flow/config.mk` |
| Utilization (routed) | 52% | 53% at global route and after routing (31,161 um2 of cells and macros) | run 11 |
| Scan | 16 chains, core and fabric apart | 14 core chains of 1,437 or 1,438 flops on ports 0 to 13, two fabric chains of 1,412 on ports 14 and 15; shift simulation passes on the tree's netlist (with hold buffers) | run 8, `scripts/scan_shift_sim.sh` |
| Four-state reset | no control output unknown after reset | passes on the synthesized netlist (15 control outputs) | run 8, `scripts/reset_x_sim.sh` |
| Skew, insertion per domain | 80 ps, 350 ps | core 48.3 ps and 316.7 ps (SS) in both rate modes, fabric 30.0 ps and 184.3 ps, scan shift 48.3 ps and 270.7 ps; estimated after the tree, not yet from routing | run 9 (flow of `45173af`), `scripts/report_clock_tree.tcl` as now committed |
| SLVT share | at most 28% | 9.0% of 161,084 standard cells at global route | run 8, `scripts/check_vt.tcl` |
| Rate change, netlist simulation | no core-clock pulse under 625 ps, change within 12 cycles of 600 MHz | changes take 4.1 to 4.9 cycles in both directions at four phases; no runt, but the mux path's own distortion gives 601 ps low pulses at the mux gate in steady state, under 625 ps | run 8's global-route netlist with slow-corner SDF on the mux cells, `scripts/rate_change_sim.sh` |
| Static IR drop | at most 3% per rail | 9.64% (VDD), 10.10% (VSS) in the final report's own analysis with the platform's default sources; sign-off's not yet read | run 11 |

## What is open

- Detailed routing. Run 11's router reached every pin and ran two passes
  (2 hours 56 minutes on eight threads), leaving 17,330 markers, most of them
  end-of-line keep-outs, spacing and shorts on M2 and M3, while M5 and M7 stay
  nearly empty. Its memory grew from 5.4 GB to 47.7 GB in the first pass, the
  whole memory of the machine, so it went on from swap. A clean route needs
  more passes, which the next run must allow for, or a less crowded M2 (the
  block holds about three times the planned cells, 17,000 of them hold
  buffers). Run 10 (flow of `6358a3c`) reserved more of M2 to M4 at global
  route and read -306.5 ps of setup there, against run 9's -3.4 ps
  (`runs/run10.rst`), so the flow keeps the platform's adjustments.
- Power grid: the final report's own analysis of run 11, fed by the
  platform's default sources, read a worst static drop of 9.64% on VDD and
  10.10% on VSS, against the 3% of the requirements. Sign-off's `ir` check,
  with its own sources, had not reported when this was written.
- Timing after routing: run 11 read -2.1 ps of setup and +2.2 ps of hold at
  global route. The ECO stage (`make eco`, `flow/eco.tcl`) repairs the routed
  database with extracted parasitics and has not run yet.
- Port budgets in the flow: after the tree, the flow repairs against numeric
  budgets (`flow/numeric_budgets.tcl`) and a plain core clock
  (`flow/plain_core_clock.tcl`), since reference pins and the generated clock
  with both corners loaded made repair many times slower. One number serves
  both corners, so the earliest input arrival counts from the fast corner and
  the flow adds hold buffers on input paths at the slow corner that sign-off
  would not ask for. Of run 9's 16,005 hold buffers after the tree, 2,550 stand
  in chains that start at 1,049 input ports and 960 chains end at output ports,
  whose earliest budget is set the same way. The other chains end at logic
  before a flop (5,108), scan inputs (1,685), flop data pins (1,193) and SRAM
  pins (370).
- Sign-off: a whole `signoff run` of run 11's layout was started with
  `-D variant=base` (the routed layout before the ECO stage), together with the
  hand-off views and the own checks on the routed database; none of their
  results is part of this commit. `signoff/pending` holds only the rate-change
  row for that reason, not because nothing else fails. The skew and insertion
  report from routing and the rate-change simulation on the routed netlist are
  among those checks.
- Rate-change pulse width: on run 8's global-route netlist the mux makes no
  runt pulse in either direction, but the buffers and the AO222 between the
  PLL pin and the mux output rise 162 ps and fall 186 ps after the pin, so the
  high-rate clock's low pulses read 601 ps there in steady state, against the
  625 ps of the requirement. Icarus takes the worst of each gate's conditional
  arcs, which at the AO222 alone is 12 ps more than the arc with the other
  clocks low, so the figure is pessimistic. The check is kept against a plain
  625 ps and fails on that netlist.
- Mutants: mutant 30 (the write phase ending during the rate-change drain)
  survives. It delays a write command by up to two cycles, inside the 9-cycle
  write-back bound, and no document bounds the drain more tightly than normal
  operation. It is listed in `doc/verification.rst`.
- The scan clock was free for repair in run 9 from resizing on, and held at 0
  in its floorplan and global placement. A clean build stopped in the
  floorplan's endpoint check on that free input, so the flow holds it at 0
  again; its net is about 100 um with two sinks.
- Size: the netlist is about three times the planned size; `LANES` moves it by
  about 2,000 cells only (`runs/lane_count.rst`).
- CI took 2,727 s at the last landing that passed, against the aim of
  20 minutes.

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
