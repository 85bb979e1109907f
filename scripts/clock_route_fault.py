#!/usr/bin/env python3
"""The clock route report must fail on a DEF with one root clock wire moved to met2."""
import re
import subprocess
import sys

source, technology, target = sys.argv[1:4]
text = open(source).read()

# The first routed met3 or met4 segment of the trunk goes to met2.
net = "clock_trunk"
match = re.search(rf"^- {net}\S*.*?;", text, re.S | re.M)
if not match:
    sys.exit(f"{source}: no net {net}")
statement = match.group(0)
moved, count = re.subn(r"(ROUTED|NEW) met([34]) (\( \S+ \S+ \) \( \S+ \S+ \))", r"\1 met2 \3", statement, count=1)
if count != 1:
    sys.exit(f"{source}: {net} has no met3 or met4 segment")
open(target, "w").write(text.replace(statement, moved))

result = subprocess.run([sys.executable, "scripts/clock_route_report.py", target, technology],
                        capture_output=True, text=True)
faults = [line for line in result.stdout.splitlines() if line.startswith("FAIL")]
print("\n".join(faults))
if result.returncode == 0 or not any("met2" in line for line in faults):
    sys.exit("the report passed a root clock wire on met2")
print("report failed on the moved wire, as it must")
