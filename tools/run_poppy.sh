#!/usr/bin/env bash
# Run the top-level testbench in Poppy, four-state
set -euo pipefail

# Kit location, from the Makefile
: "${PLATFORM_DIR:?is not set. Run through make or point it at the ASAP7 platform folder.}"

root=$(cd "$(dirname "$0")/.." && pwd)
build=${BUILD_DIR:-$root/build/tb/poppy}
period=${PERIOD_NS:-0.800}
cells=${CELL_MODELS:-$PLATFORM_DIR/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v}

# The resets run also starts the design from a random state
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
  "+test=resets +seed=5"
  "+test=axi +seed=7"
  "+test=blankcycles"
)
if [ $# -gt 0 ]; then
  chosen=()
  for name in "$@"; do
    for run in "${runs[@]}"; do
      case "$run" in "+test=$name"|"+test=$name "*) chosen+=("$run");; esac
    done
  done
  runs=("${chosen[@]}")
fi

# List the memory models, the design and the bench
cd "$root"
mkdir -p "$build"
{
  ls sim/models/*.v
  python3 -c 'import json; print("\n".join(json.load(open("design.json"))["files"]))'
  echo tb/margay_pqe_tb.sv
} > "$build/files.f"

failed=0
for run in "${runs[@]}"; do
  name=$(echo "$run" | sed 's/^+test=//; s/ .*//')
  extra=()
  if [ "$name" = resets ]; then
    extra=(--two-state=random:5 --two-state-module margay_pqe)
  fi
  # shellcheck disable=SC2086
  poppy sim -f "$build/files.f" -v "$cells" --timescale 1ns/1ps --top margay_pqe_tb \
    --cache "$build/cache" --threads 4 "${extra[@]}" $run +period_ns=$period > "$build/$name.log" 2>&1 || true
  if [ "$(grep -v '^$' "$build/$name.log" | tail -1)" = "BENCH PASS" ] \
     && ! grep -q 'BENCH FAIL\|ERROR' "$build/$name.log"; then
    echo "$name PASS"
  else
    echo "$name FAIL ($build/$name.log)"
    grep -m 3 'BENCH FAIL\|ERROR' "$build/$name.log" | sed 's/^/    /'
    failed=1
  fi
done
exit $failed
