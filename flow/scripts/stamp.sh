#!/bin/bash
# Content stamp

# Rewrite the stamp only when the hash of its inputs changes, so that make
# redoes a stage on new content and never on a new date alone.
set -euo pipefail
stamp=$1
shift

hash=$( { printf '%s\n' "$@"; sha256sum "$@"; } | sha256sum | cut -d' ' -f1)

if [[ -f $stamp && $(cat "$stamp") == "$hash" ]]; then
  exit 0
fi
mkdir -p "$(dirname "$stamp")"
echo "$hash" > "$stamp"
echo "stamp: $(basename "$stamp") changed"
