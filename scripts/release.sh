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
# Runs 013 and 015 give the first eight digits, runs 017 and 026 the
# whole sums; release 2.2's is that of runs 030 and 031, release 3.0's
# that of runs 040 and 041, release 3.1's that of runs 045 and 046.
# Runs 050 and 051 give release 4.0's first eight digits, and run 052,
# which rebuilt it from its commit, the whole sum.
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
  2.0)
    final_def=build/flow/final.def
    recorded=d4b0a2a91d933be226506fbd4fc00cca857455ea2fc7917627b024e44f6407b2
    record=022
    ;;
  2.1)
    final_def=build/spares/final.def
    recorded=ae6f56757ea2999dc0e1265d4af256c083293dcca8d9cc39502e57f38db1eb1c
    record=026
    ;;
  2.2)
    final_def=build/eco/final.def
    recorded=8a4e8b56baa870d8b6f18e198b12cd6cdf885d487edc2c3376a9125550fb7f9b
    record=031
    ;;
  3.0)
    final_def=build/spares/final.def
    recorded=5872c5d0fcd800a36df0f9ddb7cb2448c7df89ed900bcd5be340dd412c82c58b
    record=041
    ;;
  3.1)
    final_def=build/flow/final.def
    recorded=94ee12594eb7694a72f69af2d3f73b0f0fb033d4096aa8108ecb0c039d73b60f
    record=045
    ;;
  4.0)
    final_def=build/flow/final.def
    recorded=9871176a67215e47c26ab16c95bab4d9fcf07c94a138df13ce45fce5bf0ee69f
    record=051
    ;;
  *)
    echo "release $release: no recorded layout, only 1.0, 1.1, 2.0, 2.1, 2.2, 3.0, 3.1 and 4.0 have one" >&2
    exit 2
    ;;
esac
if [ "$release" = 4.0 ] && [ "$scope" != layout ]; then
  echo "release 4.0: only its layout is rebuilt here, because no lock of release 4.0 is kept beside the checkout for its sign-off" >&2
  exit 2
fi

# Find the lock in force at the release.
# A folder beside the checkout that keeps the locks of earlier releases
# holds it as releases/RELEASE/lock. The sign-off run looks for its lock
# beside the tree's own root, under that folder's name, so the release's
# folder is linked there under the same name.
lock_links=()
for lock in "$root"/../*/releases/"$release"/lock; do
  [ -d "$lock" ] || continue
  holder=$(cd "$lock/../../.." && pwd -P)
  [ "$holder" = "$(cd "$root" && pwd -P)" ] && continue
  lock_links+=("$(basename "$holder")=$(cd "$lock/.." && pwd -P)")
done
if [ "$scope" = layout ] && [ ${#lock_links[@]} -eq 0 ]; then
  echo "release $release: no lock of this release beside the checkout, and the layout alone needs none"
elif [ ${#lock_links[@]} -ne 1 ]; then
  echo "release $release: ${#lock_links[@]} locks of this release found beside the checkout, not one, so nothing was built" >&2
  exit 1
fi

# Demand the commit
if ! git -C "$root" cat-file -e "$commit^{commit}" 2> /dev/null; then
  echo "release $release: commit $commit is not in this checkout ($root), so nothing was built" >&2
  exit 1
fi
full_commit=$(git -C "$root" rev-parse "$commit^{commit}")
echo "== release $release from commit $full_commit"

# Extract a fresh tree.
# The own sign-offs of releases 2.0, 3.0 and 3.1 rebuild releases 1.1,
# 2.2 and 3.0 from git history, so their trees are clones that share this checkout's
# objects, with the commit's files checked out unchanged.
release_dir=$root/build/release-$release
tree=$release_dir/src
rm -rf "$release_dir"
mkdir -p "$release_dir"
if [ "$release" = 2.0 ] || [ "$release" = 3.0 ] || [ "$release" = 3.1 ]; then
  git clone -q --shared --no-checkout "$root" "$tree" && git -C "$tree" checkout -q --detach "$full_commit" \
    || { echo "release $release: extraction failed" >&2; exit 1; }
else
  mkdir -p "$tree"
  git -C "$root" archive "$full_commit" | tar -x -C "$tree" || { echo "release $release: extraction failed" >&2; exit 1; }
fi
echo "extracted into $tree ($(find "$tree" -path "$tree/.git" -prune -o -type f -print | wc -l) files)"

# Link the release's lock beside the tree. Where the release's own sign-off
# rebuilds an earlier release (3.0 rebuilds 2.2, 3.1 rebuilds 3.0), that rebuild looks for
# its lock beside the release's tree in turn, so the folder beside the tree
# holds the release's lock and a link to the holder's earlier releases.
if [ ${#lock_links[@]} -eq 1 ]; then
  name=${lock_links[0]%%=*}
  target=${lock_links[0]#*=}
  if [ "$release" = 3.0 ] || [ "$release" = 3.1 ]; then
    mkdir -p "$release_dir/$name"
    ln -sfn "$target/lock" "$release_dir/$name/lock"
    ln -sfn "$(cd "$target/.." && pwd -P)" "$release_dir/$name/releases"
    echo "lock: $release_dir/$name/lock -> $target/lock, earlier releases: $release_dir/$name/releases"
  else
    ln -sfn "$target" "$release_dir/$name"
    echo "lock: $release_dir/$name -> $target"
  fi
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
  case $release in 1.1|2.2) target=eco-layout ;; esac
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
    2.0) steps=("make release-1.1-layout" "make layout" "signoff run signoff/margay_pqe.toml -j 8" "make own-checks") ;;
    2.1) steps=("make layout" "signoff run signoff/margay_pqe.toml -j 8" "make own-checks") ;;
    2.2) steps=("make layout" "make eco-reference" "signoff run signoff/margay_pqe.toml -j 8" "make own-checks"
                "signoff run signoff/margay_pqe_eco.toml -j 8" "make eco-own-checks") ;;
    3.0) steps=("make release-2.2-layout" "make layout" "signoff run signoff/margay_pqe.toml -j 8" "make own-checks") ;;
    3.1) steps=("make release-3.0-layout" "make layout" "signoff run signoff/margay_pqe.toml -j 8" "make own-checks") ;;
  esac
  prerequisites=$(grep -m1 '^signoff:' Makefile | wc -w)
  recipe=$(sed -n '/^signoff:/,/^$/p' Makefile | grep -c $'^\t')
  if [ $(( prerequisites - 1 + recipe )) -ne ${#steps[@]} ]; then
    echo "release $release: its Makefile's signoff target has $(( prerequisites - 1 )) prerequisites and $recipe lines, not the ${#steps[@]} steps that this script runs"
    exit 1
  fi
  start=$SECONDS
  for step in "${steps[@]}"; do
    echo "== release $release: $step"
    log=$release_dir/step.log
    $step 2>&1 | tee "$log"
    status=${PIPESTATUS[0]}
    echo "== release $release: $step exit $status"
    [ $status -eq 0 ] || failed+=("$step")
    if [[ $step == signoff* ]] && ! grep -q '^SIGNOFF PASS' "$log"; then
      failed+=("verdict of '$step'")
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
