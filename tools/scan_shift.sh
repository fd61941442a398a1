#!/usr/bin/env bash
# Scan shift simulation of a layout netlist in Poppy
set -euo pipefail

root=$(cd "$(dirname "$0")/.." && pwd)
build=${BUILD_DIR:-$root/build/scan}
flow=${FLOW_DIR:-$root/build/flow}
patch=${SCAN_PATCH:-}
limit=${SCAN_TIME_LIMIT:-300}
seed=${SEED:-1}
cd "$root"

# Take the netlist given, or the newest that the flow wrote
netlist=${1:-}
if [ -z "$netlist" ]; then
  netlist=$(ls -t "$flow"/final.v "$flow"/placed.v 2>/dev/null | head -1 || true)
fi
if [ -z "$netlist" ] || [ ! -f "$netlist" ]; then
  echo "scan shift: FAIL no netlist (${netlist:-none in $flow})"
  exit 1
fi
echo "scan shift: netlist $netlist"

# Trace the chains and write the expectation and cell models
rm -f "$build/scan_expect.svh" "$build/cells.v" "$build/shift.log"
mkdir -p "$build"
# A metal-only patch may stitch spare flops into the chains
if [ -n "$patch" ]; then
  echo "scan shift: spare flops of $patch join the chains"
fi
python3 scripts/scan_chains.py "$netlist" --out "$build" --flow-list "$flow/scan_chains.txt" ${patch:+--patch "$patch"} || {
  echo "scan shift: FAIL the chains could not be traced"
  exit 1
}
{
  echo "$build/cells.v"
  ls sim/models/*.v
  echo "$netlist"
  echo tests/scan/margay_scan_tb.sv
} > "$build/files.f"

# Shift with both clocks at 5 ns. The cell models run without their
# specify blocks, since the netlist carries no delays.
echo "scan shift: simulating, at most $limit s"
status=0
timeout "$limit" poppy sim -f "$build/files.f" +incdir+"$build" --timescale 1ns/1ps --top margay_scan_tb \
  -nospecify --threads 4 --cache "$build/cache" +seed="$seed" > "$build/shift.log" 2>&1 || status=$?
grep '^scan: \|SCAN \(PASS\|FAIL\)' "$build/shift.log" || true
if [ $status -eq 124 ]; then
  echo "scan shift: FAIL the simulation did not finish in $limit s"
  exit 1
fi
if [ $status -ne 0 ] || [ "$(grep -c '^SCAN PASS' "$build/shift.log")" -ne 1 ] || grep -q 'SCAN FAIL' "$build/shift.log"; then
  echo "scan shift: FAIL (exit $status, $build/shift.log)"
  grep -m 5 -i 'error' "$build/shift.log" | sed 's/^/    /' || true
  exit 1
fi
echo "scan shift: PASS on $netlist"
