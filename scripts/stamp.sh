#!/bin/sh
# Rewrites the stamp only when the content of the listed files changes, so
# that make redoes a stage on new content and never on a new date alone.
# Each call writes its own temporary file, since makes side by side may
# stamp the same stage.
stamp=$1
shift
new="$stamp.new.$$"
sha256sum "$@" > "$new" || exit 1
if cmp -s "$new" "$stamp"; then
  rm -f "$new"
else
  mv "$new" "$stamp"
fi
