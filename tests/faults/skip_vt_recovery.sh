#!/usr/bin/env bash
# Deliberate fault: the netlist before the Vt recovery stands as the final one
set -euo pipefail
flow=${1:-build/flow}
before=${2:-$flow}

cp "$before/closed.v" "$flow/final.v"
echo "fault: $flow/final.v replaced by the netlist before the recovery"
