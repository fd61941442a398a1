#!/usr/bin/env bash
# Run the datapath unit testbenches against vectors from margay_ref.py.
# Usage: tests/unit/run.sh [unit ...]   with P (14 to 18) and OUT in the environment
set -euo pipefail

root=$(cd "$(dirname "$0")/../.." && pwd)
cd "$root"
width=${P:-16}
out=${OUT:-build/rtl_a/unit}
units=${*:-luma curve exp2 gain pq}

# Write random vectors, and sweeps of every Y and every G
python3 tests/unit/margay_ref.py --out "$out/p$width" --arg-width "$width"
python3 tests/unit/margay_ref.py --out "$out/p${width}_sweep" --arg-width "$width" --sweep

failed=0
run_bench() {
  local unit=$1 vectors=$2 log=$3
  local count
  count=$(wc -l < "$vectors/$unit.hex")
  "$build/Vmargay_${unit}_tb" "+vectors=$vectors" "+count=$count" | tee "$log"
  if [ "$(grep -v '^- ' "$log" | tail -n 1)" != "BENCH PASS" ]; then
    failed=1
  fi
}

for unit in $units; do
  echo "=== margay_$unit, P = $width"
  build=$out/obj_${unit}_p$width
  rm -rf "$build"

  # Build the testbench
  if ! verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style -j 4 \
      --top-module "margay_${unit}_tb" -GP="$width" -Mdir "$build" \
      rtl/margay_tables_pkg.sv rtl/margay_sram_256x64.sv rtl/margay_sram_32x46.sv \
      sim/models/fakeram_256x64.v sim/models/fakeram_32x46.v \
      "rtl/margay_$unit.sv" "tests/unit/margay_${unit}_tb.sv" > "$build.log" 2>&1; then
    echo "build failed, see $build.log"
    failed=1
    continue
  fi

  # Run the random vectors, then the sweep where there is one
  run_bench "$unit" "$out/p$width" "$build.run.log"
  if [ -f "$out/p${width}_sweep/$unit.hex" ]; then
    echo "--- sweep"
    run_bench "$unit" "$out/p${width}_sweep" "$build.sweep.log"
  fi
done

if [ $failed -ne 0 ]; then
  echo "UNIT TESTS FAIL"
  exit 1
fi
echo "UNIT TESTS PASS"
