#!/usr/bin/env bash
# Booth multiplier and prefix adder proofs
set -euo pipefail

root=$(cd "$(dirname "$0")/../.." && pwd)
cd "$root"
out=$(realpath -m "${OUT:-build/rtl_a/proof}")
rtl=$(realpath "${RTL:-rtl}")
export TMPDIR=/tmp
failed=0

# Stage the sources where the prover reads them
rm -rf "$out"
mkdir -p "$out/src/rtl" "$out/src/tests/unit"
cp "$rtl/margay_prefix_adder.sv" "$rtl/margay_booth_mult.sv" "$out/src/rtl/"
cp tests/unit/margay_prefix_adder_proof.sv tests/unit/margay_booth_mult_proof.sv \
  tests/unit/margay_prefix_adder.sby tests/unit/prove_booth_mult.tcl "$out/src/tests/unit/"

# Prove the adder at 23 and 40 bits
echo "=== prefix adder"
for task in w23 w40; do
  status=0
  (cd "$out/src" && sby -f --prefix "$out/adder" tests/unit/margay_prefix_adder.sby "$task") \
    > "$out/adder_$task.log" 2>&1 || status=$?
  verdict=$(grep -o "DONE (PASS\|DONE (FAIL\|DONE ([A-Z]*" "$out/adder_$task.log" | tail -n 1 || true)
  echo "$task: ${verdict:-no verdict}, exit $status"
  if [ $status -ne 0 ] || [ "$verdict" != "DONE (PASS" ]; then
    failed=1
  fi
done

# Prove the multipliers of the map interpolator
echo "=== Booth multiplier"
for case in "16 8 23 64 0" "16 8 23 0 0"; do
  read -r a b width addend summed <<< "$case"
  log="$out/mult_${a}x${b}_w${width}_k${addend}_s${summed}.log"
  status=0
  (cd "$out/src" && yosys -q -c tests/unit/prove_booth_mult.tcl -- rtl "$a" "$b" "$width" "$addend" "$summed") \
    > "$log" 2>&1 || status=$?
  tail -n 1 "$log"
  if [ $status -ne 0 ] || ! tail -n 1 "$log" | grep -q "^PROOF PASS"; then
    failed=1
  fi
done

if [ $failed -ne 0 ]; then
  echo "ARITH PROOFS FAIL"
  exit 1
fi
echo "ARITH PROOFS PASS"
