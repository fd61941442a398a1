#!/usr/bin/env bash
# Hand-off views as the integrator reads them
set -euo pipefail
cd "$(dirname "$0")/.."

: "${PLATFORM_DIR:?run through make, which sets the kit location}"
handoff=${HANDOFF_DIR:-build/handoff}
flow=${FLOW_DIR:-build/flow}
signoff=${SIGNOFF_DIR:-build/signoff/margay_pqe}
work=${CHECK_DIR:-build/handoff_check}
jobs=${CHECK_JOBS:-4}
root=$PWD

# Demand every view and the sign-off run's parasitics
for file in "$handoff"/margay_pqe.{lef,v,spef} "$handoff"/margay_pqe_{SS,TT,FF}.lib "$handoff"/margay_pqe_{func,shift}.sdc \
    "$flow/final.def" "$signoff"/parasitics/{SS,TT,FF}.spef "$signoff/report.json"; do
  [ -s "$file" ] || { echo "handoff check: no $file"; exit 1; }
done
rm -rf "$work"
mkdir -p "$work/resolved"
status=0

# Check the abstract against the layout and the plan
python3 scripts/check_lef.py "$handoff/margay_pqe.lef" --def "$flow/final.def" || status=1

# Check that each mode's constraints name no file outside the hand-off
for mode in func shift; do
  if grep -nE '^\s*(source|read_sdc|include)\b' "$handoff/margay_pqe_$mode.sdc"; then
    echo "handoff check: margay_pqe_$mode.sdc reads another file"
    status=1
  fi
done

# Copy the netlist, parasitics and constraints alone into a folder of their
# own, so that their run sees nothing of the project
for file in margay_pqe.v margay_pqe.spef margay_pqe_func.sdc margay_pqe_shift.sdc; do
  cp "$handoff/$file" "$work/resolved/"
done

# List the flat runs: the netlist on both extractions, and on the hand-off
# constraints against the project's
runs=()
# The runs on the sign-off parasitics read the constraints as the sign-off
# resolved them at that corner, so that they time against the same
# reference pins and repeat its slack.
for corner in SS TT FF; do
  [ -s "$signoff/timing/func/$corner/effective.sdc" ] || { echo "handoff check: no $signoff/timing/func/$corner/effective.sdc"; exit 1; }
  runs+=("flat $corner $root/$signoff/parasitics/$corner.spef $root/$signoff/timing/func/$corner/effective.sdc flat_signoff_$corner .")
  runs+=("flat $corner $root/$handoff/margay_pqe.spef constraints/margay_pqe_func.sdc flat_handoff_$corner .")
done
runs+=("flat SS $root/$handoff/margay_pqe.spef constraints/margay_pqe_shift.sdc flat_handoff_shift_SS .")
for run in func:SS func:FF shift:SS; do
  runs+=("sdc ${run#*:} margay_pqe.spef margay_pqe_${run%:*}.sdc sdc_${run%:*}_${run#*:} $work/resolved")
done

# Run them side by side
echo "handoff check: ${#runs[@]} flat timing runs, $jobs at a time"
printf '%s\n' "${runs[@]}" | xargs -P "$jobs" -L 1 bash -c '
  side=$0 corner=$1 spef=$2 sdc=$3 name=$4 place=$5
  netlist=$(realpath '"$handoff"'/margay_pqe.v)
  [ "$side" = sdc ] && netlist=margay_pqe.v
  cd "$place"
  units=()
  case $sdc in *effective.sdc) units=(VIEW_SDC_UNITS=ns) ;; esac
  env "${units[@]}" VIEW_SIDE=$side VIEW_CORNER=$corner VIEW_NETLIST=$netlist VIEW_SPEF=$spef VIEW_SDC=$sdc \
    VIEW_OUT='"$root/$work"'/$name.tsv sta -no_init -exit '"$root"'/scripts/view_timing.tcl > '"$root/$work"'/$name.log 2>&1
  if grep -E "^Error|^Warning.*\.sdc" '"$root/$work"'/$name.log || ! grep -q "ports written" '"$root/$work"'/$name.log; then
    echo "handoff check: $name failed"; exit 1
  fi
  echo "handoff check: $name done"
' || status=1

# Time the view of each corner in its wrapper
for corner in SS TT FF; do
  python3 scripts/view_wrapper.py --netlist "$handoff/margay_pqe.v" --wrapper "$work/wrapper.v" \
    --sdc "$work/wrapper_$corner.sdc" --arrivals "$work/flat_signoff_$corner.tsv" || { status=1; continue; }
  VIEW_SIDE=model VIEW_CORNER=$corner VIEW_LIB=$handoff/margay_pqe_$corner.lib VIEW_WRAPPER=$work/wrapper.v \
    VIEW_SDC=$work/wrapper_$corner.sdc VIEW_OUT=$work/model_$corner.tsv \
    sta -no_init -exit scripts/view_timing.tcl > "$work/model_$corner.log" 2>&1
  if grep -E "^Error" "$work/model_$corner.log" || ! grep -q "ports written" "$work/model_$corner.log"; then
    echo "handoff check: the view at $corner failed"
    status=1
  fi
done

# Compare
python3 scripts/compare_views.py --dir "$work" --report "$signoff/report.json" | tee "$work/compare.txt" || status=1

if [ $status -ne 0 ]; then
  echo "handoff check: FAIL"
  exit 1
fi
echo "handoff check: pass"
