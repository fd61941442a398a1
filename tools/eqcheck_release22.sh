#!/usr/bin/env bash
# Equivalence of release 2.2's patched RTL and its incremental reference
set -euo pipefail

# Kit location, from the Makefile
: "${PLATFORM_DIR:?is not set. Run through make or point it at the ASAP7 platform folder.}"

# RELEASE_TREE is a checkout of release 2.2 (commit 6cf1367) whose build
# holds both syntheses; REFERENCE may name a reference built elsewhere
root=$(cd "$(dirname "$0")/.." && pwd)
release=$(realpath "${RELEASE_TREE:-$root/build/release-2.2/src}")
work=$(realpath -m "${PROOF_DIR:-$root/build/release-2.2-proof}")
threads=${THREADS:-4}
libs=($(ls "$PLATFORM_DIR"/lib/NLDM/asap7sc7p5t_*_[LRS]*VT_SS_nldm_2*.lib*)
      "$PLATFORM_DIR"/lib/NLDM/fakeram7_256x32.lib "$PLATFORM_DIR"/lib/NLDM/fakeram_256x64.lib
      "$PLATFORM_DIR"/lib/NLDM/fakeram_32x46.lib)
lib_args=()
for lib in "${libs[@]}"; do
  lib_args+=(--lib "$lib")
done
rm -rf "$work"
mkdir -p "$work/src" "$work/proof/in"

# Patch a copy of the release's RTL
echo "== patched RTL from $release"
cp -r "$release/rtl" "$work/src/rtl"
patch -s -d "$work/src" -p1 < "$release/eco/rtl.patch"
(cd "$work/src/rtl" && sha256sum ./*.sv) > "$work/src/rtl.sha256"
echo "$(wc -l < "$work/src/rtl.sha256") files, rtl.sha256 in $work/src"
if [ -n "${ECO_RTL:-}" ]; then
  if (cd "$ECO_RTL" && sha256sum -c --quiet "$work/src/rtl.sha256") && \
     [ "$(ls "$ECO_RTL"/*.sv | wc -l)" -eq "$(wc -l < "$work/src/rtl.sha256")" ]; then
    echo "$ECO_RTL holds the same files"
  else
    echo "$ECO_RTL differs from the patched copy, which the proof uses"
  fi
fi

# Reference: release 2.1's synthesis with the patched cones
echo "== incremental reference"
python3 "$release/scripts/eco_reference.py" --base "$release/build/flow/synth/margay_pqe.v" \
  --patched "$release/build/eco/synth/margay_pqe.v" --registers "$release/eco/registers.txt" \
  --out "$work/reference_full.v" --without-port scan_out "$work/proof/in/reference.v"
if [ -n "${REFERENCE:-}" ]; then
  if ! cmp -s <(tail -n +2 "$REFERENCE") <(tail -n +2 "$work/proof/in/reference.v"); then
    echo "$REFERENCE differs from the reference built here"
    exit 1
  fi
  echo "$REFERENCE equals the reference built here below its first line, and is the one proved"
  cp "$REFERENCE" "$work/proof/in/reference.v"
fi

# Golden: the patched RTL without its scan outputs
echo "== golden from the patched RTL"
mapfile -t files < <(python3 -c 'import json, sys; print("\n".join(json.load(open(sys.argv[1]))["files"]))' "$release/design.json")
gatesyn ref --top margay_pqe "${lib_args[@]}" --remove-port scan_out --findings "$work/proof/in/ref.findings" \
  -o "$work/proof/in/ref.v" "${files[@]/#/$work/src/}" > "$work/ref.log" 2>&1 || { tail -20 "$work/ref.log"; exit 1; }

# Hints: release 2.1's stages with the patched cones
echo "== hint stages"
python3 "$root/tools/release22_hint_stages.py" --release "$release" --liberty "${libs[@]}" \
  --out "$work/proof/in/stages" > "$work/stages.log" || { tail -20 "$work/stages.log"; exit 1; }
tail -1 "$work/stages.log"

# Proof, then the same job with the AND3 of the MAP_STALE event turned into an OR3
liberty=$(printf '%s, ' "${libs[@]}")
sed -e "s|@LIBERTY@|${liberty%, }|" -e "s|@THREADS@|$threads|" "$root/tools/eqcheck_release22.yaml" > "$work/proof/job.yaml"
cp -r "$work/proof" "$work/fault"
sed -i 's/^\( *\)AND3x1_ASAP7_75t_L eco_c_35634_ /\1OR3x1_ASAP7_75t_L eco_c_35634_ /' "$work/fault/in/reference.v"
changed=$(diff "$work/proof/in/reference.v" "$work/fault/in/reference.v" | grep -c '^>' || true)
if [ "$changed" -ne 1 ]; then
  echo "the fault's gate eco_c_35634_ is not once in the reference"
  exit 1
fi

result=0
for job in proof fault; do
  echo "== equivalence check: $job"
  start=$(date +%s)
  status=0
  (cd "$work/$job" && eqcheck --config job.yaml > run.log 2>&1) || status=$?
  grep -h "Verdict" "$work/$job/run.log" || tail -5 "$work/$job/run.log"
  echo "$job: exit $status after $(( $(date +%s) - start )) s"
  expected=0
  [ "$job" = fault ] && expected=1
  if [ "$status" -ne "$expected" ]; then
    echo "$job: exit $expected expected"
    result=1
  fi
done
exit $result
