#!/bin/bash
# Compares two layout databases of the same stage, part by part (scripts/db_dump.tcl): the DEF, the global-route
# guides and the pins' access points, and says whether the database files are equal byte for byte.
# usage: scripts/db_compare.sh A.odb B.odb OUTDIR
# Exits 0 when every part is equal, 1 when a part differs, 2 when a database can't be read or dumped.
if [ $# -ne 3 ]; then
  echo "usage: $0 A.odb B.odb OUTDIR" >&2
  exit 2
fi
a=$1 b=$2 out=$3
openroad=${OPENROAD:-openroad}
mkdir -p "$out"
for side in a b; do
  file=${!side}
  CHECK_DB=$file DUMP=$out/$side $openroad -exit -no_splash "$(dirname "$0")/db_dump.tcl" > "$out/$side.log" 2>&1 &
done
wait
status=0
for side in a b; do
  if ! grep -q "^dump of " "$out/$side.log"; then
    echo "FAIL  $side: ${!side} was not dumped (see $out/$side.log)"
    tail -3 "$out/$side.log"
    exit 2
  fi
  grep "^dump of " "$out/$side.log"
done
for part in def guides access; do
  # The DEF's header names the date of writing.
  if [ $part = def ]; then
    filter() { grep -v '^#' "$1" | grep -v '^\s*$'; }
  else
    filter() { cat "$1"; }
  fi
  lines=$(diff <(filter "$out/a.$part") <(filter "$out/b.$part") | grep -c '^[<>]')
  if [ "$lines" -eq 0 ]; then
    echo "same  $part ($(filter "$out/a.$part" | wc -l) lines)"
  else
    echo "DIFF  $part: $lines lines differ"
    status=1
  fi
done
if cmp -s "$a" "$b"; then
  echo "same  database files, byte for byte"
else
  echo "note  the database files differ in $(cmp -l "$a" "$b" 2>/dev/null | wc -l) bytes (sizes $(stat -c %s "$a") and $(stat -c %s "$b")):" \
    "what the parts above do not hold, such as database ids, differs"
fi
exit $status
