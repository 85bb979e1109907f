#!/usr/bin/env python3
"""Share of flops behind a clock gate, and the always-clocked flops by module."""
import argparse
import sys
from collections import Counter

from netlist import Netlist


def module_of(name):
    return name.rsplit("/", 1)[0] if "/" in name else "top"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlists", nargs="+", metavar="LABEL=NETLIST")
    parser.add_argument("--min-pct", type=float, default=85.0)
    parser.add_argument("--report", required=True)
    args = parser.parse_args()

    lines = []
    failed = False
    for item in args.netlists:
        label, path = item.split("=", 1)
        try:
            netlist = Netlist(path)
        except (OSError, ValueError) as error:
            print(f"FAIL: {label}: {error}")
            failed = True
            continue
        flops = netlist.flops()
        if not flops:
            print(f"FAIL: {label}: no flops in {path}")
            failed = True
            continue

        always = Counter()
        unresolved = []
        for name in flops:
            clock = netlist.cells[name][1].get("CLK")
            port, gates = netlist.clock_path(clock)
            if port is None:
                unresolved.append(name)
            elif not gates:
                always[(port, module_of(name))] += 1
        gated = len(flops) - sum(always.values()) - len(unresolved)
        share = 100.0 * gated / len(flops)

        lines.append(f"{label}: {path}")
        lines.append(f"  flops {len(flops)}, behind a clock gate {gated} ({share:.1f}%), "
                     f"always clocked {sum(always.values())}, clock not traced {len(unresolved)}")
        for port in sorted({port for port, _ in always}):
            total = sum(count for (clock, _), count in always.items() if clock == port)
            lines.append(f"  always clocked from {port}: {total}")
            for (clock, module), count in sorted(always.items()):
                if clock == port:
                    lines.append(f"    {count:5d}  {module}")
        for name in unresolved[:20]:
            lines.append(f"  clock not traced to a port: {name}")
        if unresolved:
            print(f"FAIL: {label}: {len(unresolved)} flops whose clock is not traced to a port")
            failed = True
        if share < args.min_pct:
            print(f"FAIL: {label}: {share:.1f}% of flops behind a clock gate, under {args.min_pct:.0f}%")
            failed = True
        print(f"{label}: {share:.1f}% of {len(flops)} flops behind a clock gate, "
              f"{sum(always.values())} always clocked")

    with open(args.report, "w") as report:
        report.write("\n".join(lines) + "\n")
    if failed:
        sys.exit(1)
    print("gating check: passed")


if __name__ == "__main__":
    main()
