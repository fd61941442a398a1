#!/usr/bin/env bash
# Continuous-integration checks
set -u
cd "$(dirname "$0")/.."

passed=0
failed=0
failures=()

# Run one check and count it
check() {
  local name=$1
  shift
  echo "== $name: $*"
  local start=$SECONDS
  if "$@"; then
    passed=$((passed + 1))
    echo "== $name: pass ($((SECONDS - start)) s)"
  else
    failed=$((failed + 1))
    failures+=("$name")
    echo "== $name: FAIL ($((SECONDS - start)) s)"
  fi
}

# Run a sign-off group and demand its verdict line
signoff_check() {
  local log=$1
  shift
  signoff run "$@" 2>&1 | tee "$log"
  local status=${PIPESTATUS[0]}
  [ "$status" -eq 0 ] && grep -Eq "^SIGNOFF (PASS|OPEN|PARTIAL)" "$log"
}

mkdir -p build/ci

check model python3 -m pytest -q model
check xprop make xprop
check function signoff_check build/ci/function.log signoff/margay_pqe.toml \
  --only lock,design,bench,coverage,mutants -j 6 --out build/signoff/ci-function
check flow make ci-flow
check early signoff_check build/ci/early.log signoff/margay_pqe.toml \
  --early build/flow/placed.def --out build/signoff/ci-early
check gating-rtl make gating-rtl
check reuse-bench make reuse-bench
check memory-clocks make memory-clocks

for name in "${failures[@]}"; do
  echo "failed: $name"
done
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
