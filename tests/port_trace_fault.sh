#!/usr/bin/env bash
# The port trace check must fail on a scratch copy of the RTL with one port bit changed,
# and on a list that explains a difference by the wrong fix
#   tests/port_trace_fault.sh WORKDIR
#
# The copy renames the top and puts a shell of the same ports around it that
# inverts out_chan[0] in cycle 0 of every frame, where out_valid is low. The
# bench reads out_chan only with out_valid high, so its runs still pass, and
# only the traces can tell the copy from the release.
set -uo pipefail

work=${1:?work folder}
mkdir -p "$work"
work=$(cd "$work" && pwd)
copy=$work/rtl_fault
rm -rf "$copy"
mkdir -p "$copy"

read -r -a files < <(python3 -c "import json; print(' '.join(json.load(open('design.json'))['files']))")
for file in "${files[@]}"; do
  cp "$file" "$copy/"
done

python3 - "$copy/asrc.sv" <<'EOF'
import re
import sys
path = sys.argv[1]
text = open(path).read()
header = re.search(r"^module asrc\n(.*?\n\);\n)", text, re.S | re.M)
if not header or text.count("\nmodule asrc\n") != 1:
    sys.exit("the header of module asrc is not as expected")
text = text.replace("\nmodule asrc\n", "\nmodule asrc_ports_unchanged\n")
text += f"""
module asrc
{header.group(1)}
  logic [3:0] unchanged_out_chan;

  asrc_ports_unchanged u_unchanged (
    .out_chan(unchanged_out_chan),
    .*
  );

  assign out_chan = {{unchanged_out_chan[3:1], unchanged_out_chan[0] ^ (out_wck_strobe && !out_valid)}};

endmodule
"""
open(path, "w").write(text)
EOF
[ $? -eq 0 ] || { echo "FAIL: could not make the faulty copy"; exit 1; }

PORT_TRACE_RUNS=${PORT_TRACE_RUNS:-registers} tests/port_trace.sh "$work/check" "$copy" | tee "$work/check.txt"
status=${PIPESTATUS[0]}
if [ "$status" -eq 0 ]; then
  echo "FAIL: the port trace check passed a copy with out_chan[0] inverted in cycle 0 of each frame"
  exit 1
fi
if ! grep -q "first difference: out_chan at" "$work/check.txt"; then
  echo "FAIL: the port trace check failed, but not on out_chan"
  exit 1
fi
if grep -q "does not end BENCH PASS" "$work/check.txt"; then
  echo "FAIL: a bench run failed on the faulty copy, so the traces were not what caught it"
  exit 1
fi
echo "the port trace check caught out_chan[0] inverted in cycle 0 of each frame, as it must"

# test=idle differs by R27; a list that blames R28 must fail
printf 'idle\tfix_item4\twrong fix, deliberately\n' > "$work/listed_wrong.tsv"
PORT_TRACE_RUNS=idle PORT_TRACE_LISTED="$work/listed_wrong.tsv" tests/port_trace.sh "$work/wrong" rtl | tee "$work/wrong.txt"
status=${PIPESTATUS[0]}
if [ "$status" -eq 0 ]; then
  echo "FAIL: the port trace check passed a list that explains test=idle by the wrong fix"
  exit 1
fi
if ! grep -q "not explained by fix_item4" "$work/wrong.txt"; then
  echo "FAIL: the port trace check failed on the wrong list, but not on its explanation"
  exit 1
fi
echo "the port trace check refused a difference explained by the wrong fix, as it must"
