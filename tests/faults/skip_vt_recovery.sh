#!/usr/bin/env bash
# Deliberate fault: the netlist before the Vt recovery stands as the final one
set -euo pipefail
flow=${1:-build/flow}

cp "$flow/closed.v" "$flow/final.v"
echo "fault: $flow/final.v replaced by the netlist before the recovery"
