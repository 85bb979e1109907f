#!/usr/bin/env python3
"""Feed points of the power grid for the sign-off configuration, from a DEF.

The chip's grid joins the block only at the west and east ends of the met5
straps, where flow/pdn_pins.tcl puts the VDD and VSS pins. This script reads
those pins from a DEF and writes the [power] sources of signoff/asrc_common.toml,
one point 1 um inside the die edge at the centre of each strap end.

    power_sources.py DEF TOML --write   rewrites the block in TOML
    power_sources.py DEF TOML --check   fails if the block in TOML differs
"""
import re
import sys

BEGIN = "# Feed points (written by scripts/power_sources.py from the floorplan DEF)"
INSET_UM = 1.0


def fail(message):
    print(f"FAIL: {message}")
    sys.exit(1)


def supply_pins(path):
    text = open(path).read()
    units = int(re.search(r"UNITS\s+DISTANCE\s+MICRONS\s+(\d+)", text).group(1))
    die = re.search(r"DIEAREA\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", text)
    if not die:
        fail(f"no DIEAREA in {path}")
    x0, x1 = int(die.group(1)) / units, int(die.group(3)) / units
    pins = re.search(r"^PINS\s+\d+\s*;(.*?)^END\s+PINS", text, re.S | re.M)
    if not pins:
        fail(f"no PINS section in {path}")
    found = {"VDD": set(), "VSS": set()}
    for statement in pins.group(1).split(";"):
        match = re.search(r"-\s+(\S+)\s+\+\s+NET\s+(VDD|VSS)\b", statement)
        if not match:
            continue
        net = match.group(2)
        for port in re.finditer(r"\+\s+LAYER\s+(\S+)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)"
                                r"\s+\+\s+(?:FIXED|PLACED|FIRM|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", statement):
            layer = port.group(1)
            if layer != "met5":
                continue
            ax, ay, bx, by, px, py = (int(port.group(i)) for i in range(2, 8))
            cx = (px + (ax + bx) / 2) / units
            cy = (py + (ay + by) / 2) / units
            x = x0 + INSET_UM if cx < (x0 + x1) / 2 else x1 - INSET_UM
            found[net].add((layer, round(x, 2), round(cy, 2)))
    for net, points in found.items():
        if not points:
            fail(f"no met5 {net} pins in {path}")
        west = sum(1 for point in points if point[1] < (x0 + x1) / 2)
        if west * 2 != len(points):
            fail(f"{net}: {west} west and {len(points) - west} east pins; each strap needs both ends")
    return found


def block(found):
    lines = [BEGIN, "[power]"]
    for net in ("VDD", "VSS"):
        points = sorted(found[net], key=lambda point: (point[2], point[1]))
        cells = [f'["{layer}", {x:.2f}, {y:.2f}]' for layer, x, y in points]
        lines.append(f"sources.{net} = [")
        for first in range(0, len(cells), 4):
            lines.append("  " + ", ".join(cells[first:first + 4]) + ",")
        lines.append("]")
    return "\n".join(lines) + "\n"


def main():
    if len(sys.argv) != 4 or sys.argv[3] not in ("--write", "--check"):
        print(__doc__)
        sys.exit(2)
    def_path, toml_path, action = sys.argv[1:]
    wanted = block(supply_pins(def_path))
    text = open(toml_path).read()
    match = re.search(r"^" + re.escape(BEGIN) + r"\n\[power\]\n.*?^sources\.VSS = \[\n.*?^\]\n", text, re.S | re.M)
    if not match:
        fail(f"no generated [power] block in {toml_path}")
    if action == "--check":
        if match.group(0) != wanted:
            fail(f"the feed points in {toml_path} differ from the pins in {def_path}; run with --write")
        print(f"PASS: {len(wanted.splitlines()) - 4} lines of feed points match {def_path}")
        return
    open(toml_path, "w").write(text[:match.start()] + wanted + text[match.end():])
    print(f"wrote the feed points of {def_path} to {toml_path}")


if __name__ == "__main__":
    main()
