#!/usr/bin/env bash
# Idle run of the testbench with every SRAM macro watched at its pins
#   SIMULATE=WRAPPER tests/idle_srams.sh WORKDIR KIT_MODELS MACRO_MODEL [RTL_DIR]
#
# The sign-off's bench may not reach inside the design, so the watch that
# binds to the SRAM macros (tb/asrc_tb_sram_watch.sv) runs here, on its own.
# In the idle stretches of the run no SRAM may be selected or clocked, which
# holds the array and coefficient root gates closed. RTL_DIR puts a scratch
# copy of the RTL in place of rtl/.
set -uo pipefail

simulate=${SIMULATE:?SIMULATE names the simulator wrapper}
workdir=$1
kit_models=$2
macro_model=$3
rtl_dir=${4:-rtl}
mkdir -p "$workdir"

read -r -a rtl_files < <(python3 -c "import json; print(' '.join(json.load(open('design.json'))['files']))")
read -r -a bench_files < <(python3 -c "import json; print(' '.join(json.load(open('design.json'))['bench']['files']))")
plusargs=$(python3 -c "
import json
runs = [run for run in json.load(open('design.json'))['bench']['plusargs'] if run.split()[0] == '+test=idle']
print(runs[0] if runs else '')")
if [ -z "$plusargs" ]; then
  echo "FAIL: design.json has no idle run"
  exit 1
fi
period=$(python3 -c "import json; print(json.load(open('design.json'))['clocks'][0]['period_ns'])")

# the watch goes in after the bench package, whose flag it reads
filelist=$workdir/idle_srams.f
{
  echo "+define+FUNCTIONAL"
  echo "+define+UNIT_DELAY="
  for file in $kit_models $macro_model; do
    echo "$file"
  done
  for file in "${rtl_files[@]}"; do
    echo "$rtl_dir/$(basename "$file")"
  done
  for file in "${bench_files[@]}"; do
    if [ "$file" = tb/asrc_tb.sv ]; then
      echo tb/asrc_tb_sram_watch.sv
    fi
    echo "$file"
  done
} > "$filelist"
while read -r file; do
  case $file in
    +*) ;;
    *) if [ ! -f "$file" ]; then echo "FAIL: missing $file"; exit 1; fi ;;
  esac
done < "$filelist"

log=$workdir/idle_srams.log
"$simulate" "$filelist" asrc_tb "$log" $plusargs "+period_ns=$period"
code=$?
grep -h "SRAM\|long idle count\|^BENCH" "$log" | sed 's/^/  /'
if [ $code -ne 0 ]; then
  echo "FAIL: simulation exited with $code; see $log"
  exit 1
fi
if ! grep -qx 'BENCH PASS' "$log" || grep -q 'BENCH FAIL\|ERROR' "$log"; then
  echo "FAIL: the idle run with the SRAM watch does not pass; see $log"
  exit 1
fi
if ! grep -q 'long idle count' "$log"; then
  echo "FAIL: the idle run did not reach its second idle stretch; see $log"
  exit 1
fi
echo "idle SRAM check: passed"
