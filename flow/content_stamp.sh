#!/bin/sh
# Content stamp: STAMP is written again only when the hashes of the files after it change

stamp=$1
shift
mkdir -p "$(dirname "$stamp")"
if ! sha256sum "$@" > "$stamp.new"; then
  rm -f "$stamp.new"
  echo "content_stamp: cannot hash the inputs of $stamp" >&2
  exit 1
fi
if cmp -s "$stamp.new" "$stamp"; then
  rm "$stamp.new"
else
  mv "$stamp.new" "$stamp"
  echo "content_stamp: inputs of $(basename "$stamp") changed"
fi
