#!/usr/bin/env bash
# Four-state simulation in Icarus of the RTL, of a netlist given as argument, or with --bad of the RTL with the
# deliberate fault of tests/faults/out_valid_reset.patch
set -u
cd "$(dirname "$0")/.."

build=${BUILD:-build/verif/xcheck}
cells=$PDK_ROOT/sky130A/libs.ref/sky130_fd_sc_hd/verilog
rtl=$(python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
mkdir -p "$build"

case "${1:-}" in
  "")
    design=$rtl
    ;;
  --bad)
    rm -rf "$build/bad"
    mkdir -p "$build/bad"
    cp -r rtl "$build/bad/"
    if ! patch -s -p1 -d "$build/bad" < tests/faults/out_valid_reset.patch; then
      echo "xcheck FAIL: the fault patch does not apply"
      echo "0 passed, 1 failed"
      exit 1
    fi
    design=$(for file in $rtl; do echo "$build/bad/$file"; done)
    ;;
  *)
    if [ ! -f "$1" ]; then
      echo "xcheck FAIL: no netlist $1"
      echo "0 passed, 1 failed"
      exit 1
    fi
    design=$1
    ;;
esac

# Build
# Only the kit's flip-flops and latches take UNIT_DELAY, so clock paths through kit cells stay race free.
if ! iverilog -g2012 -DFUNCTIONAL -DUNIT_DELAY=#1 -s xcheck_tb -o "$build/xcheck.vvp" \
      "$cells/primitives.v" "$cells/sky130_fd_sc_hd.v" tb/models/*.v $design tests/xcheck_tb.v \
      > "$build/build.log" 2>&1; then
  tail -20 "$build/build.log"
  echo "xcheck FAIL: build failed, see $build/build.log"
  echo "0 passed, 1 failed"
  exit 1
fi

# Run
timeout 1200 vvp -n "$build/xcheck.vvp" +test=workload +cycles=1200 > "$build/run.log" 2>&1
grep -v "\$finish called\|Not enough words" "$build/run.log" | tail -n 12
if ! grep -q "passed, [0-9]* failed$" "$build/run.log"; then
  echo "xcheck FAIL: the run did not finish, see $build/run.log"
  echo "0 passed, 1 failed"
  exit 1
fi
grep -q "^xcheck PASS$" "$build/run.log"
