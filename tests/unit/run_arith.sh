#!/usr/bin/env bash
# Booth multiplier and prefix adder benches
set -euo pipefail

root=$(cd "$(dirname "$0")/../.." && pwd)
cd "$root"
out=${OUT:-build/rtl_a/arith}
rtl=${RTL:-rtl}
mkdir -p "$out"

# Multiplier cases: A, B, width, addend, summed, random pairs (0 sweeps all)
multipliers=(
  "1 1 2 0 0 0"
  "1 2 3 1 1 0"
  "2 1 3 0 0 0"
  "3 3 6 5 0 0"
  "4 5 9 0 1 0"
  "5 4 9 17 0 0"
  "6 6 12 0 0 0"
  "7 8 15 100 1 0"
  "8 7 15 0 0 0"
  "8 8 16 255 0 0"
  "8 8 12 5 1 0"
  "9 6 13 64 0 0"
  "16 8 23 64 0 1000000"
  "16 8 23 0 0 1000000"
  "16 8 24 0 1 1000000"
  "20 20 40 32768 1 1000000"
  "20 20 40 32768 0 1000000"
)

# Adder cases: width, random pairs (0 sweeps all)
adders=("1 0" "2 0" "3 0" "5 0" "7 0" "8 0" "23 1000000" "40 1000000")

failed=0
run_case() {
  local name=$1
  shift
  echo "=== $name"
  rm -rf "$out/$name"
  if ! verilator --binary -Wno-fatal -Wno-lint -Wno-style -j 4 -Mdir "$out/$name" "$@" \
      "$rtl/margay_prefix_adder.sv" "$rtl/margay_booth_mult.sv" > "$out/$name.build.log" 2>&1; then
    echo "build failed, see $out/$name.build.log"
    failed=1
    return
  fi
  "$out/$name/V$top" | grep -v '^- ' | tee "$out/$name.log"
  if [ "$(tail -n 1 "$out/$name.log")" != "BENCH PASS" ]; then
    failed=1
  fi
}

for case in "${multipliers[@]}"; do
  read -r a b width addend summed count <<< "$case"
  top=margay_booth_mult_tb
  run_case "mult_${a}x${b}_w${width}_k${addend}_s${summed}" --top-module $top \
    -GA_WIDTH="$a" -GB_WIDTH="$b" -GWIDTH="$width" -GADDEND="$addend" -GSUMMED="$summed" \
    -GRANDOM_COUNT="$count" tests/unit/margay_booth_mult_tb.sv
done

for case in "${adders[@]}"; do
  read -r width count <<< "$case"
  top=margay_prefix_adder_tb
  run_case "adder_w${width}" --top-module $top -GWIDTH="$width" -GRANDOM_COUNT="$count" \
    tests/unit/margay_prefix_adder_tb.sv
done

if [ $failed -ne 0 ]; then
  echo "ARITH TESTS FAIL"
  exit 1
fi
echo "ARITH TESTS PASS"
