#!/usr/bin/env python3
"""Ports of the hand-off views against the RTL top"""

import argparse
import os
import re
import sys

SUPPLIES = {"VDD": "inout", "VSS": "inout"}
DIRECTIONS = {"input": "input", "output": "output", "inout": "inout",
              "I": "input", "O": "output", "B": "inout"}


def bits(name, msb, lsb):
    if msb is None:
        return [name]
    step = 1 if int(lsb) >= int(msb) else -1
    return [f"{name}[{index}]" for index in range(int(msb), int(lsb) + step, step)]


def rtl_ports(path, top):
    text = re.sub(r"//.*", "", open(path).read())
    header = re.search(rf"\bmodule\s+{top}\b.*?\((.*?)\);", text, re.S)
    if not header:
        sys.exit(f"FAIL: no module {top} in {path}")
    ports = {}
    direction = None
    for item in header.group(1).split(","):
        match = re.match(r"\s*(input|output|inout)?\s*(?:logic|wire|reg)?\s*"
                         r"(?:\[(\d+):(\d+)\])?\s*(\w+)\s*$", item)
        if not match:
            sys.exit(f"FAIL: can't read the port '{item.strip()}' of {path}")
        direction = match.group(1) or direction
        for bit in bits(match.group(4), match.group(2), match.group(3)):
            ports[bit] = direction
    return ports


def lef_pins(path, top):
    pins = {}
    macro = None
    pin = None
    for line in open(path):
        words = line.split()
        if words[:1] == ["MACRO"]:
            macro = words[1]
        elif macro != top or not words:
            continue
        elif words[0] == "PIN":
            pin = words[1]
            pins[pin] = None
        elif words[0] == "DIRECTION" and pin:
            pins[pin] = words[1].lower()
        elif words[0] == "END" and words[1:] == [pin]:
            pin = None
    if macro is None or not pins:
        sys.exit(f"FAIL: no pins of macro {top} in {path}")
    return pins


def liberty_pins(path, top):
    text = open(path).read()
    if not re.search(rf"\bcell\s*\(\s*\"?{top}\"?\s*\)", text):
        sys.exit(f"FAIL: no cell {top} in {path}")
    pins = {}
    for match in re.finditer(r"\bpin\s*\(\s*\"?([^\")]+)\"?\s*\)\s*\{\s*direction\s*:\s*(\w+)", text):
        pins[match.group(1)] = match.group(2)
    return pins


def netlist_ports(path, top):
    text = open(path).read()
    module = re.search(rf"\bmodule\s+{top}\s*\((.*?)\);(.*?)\bendmodule", text, re.S)
    if not module:
        sys.exit(f"FAIL: no module {top} in {path}")
    listed = {name.strip().lstrip("\\") for name in module.group(1).split(",")}
    ports = {}
    for match in re.finditer(r"^\s*(input|output|inout)\s*(?:\[(\d+):(\d+)\])?\s*([^;]+);", module.group(2), re.M):
        for name in match.group(4).split(","):
            name = name.strip().lstrip("\\")
            if name in listed:
                for bit in bits(name, match.group(2), match.group(3)):
                    ports[bit] = match.group(1)
    return ports


def spef_ports(path):
    ports = {}
    names = {}
    section = None
    with open(path) as spef:
        for line in spef:
            if line.startswith("*"):
                words = line.split()
                if words[0] in ("*NAME_MAP", "*PORTS"):
                    section = words[0]
                    continue
                if section == "*NAME_MAP" and len(words) == 2 and words[0][1:].isdigit():
                    names[words[0]] = words[1]
                    continue
                if section == "*PORTS" and len(words) >= 2 and words[0] in names:
                    ports[names[words[0]]] = DIRECTIONS.get(words[1])
                    continue
                if words[0] in ("*D_NET", "*R_NET"):
                    break
                section = None
            elif section == "*PORTS" and line.split():
                words = line.split()
                ports[words[0].lstrip("\\")] = DIRECTIONS.get(words[1])
    return ports


def compare(view, found, expected, faults):
    missing = sorted(set(expected) - set(found))
    extra = sorted(set(found) - set(expected))
    turned = sorted(name for name in set(found) & set(expected) if found[name] != expected[name])
    for label, names in (("missing", missing), ("not in the RTL", extra), ("of another direction", turned)):
        if names:
            shown = ", ".join(names[:8]) + (f" and {len(names) - 8} more" if len(names) > 8 else "")
            faults.append(f"{view}: {len(names)} ports {label}: {shown}")
    return not (missing or extra or turned)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--top", required=True)
    parser.add_argument("--rtl", required=True)
    parser.add_argument("--lef", required=True)
    parser.add_argument("--lib", nargs="+", required=True)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--pg-netlist")
    parser.add_argument("--spef", nargs="*", default=[])
    parser.add_argument("--other", nargs="*", default=[], help="views checked only for being there")
    args = parser.parse_args()

    faults = []
    views = [args.lef, *args.lib, args.netlist, *args.spef, *args.other]
    if args.pg_netlist:
        views.append(args.pg_netlist)
    for path in views:
        if not os.path.isfile(path) or os.path.getsize(path) == 0:
            faults.append(f"{path}: missing or empty")
    if faults:
        for fault in faults:
            print(f"FAIL: {fault}")
        return 1

    expected = rtl_ports(args.rtl, args.top)
    with_supplies = {**expected, **SUPPLIES}
    checks = [(args.lef, lef_pins(args.lef, args.top), with_supplies)]
    checks += [(lib, liberty_pins(lib, args.top), expected) for lib in args.lib]
    checks.append((args.netlist, netlist_ports(args.netlist, args.top), expected))
    if args.pg_netlist:
        checks.append((args.pg_netlist, netlist_ports(args.pg_netlist, args.top), with_supplies))
    checks += [(spef, spef_ports(spef), expected) for spef in args.spef]

    for view, found, wanted in checks:
        if compare(view, found, wanted, faults):
            print(f"ok: {view}: {len(found)} ports")
    for fault in faults:
        print(f"FAIL: {fault}")
    print(f"{len(checks) - len({fault.split(':')[0] for fault in faults})} passed, "
          f"{len({fault.split(':')[0] for fault in faults})} failed: "
          f"{len(expected)} port bits of {args.top} in {args.rtl}")
    return 1 if faults else 0


if __name__ == "__main__":
    sys.exit(main())
