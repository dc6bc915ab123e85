# DSE engine

The DSE engine is a flat sky130hd block that estimates the 3D displacement of ultrasound IQ data, one kernel
of 16 by 3 by 2 samples per quadrant every 352 cycles at 80 MHz. It stores each kernel and its post-frame
tile in eight SRAM macros (a 256x32 and a 512x32 per quadrant, double-buffered), correlates them in four
complex lanes over three refinement passes that steer the axial shift through a scaled CORDIC, and gives the
axial, lateral and elevational shifts with the correlation magnitude on a 64-bit result port. It is
revision A of the block, before the two functional ECOs.

![routed design, run r3](runs/r3_route.png)

The specification is `doc/plan.rst` with the port-level description in `doc/interface.rst`, and the design
review's findings are in `doc/design_review.rst`.

## Targets and results

Figures come from run r3 of `runs/runs.rst`: the RTL of commit f5a9b3f with the flow of the commit that adds
`runs/r3_first_signoff.rst`, built with `make final` and judged by a full `signoff run signoff/dse.toml --record`. The
verdict was SIGNOFF FAIL: 26 checks passed, and rtl, clocks and electrical failed. Their items now stand in
`signoff/pending`. The design is not signed off.

| Target | Specification | Measured | Where |
|---|---|---|---|
| slot | 352 cycles | 352 cycles on the RTL, the synthesized and the final netlist | bench and gate simulation |
| throughput | 227,000 kernels/s | 227,272 kernels/s | from the slot |
| kernel latency | at most 356 cycles, equal for all | 354 cycles, equal, on all three | bench and gate simulation |
| refinement loop | at most 14 cycles | 14 cycles | `tests/loop_length.sh` |
| clk | 12.5 ns at ss_100C_1v60 with OCV | +0.500 ns worst setup slack | sign-off, run r3 |
| hold at ff_n40C_1v95 | not negative, both modes | +0.024 ns (`func`), +0.020 ns (`shift`) | sign-off, run r3 |
| clock skew at ss | 250 ps | 762 ps on the routed layout (235 ps at the tree stage): missed | `scripts/clock_report.tcl`, run r3 |
| clock-pin slew at tt | 150 ps | 204 ps on 116 of 2862 pins: missed | sign-off clocks, pending |
| slew limit | 0.75 ns (SDC) | one clock pin at 0.810 ns: missed | sign-off electrical, pending |
| static IR drop | 3% per rail | 0.61% VPWR, 0.62% VGND at 106 mW | sign-off, run r3 |
| routing, antenna, DRC, LVS | clean | clean | sign-off, run r3 |
| starting utilization | 44% | 44.14% | run r3 |
| outline | about 1.6:1 | 2880.06 by 1795.20 um core, 2900.52 by 1817.92 um die | run r3 |
| scan | 8 chains | 8 chains of 357 to 358 flops, shift simulation passes on the final netlist | `tests/scan_shift.sh` |
| standard cells | about 38,000 placed (estimate) | 67,505 synthesized, 76,235 after routing repair | run r3 |
| bench, coverage, mutants | pass | pass: 100% of lines and branches, mutants 28 of 30 and 19 of 20 | sign-off, run r3 |
| final netlist against the synthesized one | equal | proved equal | sign-off equiv, run r3 |
| final netlist against the RTL | equal | fails over random cycles: 16 RTL registers merged by synthesis | sign-off rtl, pending |

## Status

RTL freeze is declared on run r3 (RTL of commit f5a9b3f). From here an RTL change needs a reason from a report, a
review or a failing test, written in the run record that makes it.

Closed: the specification, the reference model, the full RTL, the self-checking testbench with eleven runs,
constraints for both modes, and the whole flow from synthesis to the GDS with its own clock tree, a timing ECO
stage on the routed database, and the full sign-off run. Coverage runs in CI.

Open:

- Clock skew at ss is 762 ps on the routed layout against the specification's 250 ps. The tree is balanced on
  estimated clock wires, and after routing the free-running branches arrive about 0.5 ns earlier than the gated
  ones. Two attempts so far (the tool's tree in run r2 at 765 ps, the own tree in run r3). A third, a skew step
  on extracted parasitics in the ECO stage (`flow/clock_skew.tcl`), is in the flow since the commit after run
  r3's. In a trial on run r3's routed database it gave 332 ps at ss (737 ps before, both on max-RC extraction),
  with setup +0.402 ns, hold +0.012 ns and a clean reroute. It has not been through sign-off, and inserted cells
  read 50 to 70 ps slower on the routed wires than the step expects.
- The final netlist differs from the RTL over random cycles (out_data[63] and 528 registers), because flat
  synthesis merged 16 registers into equal ones: the lanes' multiply, accumulate and first strobes into lane 0's,
  result_axial[15], u_tracker.seed[15] and u_phase.table_triple[0]. From reset the netlists match the RTL
  (equivalence and gate simulation pass). The registers are to be kept apart in synthesis.
- Clock-pin slew at tt (204 ps against 150 ps) and one clock pin at 0.810 ns against the SDC's 0.75 ns, both
  listed in `signoff/pending`: taps of 32 sinks are too large, and one branch net needs a repeater.
- Global-route repair uses a clock delay cell as a fanout buffer (0.92 ns on the shift update). The cell is not
  yet kept out of repair.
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
and `signoff run --early` on the placed database. It takes about 25 minutes.

Other targets: `make synth`, `make floorplan`, `make place`, `make cts`, `make route_global`, `make route`,
`make final` (database, netlist, DEF and GDS), `make signoff` (everything, then the full sign-off and the
project's own checks on the final layout), and `tests/run_bench.sh` for the testbench alone.
`build/` may be a link to a cache folder. The case files in `tests/cases/` are written by
`tests/make_cases.py`.
