#!/bin/sh
# Views of a rebuild against a recorded manifest: kind, file, corner, mode and sha256 of every view
#
# tests/cases/compare_manifest.sh RECORDED BUILT
#
# The commit column is left out, since a rebuild names its own commit. Rows must agree one for one, in
# the same order, so that a view that is missing or new fails too.

set -eu

if [ $# -ne 2 ]; then
  echo "usage: $0 RECORDED BUILT" >&2
  exit 2
fi
for manifest in "$1" "$2"; do
  if [ ! -s "$manifest" ]; then
    echo "FAIL no manifest $manifest"
    exit 1
  fi
done

views() {
  grep -v '^#' "$1" | cut -f 1-5
}

recorded=$(views "$1" | grep -vc "^kind")
views "$2" > "$2.views"
if views "$1" | diff - "$2.views" > "$2.diff"; then
  echo "PASS $recorded views of $2 repeat every hash of $1"
  rm -f "$2.views" "$2.diff"
  exit 0
fi
sed 's/^/  /' "$2.diff"
echo "FAIL $(grep -c '^[<>]' "$2.diff") rows differ between $1 and $2"
exit 1
