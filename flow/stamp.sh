#!/bin/sh
# Rewrites a stage's stamp only when the digest of its inputs changes, so that make reruns the stage
# only when the content of its inputs has changed.
set -eu
stamp=$1
shift
digest=$(for input in "$@"; do echo "$input"; cat "$input"; done | sha256sum | cut -d' ' -f1)
if [ ! -f "$stamp" ] || [ "$(cat "$stamp")" != "$digest" ]; then
  mkdir -p "$(dirname "$stamp")"
  echo "$digest" > "$stamp"
fi
