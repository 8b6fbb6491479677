#!/bin/sh
# Content stamp for make

stamp=$1
shift

# hash every input, failing on a missing one
for input in "$@"; do
  if [ ! -f "$input" ]; then
    echo "stamp: missing input $input" >&2
    exit 1
  fi
done
new=$(sha256sum "$@" | sha256sum | cut -d' ' -f1)

# Rewrite the stamp only when the inputs' contents or names change, so that
# a stage which depends on it reruns on content and not on file dates.
old=$(cat "$stamp" 2>/dev/null)
if [ "$new" != "$old" ]; then
  mkdir -p "$(dirname "$stamp")"
  echo "$new" > "$stamp"
  echo "stamp: $(basename "$stamp") changed"
fi
