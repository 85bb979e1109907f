#!/usr/bin/env bash
# Runs of the fix bench on the RTL and on netlists, in four states
#   SIMULATE=WRAPPER tests/fix_bench.sh WORKDIR KIT_MODELS MACRO_MODEL CONFIG -- LABEL=FILES... [LABEL=FILES...]
#
# The runs are those of the fix bench's [[extra_bench]] in CONFIG, which the
# sign-off runs on the RTL alone. FIX_BENCH_RUNS picks runs by test name, and
# FIX_BENCH_MORE adds runs that the configuration leaves out (plusargs of
# each run, separated by ';'). A label whose files are all .v is a netlist:
# its deposits are forces on the flops that the script finds in it.
#
# A run with +lanes=N runs on a copy of the RTL with LANES = N in its
# package, and fails on a netlist.
# FIX_BENCH_DEFINES names macros for the bench (FIX_BENCH_CORE_TIME_32 for
# an RTL with release 2.1's 32-bit core time).
#
# A run named in FIX_BENCH_MISSES is a listed miss: it must fail with the
# bench's own verdict, as under FIX_BENCH_EXPECT=fail, and a pass fails.
# With FIX_BENCH_EXPECT=fail every run must fail with the bench's own
# verdict, except those named in FIX_BENCH_CONTROL, which must pass. The
# verdict and the trace of each failure are kept in WORKDIR/LABEL_NAME.txt.
set -uo pipefail

simulate=${SIMULATE:?SIMULATE names the simulator wrapper}
workdir=$1
kit_models=$2
macro_model=$3
config=$4
shift 5
expect=${FIX_BENCH_EXPECT:-pass}
mkdir -p "$workdir"
workdir=$(cd "$workdir" && pwd)
started=$(date +%s)

# runs and bench files from the configuration
mapfile -t runs < <(python3 - "$config" <<'EOF'
import sys
import tomllib
config = tomllib.load(open(sys.argv[1], "rb"))
benches = [bench for bench in config.get("extra_bench", []) if bench["top"] == "asrc_fix_tb"]
if len(benches) != 1:
    sys.exit(f"{sys.argv[1]} has {len(benches)} fix benches")
print(" ".join(benches[0]["files"]))
for run in benches[0]["plusargs"]:
    print(run)
EOF
)
if [ ${#runs[@]} -lt 2 ]; then
  echo "FAIL: no fix bench runs in $config"
  exit 1
fi
read -r -a bench_files <<< "${runs[0]}"
runs=("${runs[@]:1}")
if [ -n "${FIX_BENCH_MORE:-}" ]; then
  IFS=';' read -r -a more <<< "$FIX_BENCH_MORE"
  for run in "${more[@]}"; do
    run=$(echo "$run" | xargs)
    [ -n "$run" ] && runs+=("$run")
  done
fi
if [ -n "${FIX_BENCH_RUNS:-}" ]; then
  picked=()
  for name in $FIX_BENCH_RUNS; do
    found=0
    for run in "${runs[@]}"; do
      if [ "${run%% *}" = "+test=$name" ]; then
        picked+=("$run")
        found=1
      fi
    done
    if [ $found -eq 0 ]; then
      echo "FAIL: FIX_BENCH_RUNS names $name, which is not a run of $config"
      exit 1
    fi
  done
  runs=("${picked[@]}")
fi
period=$(python3 -c "import json, sys, tomllib; print(json.load(open(tomllib.load(open(sys.argv[1], 'rb'))['design']))['clocks'][0]['period_ns'])" "$config") || {
  echo "FAIL: no clock period for $config"
  exit 1
}

# Deposits on a netlist force the D pins of a register's flops across one
# edge of their own clock, with the enable pin of an enable flop held high.
write_deposits() {
  python3 - "$@" <<'EOF'
import re
import sys
netlist, include = sys.argv[1], sys.argv[2]
text = open(netlist).read()
cells = {}
for cell, name in re.findall(r"^\s*(sky130_fd_sc_hd__\w+)\s+\\(\S+)\s", text, re.M):
    match = re.fullmatch(r"(.+)\[(\d+)\]\$\S+", name)
    if match:
        cells.setdefault(match[1], {})[int(match[2])] = (cell, name)

def flops(register, width):
    found = cells.get(register, {})
    if sorted(found) != list(range(width)):
        sys.exit(f"{netlist}: {register} has flops for bits {sorted(found)}, expected 0 to {width - 1}")
    return [found[bit] for bit in range(width)]

def pin(name, which):
    return f"dut.\\{name} .{which}"

def force(lines, bits, value):
    for bit, (cell, name) in enumerate(bits):
        lines.append(f"    force {pin(name, 'D')} = {value}[{bit}];")
        if re.search(r"__s?edf", cell):
            lines.append(f"    force {pin(name, 'DE')} = 1'b1;")

def release(lines, bits):
    for cell, name in bits:
        lines.append(f"    release {pin(name, 'D')};")
        if re.search(r"__s?edf", cell):
            lines.append(f"    release {pin(name, 'DE')};")

written = flops("u_input/wr_frame", 16)
complete = flops("u_history/complete_frame", 16)
time_high = flops("u_control/u_timer/time_high", 28)
lines = ["  task automatic deposit_frames(logic [15:0] written);",
         "    logic [15:0] complete;",
         "    complete = written - 16'd1;"]
force(lines, written, "written")
force(lines, complete, "complete")
lines += ["    fork", "      begin", f"        @(posedge {pin(written[0][1], 'CLK')});", "        #0.5;"]
release(lines, written)
lines += ["      end", "      begin", f"        @(posedge {pin(complete[0][1], 'CLK')});", "        #0.5;"]
release(lines, complete)
lines += ["      end", "    join", "  endtask", "",
          "  task automatic advance_core_time(logic [27:0] blocks);",
          "    logic [27:0] now;",
          "    logic [28:0] moved;"]
lines += [f"    now[{bit}] = {pin(name, 'Q')};" for bit, (cell, name) in enumerate(time_high)]
lines.append("    moved = 29'(now) + 29'd1 + 29'(blocks);")
lines += ["    if (moved[28]) begin",
          "      fail(\"bench: a netlist deposit of core time cannot carry into its top 24 bits\");",
          "      return;",
          "    end"]
force(lines, time_high, "moved")
lines += [f"    @(posedge {pin(time_high[0][1], 'CLK')});", "    #0.5;"]
release(lines, time_high)
lines.append("  endtask")
open(include, "w").write("\n".join(lines) + "\n")
EOF
}

status=0
for design in "$@"; do
  label=${design%%=*}
  files=${design#*=}
  filelist=$workdir/$label.f
  netlist=1
  for file in $files; do
    [[ $file == *.v ]] || netlist=0
  done
  mkdir -p "$workdir/$label"
  if [ $netlist -eq 1 ]; then
    # shellcheck disable=SC2086
    if [ "$(echo $files | wc -w)" -ne 1 ] || ! write_deposits $files "$workdir/$label/fix_bench_deposit.svh"; then
      echo "FAIL: $label: no deposits for the netlist $files"
      status=1
      continue
    fi
  fi
  {
    echo "+define+FUNCTIONAL"
    echo "+define+UNIT_DELAY="
    if [ $netlist -eq 1 ]; then
      echo "+define+FIX_BENCH_NETLIST"
      echo "+incdir+$workdir/$label"
    fi
    for define in ${FIX_BENCH_DEFINES:-}; do
      echo "+define+$define"
    done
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

    # a copy of the package for +lanes=N
    runlist=$filelist
    lanes=$(echo " $run " | sed -n 's/.* +lanes=\([0-9]*\) .*/\1/p')
    if [ -n "$lanes" ]; then
      package=$(grep -m 1 '/asrc_pkg\.sv$' "$filelist")
      runlist=$workdir/${label}_lanes$lanes.f
      if [ $netlist -eq 1 ] || [ -z "$package" ]; then
        echo "FAIL: $label $name: +lanes=$lanes needs the RTL, and $label has no asrc_pkg.sv"
        status=1
        continue
      fi
      mkdir -p "$workdir/${label}_lanes$lanes"
      sed -E "s/^( *localparam int LANES = )[0-9]+;/\1$lanes;/" "$package" > "$workdir/${label}_lanes$lanes/asrc_pkg.sv"
      if ! grep -q "^ *localparam int LANES = $lanes;" "$workdir/${label}_lanes$lanes/asrc_pkg.sv"; then
        echo "FAIL: $label $name: no LANES line to set in $package"
        status=1
        continue
      fi
      sed "s|^$package\$|$workdir/${label}_lanes$lanes/asrc_pkg.sv|" "$filelist" > "$runlist"
    fi

    # shellcheck disable=SC2086
    "$simulate" "$runlist" asrc_fix_tb "$log" $run "+period_ns=$period"
    code=$?
    verdict=$(grep -m 1 'BENCH FAIL: run ' "$log")
    failures=$(grep -c 'BENCH FAIL' "$log")
    passed=0
    if [ $code -eq 0 ] && [ "$(grep -v '^poppy: \|^\s*$' "$log" | tail -1)" = "BENCH PASS" ] && [ "$failures" -eq 0 ]; then
      passed=1
    fi
    control=0
    for kept in ${FIX_BENCH_CONTROL:-}; do
      [ "$kept" = "$name" ] && control=1
    done
    miss=0
    for listed in ${FIX_BENCH_MISSES:-}; do
      [ "$listed" = "$name" ] && miss=1
    done

    if { [ "$expect" != fail ] && [ $miss -eq 0 ]; } || [ $control -eq 1 ]; then
      if [ $passed -eq 1 ]; then
        echo "$label $name: BENCH PASS"
      else
        echo "FAIL: $label $name: exit $code, $failures BENCH FAIL lines; see $log"
        grep -m 3 'BENCH FAIL' "$log" | cut -c1-300 | sed 's/^/  /'
        status=1
      fi
      continue
    fi

    # a run that must fail fails by its own checks, not by the watchdog or the bench's set-up
    first=$(grep -m 1 'BENCH FAIL at' "$log")
    if [ $passed -eq 1 ]; then
      echo "FAIL: $label $name: passed where it must fail; see $log"
      status=1
    elif [ $code -eq 0 ] || [ -z "$verdict" ] || [ -z "$first" ] \
        || echo "$first" | grep -q ': watchdog after\|: bench: \|: unknown test'; then
      echo "FAIL: $label $name: no failure of its own checks (exit $code); see $log"
      grep -m 2 'BENCH FAIL' "$log" | cut -c1-300 | sed 's/^/  /'
      status=1
    else
      {
        echo "$verdict" | sed 's/^.*BENCH FAIL: /BENCH FAIL: /'
        grep -m 1 -A 14 'BENCH FAIL at' "$log"
      } > "$workdir/${label}_$name.txt"
      [ $miss -eq 1 ] && [ "$expect" != fail ] && echo "$label $name: a listed miss, fails as the pending list says"
      echo "$label $name: fails as it must: $(echo "$verdict" | sed 's/^.*BENCH FAIL: run [^:]*: //' | cut -c1-160)"
    fi
  done
done

echo "fix bench: ${#runs[@]} runs on $# designs in $(( $(date +%s) - started )) s"
if [ $status -eq 0 ]; then
  echo "BENCH PASS"
else
  echo "BENCH FAIL"
fi
exit $status
