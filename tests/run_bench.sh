#!/usr/bin/env bash
# Builds the testbench with Verilator and runs the named cases of tests/cases, or all of them
set -u
cd "$(dirname "$0")/.."

build=${BUILD:-build/verif/bench}
period_ns=12.5
cells=$PDK_ROOT/sky130A/libs.ref/sky130_fd_sc_hd/verilog
bench_args=$(python3 -c 'import json; print("\n".join(json.load(open("design.json"))["bench"]["plusargs"]))')
runs=${*:-$(echo "$bench_args" | sed 's/^+test=\([^ ]*\).*/\1/')}

# DESIGN may name other files, such as a gate netlist, and PLUSARGS adds to every run
if [ -z "${DESIGN:-}" ]; then
  for json in design.json designs/dse.json; do
    if [ -f "$json" ]; then
      DESIGN=$(python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' "$json")
      break
    fi
  done
fi
design=${DESIGN:-$(ls rtl/*.v rtl/*.sv 2>/dev/null)}
if [ -z "$design" ]; then
  echo "no design files"
  echo "0 passed, 1 failed"
  exit 1
fi

# Build
mkdir -p "$build"

# Verilator makes the clocked rows of the kit's flip-flop primitives blocking assignments, so in a netlist a
# flop would take the new value of the flop before it. These stand-ins for the kit's primitives update flops
# nonblocking. They are modules, so UNIT_DELAY must stay empty.
cat > "$build/primitives.v" <<'EOF'
module sky130_fd_sc_hd__udp_dff$P (output reg Q, input D, CLK);
  always @(posedge CLK) Q <= D;
endmodule

module sky130_fd_sc_hd__udp_dff$PR (output reg Q, input D, CLK, RESET);
  always @(posedge CLK or posedge RESET) Q <= RESET ? 1'b0 : D;
endmodule

module sky130_fd_sc_hd__udp_dff$PS (output reg Q, input D, CLK, SET);
  always @(posedge CLK or posedge SET) Q <= SET ? 1'b1 : D;
endmodule

module sky130_fd_sc_hd__udp_dff$NSR (output reg Q, input SET, RESET, CLK_N, D);
  always @(posedge CLK_N or posedge SET or posedge RESET) Q <= SET ? 1'b1 : RESET ? 1'b0 : D;
endmodule

module sky130_fd_sc_hd__udp_dlatch$P (output reg Q, input D, GATE);
  always @* if (GATE) Q = D;
endmodule

module sky130_fd_sc_hd__udp_dlatch$lP (output reg Q, input D, GATE);
  always @* if (GATE) Q = D;
endmodule

module sky130_fd_sc_hd__udp_dlatch$PR (output reg Q, input D, GATE, RESET);
  always @* if (RESET) Q = 1'b0; else if (GATE) Q = D;
endmodule

module sky130_fd_sc_hd__udp_mux_2to1 (output X, input A0, A1, S);
  assign X = S ? A1 : A0;
endmodule

module sky130_fd_sc_hd__udp_mux_2to1_N (output Y, input A0, A1, S);
  assign Y = !(S ? A1 : A0);
endmodule

module sky130_fd_sc_hd__udp_mux_4to2 (output X, input A0, A1, A2, A3, S0, S1);
  assign X = S1 ? (S0 ? A3 : A2) : (S0 ? A1 : A0);
endmodule
EOF

start=$(date +%s)
if ! verilator --binary --timing -j 4 --x-initial unique -Wno-fatal -Wno-lint -Wno-style --timescale 1ns/1ps \
      -DFUNCTIONAL -DNO_PRIMITIVES -DUNIT_DELAY= --top-module dse_tb -Mdir "$build/obj" -o dse_tb \
      -v "$build/primitives.v" -v "$cells/sky130_fd_sc_hd.v" \
      tb/models/*.v $design tb/dse_tb.sv > "$build/build.log" 2>&1; then
  tail -20 "$build/build.log"
  echo "build failed, see $build/build.log"
  echo "0 passed, 1 failed"
  exit 1
fi
echo "built in $(( $(date +%s) - start )) s"

# Runs
passed=0
failed=0
for run in $runs; do
  log=$build/$run.log
  begin=$(date +%s.%N)
  # a run keeps the extra plusargs of its design.json entry, such as a random start
  extra=$(echo "$bench_args" | grep "^+test=$run\( \|$\)" | head -n 1 | cut -s -d ' ' -f 2-)
  timeout 300 "$build/obj/dse_tb" +test="$run" $extra ${PLUSARGS:-} +period_ns=$period_ns > "$log" 2>&1
  seconds=$(echo "$(date +%s.%N) - $begin" | bc)
  # Verilator's own closing lines start with "- "
  last=$(grep -v '^- ' "$log" | tail -n 1)
  if [ "$last" = "BENCH PASS" ] && ! grep -q "BENCH FAIL\|%Error\|%Fatal" "$log"; then
    passed=$((passed + 1))
    printf "pass  %-9s %6.2f s  %s\n" "$run" "$seconds" "$(grep FIGURE "$log" | tr '\n' ' ')"
  else
    failed=$((failed + 1))
    printf "FAIL  %-9s %6.2f s  %s\n" "$run" "$seconds" "$(grep -v '^- ' "$log" | tail -n 2 | head -n 1)"
  fi
done
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
