#!/usr/bin/env bash
set -uo pipefail

here=$(cd "$(dirname "$0")" && pwd)
netlist=$1
out=$2
cells=$3
mkdir -p "$out"

if [ ! -f "$netlist" ]; then
  echo "scan-shift: no netlist at $netlist"
  exit 1
fi

# CHAINS FROM THE NETLIST
python3 "$here/scan_chains.py" "$netlist" "$out/chains.svh" || exit 1

# SHIFT SIMULATION
if ! iverilog -g2012 -I "$out" -o "$out/scan.vvp" -s scan_tb \
    "$here/scan_tb.sv" "$netlist" model/fakeregfile_128x64.v "$cells" >"$out/compile.log" 2>&1; then
  grep -v -e 'sorry: ifnone' "$out/compile.log" | head -20
  echo "scan-shift: compile failed, see $out/compile.log"
  exit 1
fi
timeout 1200 vvp -n "$out/scan.vvp" >"$out/scan.log" 2>&1
status=$?
grep -v -e '\$finish called' "$out/scan.log"
summary=$(grep -E '^[0-9]+ passed, [0-9]+ failed$' "$out/scan.log" | tail -n 1)
if [ $status -ne 0 ] || [ -z "$summary" ]; then
  echo "scan-shift: simulation did not finish (status $status)"
  exit 1
fi
[[ $summary =~ ^[0-9]+\ passed,\ 0\ failed$ ]]
