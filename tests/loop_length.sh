#!/usr/bin/env bash
# Measures the refinement loop in the RTL (or in the RTL files given as arguments) over the workload run
set -u
cd "$(dirname "$0")/.."

build=${BUILD:-build/verif/loop_length}
cells=$PDK_ROOT/sky130A/libs.ref/sky130_fd_sc_hd/verilog
design=${*:-$(python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')}
mkdir -p "$build"

if ! iverilog -g2012 -DFUNCTIONAL -DUNIT_DELAY=#1 -s loop_length_tb -o "$build/loop_length.vvp" \
      "$cells/primitives.v" "$cells/sky130_fd_sc_hd.v" tb/models/*.v $design tests/loop_length_tb.v \
      > "$build/build.log" 2>&1; then
  tail -20 "$build/build.log"
  echo "loop_length FAIL: build failed, see $build/build.log"
  echo "0 passed, 1 failed"
  exit 1
fi

timeout 600 vvp -n "$build/loop_length.vvp" +test=workload > "$build/run.log" 2>&1
grep "^loop_cycles" "$build/run.log"
grep -v "^loop_cycles\|\$finish called\|Not enough words" "$build/run.log" | tail -n 8
if ! grep -q "passed, [0-9]* failed$" "$build/run.log"; then
  echo "loop_length FAIL: the run did not finish, see $build/run.log"
  echo "0 passed, 1 failed"
  exit 1
fi
grep -q "^loop_length PASS$" "$build/run.log"
