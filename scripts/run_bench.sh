#!/usr/bin/env bash
# Build the top-level testbench in Verilator and run some or all of its runs
set -euo pipefail

# Kit location, from the Makefile
: "${PLATFORM_DIR:?is not set. Run through make or point it at the ASAP7 platform folder.}"

root=$(cd "$(dirname "$0")/.." && pwd)
build=${BUILD_DIR:-$root/build/tb}
period=${PERIOD_NS:-0.800}
threads=${THREADS:-4}

# Runs as in design.json: one line of plusargs each
runs=(
  "+test=smoke"
  "+test=extremes"
  "+test=twomaps +seed=2"
  "+test=bigmap"
  "+test=widemap +seed=3"
  "+test=adapt_off"
  "+test=workload"
  "+test=blanking"
  "+test=mapsync"
  "+test=resets +seed=5 +verilator+rand+reset+2 +verilator+seed+5"
  "+test=axi +seed=7"
  "+test=blankcycles"
)

# Pick runs by test name, for example: scripts/run_bench.sh smoke resets
if [ $# -gt 0 ]; then
  chosen=()
  for name in "$@"; do
    for run in "${runs[@]}"; do
      case "$run" in "+test=$name"|"+test=$name "*) chosen+=("$run");; esac
    done
  done
  runs=("${chosen[@]}")
fi

# Take the design's files from design.json, and the project's memory models
cd "$root"
mapfile -t files < <(python3 -c 'import json; print("\n".join(json.load(open("design.json"))["files"]))')
files=(sim/models/*.v "${files[@]}")

cells=${CELL_MODELS:-$PLATFORM_DIR/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v}
echo "building the testbench in $build"
mkdir -p "$build"
verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style --timescale 1ns/1ps \
  -j "$threads" --top-module margay_pqe_tb -Mdir "$build/obj" -o margay_pqe_tb \
  "${files[@]}" tb/margay_pqe_tb.sv -v "$cells" > "$build/build.log" 2>&1 || {
    tail -30 "$build/build.log"
    echo "build failed"
    exit 1
  }

# Run each entry and keep its log
failed=0
total_start=$(date +%s.%N)
for run in "${runs[@]}"; do
  name=$(echo "$run" | sed 's/^+test=//; s/ .*//')
  start=$(date +%s.%N)
  # shellcheck disable=SC2086
  "$build/obj/margay_pqe_tb" $run +period_ns=$period > "$build/$name.log" 2>&1 || true
  seconds=$(echo "$(date +%s.%N) - $start" | bc)
  last=$(grep -v '^- ' "$build/$name.log" | grep -v '^$' | tail -1)
  if [ "$last" = "BENCH PASS" ] && ! grep -q 'BENCH FAIL\|%Error' "$build/$name.log"; then
    printf '%-10s PASS %6.1f s  %s\n' "$name" "$seconds" "$(grep -h '^FIGURE' "$build/$name.log" | tr '\n' ' ')"
  else
    printf '%-10s FAIL %6.1f s  (%s)\n' "$name" "$seconds" "$build/$name.log"
    grep -m 5 'BENCH FAIL\|%Error' "$build/$name.log" | sed 's/^/    /'
    failed=1
  fi
done
printf 'all runs: %.1f s\n' "$(echo "$(date +%s.%N) - $total_start" | bc)"
exit $failed
