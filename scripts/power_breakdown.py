#!/usr/bin/env python3
"""Standard-cell power of each run split by clock group, always-on registers, their fan-out and leakage."""
import argparse
import json
import re
import sys
from collections import defaultdict

from netlist import CLOCK_GATE, FLOP, PASS_THROUGH, Netlist

PHYSICAL = re.compile(r"__(fill|decap|tapvpwrvgnd|diode)")


def fail(text):
    print(f"FAIL: {text}")
    sys.exit(1)


def module_of(name, depth):
    parts = [part for part in re.split(r"[./]", name) if part.startswith(("u_", "gen_"))]
    return "/".join(parts[:depth]) or "top"


class ClockNetwork:
    """Cells between the clock ports and the register clock pins, traced downstream."""

    def __init__(self, netlist):
        self.netlist = netlist
        self.group = {}
        self.trunk = set()
        self.register_clock = {}
        sources = [(port, port) for port, direction in netlist.ports.items()
                   if direction == "input" and port.startswith("clk")]
        clock_pins = {}
        for name, (master, pins) in netlist.cells.items():
            if FLOP.search(master) or CLOCK_GATE.search(master):
                clock_pins[name] = pins.get("CLK")
        clock_nets = set(clock_pins.values())
        # dividers: flops whose output is a clock
        for name, (master, pins) in netlist.cells.items():
            if FLOP.search(master) and (pins.get("Q") in clock_nets or pins.get("Q_N") in clock_nets):
                for pin in ("Q", "Q_N"):
                    if pins.get(pin):
                        sources.append((pins[pin], name))
        for net, source in sources:
            self.walk(net, source, "free")
        self.mark_trunk()

    def walk(self, start, source, gate):
        stack = [(start, gate, None)]
        while stack:
            net, gate, parent = stack.pop()
            for name, pin in self.netlist.loads.get(net, []):
                if name == "assign":
                    stack.append((pin, gate, parent))
                    continue
                master, pins = self.netlist.cells[name]
                if FLOP.search(master):
                    if pin == "CLK":
                        self.register_clock[name] = (source, gate, parent)
                    continue
                if name in self.group:
                    continue
                if CLOCK_GATE.search(master) and pin == "CLK":
                    self.group[name] = (source, gate, "gate", parent)
                    stack.append((pins.get("GCLK"), name, name))
                elif PASS_THROUGH.search(master) and pin == "A":
                    self.group[name] = (source, gate, "buffer", parent)
                    output = pins.get("X") or pins.get("Y")
                    stack.append((output, gate, name))

    def mark_trunk(self):
        """Free-running buffers that lead to a clock gate."""
        for name, (source, gate, kind, parent) in self.group.items():
            if kind != "gate":
                continue
            step = parent
            while step is not None and step not in self.trunk:
                parent_source, parent_gate, parent_kind, parent_parent = self.group[step]
                if parent_kind == "gate":
                    break
                self.trunk.add(step)
                step = parent_parent


def always_on_cone(netlist, seeds):
    """Combinational cells in the fan-out of the always-on registers, up to the next register."""
    cone = set()
    stack = list(seeds)
    while stack:
        net = stack.pop()
        for name, pin in netlist.loads.get(net, []):
            if name == "assign":
                stack.append(pin)
                continue
            master, pins = netlist.cells[name]
            if name in cone or FLOP.search(master) or CLOCK_GATE.search(master) or "sram" in master:
                continue
            cone.add(name)
            for output, net_out in pins.items():
                if output in ("X", "Y", "COUT", "SUM", "Q", "HI", "LO"):
                    stack.append(net_out)
    return cone


def classify(netlist, network, gates_of_interest):
    groups = {}
    aon_outputs = []
    for name, (master, pins) in netlist.cells.items():
        if PHYSICAL.search(master):
            groups[name] = "physical cells"
            continue
        if "sram" in master:
            groups[name] = "SRAM macros"
            continue
        if name in network.group:
            source, gate, kind, parent = network.group[name]
            if gate == "free":
                if kind == "gate":
                    groups[name] = f"{source}: root gates"
                elif name in network.trunk:
                    groups[name] = f"{source}: trunk to the gates"
                else:
                    groups[name] = f"{source}: tree of ungated registers"
            else:
                groups[name] = f"{source}: gated trees"
            continue
        if FLOP.search(master):
            source, gate, parent = network.register_clock.get(name, (None, None, None))
            if source is None:
                groups[name] = "registers on no traced clock"
            elif gate == "free":
                groups[name] = f"always-on registers ({module_of(name, 2)})"
                aon_outputs += [pins[pin] for pin in ("Q", "Q_N") if pins.get(pin)]
            else:
                groups[name] = "gated registers"
            continue
        if CLOCK_GATE.search(master):
            groups[name] = "clock gates off the traced tree"
    cone = always_on_cone(netlist, aon_outputs)
    for name, (master, pins) in netlist.cells.items():
        if name in groups:
            continue
        if name in cone:
            groups[name] = f"fan-out of always-on registers ({module_of(name, 2)})"
        else:
            groups[name] = "other logic"
    return groups


def load_power(path):
    # The timer writes escaped instance names with single backslashes, which
    # JSON does not allow; no name holds a quote.
    try:
        entries = json.loads(open(path).read().replace("\\", "\\\\"))
    except (OSError, ValueError) as error:
        fail(f"{path}: {error}")
    if not entries:
        fail(f"{path}: no cells")
    return {entry["name"].replace("\\", ""): entry for entry in entries}


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--run", action="append", required=True, metavar="NAME=JSON",
                        help="a run's cell-by-cell power, as report_power -instances -format json writes it")
    parser.add_argument("--top", type=int, default=8, help="cells listed under each idle group")
    parser.add_argument("--report", required=True)
    args = parser.parse_args()

    netlist = Netlist(args.netlist)
    network = ClockNetwork(netlist)
    if not network.group:
        fail("no clock network traced from the clock ports")
    groups = classify(netlist, network, None)

    runs = []
    for entry in args.run:
        run, path = entry.split("=", 1)
        runs.append((run, load_power(path)))
    for run, power in runs:
        missing = [name for name in power if name not in groups]
        if missing:
            fail(f"{run}: {len(missing)} cells not in the netlist, first {missing[0]}")

    sums = defaultdict(lambda: defaultdict(float))
    counts = defaultdict(int)
    leakage = defaultdict(float)
    for name, group in groups.items():
        counts[group] += 1
    for run, power in runs:
        for name, entry in power.items():
            group = groups[name]
            sums[run][group] += entry["internal"] + entry["switching"]
            leakage[run] += entry["leakage"]
            sums[run]["total"] += entry["total"]

    first = runs[0][0]
    order = sorted(counts, key=lambda group: -sums[first][group])
    names = [run for run, _ in runs]
    lines = [f"netlist: {args.netlist}", "dynamic power (internal and switching) in uW; leakage on its own row", ""]
    lines.append("| group | cells | " + " | ".join(f"{run} uW" for run in names) + " |")
    lines.append("|---|---|" + "---|" * len(names))
    for group in order:
        if all(sums[run][group] < 0.05e-6 for run in names) and "SRAM" not in group:
            continue
        lines.append(f"| {group} | {counts[group]} | " + " | ".join(f"{1e6 * sums[run][group]:.1f}" for run in names) + " |")
    lines.append("| leakage, every cell | | " + " | ".join(f"{1e6 * leakage[run]:.1f}" for run in names) + " |")
    lines.append("| total | | " + " | ".join(f"{1e6 * sums[run]['total']:.1f}" for run in names) + " |")
    lines.append("")
    run, power = runs[0]
    by_group = defaultdict(list)
    for name, entry in power.items():
        by_group[groups[name]].append((entry["internal"] + entry["switching"], name))
    for group in order[:12]:
        lines.append(f"{first}, highest in {group}:")
        for value, name in sorted(by_group[group], reverse=True)[:args.top]:
            lines.append(f"    {1e6 * value:8.2f} uW  {name} ({netlist.cells[name][0].split('__')[-1]})")
    report = "\n".join(lines) + "\n"
    open(args.report, "w").write(report)
    print(report)


if __name__ == "__main__":
    main()
