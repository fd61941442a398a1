#!/usr/bin/env bash
# Clock gate activity check in Poppy
set -euo pipefail

# Kit location, from the Makefile
: "${PLATFORM_DIR:?is not set. Run through make or point it at the ASAP7 platform folder.}"

root=$(cd "$(dirname "$0")/.." && pwd)
cd "$root"
mode=${1:-}
limit=${GATING_TIME_LIMIT:-300}
period=${PERIOD_NS:-0.800}
rtl_root=${RTL_ROOT:-.}
build=${BUILD_DIR:-build/gating}
bench=${GATING_BENCH:-tests/gating/margay_gating_tb.sv}
kit_seq=$PLATFORM_DIR/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v

fail() {
  echo "gating: FAIL $*"
  exit 1
}

# Simulate the bench once and keep its log
simulate() {
  local work=$1
  shift
  local status=0
  echo "gating: simulating in $work, at most $limit s"
  local start=$SECONDS
  timeout "$limit" poppy sim -f "$work/files.f" --timescale 1ns/1ps --top margay_gating_tb -nospecify \
    --threads 4 --cache "$build/cache_$label" +period_ns="$period" "$@" > "$work/sim.log" 2>&1 || status=$?
  grep '^gating: \|^GATING ' "$work/sim.log" || true
  echo "gating: simulation took $((SECONDS - start)) s"
  if [ $status -eq 124 ]; then
    fail "the simulation did not finish in $limit s ($work/sim.log)"
  fi
  return $status
}

# Demand the pass line and every count line
judge() {
  local work=$1
  local status=$2
  local log=$work/sim.log
  if grep -q '^GATING FAIL' "$log"; then
    fail "$(grep -m 1 '^GATING FAIL' "$log" | sed 's/^GATING FAIL: //') ($log)"
  fi
  if [ "$status" -ne 0 ]; then
    grep -m 5 -i 'error' "$log" | sed 's/^/    /' || true
    fail "the simulator exited with $status ($log)"
  fi
  local judged
  judged=$(sed -n 's/^gating: \([0-9]*\) rises judged from rise [0-9]*, [0-9]* in reset, [0-9]* with .*drained$/\1/p' "$log")
  [ -n "$judged" ] || fail "no line of judged rises ($log)"
  local number='\([0-9]*\)'
  for gate in 1 2 3 4; do
    local counts
    counts=$(sed -n "s/^gating: g$gate due $number pulsed_at_due $number not_due $number busy_not_due $number \
pulsed_not_due $number drained_pulses $number$/\1 \2 \3 \4 \5 \6/p" "$log")
    [ -n "$counts" ] || fail "no count line for g$gate ($log)"
    read -r due pulsed_at_due not_due busy_not_due pulsed_not_due drained_pulses <<< "$counts"

    # Hold the counts to the rule as well as the verdict
    [ $((due + not_due)) -eq "$judged" ] || fail "g$gate has $due due and $not_due not due of $judged rises ($log)"
    [ "$pulsed_at_due" -eq "$due" ] || fail "g$gate missed $((due - pulsed_at_due)) of $due due pulses ($log)"
    [ "$pulsed_not_due" -eq 0 ] || fail "g$gate pulsed in $pulsed_not_due of $not_due rises with its enable 0 ($log)"
    [ "$drained_pulses" -eq 0 ] || fail "g$gate pulsed in $drained_pulses rises with the pipeline drained ($log)"
    [ "$busy_not_due" -gt 0 ] || fail "g$gate was never due to close with pixels in the pipeline ($log)"
    echo "gating: g$gate pulsed in $pulsed_at_due of $due rises with its enable 1 and in none of $not_due with it 0" \
      "($busy_not_due of them with pixels in the pipeline)"
  done

  # Demand every memory's count line for the quiet blanking
  local memories=0
  local quiet=
  while read -r memory blank_rises pulsed rose; do
    memories=$((memories + 1))
    quiet=$blank_rises
    [ "$blank_rises" -gt 0 ] || fail "$memory was judged in no rise of vertical blanking ($log)"
    [ "$pulsed" -eq 0 ] && [ "$rose" -eq 0 ] \
      || fail "$memory pulsed in $pulsed of $blank_rises rises of vertical blanking with no beat or table access ($log)"
  done < <(sed -n "s/^gating: memory \([a-z_.]*\) blank_rises $number pulsed $number rose $number$/\1 \2 \3 \4/p" "$log")
  [ "$memories" -eq 9 ] || fail "$memories memory count lines, not 9 ($log)"
  echo "gating: all 9 memory clocks idle in $quiet rises of vertical blanking with no beat or table access"
  [ "$(grep -c '^GATING PASS$' "$log")" -eq 1 ] || fail "no pass line ($log)"
}

case "$mode" in
  rtl)
    label=rtl
    [ "$rtl_root" = . ] || label=rtl-$(basename "$rtl_root")
    label=${LABEL:-$label}
    work=$build/$label
    mkdir -p "$work"

    # List the design from its description, then the memory models and the bench
    python3 -c 'import json,sys; print("\n".join(sys.argv[1] + "/" + f for f in json.load(open("design.json"))["files"]))' \
      "$rtl_root" > "$work/files.f"
    for file in $(cat "$work/files.f"); do
      [ -f "$file" ] || fail "no design file $file"
    done
    ls sim/models/*.v >> "$work/files.f"
    echo "-v $kit_seq" >> "$work/files.f"
    echo "$bench" >> "$work/files.f"
    echo "gating: RTL from $rtl_root"

    status=0
    simulate "$work" || status=$?
    judge "$work" $status
    echo "gating: PASS on the RTL in $rtl_root"
    ;;

  netlist|power)
    netlist=${2:-build/flow/final.v}
    [ -f "$netlist" ] || fail "no netlist $netlist"
    label=${LABEL:-$mode-$(basename "$netlist" .v)}
    work=$build/$label
    mkdir -p "$work"
    echo "gating: netlist $netlist"

    # Count the flops behind each gate and write the cell models
    rm -f "$work/cells.v"
    if ! python3 scripts/gating_flops.py "$netlist" --cells "$work/cells.v" | tee "$work/flops.txt"; then
      fail "the flops behind the gates could not be counted"
    fi
    {
      echo "$work/cells.v"
      ls sim/models/*.v
      echo "$netlist"
      echo "$bench"
    } > "$work/files.f"

    if [ "$mode" = netlist ]; then
      status=0
      simulate "$work" +define+GATE_NETLIST || status=$?
      judge "$work" $status
      echo "gating: PASS on $netlist"
      exit 0
    fi

    # Dump a window of full-rate lines and one of drained blanking
    # The timer's clocks are those of the constraints, so the windows run
    # at 800 ps whatever PERIOD_NS says.
    period=0.800
    spef=${SPEF:-build/handoff/margay_pqe.spef}
    [ -f "$spef" ] || fail "no parasitics $spef"
    # The frame of 256 x 4 has the map geometry of the workload case, so its
    # map and table set serve as they are.
    case_dir=tests/cases/workload
    for window in active blank; do
      status=0
      simulate "$work" +define+GATE_NETLIST +window=$window +width=256 +window_cycles=400 \
        +tables=$case_dir/tables0.hex +map=$case_dir/frame0_map.hex +vcd="$work/$window.vcd" || status=$?
      cp "$work/sim.log" "$work/sim_$window.log"
      [ $status -eq 0 ] || fail "the $window window run exited with $status ($work/sim_$window.log)"
      grep -q '^GATING WINDOW DONE$' "$work/sim.log" || fail "the $window window was not written ($work/sim_$window.log)"
      if grep -q 'gating: error' "$work/sim.log"; then
        fail "the $window window run reported errors ($work/sim_$window.log)"
      fi
      codes=$(sed -n 's/^gating: window of [0-9]* cycles written, \([0-9]*\) codes out, \([0-9]*\) of them unknown$/\1 \2/p' "$work/sim.log")
      [ -n "$codes" ] || fail "no window line in $work/sim_$window.log"
      read -r codes_out codes_unknown <<< "$codes"
      if [ "$window" = active ] && { [ "$codes_out" -eq 0 ] || [ "$codes_unknown" -ne 0 ]; }; then
        fail "the active window had $codes_out codes out, $codes_unknown of them unknown"
      fi
      if [ "$window" = blank ] && [ "$codes_out" -ne 0 ]; then
        fail "the blank window had $codes_out codes out"
      fi
    done
    python3 scripts/gating_power.py --netlist "$netlist" --spef "$spef" --scope margay_gating_tb/dut \
      --active "$work/active.vcd" --blank "$work/blank.vcd" --out "$work" || fail "the power estimate failed"
    ;;

  *)
    echo "usage: tools/gating_check.sh rtl | netlist [FILE] | power [FILE]"
    fail "no mode given"
    ;;
esac
