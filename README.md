# DSE engine

The DSE engine is a flat sky130hd block that estimates the 3D displacement of ultrasound IQ data, one kernel
of 16 by 3 by 2 samples per quadrant every 352 cycles at 80 MHz. It stores each kernel and its post-frame
tile in eight SRAM macros (a 256x32 and a 512x32 per quadrant, double-buffered), correlates them in four
complex lanes over three refinement passes that steer the axial shift through a scaled CORDIC, and gives the
axial, lateral and elevational shifts with the correlation magnitude on a 64-bit result port. It is
revision A of the block, before the two functional ECOs.

![placed design, run p2](runs/p2_place.png)

The specification is `doc/plan.rst` with the port-level description in `doc/interface.rst`, and the design
review's findings are in `doc/design_review.rst`.

## Targets and results

Figures come from commit 239daf0 (flow) on RTL ca242af, run p2 of `runs/runs.rst`, and from the sign-off
checks of function on the same RTL. Nothing is signed off yet: the clock tree, routing and the full sign-off run
are still open.

| Target | Specification | Measured | Where |
|---|---|---|---|
| slot | 352 cycles | 352 cycles | bench, workload run |
| throughput | 227,000 kernels/s | 227,272 kernels/s | from the slot |
| kernel latency | at most 356 cycles, equal for all | 347 cycles, equal | bench, every run |
| refinement loop | at most 14 cycles | 12 cycles | `tests/loop_length.sh` |
| clk | 12.5 ns at ss_100C_1v60 with OCV | -0.618 ns worst setup slack at placement | run p2 |
| trial bound at placement | no worse than -0.63 ns | -0.618 ns | run p2 |
| hold at ff_n40C_1v95 | not negative | +0.050 ns at placement | run p2 |
| starting utilization | 44% | 44.03% | run p2 |
| outline | about 1.6:1 | 2882.8 by 1800.6 um core (1.601:1) | run p2 |
| scan | 8 chains | 8 chains of 284 flops | run p2 |
| standard cells | about 38,000 placed (estimate) | 72,326 synthesized, 77,128 placed | run p2 |
| bench, coverage, mutants | pass | pass (29 of 30, 19 of 20 mutants) | `signoff --only lock,design,bench,coverage,mutants` |
| static IR drop | 3% per rail | not measured | open |
| routing, DRC, LVS | clean | not run | open |

## Status

Closed: the specification, the reference model, the full RTL (four lanes, eight macros), the self-checking
testbench with eleven runs, the constraints for both modes, and the flow through detailed placement with the
designed floorplan, power grid and scan chains. Placed timing meets the trial bound.

Open:

- The lane's multiply-accumulate is the worst path (-0.618 ns at placement) and will not survive the clock tree.
  Registering the product sums is the planned fix, which makes the loop 13 cycles and the latency 350.
- Clock tree, routing, GDS, extraction and the full `signoff run signoff/dse.toml`, with the IR drop, skew and
  scan-shift checks on the final netlist, have not been run. RTL freeze is not declared.
- The ECOs (step clamp, low-correlation hold) are not started.
- The cell count is about twice the requirements' estimate (see the specification, section Size).

## Tools

The project needs the installed `signoff` command (the project's sign-off; only SIGNOFF PASS is signed off),
Yosys, OpenROAD, Verilator, Icarus Verilog, KLayout, the sky130A PDK in `$PDK_ROOT` with sky130_fd_sc_hd and
sky130_sram_macros, and Python 3 with NumPy and pytest.

## Use

The test command is `make ci` (what `.ci/run` calls): the model's tests, `signoff run --only
lock,design,bench,coverage,mutants`, the flow through global placement with its checks and the floorplan check,
and `signoff run --early` on the placed database. It takes about 25 minutes.

Other targets: `make synth`, `make floorplan`, `make place`, and `tests/run_bench.sh` for the testbench alone.
`build/` may be a link to a cache folder. The case files in `tests/cases/` are written by
`tests/make_cases.py`.
