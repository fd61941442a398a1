#!/usr/bin/env bash
# Deliberate fault: map_ready loses its reset value
set -euo pipefail
file=${1:-rtl/margay_map_writer.sv}

grep -q 'map_ready <= 1.b0;' "$file"
sed -i 's/map_ready <= 1.b0;/map_ready <= map_ready;/' "$file"
echo "fault: reset of map_ready removed in $file"
