#!/usr/bin/env bash
# Reference views of a release

set -u -o pipefail

root=$(cd "$(dirname "$0")/.." && pwd)
cd "$root"
build=${RELEASE_BUILD:-}
release=${RELEASE:-}
run=${RELEASE_RUN:-}
commit=${RELEASE_COMMIT:-}
source=${RELEASE_FROM:-handoff}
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
[ -n "$release" ] || fail "RELEASE must name the release"
[ -n "$build" ] || fail "RELEASE_BUILD must name the release's build folder"
[ -d "$build" ] || fail "no build folder $build"
[ -n "$commit" ] || fail "RELEASE_COMMIT must name the commit that $build was built from"
git cat-file -e "$commit^{commit}" 2> /dev/null || fail "$commit is no commit of this repository"
case $source in
  handoff)
    [ -n "$run" ] || fail "RELEASE_RUN must name the release run that made $build"
    origin="run $run's build of commit $commit"
    ;;
  placed)
    origin="a build of commit $commit through placement"
    [ -n "$run" ] && origin="$origin, run $run"
    ;;
  *)
    fail "RELEASE_FROM is handoff or placed, not $source"
    ;;
esac
say "release $release from $origin in $build ($source), into $out"
mkdir -p "$out"
generator="# Written by scripts/release_reference.sh (make release-reference), not by hand"

# Write one level's table with its header, from a file that ends with its summary line
write_table() {
  local level=$1 from=$2 described=$3 target=$out/${1}_pin_shapes.txt
  [ -s "$from" ] || fail "missing or empty $from"
  grep -q '^PIN TABLE: ' "$from" || fail "$from has no summary line"
  {
    echo "$generator"
    echo "# Release $release $level pin shapes and outline from $origin, $described"
    cat "$from"
  } > "$target.partial" || fail "could not write $target"
  mv "$target.partial" "$target"
  say "$target: $(tail -n 1 "$target" | sed 's/^PIN TABLE: //')"
}

# Take the tables and digests that the release run's hand-off wrote, each as its manifest lists it
if [ "$source" = handoff ]; then
  handoff=$build/handoff
  [ -s "$handoff/MANIFEST" ] || fail "no manifest in $handoff, so its hand-off did not pass"
  [ -s "$handoff/DIGESTS" ] || fail "no digests in $handoff"
  for level in tlbi_slice tlbi_root tlbi_top; do
    table=$level/${level}_pin_shapes.txt
    listed=$(awk -v target="$table" '$3 == target { print $2 }' "$handoff/MANIFEST")
    [ -n "$listed" ] || fail "$table is not in $handoff/MANIFEST"
    line=$(scripts/view_digest.py "$handoff/$table") || fail "no digest of $handoff/$table"
    [ "${line%% *}" = "$listed" ] || fail "$handoff/$table is not the file that its manifest lists"
    write_table "$level" "$handoff/$table" "as the hand-off wrote it"
  done
  digests=$out/views.digests
  {
    echo "$generator"
    echo "# Release $release views from $origin, GDS time stamps ignored"
    grep -v '^#' "$handoff/DIGESTS"
  } > "$digests.partial" || fail "could not write $digests"
  mv "$digests.partial" "$digests"
  say "$digests: $(grep -c -v '^#' "$digests") views"
  say PASS
  exit 0
fi

# Write the tables from each level's placed database. The partitions' pins are fixed at floorplan, but the top's
# lookup pins are only placed there, and IO placement moves them onto its own slots and pin size.
work=$(mktemp -d)
trap 'rm -rf "$work"' EXIT
for level in tlbi_slice tlbi_root tlbi_top; do
  database=$build/flow/${level#tlbi_}/results/asap7/$level/base/3_place.odb
  [ -s "$database" ] || fail "missing or empty $database"
  say "$level: pin shapes and outline from $database"
  PIN_TABLE_ODB=$database PIN_TABLE_OUT=$work/${level}_pin_shapes.txt \
    timeout 1800 openroad -no_splash -threads 1 -exit scripts/pin_table.tcl > "$work/$level.log" 2>&1 ||
    fail "no pin table from $database: $(tail -n 3 "$work/$level.log")"
  write_table "$level" "$work/${level}_pin_shapes.txt" "read from its placed database (3_place)"
done
say PASS
