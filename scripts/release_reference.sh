#!/usr/bin/env bash
# Reference views of a release

set -u -o pipefail

root=$(cd "$(dirname "$0")/.." && pwd)
cd "$root"
build=${RELEASE_BUILD:-}
release=${RELEASE:-1.0}
run=${RELEASE_RUN:-}
commit=${RELEASE_COMMIT:-}
out=${RELEASE_OUT:-views/release_$release}
name=release_reference

say() {
  echo "$name: $*"
}

fail() {
  say "$*"
  say FAIL
  exit 1
}

# Check the build, its run and its commit
[ -n "$build" ] || fail "RELEASE_BUILD must name the release's build folder"
[ -d "$build/views" ] || fail "no views folder in $build"
[ -n "$run" ] || fail "RELEASE_RUN must name the run that made $build"
[ -n "$commit" ] || fail "RELEASE_COMMIT must name the commit that $build was built from"
git cat-file -e "$commit^{commit}" 2> /dev/null || fail "$commit is no commit of this repository"
say "release $release, run $run's build of commit $commit in $build, into $out"
mkdir -p "$out"
generator="# Written by scripts/release_reference.sh (make release-reference), not by hand"

# Write the slice's digests
digests=$out/tlbi_slice.digests
{
  echo "$generator"
  echo "# Release $release slice views from run $run's build of commit $commit, GDS time stamps ignored"
} > "$digests.partial"
for view in tlbi_slice.gds tlbi_slice.lef tlbi_slice_ss.lib tlbi_slice_tt.lib tlbi_slice_ff.lib tlbi_slice.v; do
  source=$build/views/tlbi_slice/$view
  [ -s "$source" ] || fail "missing or empty $source"
  line=$(scripts/view_digest.py "$source") || fail "no digest of $source"
  printf '%s  %s\n' "${line%% *}" "tlbi_slice/$view" | tee -a "$digests.partial"
done
mv "$digests.partial" "$digests"

# Copy the top's pin table
pins=$out/tlbi_top_pins.txt
source=$build/views/tlbi_top/tlbi_top_pins.txt
[ -s "$source" ] || fail "missing or empty $source"
rows=$(awk 'NF == 10 && $2 ~ /^[0-9]+$/' "$source" | wc -l)
summary=$(tail -n 1 "$source")
[ "$summary" = "PIN ORDER: $rows buses" ] || fail "$source ends with '$summary', not with its $rows buses"
{
  echo "$generator"
  echo "# Release $release top pin table from run $run's build of commit $commit"
  cat "$source"
} > "$pins.partial"
mv "$pins.partial" "$pins"
say "$rows buses in $pins"
say PASS
