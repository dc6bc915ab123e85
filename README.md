# DSE engine

The DSE engine is a flat sky130hd block that estimates the 3D displacement of ultrasound IQ data, one kernel
of 16 by 3 by 2 samples per quadrant every 352 cycles at 80 MHz. It stores each kernel and its post-frame
tile in eight SRAM macros (a 256x32 and a 512x32 per quadrant, double-buffered), correlates them in four
complex lanes over three refinement passes that steer the axial shift through a scaled CORDIC, and gives the
axial, lateral and elevational shifts with the correlation magnitude on a 64-bit result port.

Release 1.3 is commit db7df6c, signed off but not closed. Its revision A and revision A with ECO 1 are those of
release 1.1's release run r11 (record `runs/r11_release.rst`), which built commit c88c8e9 from an empty folder with
one `make signoff SIGNOFF_ARGS=--record`. Revision B was rebuilt on that ECO 1 layout in run r14 (record
`runs/r13_r14_eco2_leaves.rst`) with ECO 2's stage of commit db7df6c, which puts the twenty threshold flops on the
configuration gate's clock leaves by their arrival on ECO 1's extracted timing, and shares them out over the scan
chains so that the chains end within one flop of each other. All three revisions give SIGNOFF PASS: revision A (29
passed), revision A with ECO 1 (30 passed, +0.044 ns of setup slack) and revision B (30 passed, +0.029 ns).
Revision B's ECO cells by the project's own count are 295 of the specification's 300, 72 of them antenna diodes
(231 by sign-off's count).

One of the project's own checks fails, so `make signoff` ends with an error: the clock skew at ss against the
specification's 250 ps (275.5 ps in revision A and ECO 1, 299.0 ps in revision B; 265.4 ps in run r10, the best of
all runs). It is listed in `signoff/pending` and below. Revision B's chains hold 362 to 363 flops and pass the
floorplan check.

The layout repeats from the same inputs on a quiet and on a loaded machine. The placement and tree stages
mirror cells with `flow/mirror.tcl`, which does what OpenROAD's `optimize_mirroring` does but breaks ties between
nets of equal length by name; the tool broke them by memory address, so the tree stage gave one flip-flop one
orientation on a quiet machine and the other under load (run r10). Run r11 and a loaded repeat in a second clean
clone gave equal databases, byte for byte, at every stage of revision A from synthesis to the ECO stage's result,
but for the global route's file, whose DEF, guides and access points are equal and whose numbering of the antenna
diode's pin-access patterns differs; the detailed route wrote equal databases from both. In run r12, ECO 1's
stage repeated on run r11's revision A and revision B's stage repeated on the same ECO 1 layout gave databases
equal byte for byte, round by round, at other loads, and so did revision B's stage of release 1.3, repeated
beside run r14.

Release 1.2 is commit bb68d7f: the same revision A and ECO 1, and run r12's revision B, which signs off with 227
ECO cells by the own count, but whose chains of 360 to 370 flops fail the floorplan check and whose skew is 393.7
ps. Run r13 (commit f8ecb90, the first version of release 1.3's rule) failed revision B's sign-off on clock-pin slew
(160.6 ps at tt against 150 ps) and is no release.

Release 1.1 is commit f06db9f, from run r11 alone: the same revision A and ECO 1, and a revision B that signs off
but counts 303 ECO cells by the own count, over the 300.

Release 1.0 is commit f0ac635. The release run r9 built it from an empty folder with one `make signoff
SIGNOFF_ARGS=--record`, neither stopped nor restarted, then `make handoff`, and its three revisions give SIGNOFF
PASS: revision A, revision A with ECO 1 (the step clamp) and revision B (ECO 2, the low-correlation hold, on top
of ECO 1). Inside the make, ECO 1's sign-off was killed by the out-of-memory killer, because sign-off runs
started beside it had filled the memory; it was made again with `make signoff-eco1` after the make, which rebuilt
nothing (record `runs/r9_release.rst`). `signoff run --release` passes on all three. A clean rebuild of release
1.0's commit does not give its own layout: its clock tree stage broke a tie between two SRAM clock leaves by the
order of memory addresses, and with the other tree revision B's sign-off fails on its record (`eco_cells` 266
against the recorded 273). Release 1.0 itself is left as it was. The first table below gives release 1.0's
figures, from run r9; the second gives release 1.3's, from runs r11 and r14.

![routed design, revision A of releases 1.1 to 1.3 (run r11)](runs/r11_route.png)

The specification is `doc/plan.rst` with the port-level description in `doc/interface.rst`. The design review's
findings are in `doc/design_review.rst`, the test plan in `doc/verification.rst` and the integration notes in
`doc/integration.rst`.

## Targets and results

Timing figures through the SRAMs rest on their typical-only views and are estimates, as sign-off notes. The
first table's figures come from the release run r9 of `runs/runs.rst` (record `runs/r9_release.rst`), at commit f0ac635, and equal
those of run r8 (commit 4e167c1), which built the same layouts. Short
sign-off excerpts (worst paths per mode and corner, IR) are in `runs/revA_signoff.txt`, `runs/eco1_signoff.txt`
and `runs/eco2_signoff.txt`; `runs/signoff.csv` now holds release 1.3's recorded figures (runs r11 and r14), and release
1.0's are in its history at f0ac635. The ECO records
`runs/eco1_step_clamp.rst` and `runs/eco2_low_correlation_hold.rst` describe the changes as run r7 built them.

| Target | Specification | Revision A | A with ECO 1 | Revision B |
|---|---|---|---|---|
| sign-off | SIGNOFF PASS | PASS, 29 passed | PASS, 30 passed | PASS, 30 passed |
| release bars (`signoff run --release`) | SIGNOFF PASS | PASS, 30 passed | PASS, 31 passed | PASS, 31 passed |
| slot | 352 cycles | 352 | 352 | 352 |
| throughput | 227,000 kernels/s | 227,272 kernels/s | 227,272 | 227,272 |
| kernel latency | at most 356 cycles, equal for all | 354, equal (RTL, synthesized and final netlist) | 354 | 354 |
| refinement loop | at most 14 cycles | 14 | 14 | 14 |
| clk | 12.5 ns at ss_100C_1v60 with OCV | +0.310 ns setup slack | +0.031 ns | +0.104 ns |
| hold | not negative, both modes | +0.051 ns at ff (+0.119 tt, +0.205 ss) | +0.051 ns | +0.059 ns |
| clock skew at ss | 250 ps | 282.0 ps: missed | 281.5 ps: missed | 387.4 ps: missed |
| clock-pin slew at tt | 150 ps | 137.9 ps | 137.9 ps | 144.7 ps |
| slew limit | 0.75 ns (SDC) | worst 0.440 ns | worst 0.440 ns | worst 0.440 ns |
| static IR drop | 3% per rail | 0.62% VPWR, 0.63% VGND at 108.1 mW | 0.62%, 0.63% at 108.1 mW | 0.62%, 0.63% at 108.3 mW |
| routing, antenna, DRC, LVS | clean | clean | clean | clean |
| die area | 5,272,000 to 5,274,000 um2 | 2900.52 by 1817.92 um, 5,272,900 um2 | same outline (frozen) | same |
| starting utilization | 44% | 44.21% | n/a | n/a |
| scan | 8 chains | 8 chains of 359 to 360 flops, shift passes | same chains, shift passes | 20 flops added, 8 chains of 362 to 363, order kept, shift passes |
| ECO cells | at most 300 added, resized or moved | n/a | 178 (sign-off), 174 (own count) | 273 (sign-off), 290 (own count) |
| frozen outline, pins, pin order, clock tree, met5 | unchanged | n/a | pass | pass (20 new sinks listed) |
| standard cells | about 38,000 placed (estimate) | 67,941 synthesized, 0.456 mm2 after routing | 0.457 mm2 | 0.460 mm2 |
| bench, coverage, mutants | pass | pass: 100%, mutants 28/30 and 19/20 | pass, same | pass, same |
| final netlist against the synthesized one and the RTL | equal | equal | equal | equal |

Release 1.3 (commit db7df6c): revision A and ECO 1 from run r11, the release run of release 1.1 (layouts built at
c88c8e9, revision A signed off at 6c880c4; record `runs/r11_release.rst`, excerpts `runs/r11_revA_signoff.txt` and
`runs/r11_eco1_signoff.txt`), and revision B from run r14 (record `runs/r13_r14_eco2_leaves.rst`, excerpt
`runs/r14_eco2_signoff.txt`). `runs/signoff.csv` holds these figures. Rows not listed are as in the table above.

| Target | Specification | Revision A | A with ECO 1 | Revision B |
|---|---|---|---|---|
| sign-off | SIGNOFF PASS | PASS, 29 passed | PASS, 30 passed | PASS, 30 passed |
| release bars (`signoff run --release`) | SIGNOFF PASS | PASS, 30 passed | PASS, 31 passed | PASS, 31 passed |
| clk | 12.5 ns at ss_100C_1v60 with OCV | +0.306 ns setup slack | +0.044 ns | +0.029 ns |
| hold | not negative, both modes | +0.058 ns at ff (+0.112 tt, +0.227 ss) | +0.058 ns | +0.053 ns (+0.104 tt, +0.213 ss) |
| clock skew at ss | 250 ps | 275.5 ps: missed | 275.5 ps: missed | 299.0 ps: missed |
| clock-pin slew at tt | 150 ps | 139.0 ps | 139.0 ps | 139 ps |
| slew limit | 0.75 ns (SDC) | worst 0.424 ns | worst 0.424 ns | worst 0.424 ns |
| static IR drop | 3% per rail | 0.62% VPWR, 0.63% VGND at 108.1 mW | 0.62%, 0.63% at 108.2 mW | 0.62%, 0.63% at 108.3 mW |
| ECO cells | at most 300 added, resized or moved | n/a | 201 (sign-off), 207 (own count: 175 added, 32 resized) | 231 (sign-off), 295 (own count: 274 added, 72 of them antenna diodes, 21 resized) |
| scan | 8 chains of nearly equal length (own check: within 2 flops) | 8 chains of 359 to 360 flops, shift passes | same chains, shift passes | 20 flops added, 8 chains of 362 to 363, order kept, shift passes |
| standard cells | about 38,000 placed (estimate) | 67,933 synthesized, 0.453 mm2 after routing | 0.454 mm2 | 0.457 mm2 |
| clock tree | (no target) | 703 cells, 10.31 of 76.14 mW (run r9: 788, 10.47) | 703 cells, 10.31 mW | 703 cells, 10.33 of 76.25 mW |

Release 1.2's revision B (run r12, record `runs/r12_eco2_rebuild.rst`) read +0.095 ns, 393.7 ps of skew, 227 own
ECO cells (209 by sign-off) and chains of 360 to 370 flops, which fail the floorplan check.

## Status

RTL freeze is declared on run r3 (RTL of commit f5a9b3f), and revision A's RTL has not changed since. The ECOs
change copies of it under `build/` through the patches in `eco/`.

Closed:

- The specification, the reference model (it takes the revision as an option), the full RTL, the self-checking
  testbench (eleven runs for revision A and twelve for each ECO revision, every run from random registers and
  SRAM words), constraints for both modes, and the whole flow from synthesis to the GDS with the own clock tree
  and a timing ECO stage on the routed database whose rounds go on until one finds nothing to change.
- `tests/run_bench.sh` runs the cases on a gate netlist too, with its own stand-ins for the kit's flip-flop
  primitives, which Verilator would otherwise make blocking (`doc/verification.rst`, section Gate-level runs of
  the script). All 11 runs pass on revision A's final netlist of run r6, and fail with one gate changed, and all 12 on each
  ECO netlist of runs r7, r8 and r9.
- Revision A: SIGNOFF PASS from a clean checkout (runs r6, r8 and r9, and again in run r7).
- ECO 1 (step clamp) and ECO 2 (low-correlation hold, revision B) on the routed database, each a scripted stage
  driven by make (`flow/eco_step_clamp.tcl`, `flow/eco_threshold_hold.tcl`, rules in `eco/eco.mk`): the change
  is synthesized on its own (`eco/eco*/patch.v`) and inserted at proved taps of the routed netlist, with every old
  cell locked, then timing rounds on fresh extractions (two in runs r7 to r10; until one changes nothing since
  commit b735d9f). Each gives SIGNOFF PASS in runs r7, r8, r9, r11, r12 and r14 on its configuration
  (`signoff/dse_eco1.toml`, `signoff/dse_eco2.toml`), with the frozen outline, pins, pin order, clock tree and
  met5, and fewer than 300 cells added, resized or moved by sign-off's count. By the own count, which also takes
  antenna diodes, ECO 1 changes 207 cells and revision B 295 in release 1.3 (227 in release 1.2, 303 in release
  1.1).
- The layout repeats from the same inputs on a quiet and a loaded machine: `flow/mirror.tcl` replaces
  OpenROAD's `optimize_mirroring`, whose ties between nets of equal length followed their memory addresses, and
  gave the tool's own results on run r10's databases byte for byte (trial m1); run r11 and its loaded repeat wrote
  equal databases from synthesis to revision A's ECO stage (record `runs/r11_release.rst`, section
  Repeatability), and in run r12 the ECO stages of ECO 1 and revision B, repeated at other loads, wrote equal
  databases round by round (record `runs/r12_eco2_rebuild.rst`, section Repeatability), as did release 1.3's
  revision B stage beside run r14 (record `runs/r13_r14_eco2_leaves.rst`, section Repeatability).
- Revision B's chains: ECO 2's stage of commit db7df6c shares the twenty threshold flops out so that the chains end
  within one flop of each other, each chain taking one run of one copy where it adds the least wire, its head and
  tail included; release 1.3's revision B has chains of 362 to 363 flops and passes the floorplan check (run r14).
  Release 1.2's runs of ten flops made chains of 360 to 370.
- Release 1.0: run r9 made it with one `make signoff SIGNOFF_ARGS=--record` and `make handoff` from an empty
  folder at commit f0ac635 (`runs/r9_release.rst`), with ECO 1's sign-off made again after an
  out-of-memory kill inside the make. All three revisions give SIGNOFF PASS, `signoff run --release` passes on
  all three, and all 33 hand-off views were built.
- `make signoff` signs off all three revisions side by side and measures the refinement loop in each one's
  RTL; `make handoff` builds each revision's views (GDS, LEF abstract, Liberty at ss, tt and ff each in its own
  session, netlist, SPEF per corner, a standalone SDC per mode). Integration notes in `doc/integration.rst`.

Open:

- Release 1.3 is signed off but not closed: SIGNOFF PASS on all three revisions, `signoff run --release` passes
  on revision A and ECO 1 (30 and 31 passed, run r11) and on revision B (31 passed, run r14), and all 33
  hand-off views were built (revision B's in run r14). One own check fails: the clock skew at ss (below).
- Revision B's own ECO cell count is 295 of the specification's 300, a margin of 5 cells (run r14; 262 in run r13
  and 227 in run r12). 72 of them are antenna diodes that the router's repair put in clusters after the first
  detailed route: 11 beside the 15 pins of an old net that the change joins, 9 and 9 on the stage's long-wire
  buffer nets of two bits of the input word's threshold field (1.7 mm from the input register to the shadow copy),
  8 on the long-wire net of an active threshold flop on the shadow copy's side, 6 and 5 on threshold flops' outputs
  with scan links. The diode count moved most between the builds (28, 43 and 72 in runs r12, r13 and r14), and
  release 1.3's leaves and chains bring more long wires than release 1.2's runs of ten flops did. Trial e13 (change
  kept as `runs/e13_sink_buffers.patch`, first round only) adds one long-wire buffer at the sinks, so that the
  long wires no longer end at small gates: 32 diodes instead of 72 and 269 cells after the first round against
  run r14's 289, and 278 after round 3 when run further through `make signoff-eco2` (its round 4 and sign-off
  had not ended at this commit). It is not in release 1.3; adopting it needs that run signed off.
- Revision B's setup margin is +0.029 ns at ss, on the low-correlation hold's path from `final_zero_reg` into
  `u_tracker.seed[11]_reg` (run r14; +0.041 ns in run r13, and +0.095 ns on the step clamp's path in run r12).
  The ECO rounds repair to a setup margin of 0.02 ns (`flow/eco.tcl`), so the change's paths close just above it.
- A release run takes longer than one working window: in run r11 revision A's final layout stood at 3 h 01 min,
  ECO 1's at 4 h 20 min, and revision B's ECO stage took about 1 h 20 min and its sign-off about 55 min after
  that. Run r11 was stopped once in revision B's ECO stage and resumed in the same folder.
- The ECO stages' rounds: all three ECO stages of run r11 and revision B of run r12 needed round 5, which is
  `ECO_MAX_ROUND`, to find nothing to change (ECO 1: 19, 5, 1, 0 cells in rounds 2 to 5; revision B: 13, 1, 1, 0
  in run r11 and 16, 1, 1, 0 in run r12); one more changing round would have failed the stage. Revision A needed
  three rounds, and so did release 1.3's revision B (run r14: 8 and 0 cells in rounds 2 and 3).
- Clock skew at ss misses the specification's 250 ps: 275.5 ps for revision A in run r11 (trial t2's layout),
  265.4 ps in run r10 (the best of all runs; 265.5 ps with ECO 1, 343.4 ps in revision B by the own report),
  282.0 ps in release 1.0 (runs r8 and r9; 281.5 ps for ECO 1 and 387.4 ps for revision B). Attempts: the tool's
  tree (run r2, 765 ps), the own tree on estimated wires (run r3, 762 ps), the own tree with a post-route skew
  step (runs r4 to r6: 646, 364 and 329 ps), a tree balanced where it is built (run c1, 385 ps at global route,
  not adopted), and towards release 1.1 (record `runs/t1_t4_tree_trials.rst`): the tree's nets timed as clock
  nets with the registers at the pins (trial t1, 370.9 ps at global route), delay cells with a strong output only
  (trial t2, 276.4 ps at global route, 275.5 ps routed; runs r10 and r11, 265.4 and 275.5 ps), and spare leaves
  for revision B's flops (trial t4, not adopted). Runs r10 and r11 differ only in one flip-flop's orientation at
  the tree stage, so 10 ps of skew at ss moved with that alone. Trial t5 (record `runs/t5_spare_gates.rst`) gave
  the configuration gate two clones as spare leaves: 313.1 ps at global route, not adopted. Revision B reads
  299.0 ps in release 1.3 (run r14), 23.5 ps over revision A, with its threshold flops on the configuration gate's
  leaves by arrival; 393.7 ps in release 1.2 and 380.5 ps in release 1.1, whose active threshold copy joined a leaf
  that arrived 5 ps under the latest sink and came 120 ps later with the 10 flops. Listed in `signoff/pending`; the project's clock
  report fails on it, so `make signoff` ends with an error. At tt and ff the skew fell from 222.8 and 194.8 ps
  (run r9) to 179.9 and 135.1 ps (run r11). The post-route skew step is still needed: the routed tree arrived
  78 to 336 ps earlier than its global-route estimate (trial t2), and run r11's step added 142 delay cells.
- ECO 2's room in the tree is open in part. Since commit db7df6c ECO 2's stage picks the leaves on ECO 1's
  extracted timing at ss: each threshold flop goes to the configuration gate's leaf, driven by the tree's tap
  buffer, that then arrives earliest, within a clock-pin slew of 0.190 ns at ss, the flops' load read as the
  difference that it makes in a lumped model (`set_load` replaces a net's extracted parasitics). In run r13 the
  lumped model read directly put ten flops on `clock_tap15512` at 0.129 ns at tt, and the routed leaf failed
  sign-off at 160.6 ps; with the difference, run r14's six flops there read 139 ps at most on any clock pin. The
  prediction still runs short: the latest leaf read 3.867 ns routed for 3.850 predicted, and in run r13 the whole
  gate's subtree came out 25 ps later, leaves without new flops too, which was not traced. Only two leaves lie
  towards the comparison, so three active flops sit on the shadow copy's side, 700 um from it. Revision A's tree
  holds no spare leaf: trial t4 fed spare taps from the configuration gate itself and came out slow or late (record
  `runs/t1_t4_tree_trials.rst`); trial t5 built them behind clones of the gate, on branches of their own, and its
  spare taps arrived 55 to 100 ps before the gate's registers, but the tree read 313.1 ps of skew and -0.516 ns of
  setup at global route against trial t2's 276.4 ps and -0.305 ns, so it was not adopted (change kept as
  `runs/t5_spare_gates.patch`). Revision B's skew is therefore 23.5 ps over revision A's, not held to it.
- ECO 1's margin: run r11's ECO 1 signs off at +0.044 ns of setup at ss, under 0.1 ns, on `steer_step[6]` to the
  warp's offset register of quadrant 0 (run r10: +0.039 ns; run r9: +0.031 ns; the rebuild of release 1.0:
  +0.164 ns); release 1.2's revision B, on the same clamp path into quadrant 3, at +0.095 ns. Read on run r11's
  ECO 1 layout, the clamp's seven cells sit within 40 um of `steer_step[6]_reg` and take 2.10 ns at ss; the old
  shift update and three buffers across 1.2 mm to the warp take the rest. The cells are on the path already, so
  moving them would not gain, and ECO 1 was not rebuilt. On the same reading the warp's register is clocked
  0.455 ns before `steer_step[6]_reg` (3.247 against 3.702 ns at ss), and ECO 1's rounds repair to the ECO rounds'
  setup margin of 0.02 ns, which is where the margin stops; a larger margin for ECO 1's rounds alone would rebuild
  ECO 1 and revision B, and was not tried.
- Global route's database files differ between repeats in the numbering of the antenna diode's pin-access
  patterns (12,751 bytes in run r11's pair), not in anything that the DEF, the guides or the access points hold
  (`scripts/db_compare.sh`); why the pin-access step numbers them in another order was not traced.
- Margins: ECO 1's setup slack is +0.044 ns and revision B's +0.029 ns; the clock-pin slew at tt is 139.0 ps
  against 150 ps in all three revisions.
- Surviving mutants (within the bars), in all three revisions: the CORDIC's clock-gate enable stuck on, a lane
  strobe register without reset, and a post macro's write select that differs in shift. No pin-level test can
  see them, and the reasons are in `doc/verification.rst`.
- `make signoff` runs up to three sign-offs side by side with the ECO stages, and one sign-off takes about 8 GB
  with peaks well above. With two more sign-off runs and hand-off builds beside it, the 47 GB machine ran out of
  memory in run r9 and the kernel stopped ECO 1's sign-off. Run nothing large beside `make signoff`.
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
and `signoff run --early` on the placed database. It takes about 30 minutes (29 min on commit 042a66b, on a
loaded machine).

Other targets: `make synth`, `make floorplan`, `make place`, `make cts`, `make route_global`, `make route`,
`make final` (revision A's database, netlist, DEF and GDS), `make eco1` and `make eco2` (the ECO stages, about
45 minutes each), `make signoff` (everything, then the full sign-off and the project's own checks on each
revision's final layout; `SIGNOFF_ARGS=--record` writes `runs/signoff.csv`), `make signoff-dse`,
`make signoff-eco1` and `make signoff-eco2` (one revision each, about 55 minutes), `make loop-length`,
`make handoff` (every revision's views in `build/*/handoff`, 6 to 8 minutes each after the layouts), and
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
