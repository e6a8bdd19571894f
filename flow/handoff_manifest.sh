#!/bin/sh
# Manifest of the hand-off views, for the rule of make handoff in flow/handoff.mk
#
# flow/handoff_manifest.sh MANIFEST DIR KIND:FILE:CORNER:MODE...
#
# Writes one tab-separated row a view: kind, file, corner, mode ('-' where the view has none), sha256 of the
# file in DIR, and the commit of this checkout (git rev-parse HEAD, with -dirty when tracked files have
# uncommitted changes). Without git, or outside a checkout that holds this project, it fails and removes
# MANIFEST, so that no manifest of earlier views is left behind. MANIFEST is replaced only when its text
# changes. HANDOFF_THREADS files are hashed at a time.

set -eu

if [ $# -lt 3 ]; then
  echo "usage: $0 MANIFEST DIR KIND:FILE:CORNER:MODE..." >&2
  exit 2
fi
manifest=$1
dir=$2
shift 2
root=$(cd "$(dirname "$0")/.." && pwd)

fail() {
  echo "handoff_manifest: $*" >&2
  rm -f "$manifest" "$manifest.new" "$manifest.sums"
  exit 1
}

# Commit
command -v git > /dev/null 2>&1 || fail "no git, so there is no commit to name"
git -C "$root" rev-parse --is-inside-work-tree > /dev/null 2>&1 || fail "$root is not in a git checkout"
# The checkout must be this project's, not one that merely holds its folder.
git -C "$root" ls-files --error-unmatch -- Makefile flow/handoff.mk > /dev/null 2>&1 \
  || fail "the checkout around $root does not track this project's Makefile and flow/handoff.mk"
commit=$(git -C "$root" rev-parse --verify -q HEAD) || fail "the checkout at $root has no commit"
# git status refreshes the index first, so files with new dates and the same content are not changes.
changes=$(git -C "$root" status --porcelain --untracked-files=no) || fail "git status failed in $root"
if [ -n "$changes" ]; then
  commit="$commit-dirty"
fi
echo "$commit" | grep -Eq '^[0-9a-f]{40}([0-9a-f]{24})?(-dirty)?$' || fail "no commit from git rev-parse HEAD: '$commit'"

# Hashes
files=""
for view in "$@"; do
  file=$(echo "$view" | cut -d: -f2)
  [ -f "$dir/$file" ] || fail "no view $dir/$file"
  files="$files $file"
done
# shellcheck disable=SC2086
(cd "$dir" && printf '%s\n' $files | xargs -P "${HANDOFF_THREADS:-4}" -n 1 sha256sum) > "$manifest.sums" \
  || fail "cannot hash the views in $dir"

{
  echo "# Written by make handoff (flow/handoff_manifest.sh) from the views in this folder; do not edit."
  printf 'kind\tfile\tcorner\tmode\tsha256\tcommit\n'
  for view in "$@"; do
    IFS=: read -r kind file corner mode <<EOF
$view
EOF
    sum=$(awk -v file="$file" '$2 == file || $2 == "*" file { print $1 }' "$manifest.sums")
    [ "$(echo "$sum" | wc -w)" -eq 1 ] || fail "no single sum for $file"
    printf '%s\t%s\t%s\t%s\t%s\t%s\n' "$kind" "$file" "$corner" "$mode" "$sum" "$commit"
  done
} > "$manifest.new"
rm -f "$manifest.sums"

if cmp -s "$manifest.new" "$manifest"; then
  rm "$manifest.new"
else
  mv "$manifest.new" "$manifest"
  echo "handoff: wrote $manifest at $commit"
fi

# Files in the folder that are no view of this build, such as models under an earlier name
for path in "$dir"/*; do
  [ -f "$path" ] || continue
  name=$(basename "$path")
  [ "$name" = "$(basename "$manifest")" ] && continue
  case " $files " in
    *" $name "*) ;;
    *) echo "handoff: $name in $dir is not a view of this build, and is not in the manifest" ;;
  esac
done
