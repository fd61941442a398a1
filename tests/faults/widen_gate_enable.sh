#!/usr/bin/env bash
# Deliberate fault: the stage group 3 clock gate opens for one stage too many
set -euo pipefail
target=${1:-rtl}

# Widen the enable in the RTL (rtl, or a copy's margay_pqe.sv) to take in
# valid_pipe[S_RGB_GAINED] as well
if [ "$target" = rtl ] || [[ "$target" == *.sv ]]; then
  file=$target
  [ "$file" = rtl ] && file=rtl/margay_pqe.sv
  grep -q 'gate_enable\[2\] = rst | (|valid_pipe\[S_RGB_GAINED-1:S_G\]);' "$file"
  sed -i 's/\(gate_enable\[2\] = rst | (|valid_pipe\[\)S_RGB_GAINED-1:S_G\]/\1S_RGB_GAINED:S_G]/' "$file"
  echo "fault: enable of u_clock_gate_g3 widened to valid_pipe[S_RGB_GAINED:S_G] in $file"
  exit 0
fi

# In a netlist, OR the gate's enable with the output of the valid_pipe[23]
# flop, found by name
python3 - "$target" <<'EOF'
import re
import sys

path = sys.argv[1]
text = open(path).read()
if "widened_g3_enable" in text:
    sys.exit(f"fault: {path} is widened already")
gate = re.compile(r"^\s*ICG\w+\s+\\u_clock_gate_g3\.u_icg\s+\([^;]*\);", re.M)
found = gate.findall(text)
if len(found) != 1:
    sys.exit(f"fault: {len(found)} instances of u_clock_gate_g3.u_icg in {path}")
pin = re.compile(r"(\.ENA\()([^()]*)(\))")
enables = pin.findall(found[0])
if len(enables) != 1:
    sys.exit(f"fault: u_clock_gate_g3.u_icg has {len(enables)} ENA pins in {path}")
enable = enables[0][1].strip()

flops = re.findall(r"^\s*(\w+)\s+(\\valid_pipe\[23\]\S*)\s+\(([^;]*)\);", text, re.M)
if len(flops) != 1:
    sys.exit(f"fault: {len(flops)} flops named valid_pipe[23] in {path}")
master, flop, body = flops[0]
pins = dict(re.findall(r"\.(\w+)\(([^()]*)\)", body))

# Take Q through an OR, or QN through a NAND with the inverted enable
if "Q" in pins:
    cells = (f" wire widened_g3_enable;\n"
             f" OR2x2_ASAP7_75t_R widen_g3_or (.A({enable}),\n    .B({pins['Q'].strip()}),\n"
             f"    .Y(widened_g3_enable));\n")
elif "QN" in pins:
    cells = (f" wire widened_g3_enable_n;\n wire widened_g3_enable;\n"
             f" INVx1_ASAP7_75t_R widen_g3_inv (.A({enable}),\n    .Y(widened_g3_enable_n));\n"
             f" NAND2x1_ASAP7_75t_R widen_g3_nand (.A(widened_g3_enable_n),\n    .B({pins['QN'].strip()}),\n"
             f"    .Y(widened_g3_enable));\n")
else:
    sys.exit(f"fault: {flop} ({master}) has neither Q nor QN in {path}")

instance = gate.search(text)
rewired = pin.sub(r"\g<1>widened_g3_enable\3", instance.group(0))
text = text[:instance.start()] + cells + rewired + text[instance.end():]
open(path, "w").write(text)
print(f"fault: enable of u_clock_gate_g3 ({enable}) ORed with {flop} ({master}) in {path}")
EOF
