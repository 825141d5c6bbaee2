#!/bin/sh
# Rewrites the stamp only when the content of the listed files changes, so
# that make redoes a stage on new content and never on a new date alone.
stamp=$1
shift
sha256sum "$@" > "$stamp.new" || exit 1
if cmp -s "$stamp.new" "$stamp"; then
  rm -f "$stamp.new"
else
  mv "$stamp.new" "$stamp"
fi
