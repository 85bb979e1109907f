#!/usr/bin/env python3
"""Ports of the hand-off views against the RTL top, and pins against the pin table"""

import argparse
import os
import re
import sys
import tempfile

from pin_table import LefError, read_macro, read_table

SUPPLIES = {"VDD": "inout", "VSS": "inout"}
PIN_TOLERANCE = 0.005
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


def pin_faults(lef, top, table):
    """Signal pins of an abstract against the pin table: names, layers and rects."""
    try:
        wanted = read_table(table)
        _, pins = read_macro(lef, top)
    except (LefError, OSError) as error:
        return [f"can't compare the pins: {line}" for line in str(error).splitlines()]
    found = {pin["name"]: pin["shapes"] for pin in pins if pin["use"] not in ("POWER", "GROUND")}
    faults = [f"pin {name} is missing" for name in sorted(set(wanted) - set(found))]
    faults += [f"pin {name} is not in the table" for name in sorted(set(found) - set(wanted))]
    for name in sorted(set(wanted) & set(found)):
        layer, rect, _ = wanted[name]
        if len(found[name]) != 1:
            faults.append(f"pin {name} has {len(found[name])} shapes, not one")
            continue
        shape_layer, text, shape = found[name][0]
        if shape_layer != layer:
            faults.append(f"pin {name} on {shape_layer}, not {layer}")
        if any(abs(value - expected) > PIN_TOLERANCE + 1e-9 for value, expected in zip(shape, rect)):
            faults.append(f"pin {name} at {' '.join(text)}, not {' '.join(str(round(value, 4)) for value in rect)}")
    return faults


def spoiled_pin_copies(lef, table, folder):
    """Copies of the abstract with the table's first pin moved 0.5 um along its edge, on another layer, or left out."""
    name, (layer, _, side) = next(iter(read_table(table).items()))
    lines = open(lef).read().splitlines(keepends=True)
    start = next((index for index, line in enumerate(lines) if line.split()[:2] == ["PIN", name]), None)
    if start is None:
        return name, {}
    end = next((index for index in range(start, len(lines)) if lines[index].split()[:2] == ["END", name]), None)
    if end is None:
        return name, {}
    block = "".join(lines[start:end + 1])
    other = {"met2": "met3", "met3": "met2", "met4": "met3"}.get(layer, "met2")
    step = (0, 0.5) if side in ("west", "east") else (0.5, 0)

    def move(match):
        x0, y0, x1, y1 = (float(value) for value in match.group(2).split())
        moved = (x0 + step[0], y0 + step[1], x1 + step[0], y1 + step[1])
        return match.group(1) + " ".join(f"{value:.4f}" for value in moved) + " ;"

    texts = {
        "moved": re.sub(r"(RECT\s+)(\S+\s+\S+\s+\S+\s+\S+)\s*;", move, block, count=1),
        "relayered": re.sub(rf"(PORT\s+LAYER\s+){layer}\b", rf"\g<1>{other}", block, count=1),
        "dropped": "",
    }
    copies = {}
    head, tail = "".join(lines[:start]), "".join(lines[end + 1:])
    for label, text in texts.items():
        if text == block:
            continue
        path = os.path.join(folder, f"spoiled_{label}.lef")
        with open(path, "w") as out:
            out.write(head + text + tail)
        copies[label] = path
    return name, copies


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--top", required=True)
    parser.add_argument("--rtl", required=True)
    parser.add_argument("--lef", required=True)
    parser.add_argument("--pin-table", help="signal pins of the abstract, as scripts/pin_table.py writes them")
    parser.add_argument("--lib", nargs="*", default=[])
    parser.add_argument("--netlist")
    parser.add_argument("--pg-netlist")
    parser.add_argument("--spef", nargs="*", default=[])
    parser.add_argument("--other", nargs="*", default=[], help="views checked only for being there")
    parser.add_argument("--faults", action="store_true",
                        help="also compare three spoiled copies of the abstract with the pin table, which must fail")
    args = parser.parse_args()
    if args.faults and not args.pin_table:
        parser.error("--faults needs --pin-table")

    faults = []
    views = [args.lef, *args.lib, *args.spef, *args.other]
    views += [path for path in (args.netlist, args.pg_netlist, args.pin_table) if path]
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
    if args.netlist:
        checks.append((args.netlist, netlist_ports(args.netlist, args.top), expected))
    if args.pg_netlist:
        checks.append((args.pg_netlist, netlist_ports(args.pg_netlist, args.top), with_supplies))
    checks += [(spef, spef_ports(spef), expected) for spef in args.spef]

    passed = 0
    for view, found, wanted in checks:
        if compare(view, found, wanted, faults):
            print(f"ok: {view}: {len(found)} ports")
            passed += 1
    failed = len(checks) - passed

    # Pins against the table
    if args.pin_table:
        differences = pin_faults(args.lef, args.top, args.pin_table)
        faults += [f"{args.lef}: {difference}" for difference in differences]
        if differences:
            failed += 1
        else:
            print(f"ok: {args.lef}: {len(read_table(args.pin_table))} signal pins as in {args.pin_table}")
            passed += 1

    # Spoiled copies of the abstract, each of which must differ from the table
    if args.faults:
        with tempfile.TemporaryDirectory() as folder:
            try:
                name, copies = spoiled_pin_copies(args.lef, args.pin_table, folder)
            except (LefError, OSError) as error:
                name, copies = None, {}
                print(f"FAIL: no spoiled copies: {error}")
            for label in ("moved", "relayered", "dropped"):
                differences = pin_faults(copies[label], args.top, args.pin_table) if label in copies else []
                if any(f"pin {name} " in difference for difference in differences):
                    print(f"ok: the {label} copy fails ({differences[0]})")
                    passed += 1
                else:
                    faults.append(f"the {label} copy of {args.lef} " +
                                  ("could not be made" if label not in copies else f"does not fail on pin {name}"))
                    failed += 1

    for fault in faults:
        print(f"FAIL: {fault}")
    print(f"{passed} passed, {failed} failed: {len(expected)} port bits of {args.top} in {args.rtl}")
    return 1 if faults else 0


if __name__ == "__main__":
    sys.exit(main())
