#!/usr/bin/env bash
# Four-state run of a file list with Poppy; the run's own exit status is returned.
#   simulate.sh FILELIST TOP[,TOP...] LOG [+PLUSARG...]
set -uo pipefail

filelist=$1
tops=()
for top in ${2//,/ }; do
  tops+=(--top "$top")
done
log=$3
shift 3

poppy sim -f "$filelist" "${tops[@]}" -nospecify --seed "${SIM_SEED:-1}" \
  --build-threads "${SIM_THREADS:-4}" "$@" > "$log" 2>&1
