#!/usr/bin/env python3
"""Core and die of a 1.5:1 outline at 45% utilization, from the synthesized netlist.

Every flop counts at its scan twin's area, since the flow swaps them after the
floorplan. Edges are snapped to the unithd site (0.46 um) and row (2.72 um).
"""
import math
import re
import sys

SITE, ROW = 0.46, 2.72
MARGIN_SITES, MARGIN_ROWS = 22, 4
UTILIZATION, ASPECT = 0.45, 1.5
SRAM_AREA = 683.1 * 416.54


def areas(liberty):
    found, cell = {}, None
    for line in open(liberty):
        match = re.match(r'\s*cell\s*\(\s*"?([A-Za-z0-9_]+)"?\s*\)', line)
        if match:
            cell = match.group(1)
        match = re.match(r"\s*area\s*:\s*([0-9.]+)", line)
        if match and cell and cell not in found:
            found[cell] = float(match.group(1))
    return found


def main():
    netlist, liberty = sys.argv[1], sys.argv[2]
    area = areas(liberty)
    cells = macros = 0.0
    for master in re.findall(r"^\s*(sky130_\w+)\s+\S+\s*\(", open(netlist).read(), re.M):
        if master.startswith("sky130_sram"):
            macros += SRAM_AREA
            continue
        twin = re.sub(r"__(e?df)", r"__s\1", master)
        cells += area.get(twin, area[master]) if re.search(r"__e?df", master) else area[master]
    core = (cells + macros) / UTILIZATION
    width = math.sqrt(ASPECT * core)
    sites = round(width / SITE)
    rows = round(width / ASPECT / ROW)
    x0, y0 = MARGIN_SITES * SITE, MARGIN_ROWS * ROW
    x1, y1 = x0 + sites * SITE, y0 + rows * ROW
    print(f"# standard cells with scan {cells:.0f} um2, macros {macros:.0f} um2")
    print(f"# core {sites * SITE:.2f} x {rows * ROW:.2f} um, utilization "
          f"{100 * (cells + macros) / (sites * SITE * rows * ROW):.1f}%")
    print(f"export CORE_AREA = {x0:.2f} {y0:.2f} {x1:.2f} {y1:.2f}")
    print(f"export DIE_AREA = 0 0 {x1 + x0:.2f} {y1 + y0:.2f}")


if __name__ == "__main__":
    main()
