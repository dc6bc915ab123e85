#!/bin/bash
# Short excerpt of one sign-off run's timing and IR reports, for a committed record in runs/
# usage: scripts/signoff_excerpt.sh SIGNOFF_DIR LABEL > runs/FILE.txt
# For each mode and corner it prints the five worst setup and hold paths of sign-off's own reports, then for each
# mode the worst path of each kind of path (scripts/path_groups.tcl, run from the checkout), the bypass mode's
# reset window, and for each supply net the summary of sign-off's IR report. Paths that start or end at an SRAM
# rest on the SRAMs' typical views only and are marked as estimates. A report that is missing or has no path fails
# the script.
set -euo pipefail
dir=$1
label=$2
test -f "$dir/report.json" || { echo "signoff_excerpt: no report.json in $dir" >&2; exit 1; }
verdict=$(python3 -c 'import json,sys; r=json.load(open(sys.argv[1])); print(r["name"], r["verdict"])' "$dir/report.json")
echo "Sign-off excerpt of $label ($verdict), written by scripts/signoff_excerpt.sh from sign-off's reports."
echo "Slack in ns; [estimate] marks a path through an SRAM, whose timing views are typical only."
status=0
for mode in func shift bypass; do
  for corner in ss_100C_1v60 tt_025C_1v80 ff_n40C_1v95; do
    for kind in setup hold; do
      file=$dir/timing/$mode/$corner/$kind.rpt
      echo
      echo "== $mode $corner $kind"
      if [ ! -s "$file" ]; then
        echo "   missing: $file"
        status=1
        continue
      fi
      lines=$(awk '/^Startpoint:/{s=$2} /^Endpoint:/{e=$2} /^Path Group:/{g=$3}
        /slack \(/{mark = (s ~ /u_macro/ || e ~ /u_macro/) ? "  [estimate]" : ""
                   printf "%10s  %-12s %s -> %s%s\n", $1, g, s, e, mark}' "$file" | sort -g | head -5)
      if [ -z "$lines" ]; then
        echo "   no path in $file"
        status=1
        continue
      fi
      echo "$lines"
    done
  done
done
# Worst path of each kind (data inputs, other inputs, registers, SRAMs, outputs) by scripts/path_groups.tcl on
# sign-off's layout and parasitics: setup at ss and hold at ff, in each mode.
for mode in func shift bypass; do
  for check in "ss setup" "ff hold"; do
    set -- $check
    echo
    echo "== $mode, worst $2 path of each kind at $1 (scripts/path_groups.tcl)"
    if ! out=$(SIGNOFF_DIR=$dir MODE=$mode CORNER=$1 CHECK=$2 openroad -exit -no_splash scripts/path_groups.tcl 2>&1); then
      echo "   path_groups failed: $(echo "$out" | grep -v '^\[' | tail -2)"
      status=1
      continue
    fi
    echo "$out" | grep -v '^\[' | grep -v '^Worst' | sed 's/^/   /'
  done
done
# The bypass mode's reset window: the time after the clk pin's edge at which the worst recovery and removal paths
# take rst_n's rise (the SDC's delay from the reference register), with their slack.
for corner in ss_100C_1v60 tt_025C_1v80 ff_n40C_1v95; do
  echo
  echo "== bypass $corner, rst_n at the worst recovery and removal paths"
  for kind in setup:recovery hold:removal; do
    file=$dir/timing/bypass/$corner/${kind%%:*}.rpt
    line=$(awk -v check="${kind#*:}" '/^Endpoint:/{e=$2} $0 ~ "\\(" check " check"{c=1}
      c && /input external delay/{t=$(NF-4)} c && /slack \(/{printf "%s %s ns after the clk edge, slack %s\n", check, t, $1; exit}' \
      "$file" 2>/dev/null)
    if [ -z "$line" ]; then
      echo "   no ${kind#*:} path in $file"
      status=1
      continue
    fi
    echo "   $line"
  done
done
for net in VPWR VGND; do
  file=$dir/ir/$net.log
  echo
  echo "== IR $net"
  if ! grep -q "Percentage drop" "$file" 2>/dev/null; then
    echo "   missing: IR summary in $file"
    status=1
    continue
  fi
  sed -n '/IR report/,/Percentage drop/p' "$file" | grep -v "^#" | sed 's/^/   /'
done
exit $status
