#!/usr/bin/env bash
# Equivalence of a stage's netlist with the RTL
set -euo pipefail

# eqcheck refuses paths through symbolic links and inputs in its working
# folder, so it runs in the real path of the folder, with its inputs in in/.
rm -rf "$EQUIV_DIR"
mkdir -p "$EQUIV_DIR/in"
work=$(realpath "$EQUIV_DIR")

# Netlist, and the copy that is proved
# The RTL ties the scan outputs low, so they are cut from both sides.
STAGE_ODB=$STAGE_ODB STAGE_NETLIST=$work/$EQUIV_TOP.v \
  CUT_NETLIST=$work/in/net.v CUT_PORTS="$EQUIV_CUT_PORTS" \
  $LAYOUT_EXE -exit scripts/write_cut_netlist.tcl > "$work/write_netlist.log" 2>&1 \
  || { tail -20 "$work/write_netlist.log"; exit 1; }

# Reference
libs=()
for lib in $EQUIV_LIBS; do libs+=(--lib "$lib"); done
boxes=()
for box in $EQUIV_BOXES; do boxes+=(--blackbox "$box"); done
cuts=()
for port in $EQUIV_CUT_PORTS; do cuts+=(--remove-port "$port"); done
$SYNTH_TOOL ref --top "$EQUIV_TOP" "${libs[@]}" "${boxes[@]}" "${cuts[@]}" --threads "$EQUIV_THREADS" \
  --findings "$work/in/ref.findings" -o "$work/in/ref.v" $EQUIV_FILES > "$work/ref.log" 2>&1 \
  || { tail -20 "$work/ref.log"; exit 1; }

# Stages and hints of the synthesis run
cp -r "$EQUIV_HINTS" "$work/in/hints"

# Job
# golden_x is dont_care because the reference holds x (a read past the end
# of an array in the output stage), which the netlist may fill as it likes.
# control_rule is off for the several clocks, so glitches and crossings are
# left to timing and the crossing checks.
quoted() { printf "'%s', " "$@" | sed 's/, $//'; }
holds=$(for port in $EQUIV_HOLD; do printf '%s: 0, ' "$port"; done | sed 's/, $//')
cat > "$work/job.yaml" <<JOB
input_paths:
  - ['in/ref.v', 'in/ref.v.boxes']
  - ['in/net.v', 'in/ref.v.boxes']
verilog_design1_top: '$EQUIV_TOP'
verilog_design2_top: '$EQUIV_TOP'
liberty_files: [$(quoted $(realpath $EQUIV_LIBS))]
mode: replace
golden_x: dont_care
coarse_cells: true
clock: [$(quoted $EQUIV_CLOCKS)]
control_rule: off
constants: {$holds}
hints: ['in/hints']
threads: $EQUIV_THREADS
budget_wall_s: $EQUIV_BUDGET
report_json: 'report.json'
log_file: 'eqcheck.log'
JOB
# Keys that the hints ask for, such as clock_gates for inferred gates
sed -n 's/^# the job needs //p' "$work/in/hints/hints.lec" >> "$work/job.yaml"

# Proof
# Only exit 0 is a pass: 1 is a difference, 2 no answer within the budget,
# 3 to 5 a refused input or a tool that could not run.
status=0
(cd "$work" && $EQUIV_EXE --config job.yaml > run.log 2>&1) || status=$?
verdict=$(sed -n 's/.*Verdict: //p' "$work/run.log" | tail -1)
echo "equivalence: ${verdict:-no verdict, exit $status}"
if [ "$status" -ne 0 ] || [[ $verdict != EQUIVALENT* ]]; then
  tail -20 "$work/run.log"
  echo "equivalence: FAILED, see $work/run.log"
  exit 1
fi
echo "equivalence: passed"
