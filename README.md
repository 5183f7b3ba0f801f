# Matutum-AMO

Matutum-AMO is the far-atomic row batcher of one HBM3 channel slice. It takes
atomic operations (add, min, max, logic, exchange, compare-and-swap) from the
fabric over a valid/ready link, queues them in SRAM, groups them by DRAM row,
reads each 32-byte sector once, applies the operations in an eight-lane ALU,
writes the merged sector back over DFI and returns the old value. The block is
one flat level, `matutum_amo`, in ASAP7 at 800 MHz (SS, 0.63 V, 100 C), with
three modes on one layout: `high_rate` (800 MHz core), `low_rate` (600 MHz
core) and `scan_shift`.

The design is **not signed off**. Flow run 6 has taken the RTL of commit
`f93cd00` through scan stitching and detailed placement into the clock tree.
No routing or GDS exists yet.

![Detailed placement, flow run 6](runs/placed.png)

Flow run 6 after detailed placement, 316.7 x 186.3 um core: macros dark grey,
the pass-through fence at the centre, flops coloured by unit (batch table
blue, bank state red, scheduler orange, in-flight table green, ALU purple).

## Targets and results

Figures name the run and the commit that gave them. Flow run 6 placed the RTL
of `f93cd00` with the flow as committed in `4f2f3e4`, its global placement
having run before the scan enable's budget changed (see
`runs/scan_and_clock_tree.rst`). Placement figures use estimated parasitics
and ideal clocks. The bench figures come from `signoff`
on the RTL of `f93cd00` with the bench of `1eb4914`.

| Target | Goal | Measured | Source |
| --- | --- | --- | --- |
| Setup at SS, `high_rate`, 1.25 ns | WNS >= 0 (placement goal -62 ps) | +3.7 ps after detailed placement (`low_rate` +83.7, `scan_shift` +521.4) | flow run 6, `scripts/report_timing.tcl` |
| Setup at SS after the clock tree | WNS >= 0 | -77.4 ps before repair, -1.4 ps (four endpoints) after 789 repair iterations, estimated parasitics; the setup pass had not ended and hold repair had not run | flow run 6 |
| Intake, reference workload, 800 MHz | <= 2.0 core cycles per atomic | 2.000 | `signoff --only bench` |
| Intake, reference workload, 600 MHz | <= 2.0 core cycles per atomic | 2.000 | `signoff --only bench` |
| Testbench runs | 12 of 12 pass | 12 of 12 on RTL, 12 of 12 on the synthesized netlist from four starts (gate-level, zero delay) | `signoff --only bench`, `--only gatesim` (the final netlist part fails: no routed database) |
| Coverage | 90% of lines and branches | 99.2% of lines, 98.7% of branches | `signoff --only coverage` |
| Mutants | 26 of 30, 14 of 20 control | 27 of 30, 18 of 20 | `signoff --only mutants` |
| Size | about 48,000 placed instances | 141,659 cells (22,943 scan flops) after synthesis, 142,571 placed standard cells | flow run 6 |
| Outline | about 1.7:1, long sides north and south | core 316.7 x 186.3 um (1.70:1), die 318.9 x 188.5 um | `flow/config.mk` |
| Utilization (routed) | 52% | 49.7% after detailed placement | flow run 6, `scripts/check_floorplan.tcl` |
| Scan | 16 chains, core and fabric apart | 16 chains of 1,411 to 1,438 flops, shift simulation passes on the placed netlist | flow run 6, `scripts/scan_shift_sim.sh` |
| Four-state reset | no control output unknown after reset | passes on the synthesized and placed netlists | `scripts/reset_x_sim.sh`, flow run 6 |
| Skew, insertion per domain | 80 ps, 350 ps | not measured (the tree's repair had not finished) | |
| SLVT share | at most 28% | 7.3% of standard cells | flow run 6, `scripts/check_vt.tcl` |
| Static IR drop | at most 3% per rail | not measured | |
| Hold at FF, all modes | >= 0 | -5.2 ps before the clock tree and hold repair | flow run 6 |

## What is open

- Clock tree and routing: timing repair after the tree is slow at this size
  (about ten iterations in three minutes, see `runs/scan_and_clock_tree.rst`),
  and had not finished its setup pass when this state was recorded. Budgets
  counted from reference pins make each timing update about 3.5 times slower,
  so the flow should repair against numeric budgets. Hold repair, global and
  detailed routing, antenna repair, fill, GDS, the ECO stage and the hand-off
  views have not run. The hooks for the tree, global routing and the final
  report exist, and the tree hook has run once.
- Sign-off: no whole `signoff run` has been made, since it needs the routed
  database. The own checks on the routed database (`make own-checks`), the
  skew and insertion report and the rate-change netlist simulation with SDF
  delays are written but have run only on placed databases or in zero delay.
  The rate-change simulation in zero delay passes (shortest pulse 0.625 ns,
  switch within 6.6 to 8.1 ns). A rise-and-fall difference in the mux gate will
  make the high phase of the 800 MHz clock slightly shorter than 625 ps at the
  gate's output once delays are in, so the limit needs a statement of where it
  is measured.
- Size: the netlist is about three times the planned size. The batch table
  (64-batch age order, its search and per-batch state) is the largest unit,
  then the scheduler, the in-flight table and the bank state. `LANES` moves
  the size by about 2,000 cells only (124,592 mapped cells at eight lanes
  against 122,662 at four, in a synthesis outside the flow), so no lane count
  comes near the plan, and eight lanes are kept.
- Mutants: five survive (a fabric reset synchronizer bypass, an extra operand
  SRAM write, two scheduler slot conditions and a write-phase end during the
  rate-change drain). None changes a stated output. They are listed in
  `doc/verification.rst`.
- CI takes about 65 minutes (synthesis, placement, mutants and the early
  sign-off), against the aim of 20.
- RTL freeze has not been declared.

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
| `make ci` | Test command: bench and coverage through `signoff`, the flow through global placement, mutants and the early sign-off, and the floorplan and scan check |
| `make synth`, `make floorplan`, `make place`, `make cts`, `make route`, `make finish` | Flow stages, results in `build/flow` |
| `make do-STEP` | One flow step without its prerequisites, to restart from a changed stage |
| `make sim-reset`, `make sim-scan` | Four-state reset simulation on the synthesized netlist, scan shift through every chain on the placed netlist |
| `make views` | Hand-off views from the routed database: LEF, Liberty per mode and corner, netlists, SPEF, SDC per mode (GDS comes from the flow) |
| `make own-checks` | The project's checks on the routed database: floorplan and chains, SLVT share, skew and insertion, reset, scan shift and rate-change simulations |
| `make signoff` | Flow to GDS, views, the whole `signoff run` and the own checks; fails on what fails |
| `make model` | Murphi models of the per-sector ordering rules (outside CI) |

`build/` is a working folder and is never committed.
