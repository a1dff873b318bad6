#!/usr/bin/env bash
# Testbench patch of the memory test change
#
#   eco/make_tb_patch.sh DIR            write eco/tb.patch from DIR/tb, an edited copy of tb/
#   eco/make_tb_patch.sh --extract DIR  make DIR/tb from tb/ and eco/tb.patch, to edit it
set -euo pipefail
cd "$(dirname "$0")/.."

if [ "${1:-}" = "--extract" ]; then
  dir=${2:?a folder is needed}
  mkdir -p "$dir"
  rm -rf "$dir/tb"
  cp -r tb "$dir/tb"
  patch -p1 -s -d "$dir" < eco/tb.patch
  echo "tb patch: $dir/tb made from tb/ and eco/tb.patch"
  exit 0
fi

dir=${1:?a folder that holds the edited tb/ is needed}
if [ ! -d "$dir/tb" ]; then
  echo "tb patch: no folder $dir/tb"
  exit 1
fi

# Compare the two trees with fixed dates, so that the patch changes only
# with the content
work=$(mktemp -d)
trap 'rm -rf "$work"' EXIT
mkdir -p "$work/a" "$work/b"
cp -r tb "$work/a/tb"
cp -r "$dir/tb" "$work/b/tb"
find "$work" -exec touch -h -d '2000-01-01 00:00:00 UTC' {} +
set +e
(cd "$work" && TZ=UTC diff -ruN a/tb b/tb) > "$work/tb.patch"
status=$?
set -e
if [ "$status" -gt 1 ]; then
  echo "tb patch: diff failed"
  exit 1
fi

# Check that the patch gives the edited copy back
mkdir -p "$work/check"
cp -r tb "$work/check/tb"
patch -p1 -s -d "$work/check" < "$work/tb.patch"
if ! diff -r "$work/check/tb" "$dir/tb" > /dev/null; then
  echo "tb patch: the patch does not reproduce $dir/tb"
  exit 1
fi
cp "$work/tb.patch" eco/tb.patch
echo "tb patch: eco/tb.patch, $(grep -c '^[-+][^-+]' eco/tb.patch) changed lines"
