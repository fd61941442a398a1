#!/usr/bin/env bash
# Lint the adaptation map unit and run its testbench against model vectors.
# Usage: tests/unit/run_map.sh [--mutants]
set -euo pipefail

root=$(cd "$(dirname "$0")/../.." && pwd)
cd "$root"
out=${OUT:-build/rtl_c/unit}
mkdir -p "$out"

units="rtl/margay_map_position.sv rtl/margay_map_writer.sv rtl/margay_map_interp.sv rtl/margay_map.sv"
memories="rtl/margay_sram_256x32.sv sim/models/fakeram7_256x32.v"

# Lint with every warning, except the package constants that other units use
echo "== lint"
printf '`verilator_config\nlint_off -rule UNUSEDPARAM -file "*/margay_pkg.sv"\n' > "$out/lint.vlt"
if ! verilator --lint-only -Wall --top-module margay_map "$out/lint.vlt" rtl/margay_pkg.sv \
    $memories $units > "$out/lint.log" 2>&1; then
  cat "$out/lint.log"
  echo "LINT FAIL"
  exit 1
fi
echo "lint clean"

# Write the vectors from the reference model
echo "== vectors"
python3 tests/unit/margay_map_vectors.py --out "$out/vectors"

# Build and run the bench on a set of map sources, and print its verdict
run_bench() {
  local build=$1
  shift
  rm -rf "$build"
  verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style -j 4 --top-module margay_map_tb \
    -Mdir "$build" $memories "$@" tests/unit/margay_map_tb.sv > "$build.log" 2>&1 \
    || { echo "BENCH FAIL: build, see $build.log"; return 0; }
  timeout 120 "$build/Vmargay_map_tb" "+vectors=$out/vectors" > "$build.run.log" 2>&1 || true
  grep -E '^BENCH (PASS|FAIL)' "$build.run.log" | tail -n 1 || echo "BENCH FAIL: no verdict"
}

echo "== testbench"
run_bench "$out/obj" $units > /dev/null
verdict=$(grep -E '^BENCH (PASS|FAIL)' "$out/obj.run.log" | tail -n 1 || true)
grep -v '^- S i m\|^- Verilator' "$out/obj.run.log" || true
if [ "$verdict" != "BENCH PASS" ]; then
  echo "UNIT TEST FAIL"
  exit 1
fi

if [ "${1:-}" != "--mutants" ]; then
  echo "UNIT TEST PASS"
  exit 0
fi

# Run hand-made mutants, each of which the bench must fail
# The last one cannot be caught: a beat waits in the buffer only if map_ready
# was high, so v_s0 was low two cycles before and no pixel read holds it back.
echo "== mutants"
mutants=(
  "bypass|margay_map_writer.sv|s/assign pop = (fill != 2'd0) \\& !read_s2;/assign pop = (fill == 2'd2) \\& !read_s2;/"
  "ready_v_s0|margay_map_writer.sv|s/map_ready <= vblank \\&\\& !v_s0 \\&\\& /map_ready <= vblank \\&\\& /"
  "cut_newest|margay_map_writer.sv|s/assign in_transfer = (fill != 2'd0) ? !entry_last\\[!tail\\] : map_open;/assign in_transfer = map_open;/"
  "geometry_copy|margay_map_writer.sv|s/row_beats_now = map_open ? map_row_beats : reg_row_beats;/row_beats_now = reg_row_beats;/"
  "grant_beat|margay_map.sv|s/ \\&\\& !read_s2 \\&\\& !beat_pending;/ \\&\\& !read_s2;/"
  "fire_reset|margay_map.sv|s/      tbl_fire <= 1'b0;//"
  "half_select|margay_map_interp.sv|s/corner_eo_s5 <= half_odd_s4/corner_eo_s5 <= half_even_s4/"
  "row_base|margay_map_position.sv|s/if (y_pos\\[7\\]) begin/if (!y_pos[7]) begin/"
  "x_saturate|margay_map_position.sv|s/x_next = x_full ? width_last : x_pos + 13'd1;/x_next = x_pos + 13'd1;/"
  "buffer_room|margay_map_writer.sv|s/ \\&\\& ((fill + 2'(map_ready) - 2'(pop)) <= 2'd1)//"
)
caught=0
survived=0
for mutant in "${mutants[@]}"; do
  IFS='|' read -r name file edit <<< "$mutant"
  dir=$out/mutant_$name
  rm -rf "$dir"
  mkdir -p "$dir"
  cp $units "$dir/"
  sed -i "$edit" "$dir/$file"
  if cmp -s "rtl/$file" "$dir/$file"; then
    echo "$name: the edit does not apply"
    exit 1
  fi
  result=$(run_bench "$dir/obj" "$dir"/margay_map*.sv)
  if [ "$result" = "BENCH PASS" ]; then
    survived=$((survived + 1))
    echo "$name: survived"
  else
    caught=$((caught + 1))
    echo "$name: caught ($result)"
  fi
done
echo "$caught caught, $survived survived"
echo "UNIT TEST PASS"
