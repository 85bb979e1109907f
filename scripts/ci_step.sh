#!/usr/bin/env bash
# One timed step of the CI run: ci_step.sh SUMMARY NAME COMMAND...
set -uo pipefail

summary=$1
name=$2
shift 2
mkdir -p "$(dirname "$summary")"

start=$(date +%s)
"$@"
status=$?
seconds=$(( $(date +%s) - start ))

if [ "$status" -eq 0 ]; then
  result=passed
else
  result="FAILED (exit $status)"
fi
line=$(printf 'ci: %-12s %-18s %3dm%02ds' "$name" "$result" $((seconds / 60)) $((seconds % 60)))
echo "$line" >> "$summary"
echo "$line"
if [ "$status" -ne 0 ]; then
  echo
  cat "$summary"
fi
exit "$status"
