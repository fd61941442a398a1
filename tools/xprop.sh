#!/usr/bin/env bash
# Four-state reset check in Poppy
set -euo pipefail

# Kit location, from the Makefile
: "${PLATFORM_DIR:?is not set. Run through make or point it at the ASAP7 platform folder.}"

root=$(cd "$(dirname "$0")/.." && pwd)
build=${BUILD_DIR:-$root/build/xprop}
rtl_root=${RTL_ROOT:-$root}
bench=${XPROP_TB:-$root/tests/xprop/margay_xprop_tb.sv}
cells=$PLATFORM_DIR/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v

# List the design from its description, then the memory models and the bench
mkdir -p "$build"
cd "$root"
python3 -c 'import json,sys; print("\n".join(sys.argv[1] + "/" + f for f in json.load(open("design.json"))["files"]))' "$rtl_root" > "$build/files.f"
ls "$root"/sim/models/*.v >> "$build/files.f"
echo "$bench" >> "$build/files.f"

# Run from an unknown start and demand the pass line
echo "xprop: simulating from an unknown state"
status=0
poppy sim -f "$build/files.f" -v "$cells" --timescale 1ns/1ps --top margay_xprop_tb \
  --threads 4 > "$build/xprop.log" 2>&1 || status=$?
cat "$build/xprop.log"
if [ $status -ne 0 ] || ! grep -q '^XPROP PASS' "$build/xprop.log"; then
  echo "xprop: FAIL"
  exit 1
fi
echo "xprop: pass"
