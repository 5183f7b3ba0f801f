# Matutum-AMO

Matutum-AMO is the far-atomic row batcher of one HBM3 channel slice. It takes
atomic operations (add, min, max, logic, exchange, compare-and-swap) from the
fabric over a valid/ready link, queues them in SRAM, groups them by DRAM row,
reads each 32-byte sector once, applies the operations in an eight-lane ALU,
writes the merged sector back over DFI and returns the old value. The block is
one flat level, `matutum_amo`, in ASAP7 at 800 MHz (SS, 0.63 V, 100 C), with
three modes on one layout: `high_rate` (800 MHz core), `low_rate` (600 MHz
core) and `scan_shift`.

The design is **not signed off**. It has been taken through detailed placement.
No clock tree, routing or GDS exists yet.

![Detailed placement, flow run 4](runs/placed.png)

Flow run 4 after detailed placement, 316.7 x 186.3 um core: macros dark grey,
the pass-through fence at the centre, flops coloured by unit (batch table
blue, bank state red, scheduler orange, in-flight table green, ALU purple).

## Targets and results

Figures name the run and the RTL that gave them. Flow run 4 placed the RTL as
it stood between commits `cdaa533` and `c486ce3`; the committed RTL has not yet
been placed. Placement figures use estimated parasitics and ideal clocks. The
bench figures come from `signoff --only bench` on commit `c486ce3`.

| Target | Goal | Measured | Source |
| --- | --- | --- | --- |
| Setup at SS, `high_rate`, 1.25 ns | WNS >= 0 (placement goal -62 ps) | +3.1 ps after detailed placement (`low_rate` +4.7, `scan_shift` +4.7) | flow run 4 |
| Intake, reference workload, 800 MHz | <= 2.0 core cycles per atomic | 2.039 (2.000 with refresh off) | `signoff --only bench`, `c486ce3` |
| Intake, reference workload, 600 MHz | <= 2.0 core cycles per atomic | 2.063 | `signoff --only bench`, `c486ce3` |
| Testbench runs | 11 of 11 pass | 10 of 11 in the sign-off build (`full` fails), 11 of 11 in a plain Verilator build | `signoff --only bench`, `c486ce3` |
| Size | about 48,000 placed instances | 139,051 cells (22,617 flops) after synthesis, 138,638 placed standard cells | flow run 4 |
| Outline | about 1.7:1, long sides north and south | core 316.7 x 186.3 um (1.70:1) | `flow/config.mk` |
| Utilization (routed) | 52% | 48.6% after detailed placement | flow run 4 |
| Skew, insertion per domain | 80 ps, 350 ps | not measured (no clock tree yet) | |
| SLVT share | at most 28% | 4.9% of standard cells | flow run 4, `scripts/check_vt.tcl` |
| Static IR drop | at most 3% per rail | not measured | |
| Hold at FF, all modes | >= 0 | -10.0 ps before the clock tree and hold repair | flow run 4 |

## What is open

- Timing: placed slack is only +3.1 ps, with the worst paths from `req_valid`
  into the request FIFO's 352 store enables (no port register) and the batch
  table's row pick. The committed RTL must be placed again, and the clock tree
  will take most of that margin.
- Size: the netlist is about three times the planned size. The batch table
  (64-batch age order, its search and per-batch state, about 46,000 cells) is
  the largest unit, then the scheduler, the in-flight table and the bank
  state. `LANES` moves the size by about 2,000 cells only (124,592 mapped
  cells at eight lanes against 122,662 at four, in a synthesis outside the
  flow), so no lane count comes near the plan, and eight lanes are kept. The
  core was sized from the measured growth to 316.7 x 186.3 um.
- Intake rate: 2.039 and 2.063 cycles per atomic against 2.0. The loss is the
  all-bank refresh blackout, as the design review (fault F2) predicts. Per-bank
  refresh would remove it.
- Testbench: the `full` run fails in the sign-off build, where the queue
  stops at 241 of 256 atomics with `CONTROL.HOLD` set. It passes in a plain
  Verilator build. Not yet diagnosed, listed in `signoff/pending`.
- CI takes about 65 minutes (synthesis, placement and the early sign-off),
  against the aim of 20.
- Not started: scan stitching, clock
  trees, routing, GDS, hand-off views, the rate-change netlist simulation, the
  skew and insertion report, coverage and mutants.

## Repository

| Folder | Contents |
| --- | --- |
| `rtl/` | SystemVerilog, one module per file, top `matutum_amo` |
| `models/` | Behavioural models of the four kit SRAM macros, for simulation |
| `tb/` | Self-checking testbench with an HBM3 DFI model |
| `model/` | SystemVerilog reference model, and the Murphi ordering models |
| `constraints/` | One SDC per mode |
| `flow/` | OpenROAD-flow-scripts configuration and Tcl hooks |
| `scripts/` | Own checks (floorplan and scan targets, constraints) |
| `signoff/` | Sign-off configuration, locked limits and open items |
| `doc/` | Specification, interface, design review, ordering model, verification plan |
| `runs/` | Run records and the layout picture |

## Building

You need OpenROAD-flow-scripts with its asap7 platform in `$FLOW_HOME`,
Yosys with read_slang, OpenROAD, Verilator, KLayout, rumur (for `make model`
only) and the `signoff` command, which is the project's sign-off.

| Command | What it does |
| --- | --- |
| `make ci` | Test command: bench through `signoff`, the flow through global placement, the early sign-off and the floorplan check |
| `make synth`, `make floorplan`, `make place` | Flow stages, results in `build/flow` |
| `make model` | Murphi models of the per-sector ordering rules (outside CI) |

`build/` is a working folder and is never committed.
