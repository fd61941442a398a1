#!/usr/bin/env bash
# Deliberate fault: the patched sources lose the RTL change of release 2.2
set -euo pipefail
source=${1:-build/eco/src}

patch -s -R -p1 --no-backup-if-mismatch -d "$source" < eco/rtl.patch
echo "fault: eco/rtl.patch taken back out of $source"
