#!/usr/bin/env bash
# Presence and versions of the design tools
set -u
status=0
for tool in signoff verilator yosys openroad sta klayout gatesyn laypnr poppy eqcheck; do
  if command -v "$tool" > /dev/null; then
    echo "tools: $tool at $(command -v "$tool")"
  else
    echo "tools: $tool is not installed"
    status=1
  fi
done
exit $status
