# DSE engine

The DSE engine is a flat sky130hd block that estimates the 3D displacement of ultrasound IQ data, one kernel
of 16 by 3 by 2 samples per quadrant every 352 cycles at 80 MHz. It stores each kernel and its post-frame
tile in eight SRAM macros (a 256x32 and a 512x32 per quadrant, double-buffered), correlates them in four
complex lanes over three refinement passes that steer the axial shift through a scaled CORDIC, and gives the
axial, lateral and elevational shifts with the correlation magnitude on a 64-bit result port.

Release 1.4 is commit b6239b2, signed off but not closed. Run r16 (record `runs/r16_bypass_reset.rst`) built all
three revisions from an empty folder with `make final eco1 eco2` and signed each off at that commit with `make
signoff-dse`, `make signoff-eco1` and `make signoff-eco2` (`SIGNOFF_ARGS=--record`). Its layout inputs are those of
release 1.3, so the layouts are release 1.3's. The commits after it add the run's records, documents and the excerpt
script, and the text of the skew row in `signoff/pending`; they change no input of the build. All three revisions
give SIGNOFF PASS: revision A (29 passed), revision A with ECO 1 (30 passed, +0.044 ns of setup slack) and revision
B (30 passed, +0.029 ns), and `signoff run --release` passes on each. Release 1.4 adds the bypass mode, which times
the release of `rst_n` with `scan_mode` high against `clk` (recovery and removal at every reset pin), and a scan
shift in the bench's `bypass` run with the refinement loop's assertion live. Revision B's ECO cells by the project's
own count are 295 of the specification's 300 (231 by sign-off's count).

One of the project's own checks fails, so `make signoff` ends with an error: the clock skew at ss against the
specification's 250 ps (275.5 ps in revision A and ECO 1, 299.0 ps in revision B; 265.4 ps in run r10, the best
of all runs). It is listed in `signoff/pending` and below.

Earlier releases: release 1.3 (commit db7df6c) has the same layouts without the bypass mode, from runs r11 and r14;
release 1.2 (bb68d7f) has run r12's revision B, whose chains of 360 to 370 flops fail the floorplan check; release
1.1 (f06db9f) has a revision B of 303 own ECO cells; release 1.0 (f0ac635) is run r9's, whose clock tree a clean
rebuild does not give again (record `runs/r9_release.rst`).

The layout repeats from the same inputs. The placement and tree stages mirror cells with `flow/mirror.tcl`, which
does what OpenROAD's `optimize_mirroring` does but breaks ties between nets of equal length by name; the tool broke
them by memory address, and one flip-flop's orientation then followed the machine's load (run r10). Run r11 and a
loaded repeat gave equal databases at every stage of revision A, the ECO stages repeated round by round in runs r12
and r14, and run r16 gave the same layouts on another host (an AMD EPYC where r11 and r14 ran on a Xeon): the same
cells in every ECO round, the same reference register and mean arrivals, and the same sign-off figures.

![routed design, revision A of releases 1.1 to 1.4 (run r11)](runs/r11_route.png)

The specification is `doc/plan.rst` with the port-level description in `doc/interface.rst`. The design review's
findings are in `doc/design_review.rst`, the test plan in `doc/verification.rst` and the integration notes in
`doc/integration.rst`.

## Targets and results

The figures come from run r16 (sign-off inputs of commit b6239b2; record `runs/r16_bypass_reset.rst`, excerpts
`runs/r16_revA_signoff.txt`, `runs/r16_eco1_signoff.txt` and `runs/r16_eco2_signoff.txt`, and `runs/signoff.csv`).
Timing figures through the SRAMs rest on their typical-only views and are estimates, as sign-off notes.

| Target | Specification | Revision A | A with ECO 1 | Revision B |
|---|---|---|---|---|
| sign-off | SIGNOFF PASS | PASS, 29 passed | PASS, 30 passed | PASS, 30 passed |
| release bars (`signoff run --release`) | SIGNOFF PASS | PASS, 30 passed | PASS, 31 passed | PASS, 31 passed |
| slot | 352 cycles | 352 | 352 | 352 |
| throughput | 227,000 kernels/s | 227,272 kernels/s | 227,272 | 227,272 |
| kernel latency | at most 356 cycles, equal for all | 354, equal (RTL, synthesized and final netlist) | 354 | 354 |
| refinement loop | at most 14 cycles | 14 | 14 | 14 |
| clk | 12.5 ns at ss_100C_1v60 with OCV | +0.306 ns setup slack | +0.044 ns | +0.029 ns |
| hold | not negative, every mode | +0.058 ns at ff (+0.112 tt, +0.227 ss) | +0.058 ns | +0.053 ns (+0.104 tt, +0.213 ss) |
| reset release with `scan_mode` high (bypass mode) | recovery and removal not negative | removal +0.354 ns at ss (+0.768 tt, +0.933 ff), recovery +0.990 ns at ss | removal +0.355 ns, recovery +0.948 ns | removal +0.368 ns, recovery +0.893 ns |
| clock skew at ss | 250 ps | 275.5 ps: missed | 275.5 ps: missed | 299.0 ps: missed |
| clock-pin slew at tt | 150 ps | 139.0 ps | 139.0 ps | 139.0 ps |
| slew limit | 0.75 ns (SDC) | worst 0.424 ns | worst 0.424 ns | worst 0.424 ns |
| static IR drop | 3% per rail | 0.62% VPWR, 0.63% VGND at 108.1 mW | 0.62%, 0.63% at 108.2 mW | 0.62%, 0.63% at 108.3 mW |
| routing, antenna, DRC, LVS | clean | clean | clean | clean |
| die area | 5,272,000 to 5,274,000 um2 | 2900.52 by 1817.92 um, 5,272,913 um2 | same outline (frozen) | same |
| starting utilization | 44% | 44.21% | n/a | n/a |
| scan | 8 chains of nearly equal length (own check: within 2 flops) | 8 chains of 359 to 360 flops, shift passes | same chains, shift passes | 20 flops added, 8 chains of 362 to 363, order kept, shift passes |
| ECO cells | at most 300 added, resized or moved | n/a | 201 (sign-off), 207 (own count: 175 added, 32 resized) | 231 (sign-off), 295 (own count: 274 added, 72 of them antenna diodes, 21 resized) |
| frozen outline, pins, pin order, clock tree, met5 | unchanged | n/a | pass | pass (20 new sinks listed) |
| standard cells | about 38,000 placed (estimate) | 67,933 synthesized, 0.453 mm2 after routing | 0.454 mm2 | 0.457 mm2 |
| bench, coverage, mutants | pass | pass: 100% of lines and branches, mutants 28/30 and 19/20 | pass | pass |
| final netlist against the synthesized one and the RTL | equal | equal | equal | equal |

## Status

RTL freeze is declared on run r3 (RTL of commit f5a9b3f). Since then revision A's RTL has changed once, in the
refinement unit's loop assertion (commit 84f0a77), which synthesis removes; the synthesized netlist of each
revision equals the frozen one byte for byte. The ECOs change copies of the RTL under `build/` through the patches
in `eco/`.

Closed:

- The specification, the reference model (it takes the revision as an option), the full RTL, the self-checking
  testbench (eleven runs for revision A and twelve for each ECO revision, every run from random registers and
  SRAM words, run `bypass` with a scan shift of 1,520 `test_clk` cycles and captures between its parts),
  constraints for the functional, shift and bypass modes, and the whole flow from synthesis to the GDS with the own
  clock tree and a timing ECO stage on the routed database whose rounds go on until one finds nothing to change.
- The loop assertion no longer stops a legal scan shift: it is off while `scan_en` is high and from a shift until
  the next reset. The bench's `bypass` run fails on the earlier refinement unit and passes now, on RTL and, through
  sign-off's gate-level check, on every revision's netlists (run r16).
- The release of `rst_n` with `scan_mode` high is timed in every revision at every corner by the bypass mode
  (`constraints/bypass.sdc`), whose SDC is handed off with the others. The interface (section Scan) and the
  integration notes (section Reset and scan) give the window at the pins, 5.0 to 8.0 ns after the rising edge of
  `clk`, which lies inside what sign-off timed at every corner (run r16).
- `tests/run_bench.sh` runs the cases on a gate netlist too, with its own stand-ins for the kit's flip-flop
  primitives, which Verilator would otherwise make blocking (`doc/verification.rst`, section Gate-level runs of
  the script). All 11 runs passed on revision A's final netlist of run r6, and failed with one gate changed, and
  all 12 on each ECO netlist of runs r7, r8 and r9; the scan shift of run `bypass` is newer and ran on netlists
  only in sign-off.
- ECO 1 (step clamp) and ECO 2 (low-correlation hold, revision B) on the routed database, each a scripted stage
  driven by make (`flow/eco_step_clamp.tcl`, `flow/eco_threshold_hold.tcl`, rules in `eco/eco.mk`): the change is
  synthesized on its own (`eco/eco*/patch.v`) and inserted at proved taps of the routed netlist, with every old
  cell locked, then timing rounds on fresh extractions until one changes nothing. Each gives SIGNOFF PASS on its
  configuration (`signoff/dse_eco1.toml`, `signoff/dse_eco2.toml`) with the frozen outline, pins, pin order, clock
  tree and met5, and fewer than 300 cells added, resized or moved by sign-off's count.
- Revision B's chains: ECO 2's stage shares the twenty threshold flops out so that the chains end within one flop
  of each other, each chain taking one run of one copy where it adds the least wire, its head and tail included.
- `make signoff` signs off all three revisions side by side and measures the refinement loop in each one's RTL;
  `make handoff` builds each revision's views (GDS, LEF abstract, Liberty at ss, tt and ff each in its own session,
  netlist, SPEF per corner, a standalone SDC per mode). Integration notes in `doc/integration.rst`.

Open:

- Release 1.4 is signed off but not closed: one own check fails, the clock skew at ss (below).
  `make loop-length` passes on all three, and all 36 hand-off views were built (12 a revision, the bypass
  mode's SDC among them; run r16).
- Revision B's own ECO cell count is 295 of the specification's 300, a margin of 5 cells. 72 of them are
  antenna diodes that the router's repair put in clusters after the first detailed route, on the stage's long
  wires that end at small gates (record `runs/r13_r14_eco2_leaves.rst`). Trial e13 adds one long-wire buffer at
  the sinks: 32 diodes instead of 72 and 269 cells after the first round against 289, and 278 after round 3; its
  sign-off was never run, and it is not in the flow. The change is kept as `runs/e13_sink_buffers.patch`, which
  applies to `flow/eco_threshold_hold.tcl` of commit db7df6c (unchanged since).
- Revision B's setup margin is +0.029 ns at ss, on the low-correlation hold's path from `final_zero_reg` into
  `u_tracker.seed[11]_reg`. The ECO rounds repair to a setup margin of 0.02 ns (`flow/eco.tcl`), so the change's
  paths close just above it.
- ECO 1's margin: +0.044 ns of setup at ss, on `steer_step[6]` to the warp's offset register of quadrant 0. The
  clamp's seven cells sit within 40 um of `steer_step[6]_reg` and take 2.10 ns at ss, and the warp's register is
  clocked 0.455 ns before `steer_step[6]_reg`; ECO 1's rounds repair to 0.02 ns. A larger margin for ECO 1's rounds
  alone would rebuild ECO 1 and revision B, and was not tried.
- The ECO stages' rounds: ECO 1 needs round 5, which is `ECO_MAX_ROUND`, to find nothing to change (19, 5, 1, 0
  cells in rounds 2 to 5); one more changing round would fail the stage. Revision A and revision B need three.
- Clock skew at ss misses the specification's 250 ps: 275.5 ps for revision A and ECO 1, 299.0 ps for revision B,
  265.4 ps in run r10 (the best of all runs). Attempts: the tool's tree (run r2, 765 ps), the own tree on estimated
  wires (run r3, 762 ps), the own tree with a post-route skew step (runs r4 to r6: 646, 364 and 329 ps), a tree
  balanced where it is built (run c1, 385 ps at global route, not adopted), the tree's nets timed as clock nets
  (trial t1, 370.9 ps at global route), delay cells with a strong output only (trial t2, adopted: 275.5 ps routed;
  runs r10 and r11 differ only in one flip-flop's orientation and read 265.4 and 275.5 ps), and spare leaves for
  revision B's flops (trials t4 and t5, not adopted; t5's change is kept as `runs/t5_spare_gates.patch`, which
  applies to `flow/cts.tcl` of commit 3f78cbd). Revision B's threshold flops join the configuration gate's leaves
  by their arrival, and those leaves are its latest sinks, so its skew is 23.5 ps over revision A's. The routed
  tree arrives up to 336 ps earlier than its global-route estimate in places, which the post-route skew step's
  delay cells (142 in revision A) can only partly even out. Listed in `signoff/pending`; the project's clock
  report fails on it, so `make signoff` ends with an error.
- ECO 2's room in the tree: revision A's tree holds no spare leaf, and only two of the configuration gate's leaves
  lie towards the comparison, so three active threshold flops sit on the shadow copy's side, 700 um from it. The
  stage's arrival prediction runs short by about 16 ps on the latest leaf (record `runs/r13_r14_eco2_leaves.rst`).
- The bypass window is narrower than the earlier rule of "a quarter period before the edge": sign-off takes
  `rst_n` from the registers' mean clock arrival, which moves by 2.3 ns between ss and ff, so the window that holds
  at every corner is 5.0 to 8.0 ns from the pin. Its lower bound is set by removal at the synchroniser's own two
  flops, whose reset comes straight from the input buffer while their clock arrives late; their state does not
  matter with `scan_mode` high, but they are timed like every other reset pin.
- The bench's scan shift runs on RTL, where the state after a shift is not random, so it fails an assertion that
  has no shift guard but would pass one that is guarded only while `scan_en` is high.
- Global route's database files differ between repeats in the numbering of the antenna diode's pin-access
  patterns (12,751 bytes in run r11's pair), not in anything that the DEF, the guides or the access points hold
  (`scripts/db_compare.sh`); why the pin-access step numbers them in another order was not traced.
- Margins: ECO 1's setup slack is +0.044 ns and revision B's +0.029 ns; the clock-pin slew at tt is 139.0 ps
  against 150 ps in all three revisions.
- Surviving mutants (within the bars), in all three revisions: the CORDIC's clock-gate enable stuck on, a lane
  strobe register without reset, and a post macro's write select that differs in shift. No pin-level test can
  see them, and the reasons are in `doc/verification.rst`.
- A release takes about 5 hours: run r16's layouts took 2 h 47 min and each sign-off about 30 minutes, plus the
  `--release` runs and the hand-off. One sign-off takes about 8 GB with peaks well above, and in run r9 three
  sign-offs with hand-off builds beside them filled the 47 GB machine and the kernel stopped ECO 1's sign-off. Run
  nothing large beside `make signoff`. In run r16 the sign-offs ran one target at a time rather than through `make
  signoff`.
- The cell count is well above the requirements' estimate (see the specification, section Size).
- The timing models leave out the SRAMs' corner behaviour (typical views only, marked as estimates), and the
  macro power is counted twice by sign-off's power figure (see `doc/integration.rst`).

## Tools

The project needs the installed `signoff` command (the project's sign-off; only SIGNOFF PASS is signed off),
Yosys, OpenROAD, Verilator, Icarus Verilog, KLayout, the sky130A PDK in `$PDK_ROOT` with sky130_fd_sc_hd and
sky130_sram_macros, and Python 3 with NumPy and pytest.

## Use

The test command is `make ci` (what `.ci/run` calls): the model's tests, `signoff run --only
lock,design,bench,coverage,mutants`, the flow through global placement with its checks and the floorplan check,
and `signoff run --early` on the placed database. It takes about 20 minutes (19.6 min on commit b6239b2, beside a
routing run).

Other targets: `make synth`, `make floorplan`, `make place`, `make cts`, `make route_global`, `make route`,
`make final` (revision A's database, netlist, DEF and GDS, 1 h 34 min in run r16), `make eco1` and `make eco2`
(the ECO stages, 51 and 22 minutes in run r16), `make signoff` (everything, then the full sign-off and the project's own checks on each
revision's final layout; `SIGNOFF_ARGS=--record` writes `runs/signoff.csv`), `make signoff-dse`,
`make signoff-eco1` and `make signoff-eco2` (one revision each, about 30 minutes in run r16), `make loop-length`,
`make handoff` (every revision's views in `build/*/handoff`, about 5 minutes each after the layouts), and
`tests/run_bench.sh` for the testbench alone. `scripts/eco_slack.tcl`, `scripts/model_compare.py` and
`scripts/signoff_excerpt.sh` give the figures of the ECO records and the excerpts in `runs/`; the excerpts include
the worst path of each kind from `scripts/path_groups.tcl`. `scripts/clock_report.tcl` (with `GLOBAL_ROUTING=1`
on a global-route database) gives skew, insertion and slack per corner, `scripts/clock_tree_power.py` the tree's
cells and power from a sign-off run, and `make signoff` writes the host and tool versions to
`build/dse/reports/host.txt` (`scripts/host_record.sh`). `scripts/db_compare.sh` compares two databases of one stage
(DEF, global-route guides, access points) for the repeatability records. `signoff run
signoff/NAME.toml --release --out DIR` applies the release bars to one revision's built files.
`build/` may be a link to a cache folder. The case files in `tests/cases/` are written by
`tests/make_cases.py`.

Trial changes that the layouts do not use are kept in `runs/`, outside the build and CI, each with the commit that it
applies to (`git apply` on a checkout of that commit): `runs/t5_spare_gates.patch` (`flow/cts.tcl` of 3f78cbd),
`runs/e12_balanced_chains.patch` (`flow/eco_threshold_hold.tcl` of bb68d7f) and `runs/e13_sink_buffers.patch`
(`flow/eco_threshold_hold.tcl` of db7df6c, which is unchanged at release 1.4).
