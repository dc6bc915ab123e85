# DSE engine

The DSE engine is a flat sky130hd block that estimates the 3D displacement of ultrasound IQ data, one kernel
of 16 by 3 by 2 samples per quadrant every 352 cycles at 80 MHz. It stores each kernel and its post-frame
tile in eight SRAM macros (a 256x32 and a 512x32 per quadrant, double-buffered), correlates them in four
complex lanes over three refinement passes that steer the axial shift through a scaled CORDIC, and gives the
axial, lateral and elevational shifts with the correlation magnitude on a 64-bit result port. It is
revision A of the block, before the two functional ECOs.

![placed design, run p3](runs/p3_place.png)

The specification is `doc/plan.rst` with the port-level description in `doc/interface.rst`, and the design
review's findings are in `doc/design_review.rst`.

## Targets and results

The bench figures come from this commit (`make ci`). The layout figures come from commit eb3cccf, run p3 of
`runs/runs.rst`, whose RTL had three CORDIC iterations a cycle, a 13-cycle loop and a latency of 350. The RTL of
this commit (two iterations a cycle, run r3) is being taken through the clock tree and routing. Nothing is
signed off yet.

| Target | Specification | Measured | Where |
|---|---|---|---|
| slot | 352 cycles | 352 cycles | bench, workload run |
| throughput | 227,000 kernels/s | 227,272 kernels/s | from the slot |
| kernel latency | at most 356 cycles, equal for all | 354 cycles, equal | bench, every run |
| refinement loop | at most 14 cycles | 14 cycles | `tests/loop_length.sh` |
| clk | 12.5 ns at ss_100C_1v60 with OCV | -0.255 ns worst setup slack at placement | run p3 |
| hold at ff_n40C_1v95 | not negative | +0.051 ns at placement | run p3 |
| starting utilization | 44% | 44.14% | floorplan of this commit |
| outline | about 1.6:1 | 2880.1 by 1795.2 um core, 2900.5 by 1817.9 um die | floorplan of this commit |
| scan | 8 chains | 8 chains of 341 to 342 flops | run p3 |
| standard cells | about 38,000 placed (estimate) | 67,505 synthesized | synthesis of this commit |
| bench, coverage, mutants | pass | pass: 100% of lines and branches, mutants 28 of 30 and 19 of 20 | `make ci` |
| static IR drop | 3% per rail | not measured | open |
| routing, DRC, LVS | clean | not run on this RTL | open |

## Status

Closed: the specification, the reference model, the full RTL (four lanes, eight macros), the self-checking
testbench with eleven runs, the constraints for both modes, and the flow through detailed placement with the
designed floorplan, power grid and scan chains. The flow scripts for the clock tree, global and detailed
routing, the final database and the GDS are in this commit.

Open:

- The full `signoff run signoff/dse.toml` on this RTL, with the IR drop, skew and scan-shift checks on the final
  netlist. RTL freeze is not declared yet.
- The ECOs (step clamp, low-correlation hold) are not started.
- The cell count is well above the requirements' estimate (see the specification, section Size).
- Surviving mutants that no pin-level test reaches: a power-saving enable of the CORDIC stuck on, a post macro's
  write select that only differs in shift, and a lane strobe register without reset (listed by `signoff`,
  within the bars).

## Tools

The project needs the installed `signoff` command (the project's sign-off; only SIGNOFF PASS is signed off),
Yosys, OpenROAD, Verilator, Icarus Verilog, KLayout, the sky130A PDK in `$PDK_ROOT` with sky130_fd_sc_hd and
sky130_sram_macros, and Python 3 with NumPy and pytest.

## Use

The test command is `make ci` (what `.ci/run` calls): the model's tests, `signoff run --only
lock,design,bench,coverage,mutants`, the flow through global placement with its checks and the floorplan check,
and `signoff run --early` on the placed database. It takes about 20 minutes.

Other targets: `make synth`, `make floorplan`, `make place`, `make cts`, `make route_global`, `make route`,
`make final` (database, netlist, DEF and GDS), `make signoff` (everything, then the full sign-off and the
project's own checks on the final layout), and `tests/run_bench.sh` for the testbench alone.
`build/` may be a link to a cache folder. The case files in `tests/cases/` are written by
`tests/make_cases.py`.
