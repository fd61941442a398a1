#!/usr/bin/env bash
# Deliberate fault: one memory's clock gate never closes
set -euo pipefail
target=${1:-rtl}
instance=${2:-u_map.u_map_ee}

# Tie the enable high in a netlist
if [[ "$target" == *.v ]]; then
  gate="${instance//./\\.}\\.u_clock_gate\\.u_icg"
  grep -q "$gate  *(\.ENA([^)]*)" "$target"
  sed -i "s/\($gate  *(\.ENA(\)[^)]*)/\11'b1)/" "$target"
  echo "fault: enable of $instance.u_clock_gate tied high in $target"
  exit 0
fi

# In an RTL folder, the wrapper module serves every memory of its size, so
# give the one instance a copy of it with the enable tied high
parent=${instance%%.*}
child=${instance#*.}
case "$parent" in
  u_map) file=$target/margay_map.sv ;;
  u_curve) file=$target/margay_curve.sv ;;
  *)
    echo "fault: $instance shares its module with the other PQ tables, so tie it in a netlist"
    exit 1
    ;;
esac
module=$(sed -n "s/^  \(margay_sram_[0-9x]*\) $child (\$/\1/p" "$file")
[ -n "$module" ]
wrapper=$target/$module.sv
grep -q '\.ENA(ce)' "$wrapper"
copy=$(sed -n "/^module $module (/,/^endmodule/p" "$wrapper" | sed "s/^module $module (/module ${module}_open (/; s/\.ENA(ce)/.ENA(1'b1)/")
printf '\n%s\n' "$copy" >> "$wrapper"
sed -i "s/^  $module $child (\$/  ${module}_open $child (/" "$file"
grep -q "^  ${module}_open $child (" "$file"
echo "fault: enable of $instance.u_clock_gate tied high in $target"
