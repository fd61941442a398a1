#!/usr/bin/env bash
# Deliberate fault: every RVT cell of the final DEF becomes SLVT
set -euo pipefail
def=${1:-build/flow/final.def}

# Rename the masters in the component section only
sed -i '/^COMPONENTS/,/^END COMPONENTS/ s/_ASAP7_75t_R /_ASAP7_75t_SL /' "$def"
echo "fault: RVT cells of $def turned into SLVT"
