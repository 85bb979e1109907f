#!/usr/bin/env python3
"""Cell counts by unit and the share of flops behind a clock gate, from a flat netlist."""
import re
import sys
from collections import Counter

UNITS = ["u_array", "u_control", "u_input", "u_history", "u_coef", "u_output", "u_config", "u_clocks"]


def cell_areas(liberty):
    areas = {}
    cell = None
    for line in open(liberty):
        match = re.match(r'\s*cell\s*\(\s*"?([A-Za-z0-9_]+)"?\s*\)', line)
        if match:
            cell = match.group(1)
        match = re.match(r"\s*area\s*:\s*([0-9.]+)", line)
        if match and cell and cell not in areas:
            areas[cell] = float(match.group(1))
    return areas


def main():
    netlist, liberty = sys.argv[1], sys.argv[2]
    text = open(netlist).read()
    areas = cell_areas(liberty)
    pattern = re.compile(r"^\s*(sky130_\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", re.S | re.M)
    counts = Counter()
    area = Counter()
    flops = []
    gate_outputs = set()
    for master, name, body in pattern.findall(text):
        name = name.lstrip("\\")
        pins = dict(re.findall(r"\.(\w+)\(\s*(\\\S+|[^()\s]+)\s*\)", body))
        unit = name.split("/")[0] if "/" in name else "top"
        if master.startswith("sky130_sram"):
            unit = "macros"
        counts[unit] += 1
        area[unit] += areas.get(master, 0.0)
        if "dlclkp" in master:
            gate_outputs.add(pins.get("GCLK"))
        elif re.search(r"__s?e?df", master):
            flops.append(pins.get("CLK"))
    gated = sum(1 for clock in flops if clock in gate_outputs)
    print("| unit | cells | area um2 |")
    print("|---|---|---|")
    for unit in UNITS + [u for u in counts if u not in UNITS]:
        if counts[unit]:
            print(f"| {unit} | {counts[unit]} | {area[unit]:.0f} |")
    cells = sum(count for unit, count in counts.items() if unit != "macros")
    cell_area = sum(value for unit, value in area.items() if unit != "macros")
    print(f"| all standard cells | {cells} | {cell_area:.0f} |")
    share = 100.0 * gated / len(flops) if flops else 0.0
    print(f"flops {len(flops)}, behind a clock gate {gated} ({share:.1f}%)")


if __name__ == "__main__":
    main()
