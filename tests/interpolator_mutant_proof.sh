#!/usr/bin/env bash
# Equivalence proof of a mutation of the interpolator's stage-2 add
#   tests/interpolator_mutant_proof.sh WORK_DIR
#
# One sign-off mutant (19 in the draw of release 1.0, 20 in that of 1.1)
# inverts bit 8 of the four-row sum in front of the add
# of CORRECTION (bit 8 of 28). CORRECTION is 0x800 in its low 12 bits, so
# the carry into bit 12 is bit 11 of that sum alone, and we expect the kept
# bits 27:12 never to change. The same inversion on phase_sum_held alone
# does change them (the workload run catches it), so that control must fail
# the proof, or the proof is not trusted. Exit 0 only when both answers come
# out as expected.
set -uo pipefail

work=${1:?work folder}
root=$(cd "$(dirname "$0")/.." && pwd)
mkdir -p "$work"
work=$(cd "$work" && pwd)

# mutated copies, named apart from the original
make_copy() {
  local name=$1
  local replacement=$2
  python3 - "$root/rtl/asrc_interpolator.sv" "$work/$name.sv" "$name" "$replacement" <<'EOF'
import sys
source, target, name, replacement = sys.argv[1:]
text = open(source).read()
original = ("assign total = phase_sum_held + {phase_carry_held, 1'b0}\n"
            "               + neighbour_sum_held + {neighbour_carry_held, 1'b0} + CORRECTION;")
if original not in text or "module asrc_interpolator\n" not in text:
    sys.exit("the stage-2 add of rtl/asrc_interpolator.sv is not as expected")
text = text.replace(original, replacement).replace("module asrc_interpolator\n", "module %s\n" % name)
open(target, "w").write(text)
EOF
}

make_copy interpolator_mutant_19 "assign total = ((phase_sum_held + {phase_carry_held, 1'b0}
               + neighbour_sum_held + {neighbour_carry_held, 1'b0}) ^ (SUM_W'(1) << 8)) + CORRECTION;" || exit 1
make_copy interpolator_control "assign total = (phase_sum_held ^ (SUM_W'(1) << 8)) + {phase_carry_held, 1'b0}
               + neighbour_sum_held + {neighbour_carry_held, 1'b0} + CORRECTION;" || exit 1

# Registers and wires pair up by name, and each pair is proved equal given
# equal pairs in its input cone, so from equal register states the two
# modules stay equal in every cycle. total itself differs in bit 8 by design of
# the mutation, so it and its unused low bits are left unpaired, and the
# coefficient register's input is proved from the held rows instead.
printf 'total\nunused_remainder\n' > "$work/unpaired.txt"

prove() {
  local name=$1
  yosys -q -l "$work/$name.log" -p "
    read_slang $root/rtl/asrc_pkg.sv $root/rtl/asrc_booth_multiplier.sv $root/rtl/asrc_interpolator.sv --top asrc_interpolator
    proc
    flatten
    rename asrc_interpolator gold
    design -stash gold
    read_slang $root/rtl/asrc_pkg.sv $root/rtl/asrc_booth_multiplier.sv $work/$name.sv --top $name
    proc
    flatten
    rename $name gate
    design -stash gate
    design -copy-from gold -as gold gold
    design -copy-from gate -as gate gate
    equiv_make -blacklist $work/unpaired.txt gold gate equiv
    hierarchy -top equiv
    opt_merge
    equiv_simple -undef
    equiv_induct -undef
    equiv_status -assert
  " > /dev/null 2>&1
}

prove interpolator_mutant_19
mutant=$?
prove interpolator_control
control=$?
grep -h "Found .* \$equiv cells\|Of those cells\|unproven" "$work/interpolator_mutant_19.log" "$work/interpolator_control.log" | sed 's/^/  /'

if [ "$mutant" -ne 0 ]; then
  echo "FAIL: the bit-8 mutant is not proved equal to the interpolator (see $work/interpolator_mutant_19.log)"
  exit 1
fi
if [ "$control" -eq 0 ]; then
  echo "FAIL: the control mutation was proved equal, so the proof cannot tell a change apart"
  exit 1
fi
if ! grep -q "Found a total of [1-9][0-9]* unproven" "$work/interpolator_control.log"; then
  echo "FAIL: the control proof stopped before its verdict (see $work/interpolator_control.log)"
  exit 1
fi
echo "PASS: the bit-8 mutant is proved equal to the interpolator; the control mutation is not"
