#!/usr/bin/env bash
# Port traces of the bench runs on release 1.0's RTL and on the working RTL, compared value by value
#   tests/port_trace.sh WORKDIR [RTL_DIR]
#
# RTL_DIR puts a scratch copy in place of the working RTL. The release's file
# list comes from its own design.json, since the working list may grow.
# PORT_TRACE_RUNS picks runs by test name, PORT_TRACE_JOBS the number of
# simulations side by side (4).
#
# A run listed in PORT_TRACE_LISTED (tests/port_trace_listed.tsv: test name,
# fault patches, reason) must differ, and its trace must equal the release's
# again on a copy of the RTL with those patches, which take the fixes that
# explain the difference out.
set -uo pipefail

release=11e4259
work=${1:?work folder}
rtl_dir=${2:-rtl}
jobs=${PORT_TRACE_JOBS:-4}
listed=${PORT_TRACE_LISTED:-tests/port_trace_listed.tsv}
started=$(date +%s)
mkdir -p "$work"
work=$(cd "$work" && pwd)
rm -rf "$work/release" "$work/working" "$work/runs.txt" "$work/explain" "$work/explain.txt"
if [ ! -r "$listed" ]; then
  echo "FAIL: no list of runs that differ ($listed)"
  exit 1
fi
listed_faults() {
  awk -F'\t' -v test="$1" '$1 == test {print $2}' "$listed"
}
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
    differs=0
    if cmp -s <(sed '1,/^\$enddefinitions/d' "$work/release/$name.vcd") \
              <(sed '1,/^\$enddefinitions/d' "$work/working/$name.vcd") \
       && [ "$(sed -n '/^\$enddefinitions/,$p' "$work/release/$name.vcd" | grep -c '^#')" -gt 1 ]; then
      result="identical ($(grep -c '^#' "$work/release/$name.vcd") time steps, byte for byte)"
    else
      result=$(python3 tests/port_trace_compare.py "$work/release/$name.vcd" "$work/working/$name.vcd")
      [ $? -eq 0 ] || differs=1
    fi
    test=$(echo "$name" | sed -n 's/^test=\([^,]*\).*/\1/p')
    faults=$(listed_faults "$test")
    if [ $differs -eq 1 ] && [ -n "$faults" ]; then
      echo "$test	$faults" >> "$work/explain.txt"
      result="differs as listed, to be explained by $faults; $result"
    elif [ $differs -eq 1 ]; then
      verdict="; $result"
    elif [ -n "$faults" ]; then
      verdict="; listed with $faults, but identical to the release"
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

# each listed difference on a copy of the RTL with its faults
explained=0
if [ -s "$work/explain.txt" ]; then
  while read -r faults; do
    set_runs=$(awk -F'\t' -v faults="$faults" '$2 == faults {print $1}' "$work/explain.txt" | tr '\n' ' ')
    copy=$work/explain/$(echo "$faults" | tr ' /' '+_')
    mkdir -p "$copy/rtl"
    cp "$rtl_dir"/*.sv "$copy/rtl/"
    for fault in $faults; do
      if ! patch -s -p1 -d "$copy" < "tests/faults/$fault.patch" > "$copy/patch.log" 2>&1; then
        echo "FAIL: tests/faults/$fault.patch does not apply to the RTL; see $copy/patch.log"
        failed=$((failed + 1))
        continue 2
      fi
    done
    PORT_TRACE_LISTED=/dev/null PORT_TRACE_RUNS="$set_runs" tests/port_trace.sh "$copy/check" "$copy/rtl" > "$copy/check.txt" 2>&1
    if [ $? -eq 0 ]; then
      echo "explained: $set_runs with $faults taken out: $(tail -1 "$copy/check.txt")"
      explained=$((explained + $(echo "$set_runs" | wc -w)))
    else
      echo "FAIL: $set_runs: not explained by $faults; with them taken out:"
      grep '^FAIL' "$copy/check.txt" | cut -c1-200 | sed 's/^/  /'
      failed=$((failed + 1))
    fi
  done < <(cut -f2 "$work/explain.txt" | sort -u)
fi
awk -F'\t' '!/^#/ && NF {print $1}' "$listed" | while read -r test; do
  grep -q "^test=$test\(,\| \|$\)" <(awk '$1 == "release" {print $2}' "$work/runs.txt") || [ -n "${PORT_TRACE_RUNS:-}" ] \
    || echo "FAIL: $listed names $test, which is not a run of the bench"
done | tee "$work/unknown.txt"
[ -s "$work/unknown.txt" ] && failed=$((failed + 1))

differing=0
[ -s "$work/explain.txt" ] && differing=$(wc -l < "$work/explain.txt")
echo "port trace check: $((compared - differing)) runs identical, $differing differ as listed ($explained explained), $failed failed," \
  "$(( $(date +%s) - started )) s"
[ $failed -eq 0 ] && [ $compared -gt 0 ]
