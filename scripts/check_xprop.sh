#!/usr/bin/env bash
# Four-state power-up run of the RTL and of the synthesized netlist
#   check_xprop.sh WORKDIR KIT_MODELS MACRO_MODEL -- LABEL=FILE... [LABEL=FILE...]
set -uo pipefail

simulate=${SIMULATE:?SIMULATE names the simulator wrapper}
workdir=$1
kit_models=$2
macro_model=$3
shift 4
bench=$(realpath scripts/check_xprop_tb.sv)
mkdir -p "$workdir"

status=0
for design in "$@"; do
  label=${design%%=*}
  files=${design#*=}
  filelist=$workdir/$label.f
  log=$workdir/$label.log
  {
    echo "+define+FUNCTIONAL"
    echo "+define+UNIT_DELAY="
    for file in $kit_models $macro_model $files $bench; do
      if [ ! -f "$file" ]; then
        echo "FAIL: $label: missing $file" >&2
        exit 1
      fi
      realpath "$file"
    done
  } > "$filelist" || exit 1

  "$simulate" "$filelist" asrc_xprop_tb "$log"
  code=$?
  grep '^XPROP' "$log" | sed "s/^/$label: /"
  if [ $code -ne 0 ]; then
    echo "FAIL: $label: simulation exited with $code; see $log"
    status=1
  elif ! grep -qx 'XPROP PASS' "$log" || grep -q '^XPROP FAIL' "$log"; then
    echo "FAIL: $label: no XPROP PASS in $log"
    status=1
  fi
done

[ $status -eq 0 ] && echo "xprop check: passed"
exit $status
