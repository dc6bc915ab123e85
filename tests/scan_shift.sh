#!/usr/bin/env bash
# Scan shift simulation in Icarus through every chain of a stitched netlist, with the chain lengths from the
# flow's chain report. With --bad, one link of chain 3 is cut in a copy of the netlist first.
#   tests/scan_shift.sh [--bad] NETLIST [CHAIN_REPORT]
set -u
cd "$(dirname "$0")/.."

bad=0
if [ "${1:-}" = "--bad" ]; then
  bad=1
  shift
fi
netlist=${1:-}
report=${2:-build/dse/reports/scan_chains.txt}
build=${BUILD:-build/verif/scan_shift}
cells=$PDK_ROOT/sky130A/libs.ref/sky130_fd_sc_hd/verilog
mkdir -p "$build"

for file in "$netlist" "$report"; do
  if [ ! -f "$file" ]; then
    echo "scan_shift FAIL: no file '$file'"
    echo "0 passed, 1 failed"
    exit 1
  fi
done
if ! grep -q "sky130_fd_sc_hd__sdf" "$netlist"; then
  echo "scan_shift FAIL: $netlist has no scan flops"
  echo "0 passed, 1 failed"
  exit 1
fi

# Chain lengths, one line per chain: chain INDEX LENGTH FLOPS...
lengths=$(awk '$1 == "chain" { printf "+length%d=%d ", $2, $3 }' "$report")
echo "chain lengths from $report: $(awk '$1 == "chain" { printf "%d ", $3 }' "$report")"

# The middle flop of chain 3 takes a constant scan input instead of its predecessor
if [ $bad -eq 1 ]; then
  python3 - "$netlist" "$report" "$build/cut.v" <<'EOF'
import sys
netlist, report, out = sys.argv[1:]
chain = next(line.split() for line in open(report) if line.startswith("chain 3 "))
flop = chain[3 + int(chain[2]) // 2].replace("\\", "")
text = open(netlist).read()
start = text.find(" \\%s " % flop)
if start < 0:
    start = text.index(" %s " % flop)
pin = text.index(".SCD(", start)
end = text.index(")", pin)
open(out, "w").write(text[:pin] + ".SCD(1'b0" + text[end:])
print("cut before %s in chain 3" % flop)
EOF
  netlist=$build/cut.v
fi

if ! iverilog -g2012 -DFUNCTIONAL -DUNIT_DELAY=#1 -s scan_shift_tb -o "$build/scan_shift.vvp" \
      "$cells/primitives.v" "$cells/sky130_fd_sc_hd.v" tb/models/*.v "$netlist" tests/scan_shift_tb.v \
      > "$build/build.log" 2>&1; then
  tail -20 "$build/build.log"
  echo "scan_shift FAIL: build failed, see $build/build.log"
  echo "0 passed, 1 failed"
  exit 1
fi

timeout 1800 vvp -n "$build/scan_shift.vvp" $lengths > "$build/run.log" 2>&1
grep -v "\$finish called" "$build/run.log" | tail -n 12
if ! grep -q "passed, [0-9]* failed$" "$build/run.log"; then
  echo "scan_shift FAIL: the run did not finish, see $build/run.log"
  echo "0 passed, 1 failed"
  exit 1
fi
grep -q "^[0-9]* passed, 0 failed$" "$build/run.log"
