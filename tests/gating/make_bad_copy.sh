#!/usr/bin/env bash
# Copies of the design with one clock gate enable tied
set -euo pipefail

root=$(cd "$(dirname "$0")/../.." && pwd)
cd "$root"
gate=${1:-g3}
netlist=${2:-build/flow/final.v}
value=${3:-1}
out=build/gating
case "$value" in 0|1) ;; *) echo "bad copy: the enable is tied to 0 or 1, not $value"; exit 1;; esac

# Tie the enable of the gate in a copy of the RTL
rm -rf "$out/bad_rtl"
mkdir -p "$out/bad_rtl"
cp -r rtl "$out/bad_rtl/rtl"
python3 - "$out/bad_rtl/rtl/margay_pqe.sv" "$gate" "$value" <<'EOF'
import re, sys
path, gate, value = sys.argv[1:]
text = open(path).read()
pattern = re.compile(rf"(margay_clock_gate u_clock_gate_{gate} \(.*?\.ENA\()[^)]*(\))", re.S)
text, count = pattern.subn(rf"\g<1>1'b{value}\2", text)
if count != 1:
    sys.exit(f"bad copy: no enable of u_clock_gate_{gate} in {path}")
open(path, "w").write(text)
EOF
echo "bad copy: $out/bad_rtl/rtl with the enable of u_clock_gate_$gate tied to 1'b$value"

# Do the same in a copy of the netlist
mkdir -p "$out/bad_netlist"
copy=$out/bad_netlist/$(basename "$netlist" .v)_${gate}_enable_$value.v
python3 - "$netlist" "$copy" "$gate" "$value" <<'EOF'
import re, sys
source, target, gate, value = sys.argv[1:]
text = open(source).read()
pattern = re.compile(rf"(\\u_clock_gate_{gate}\.u_icg\s+\([^;]*?\.ENA\()[^)]*(\))", re.S)
text, count = pattern.subn(rf"\g<1>1'b{value}\2", text)
if count != 1:
    sys.exit(f"bad copy: no enable of u_clock_gate_{gate}.u_icg in {source}")
open(target, "w").write(text)
EOF
echo "bad copy: $copy with the enable of u_clock_gate_$gate.u_icg tied to 1'b$value"
