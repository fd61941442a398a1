#!/usr/bin/env bash
# Memory clock check in Poppy
set -euo pipefail

# Kit location, from the Makefile
: "${PLATFORM_DIR:?is not set. Run through make or point it at the ASAP7 platform folder.}"

root=$(cd "$(dirname "$0")/.." && pwd)
cd "$root"
mode=${1:-}
limit=${MEMCLOCK_TIME_LIMIT:-1800}
period=${PERIOD_NS:-0.800}
rtl_root=${RTL_ROOT:-.}
build=${BUILD_DIR:-build/memclock}
wrapper=tests/memclock/margay_memclock_tb.sv
reuse_program=${REUSE_PROGRAM:-tests/cases/reuse/program.hex}
kit_seq=$PLATFORM_DIR/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v

fail() {
  echo "memclock: $*"
  echo "MEMCLOCK FAIL: $*"
  exit 1
}
trap 'echo "MEMCLOCK FAIL: the check stopped at line $LINENO of $0"' ERR

[ -f "$reuse_program" ] || fail "no reuse program $reuse_program (python3 tests/gen_reuse_cases.py writes it)"

case "$mode" in
  rtl)
    label=rtl
    [ "$rtl_root" = . ] || label=rtl-$(basename "$rtl_root")
    label=${LABEL:-$label}
    work=$build/$label
    mkdir -p "$work"

    # List the memory models, the design from its description and the kit's flops
    python3 -c 'import json,sys; print("\n".join(sys.argv[1] + "/" + f for f in json.load(open("design.json"))["files"]))' \
      "$rtl_root" > "$work/design.f"
    for file in $(cat "$work/design.f"); do
      [ -f "$file" ] || fail "no design file $file"
    done
    {
      ls sim/models/*.v
      cat "$work/design.f"
      echo "-v $kit_seq"
    } > "$work/design_files.f"
    options=()
    echo "memclock: RTL from $rtl_root"
    ;;

  netlist)
    netlist=${2:-}
    [ -n "$netlist" ] || fail "no netlist given"
    [ -f "$netlist" ] || fail "no netlist $netlist"
    label=${LABEL:-netlist-$(basename "$netlist" .v)}
    work=$build/$label
    mkdir -p "$work"
    echo "memclock: netlist $netlist"

    # Find the probed registers and write the cell models
    rm -f "$work/memclock_probes.svh" "$work/cells.v"
    python3 tests/memclock/netlist_probes.py "$netlist" --probes "$work/memclock_probes.svh" --cells "$work/cells.v" \
      || fail "the netlist's probes could not be written"
    {
      echo "$work/cells.v"
      ls sim/models/*.v
      echo "$netlist"
    } > "$work/design_files.f"
    options=(+define+GATE_NETLIST +incdir+"$work" -nospecify)
    ;;

  *)
    echo "usage: tools/memory_clock_check.sh rtl | netlist FILE"
    fail "no mode given"
    ;;
esac

# Wrap the top-level testbench, and apart from it the map word reuse testbench
{ cat "$work/design_files.f"; echo tb/margay_pqe_tb.sv; echo "$wrapper"; } > "$work/files.f"
{ cat "$work/design_files.f"; echo tb/margay_reuse_tb.sv; echo "$wrapper"; } > "$work/reuse_files.f"

# Simulate one run and show its verdict
simulate() {
  local name=$1 files=$2 cache=$3
  shift 3
  local log=$work/$name.log
  local start=$SECONDS
  local status=0
  timeout "$limit" poppy sim -f "$files" --timescale 1ns/1ps --top margay_memclock_tb --threads 4 \
    --cache "$cache" "${options[@]}" "$@" +period_ns="$period" > "$log" 2>&1 || status=$?
  if [ $status -eq 124 ]; then
    echo "memclock: simulator exit 124, not finished in $limit s" >> "$log"
  else
    echo "memclock: simulator exit $status" >> "$log"
  fi
  local verdict
  verdict=$(grep -m 1 '^MEMCLOCK RUN ' "$log" || echo "no verdict, exit $status")
  echo "memclock: $name took $((SECONDS - start)) s: ${verdict#MEMCLOCK RUN }"
}

# Take the runs of the locked bench from the design description
mapfile -t runs < <(python3 -c 'import json; print("\n".join(json.load(open("design.json"))["bench"]["plusargs"]))')
[ "${#runs[@]}" -gt 0 ] || fail "design.json lists no bench runs"
rm -f "$work"/*.log "$work/shares.tsv"

names=()
start_all=$SECONDS
for run in "${runs[@]}"; do
  name=$(echo "$run" | sed 's/^+test=//; s/ .*//')
  [ "$name" != reuse ] || fail "design.json names a bench run reuse, which the reuse program's run takes"
  names+=("$name")

  # A run that asks Verilator for a random start state gets the same here
  plusargs=()
  extra=()
  random_start=0
  random_seed=1
  for word in $run; do
    case "$word" in
      +verilator+rand+reset+2) random_start=1 ;;
      +verilator+seed+*) random_seed=${word#+verilator+seed+} ;;
      +verilator+*) ;;
      *) plusargs+=("$word") ;;
    esac
  done
  if [ $random_start -eq 1 ]; then
    extra=(--two-state=random:"$random_seed" --two-state-module margay_pqe)
  fi
  simulate "$name" "$work/files.f" "$work/cache" "${extra[@]}" "${plusargs[@]}"
done

# Run the reuse program, whose table accesses fall between pixel reads of one word
names+=(reuse)
simulate reuse "$work/reuse_files.f" "$work/cache-reuse" +define+MEMCLOCK_REUSE +program="$reuse_program"
echo "memclock: ${#names[@]} runs took $((SECONDS - start_all)) s"

# Judge the logs and write the workload shares
exec python3 tests/memclock/tally.py --work "$work" --runs "${names[@]}" --label "$label"
