#!/usr/bin/env bash
# Runs of the reset bench on the RTL and on netlists, in four states
#   SIMULATE=WRAPPER tests/reset_bench.sh WORKDIR KIT_MODELS MACRO_MODEL CONFIG -- LABEL=FILES... [LABEL=FILES...]
#
# The runs are those of the reset bench's [[extra_bench]] in CONFIG, which the
# sign-off runs on the RTL alone. RESET_BENCH_RUNS picks runs by test name.
# The simulator's own closing notes, which follow the bench's verdict, are
# not read.
set -uo pipefail

simulate=${SIMULATE:?SIMULATE names the simulator wrapper}
workdir=$1
kit_models=$2
macro_model=$3
config=$4
shift 5
mkdir -p "$workdir"
workdir=$(cd "$workdir" && pwd)
started=$(date +%s)

# runs and bench files from the configuration
mapfile -t runs < <(python3 - "$config" <<'EOF'
import sys
import tomllib
config = tomllib.load(open(sys.argv[1], "rb"))
benches = [bench for bench in config.get("extra_bench", []) if bench["top"] == "asrc_reset_tb"]
if len(benches) != 1:
    sys.exit(f"{sys.argv[1]} has {len(benches)} reset benches")
print(" ".join(benches[0]["files"]))
for run in benches[0]["plusargs"]:
    print(run)
EOF
)
if [ ${#runs[@]} -lt 2 ]; then
  echo "FAIL: no reset bench runs in $config"
  exit 1
fi
read -r -a bench_files <<< "${runs[0]}"
runs=("${runs[@]:1}")
if [ -n "${RESET_BENCH_RUNS:-}" ]; then
  picked=()
  for run in "${runs[@]}"; do
    for name in $RESET_BENCH_RUNS; do
      [ "${run%% *}" = "+test=$name" ] && picked+=("$run")
    done
  done
  runs=("${picked[@]}")
fi
period=$(python3 -c "import json, sys, tomllib; print(json.load(open(tomllib.load(open(sys.argv[1], 'rb'))['design']))['clocks'][0]['period_ns'])" "$config") || {
  echo "FAIL: no clock period for $config"
  exit 1
}

status=0
for design in "$@"; do
  label=${design%%=*}
  files=${design#*=}
  filelist=$workdir/$label.f
  {
    echo "+define+FUNCTIONAL"
    echo "+define+UNIT_DELAY="
    for file in $kit_models $macro_model $files "${bench_files[@]}"; do
      if [ ! -f "$file" ]; then
        echo "FAIL: $label: missing $file" >&2
        exit 1
      fi
      realpath "$file"
    done
  } > "$filelist" || exit 1

  for run in "${runs[@]}"; do
    name=${run%% *}
    name=${name#+test=}
    log=$workdir/${label}_$name.log
    # shellcheck disable=SC2086
    "$simulate" "$filelist" asrc_reset_tb "$log" $run "+period_ns=$period"
    code=$?
    failures=$(grep -c 'BENCH FAIL' "$log")
    if [ $code -ne 0 ]; then
      echo "FAIL: $label $name: simulation exited with $code, $failures BENCH FAIL lines; see $log"
      grep -m 3 'BENCH FAIL' "$log" | sed 's/^/  /'
      status=1
    elif [ "$(grep -v '^poppy: \|^\s*$' "$log" | tail -1)" != "BENCH PASS" ] || [ "$failures" -ne 0 ]; then
      echo "FAIL: $label $name: no BENCH PASS at the end, $failures BENCH FAIL lines; see $log"
      grep -m 3 'BENCH FAIL' "$log" | sed 's/^/  /'
      status=1
    else
      echo "$label $name: BENCH PASS"
    fi
  done
done

echo "reset bench: ${#runs[@]} runs on $# designs in $(( $(date +%s) - started )) s"
[ $status -eq 0 ] && echo "reset bench check: passed"
exit $status
