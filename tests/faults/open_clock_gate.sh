#!/usr/bin/env bash
# Deliberate fault: the stage group 3 clock gate never closes
set -euo pipefail
target=${1:-rtl}

# Tie the enable high in the RTL (rtl, or a copy's margay_pqe.sv) or in a
# netlist
if [ "$target" = rtl ] || [[ "$target" == *.sv ]]; then
  file=$target
  [ "$file" = rtl ] && file=rtl/margay_pqe.sv
  grep -q '\.ENA(gate_enable\[2\])' "$file"
  sed -i 's/\.ENA(gate_enable\[2\])/.ENA(1'"'"'b1)/' "$file"
else
  grep -q 'u_clock_gate_g3\.u_icg  *(\.ENA([^)]*)' "$target"
  sed -i 's/\(u_clock_gate_g3\.u_icg  *(\.ENA(\)[^)]*)/\11'"'"'b1)/' "$target"
fi
echo "fault: enable of u_clock_gate_g3 tied high in $target"
