#!/usr/bin/env bash
# Deliberate fault: the flag of MAP_STALE loses its reset value
set -euo pipefail
file=${1:-rtl/margay_map.sv}

grep -q 'map_fresh <= 1.b0;' "$file"
sed -i '0,/map_fresh <= 1.b0;/s//map_fresh <= map_fresh;/' "$file"
echo "fault: reset of map_fresh removed in $file"
