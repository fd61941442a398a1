#!/usr/bin/env bash
# Deliberate fault: release 1.1's RTL change is taken back in the patched copy
set -euo pipefail
source=${1:-build/eco/src}

# Take the change back
patch -s -R -p1 --no-backup-if-mismatch -d "$source" < eco/rtl.patch
echo "fault: eco/rtl.patch reverted in $source"
