#!/bin/bash
# Host and tool versions for a run record: CPU model, core count, memory, load, and the version line of each tool
# that the flow and sign-off use. usage: scripts/host_record.sh [LABEL] >> FILE
# A tool that is missing or prints no version is written as such, and the script then exits non-zero.
status=0
echo "== host record${1:+ ($1)}, $(date -u '+%Y-%m-%d %H:%M:%S UTC')"
echo "cpu: $(lscpu | sed -n 's/^Model name: *//p' | head -1), $(nproc) cores"
echo "memory: $(free -g | awk '/^Mem:/ {print $2 " GiB, " $7 " GiB available"}')"
echo "load: $(cut -d' ' -f1-3 /proc/loadavg)"
version() {
  local name=$1
  shift
  local line
  line=$("$@" 2>&1 | grep -v '^\s*$' | head -1)
  if [ -z "$line" ] || ! command -v "$1" > /dev/null; then
    echo "$name: missing"
    status=1
  else
    echo "$name: $line"
  fi
}
version openroad openroad -version
version yosys yosys -V
version signoff signoff --version
version verilator verilator --version
version iverilog iverilog -V
version klayout klayout -v
version python3 python3 --version
exit $status
