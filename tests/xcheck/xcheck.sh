#!/usr/bin/env bash
set -uo pipefail

here=$(cd "$(dirname "$0")" && pwd)
out=$1
cells=$2
shift 2
mkdir -p "$out"

total_passed=0
total_failed=0

while [ $# -ge 2 ]; do
  name=$1
  files=$2
  shift 2

  # NETLIST FROM A DATABASE
  if [[ $files == *.odb ]]; then
    if ! NETLIST_DB=$files NETLIST_OUT=$out/$name.v ${OPENROAD_EXE:-openroad} -no_init -no_splash -exit \
        "$here/../scan/write_netlist.tcl" >"$out/$name.write.log" 2>&1; then
      echo "xcheck $name: no netlist written from $files, see $out/$name.write.log"
      total_failed=$((total_failed + 1))
      continue
    fi
    files=$out/$name.v
  fi

  # COMPILE
  for file in $files; do
    if [ ! -f "$file" ]; then
      echo "xcheck $name: missing $file"
      total_failed=$((total_failed + 1))
      continue 2
    fi
  done
  if ! iverilog -g2012 -o "$out/$name.vvp" -s xcheck_tb \
      "$here/xcheck_tb.sv" $files model/fakeregfile_128x64.v "$cells" >"$out/$name.compile.log" 2>&1; then
    grep -v -e 'sorry: ifnone' "$out/$name.compile.log" | head -20
    echo "xcheck $name: compile failed, see $out/$name.compile.log"
    total_failed=$((total_failed + 1))
    continue
  fi

  # RUN
  timeout 600 vvp -n "$out/$name.vvp" >"$out/$name.log" 2>&1
  status=$?
  grep -v -e '\$finish called' "$out/$name.log" | sed "s/^/xcheck $name: /"
  summary=$(grep -E '^[0-9]+ passed, [0-9]+ failed$' "$out/$name.log" | tail -n 1)
  if [ $status -ne 0 ] || ! [[ $summary =~ ^([0-9]+)\ passed,\ ([0-9]+)\ failed$ ]]; then
    echo "xcheck $name: simulation did not finish (status $status)"
    total_failed=$((total_failed + 1))
    continue
  fi
  total_passed=$((total_passed + BASH_REMATCH[1]))
  total_failed=$((total_failed + BASH_REMATCH[2]))
done

echo "$total_passed passed, $total_failed failed"
[ "$total_failed" -eq 0 ]
