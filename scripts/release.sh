#!/usr/bin/env bash
# Rebuild of an earlier release
set -uo pipefail

if [ $# -lt 2 ] || [ $# -gt 3 ] || { [ $# -eq 3 ] && [ "$3" != layout ]; }; then
  echo "usage: scripts/release.sh RELEASE COMMIT [layout] (for example 1.1 6f05d28)" >&2
  exit 2
fi
release=$1
commit=$2
scope=${3:-all}
root=$(cd "$(dirname "$0")/.." && pwd)

# Look up the release's final layout and its sum.
# Runs 013 and 015 give the first eight digits, run 017 the whole sums.
case $release in
  1.0)
    final_def=build/flow/final.def
    recorded=364a01a1920a44e784d2258191b91c018f5992dbd064e49ff25794372fd2369d
    record=013
    ;;
  1.1)
    final_def=build/eco/final.def
    recorded=f453c8fa8a2c7d2f2a2c68100358d293977569fe57a7e887f21962d9115b06c1
    record=015
    ;;
  *)
    echo "release $release: no recorded layout, only 1.0 and 1.1 have one" >&2
    exit 2
    ;;
esac

# Demand the commit
if ! git -C "$root" cat-file -e "$commit^{commit}" 2> /dev/null; then
  echo "release $release: commit $commit is not in this checkout ($root), so nothing was built" >&2
  exit 1
fi
full_commit=$(git -C "$root" rev-parse "$commit^{commit}")
echo "== release $release from commit $full_commit"

# Extract a fresh tree
release_dir=$root/build/release-$release
tree=$release_dir/src
rm -rf "$tree"
mkdir -p "$tree"
git -C "$root" archive "$full_commit" | tar -x -C "$tree" || { echo "release $release: extraction failed" >&2; exit 1; }
echo "extracted into $tree ($(find "$tree" -type f | wc -l) files)"

# Give the tree the lock that sits beside this checkout.
# The sign-off run looks for it beside the tree's own root, which here is
# the release folder, so each folder with a lock beside the checkout is
# linked there under its own name.
locks=0
for lock in "$root"/../*/lock; do
  [ -d "$lock" ] || continue
  holder=$(cd "$lock/.." && pwd -P)
  [ "$holder" = "$(cd "$root" && pwd -P)" ] && continue
  ln -sfn "$holder" "$release_dir/$(basename "$holder")"
  echo "lock: $release_dir/$(basename "$holder") -> $holder"
  locks=$((locks + 1))
done
if [ $locks -eq 0 ]; then
  echo "lock: none beside the checkout, so the sign-off run will report its lock check as not applicable"
fi

# Keep the outer make's flags and jobs out of the old tree's build.
# Threads go through the environment, so that the old routing stages keep
# their own eight.
unset MAKEFLAGS MFLAGS MAKELEVEL
export FLOW_THREADS=${FLOW_THREADS:-4}
cd "$tree"
failed=()

# Build only the final layout, for the drop-in check of a later release
if [ "$scope" = layout ]; then
  target=layout
  [ "$release" = 1.1 ] && target=eco-layout
  echo "== release $release: make $target (FLOW_THREADS $FLOW_THREADS)"
  make "$target" || failed+=("make $target")
fi

# Run the release's own sign-off. The lines of its make signoff recipe run
# one by one, as that commit's Makefile gives them, so that a failing line
# leaves the others judged.
if [ "$scope" = all ]; then
  case $release in
    1.0) steps=("make layout" "signoff run signoff/margay_pqe.toml -j 8" "make own-checks") ;;
    1.1) steps=("make layout" "signoff run signoff/margay_pqe.toml -j 8" "make handoff-1.0" "make own-checks"
                "signoff run signoff/margay_pqe_eco.toml -j 8" "make eco-own-checks") ;;
  esac
  recipe=$(sed -n '/^signoff: layout$/,/^$/p' Makefile | grep -c $'^\t')
  if [ "$recipe" -ne $(( ${#steps[@]} - 1 )) ]; then
    echo "release $release: its Makefile's signoff recipe has $recipe lines, not the $(( ${#steps[@]} - 1 )) that this script runs"
    exit 1
  fi
  start=$SECONDS
  for step in "${steps[@]}"; do
    echo "== release $release: $step"
    log=$release_dir/step.log
    $step 2>&1 | tee "$log"
    status=${PIPESTATUS[0]}
    echo "== release $release: $step exit $status"
    [ $status -eq 0 ] && continue
    if [[ $step == signoff* ]] && grep -q '^SIGNOFF FAIL' "$log" && grep -Eq '^FAIL +lock ' "$log" \
        && [ "$(grep -Ec '^FAIL +[a-z]' "$log")" -eq 1 ]; then
      # The lock beside the checkout holds the locked files of the release
      # in force, not this one's, so this check cannot pass from here.
      failed+=("lock in '$step' against the locked files of the release in force")
    else
      failed+=("$step")
    fi
  done
  echo "== release $release: make signoff's lines took $(( (SECONDS - start) / 60 )) min"

  # Build its hand-off views
  echo "== release $release: make handoff"
  start=$SECONDS
  make handoff
  status=$?
  echo "== release $release: make handoff exit $status after $(( (SECONDS - start) / 60 )) min"
  [ $status -eq 0 ] || failed+=("make handoff")
fi

# Compare the final layout with the record
echo "== release $release: final DEF"
if [ -f "$final_def" ]; then
  built=$(sha256sum "$final_def" | cut -d' ' -f1)
  echo "built    $built  $final_def"
  echo "recorded $recorded  run $record"
  if [ "$built" = "$recorded" ]; then
    echo "final DEF: same as run $record"
  else
    echo "final DEF: differs from run $record"
    failed+=("final DEF")
  fi
else
  echo "final DEF: there is no $final_def"
  failed+=("final DEF")
fi

if [ ${#failed[@]} -gt 0 ]; then
  echo "RELEASE $release FAIL: $(IFS=,; echo "${failed[*]}" | sed 's/,/, /g')"
  exit 1
fi
if [ "$scope" = layout ]; then
  echo "RELEASE $release PASS: the final DEF of run $record"
else
  echo "RELEASE $release PASS: make signoff, make handoff and the final DEF of run $record"
fi
