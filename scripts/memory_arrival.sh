#!/usr/bin/env bash
# Memory clock arrival on the final layout
set -euo pipefail
cd "$(dirname "$0")/.."

: "${PLATFORM_DIR:?run through make, which sets the kit location}"
netlist=${1:-build/flow/final.v}
parasitics=${2:-build/signoff/margay_pqe/parasitics}
out=${3:-build/memory_arrival}
corners=(SS TT FF)

# Limits. The slew limit is the specification's clock-pin limit for ASAP7,
# which the limits file does not carry. At SS a memory may arrive up to the
# window after its registers' mean, which its read path can spend.
slew_limit_ps=60
mean_window_ps=10

fail() {
  echo "MEMORY ARRIVAL FAIL: $*"
  exit 1
}

# Find the netlist and one extraction per corner. A single file serves
# every corner, as the kit has one set of extraction rules.
[ -s "$netlist" ] || fail "no netlist $netlist"
declare -A spef
for corner in "${corners[@]}"; do
  if [ -d "$parasitics" ]; then
    spef[$corner]=$parasitics/$corner.spef
  else
    spef[$corner]=$parasitics
  fi
  [ -s "${spef[$corner]}" ] || fail "no parasitics ${spef[$corner]} for $corner"
done
rm -rf "$out"
mkdir -p "$out"
echo "memory arrival: $netlist with ${spef[SS]}, ${spef[TT]} and ${spef[FF]}"

# Time each corner in a session of its own, side by side. The flow's
# settings want a build folder, which these sessions only name.
pids=()
for corner in "${corners[@]}"; do
  FLOW_DIR=$(dirname "$netlist") ARRIVAL_CORNER=$corner ARRIVAL_NETLIST=$netlist ARRIVAL_SPEF=${spef[$corner]} \
    ARRIVAL_OUT=$out/$corner.tsv ARRIVAL_SLEW_PS=$slew_limit_ps ARRIVAL_MEAN_WINDOW_PS=$mean_window_ps \
    sta -no_init -exit scripts/memory_arrival.tcl > "$out/$corner.log" 2>&1 &
  pids+=($!)
done
broken=()
for index in "${!corners[@]}"; do
  corner=${corners[$index]}
  status=0
  wait "${pids[$index]}" || status=$?
  if [ $status -ne 0 ] || grep -q "^Error" "$out/$corner.log" || [ "$(tail -n 1 "$out/$corner.tsv" 2>/dev/null | cut -f1)" != done ]; then
    grep -E "^Error|memory arrival:" "$out/$corner.log" | tail -n 3 || true
    broken+=("$corner")
  else
    echo "memory arrival: $corner timed"
  fi
done
[ ${#broken[@]} -eq 0 ] || fail "the timer did not finish at ${broken[*]}, see $out/<corner>.log"

# Gather the corners into one table
table=$out/memory_arrival.tsv
head -n 1 "$out/SS.tsv" > "$table"
for corner in "${corners[@]}"; do
  sed '1d;$d' "$out/$corner.tsv" >> "$table"
  count=$(tail -n 1 "$out/$corner.tsv" | cut -f2)
  [ "$count" -eq 9 ] || fail "$count memories found at $corner, not nine"
done
column -t -s $'\t' "$table" 2>/dev/null || cat "$table"

# Name every memory over a limit
faults=()
while IFS=$'\t' read -r memory gate corner arrival earliest mean after_earliest after_mean slew hold registers earliest_register verdict; do
  for rule in ${verdict//,/ }; do
    case $rule in
      pass) ;;
      after_earliest) faults+=("$memory at $corner ${after_earliest} ps after its earliest register $earliest_register") ;;
      after_mean) faults+=("$memory at $corner ${after_mean} ps after its registers' mean, over ${mean_window_ps} ps") ;;
      slew) faults+=("$memory at $corner slew ${slew} ps, over ${slew_limit_ps} ps") ;;
      *) fail "unknown verdict '$rule' for $memory at $corner" ;;
    esac
  done
done < <(tail -n +2 "$table")
for fault in "${faults[@]}"; do
  echo "memory arrival: $fault"
done
[ ${#faults[@]} -eq 0 ] || fail "$(printf '%s; ' "${faults[@]}" | sed 's/; $//')"
echo "MEMORY ARRIVAL PASS"
