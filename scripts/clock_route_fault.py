#!/usr/bin/env python3
"""The clock route report must flag a root clock wire moved from met3 or met4 to met2."""
import re
import subprocess
import sys


def report(definition, technology):
    result = subprocess.run([sys.executable, "scripts/clock_route_report.py", definition, technology],
                            capture_output=True, text=True)
    return result.returncode, result.stdout.splitlines()


source, technology, target = sys.argv[1:4]
_, lines = report(source, technology)

# The root net with the longest wire on met3 or met4
rows = [line.split() for line in lines if re.match(r"^\S+\s+\S+\s+met[34]\s+[\d.]+\s+[\d.]+$", line)]
if not rows:
    sys.exit(f"{source}: the report lists no root clock wire on met3 or met4")
net = max(rows, key=lambda row: float(row[4]))[0]

# Its first routed met3 or met4 segment goes to met2.
text = open(source).read()
match = re.search(rf"^\s*- {re.escape(net)} .*?;\s*$", text, re.S | re.M)
if not match:
    sys.exit(f"{source}: no net {net}")
statement = match.group(0)
moved, count = re.subn(r"(ROUTED|NEW) met[34] ((?:TAPER )?\( \S+ \S+ \) \( \S+ \S+ \))", r"\1 met2 \2", statement, count=1)
if count != 1:
    sys.exit(f"{source}: {net} has no met3 or met4 segment")
open(target, "w").write(text.replace(statement, moved))

status, moved_lines = report(target, technology)
new = [line for line in moved_lines if line.startswith("FAIL") and line not in lines]
print(f"moved one wire of {net} to met2")
print("\n".join(new))
if status == 0 or not any(net in line and "met2" in line for line in new):
    sys.exit("the report did not flag the moved wire")
print("the report flagged the moved wire, as it must")
