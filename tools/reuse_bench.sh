#!/usr/bin/env bash
# Map word reuse testbench in Poppy, four-state
set -euo pipefail

# Kit location, from the Makefile
: "${PLATFORM_DIR:?is not set. Run through make or point it at the ASAP7 platform folder.}"

root=$(cd "$(dirname "$0")/.." && pwd)
cd "$root"
mode=${1:-}
build=${BUILD_DIR:-build/reuse}
rtl_root=${RTL_ROOT:-.}
limit=${REUSE_TIME_LIMIT:-300}
period=${PERIOD_NS:-0.800}
program=${REUSE_PROGRAM:-tests/cases/reuse/program.hex}
bench=tb/margay_reuse_tb.sv
kit_seq=$PLATFORM_DIR/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v

fail() {
  echo "reuse bench: FAIL $*"
  exit 1
}

[ -f "$program" ] || fail "no program $program (python3 tests/gen_reuse_cases.py writes it)"

case "$mode" in
  rtl)
    label=${LABEL:-rtl}
    work=$build/$label
    mkdir -p "$work"

    # List the design from its description, then the memory models, the kit's flops and the bench
    python3 -c 'import json,sys; print("\n".join(sys.argv[1] + "/" + f for f in json.load(open("design.json"))["files"]))' \
      "$rtl_root" > "$work/files.f"
    for file in $(cat "$work/files.f"); do
      [ -f "$file" ] || fail "no design file $file"
    done
    ls sim/models/*.v >> "$work/files.f"
    echo "-v $kit_seq" >> "$work/files.f"
    echo "$bench" >> "$work/files.f"
    echo "reuse bench: RTL from $rtl_root"
    extra=()
    ;;

  netlist)
    netlist=${2:-}
    [ -n "$netlist" ] && [ -f "$netlist" ] || fail "no netlist ${netlist:-given}"
    label=${LABEL:-netlist-$(basename "$netlist" .v)}
    work=$build/$label
    mkdir -p "$work"
    echo "reuse bench: netlist $netlist"

    # Write the models of the netlist's cells
    rm -f "$work/cells.v"
    python3 scripts/gating_flops.py "$netlist" --cells "$work/cells.v" > "$work/cells.log" 2>&1 || {
      tail -5 "$work/cells.log"
      fail "the cell models could not be written"
    }
    {
      echo "$work/cells.v"
      ls sim/models/*.v
      echo "$netlist"
      echo "$bench"
    } > "$work/files.f"
    # The netlist carries no delays
    extra=(-nospecify)
    ;;

  *)
    echo "usage: tools/reuse_bench.sh rtl | netlist FILE"
    fail "no mode given"
    ;;
esac

# Simulate, showing the bench's progress, and demand its pass line
echo "reuse bench: simulating in $work, at most $limit s"
start=$SECONDS
status=0
timeout "$limit" poppy sim -f "$work/files.f" --timescale 1ns/1ps --top margay_reuse_tb "${extra[@]}" \
  --threads 4 --cache "$work/cache" +program="$program" +period_ns="$period" > "$work/sim.log" 2>&1 || status=$?
grep '^reuse: \|^REUSE ' "$work/sim.log" || true
echo "reuse bench: simulation took $((SECONDS - start)) s"
if [ $status -eq 124 ]; then
  fail "the simulation did not finish in $limit s ($work/sim.log)"
fi
last=$(grep -v '^$' "$work/sim.log" | tail -1)
if [ $status -ne 0 ] || [ "$last" != "REUSE PASS" ] || grep -q '^REUSE FAIL' "$work/sim.log"; then
  grep -m 5 -i 'error' "$work/sim.log" | grep -v '^reuse: ' | sed 's/^/    /' || true
  fail "(exit $status, $work/sim.log)"
fi
echo "reuse bench: PASS on ${netlist:-the RTL in $rtl_root}"
