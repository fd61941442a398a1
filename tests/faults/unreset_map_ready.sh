#!/usr/bin/env bash
# Deliberate fault: the map port's ready register loses its reset value
set -euo pipefail
file=${1:-rtl/margay_map_writer.sv}

grep -q 'port_open <= 1.b0;' "$file"
sed -i 's/port_open <= 1.b0;/port_open <= port_open;/' "$file"
echo "fault: reset of map_ready's register removed in $file"
