#!/usr/bin/env bash
# Port traces of the bench runs on release 1.0's RTL and on the working RTL, compared value by value
#   tests/port_trace.sh WORKDIR [RTL_DIR]
#
# RTL_DIR puts a scratch copy in place of the working RTL. The release's file
# list comes from its own design.json, since the working list may grow.
# PORT_TRACE_RUNS picks runs by test name, PORT_TRACE_JOBS the number of
# simulations side by side (4).
set -uo pipefail

release=11e4259
work=${1:?work folder}
rtl_dir=${2:-rtl}
jobs=${PORT_TRACE_JOBS:-4}
started=$(date +%s)
mkdir -p "$work"
work=$(cd "$work" && pwd)
rm -rf "$work/release" "$work/working" "$work/runs.txt"
mkdir -p "$work/release/rtl" "$work/working"

json() {
  python3 -c "import json, sys; data = json.load(sys.stdin); $1"
}

# RTL of release 1.0
read -r -a release_files < <(git show "$release:design.json" | json "print(' '.join(data['files']))")
if [ ${#release_files[@]} -eq 0 ]; then
  echo "FAIL: no file list in design.json of $release"
  exit 1
fi
for file in "${release_files[@]}"; do
  if ! git show "$release:$file" > "$work/release/rtl/$(basename "$file")"; then
    echo "FAIL: $file is not in $release"
    exit 1
  fi
done

# working RTL, bench and models
read -r -a working_files < <(json "print(' '.join(data['files']))" < design.json)
read -r -a bench_files < <(json "print(' '.join(data['bench']['files']))" < design.json)
period=$(json "print(data['clocks'][0]['period_ns'])" < design.json)
models=(tests/clock_gate_cell.sv model/sky130_sram_2kbyte_1rw1r_32x512_8.sv)
for file in "${working_files[@]/#rtl\//$rtl_dir/}" "${bench_files[@]}" "${models[@]}" tests/asrc_port_trace.sv; do
  if [ ! -f "$file" ]; then
    echo "FAIL: missing $file"
    exit 1
  fi
done

build() {
  local side=$1
  shift
  verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT -Wno-MODDUP \
    -Wno-TIMESCALEMOD -Wno-ZERODLY --x-initial unique --x-assign unique --trace --trace-depth 1 -j 2 \
    --Mdir "$work/$side/obj" --top-module asrc_port_trace -o bench \
    "${models[@]}" "$@" "${bench_files[@]}" tests/asrc_port_trace.sv > "$work/$side/build.log" 2>&1
}

release_rtl=()
for file in "${release_files[@]}"; do
  release_rtl+=("$work/release/rtl/$(basename "$file")")
done
build release "${release_rtl[@]}" &
release_build=$!
build working "${working_files[@]/#rtl\//$rtl_dir/}" &
working_build=$!
status=0
wait $release_build || { echo "FAIL: the bench does not build with the release RTL; see $work/release/build.log"; status=1; }
wait $working_build || { echo "FAIL: the bench does not build with the working RTL; see $work/working/build.log"; status=1; }
[ $status -eq 0 ] || exit 1
echo "built in $(( $(date +%s) - started )) s"

# runs, each on both sides
json "print('\n'.join(data['bench']['plusargs']))" < design.json | while read -r plusargs; do
  name=$(echo "$plusargs" | sed 's/^+//; s/ +/,/g')
  test=$(echo "$plusargs" | sed -n 's/.*+test=\([^ ]*\).*/\1/p')
  if [ -n "${PORT_TRACE_RUNS:-}" ] && ! grep -qw -- "$test" <<< "$PORT_TRACE_RUNS"; then
    continue
  fi
  for side in release working; do
    echo "$side $name $plusargs"
  done
done > "$work/runs.txt"
if [ ! -s "$work/runs.txt" ]; then
  echo "FAIL: no runs selected"
  exit 1
fi

simulate() {
  local side=$1 name=$2
  shift 2
  timeout 900 "$work/$side/obj/bench" +verilator+seed+1 +verilator+quiet "$@" "+period_ns=$period" \
    "+trace=$work/$side/$name.vcd" > "$work/$side/$name.log" 2>&1
  echo $? > "$work/$side/$name.status"
}
export -f simulate
export work period
xargs -P "$jobs" -L 1 bash -c 'simulate "$@"' _ < "$work/runs.txt"

# verdict of each run: both sides pass the bench, and the traces agree
failed=0
compared=0
while read -r name; do
  verdict=""
  for side in release working; do
    log=$work/$side/$name.log
    trace=$work/$side/$name.vcd
    last=$(grep -v '^- ' "$log" 2>/dev/null | tail -1)
    if [ "$(cat "$work/$side/$name.status" 2>/dev/null)" != 0 ] || [ "$last" != "BENCH PASS" ] \
       || grep -q 'BENCH FAIL' "$log"; then
      verdict="$verdict; the $side run does not end BENCH PASS (last line '$last', see $log)"
    elif [ ! -s "$trace" ]; then
      verdict="$verdict; the $side run left no trace"
    fi
  done
  if [ -z "$verdict" ]; then
    # Byte-equal traces need no walk; any other pair is compared port by port.
    if cmp -s <(sed '1,/^\$enddefinitions/d' "$work/release/$name.vcd") \
              <(sed '1,/^\$enddefinitions/d' "$work/working/$name.vcd") \
       && [ "$(sed -n '/^\$enddefinitions/,$p' "$work/release/$name.vcd" | grep -c '^#')" -gt 1 ]; then
      result="identical ($(grep -c '^#' "$work/release/$name.vcd") time steps, byte for byte)"
    else
      result=$(python3 tests/port_trace_compare.py "$work/release/$name.vcd" "$work/working/$name.vcd")
      [ $? -eq 0 ] || verdict="; $result"
    fi
  fi
  if [ -n "$verdict" ]; then
    echo "FAIL $name${verdict}"
    failed=$((failed + 1))
  else
    echo "pass $name: $result"
    compared=$((compared + 1))
    rm -f "$work/release/$name.vcd" "$work/working/$name.vcd"
  fi
done < <(awk '$1 == "release" {print $2}' "$work/runs.txt")

echo "port trace check: $compared runs identical, $failed failed, $(( $(date +%s) - started )) s"
[ $failed -eq 0 ] && [ $compared -gt 0 ]
