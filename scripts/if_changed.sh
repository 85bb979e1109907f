#!/usr/bin/env bash
# Runs a command only when the content of its inputs has changed.
#   if_changed.sh STAMP INPUT... -- COMMAND...
# The stamp holds the SHA-256 of the inputs' names and contents; it is
# written only after the command succeeds.
set -euo pipefail

stamp=$1
shift
inputs=()
while [ $# -gt 0 ] && [ "$1" != "--" ]; do
  inputs+=("$1")
  shift
done
shift

for input in "${inputs[@]}"; do
  if [ ! -f "$input" ]; then
    echo "if_changed: missing input $input" >&2
    exit 1
  fi
done

digest=$( (for input in "${inputs[@]}"; do
  printf '%s\n' "$input"
  sha256sum < "$input"
done) | sha256sum | cut -c1-64)

if [ -f "$stamp" ] && [ "$(cat "$stamp")" = "$digest" ]; then
  echo "up to date: $stamp"
  exit 0
fi

rm -f "$stamp"
"$@"
mkdir -p "$(dirname "$stamp")"
echo "$digest" > "$stamp"
