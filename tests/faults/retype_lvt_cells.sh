#!/usr/bin/env bash
# Deliberate fault: every fourth LVT cell of the final netlist becomes SLVT,
# as if the Vt recovery had left them there
set -euo pipefail
netlist=${1:-build/flow/final.v}

awk '/^ [A-Za-z0-9]+_ASAP7_75t_L / { if (++count % 4 == 0) sub(/_ASAP7_75t_L /, "_ASAP7_75t_SL ") } { print }' \
  "$netlist" > "$netlist.fault"
mv "$netlist.fault" "$netlist"
echo "fault: every fourth LVT cell of $netlist turned into SLVT"
