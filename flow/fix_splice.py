#!/usr/bin/env python3
"""Wiring of a metal-only change's nets into the connected DEF.

Each changed net takes the router's wiring and what the plan says it keeps
from the start: its wiring above met3 with a met3 stub at each via3.
"""
import argparse
import json
import re
import sys

# What the change may draw: wires on met1 to met3, and the contacts and vias
# up to via2. li1 carries only the contact's own landing.
WIRE_LAYERS = ("met1", "met2", "met3")
VIA_PATTERNS = (r"L1M1_PR\w*", r"M1M2_PR\w*", r"M2M3_PR\w*", r"via2_3_\w+", r"via3_4_\w+")


def fail(message):
    sys.exit(f"FAIL: {message}")


def section(text, name):
    match = re.search(rf"^{name}\s+(\d+)\s*;\n(.*?)^END {name}\n", text, re.S | re.M)
    if not match:
        fail(f"no {name} section")
    return match


def net_statements(text):
    match = section(text, "NETS")
    statements = {}
    for chunk in re.split(r"(?m)^(?=\s*- )", match.group(2)):
        if chunk.strip():
            statements[chunk.split()[1]] = chunk
    if len(statements) != int(match.group(1)):
        fail(f"NETS declares {match.group(1)} and holds {len(statements)}")
    return match, statements


def pin_set(statement):
    """Cell pins of a net; the scratch copy's join pins are left out."""
    return sorted(pin for pin in re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", statement.split("+", 1)[0])
                  if not (pin[0] == "PIN" and pin[1].startswith("eco_join_")))


def check_wiring(name, wiring, via_names):
    """Layers and vias of one net's wiring, and its length in database units."""
    length = 0
    for piece in re.split(r"\bNEW\b|\+\s*ROUTED\b", wiring):
        words = piece.split()
        if not words:
            continue
        layer = words[0]
        body = re.sub(r"RECT\s*\([^)]*\)", "", piece.split(layer, 1)[1])
        points = re.findall(r"\(\s*(\S+)\s+(\S+)(?:\s+-?\d+)?\s*\)", body)
        via = re.sub(r"\([^)]*\)", " ", body).split()
        if via:
            if len(via) != 1 or not any(re.fullmatch(pattern, via[0]) for pattern in VIA_PATTERNS):
                fail(f"{name}: via {' '.join(via)} is not allowed in a metal-only change")
            if via[0] not in via_names:
                fail(f"{name}: via {via[0]} has no definition")
            if layer not in ("li1",) + WIRE_LAYERS:
                fail(f"{name}: via on {layer}")
            continue
        if layer not in WIRE_LAYERS:
            fail(f"{name}: wire on {layer}, which the change may not draw")
        coords = []
        for x, y in points:
            last = coords[-1] if coords else (0, 0)
            coords.append((last[0] if x == "*" else int(x), last[1] if y == "*" else int(y)))
        for (x0, y0), (x1, y1) in zip(coords, coords[1:]):
            length += abs(x1 - x0) + abs(y1 - y0)
    return length


def violations(path, changed):
    """Router violations that name a changed net."""
    found = []
    for block in open(path).read().split("violation type:")[1:]:
        sources = re.search(r"srcs:(.*)", block)
        if not sources:
            fail(f"{path}: unread violation '{block.strip()[:80]}'")
        nets = re.findall(r"net:(\S+)", sources.group(1))
        if any(net in changed for net in nets):
            found.append(" ".join(block.split())[:160])
    return found


def antenna_nets(path):
    nets = re.findall(r"^Net:\s+(\S+)", open(path).read(), re.M)
    if open(path).read().strip() and not nets:
        fail(f"{path}: no net read")
    return nets


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--connected", required=True)
    parser.add_argument("--routed", required=True)
    parser.add_argument("--nets", required=True)
    parser.add_argument("--plan", required=True)
    parser.add_argument("--drc", required=True)
    parser.add_argument("--antenna", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    changed = open(args.nets).read().split()
    plan = json.load(open(args.plan))
    routed_text = open(args.routed).read()
    _, routed = net_statements(routed_text)
    text = open(args.connected).read()
    units = int(re.search(r"UNITS\s+DISTANCE\s+MICRONS\s+(\d+)", text).group(1))

    # Vias that the router defined for the new wiring
    start_vias = section(text, "VIAS")
    known = dict(re.findall(r"^\s*-\s*(\S+)(.*?;)\s*$", start_vias.group(2), re.M))
    added = {}
    for name, body in re.findall(r"^\s*-\s*(\S+)(.*?;)\s*$", section(routed_text, "VIAS").group(2), re.M):
        if name in known:
            if " ".join(known[name].split()) != " ".join(body.split()):
                fail(f"via {name} differs between the start and the routed copy")
        else:
            added[name] = body
    via_names = set(known) | set(added)
    for path in args.lef:
        via_names |= set(re.findall(r"^VIA\s+(\S+)", open(path).read(), re.M))

    # Router and antenna faults on the changed nets
    _, named = net_statements(text)
    plain = {name.replace("\\", ""): name for name in named}
    changed = [plain.get(name.replace("\\", ""), name) for name in changed]
    faults = violations(args.drc, set(changed) | {name.replace("\\", "") for name in changed})
    for fault in faults:
        print(f"router violation on a changed net: {fault}")
    antenna = [net for net in antenna_nets(args.antenna) if net in changed or net.replace("\\", "") in
               {name.replace("\\", "") for name in changed}]
    for net in antenna:
        print(f"antenna violation on a changed net: {net}")
    if faults or antenna:
        fail(f"{len(faults)} router and {len(antenna)} antenna violations on the changed nets")

    match, statements = net_statements(text)
    total = 0
    for name in changed:
        if name not in routed or "+ ROUTED" not in routed[name]:
            fail(f"{name} has no wiring in {args.routed}")
        if name not in statements:
            fail(f"{name} is not in {args.connected}")
        if "+ ROUTED" in statements[name]:
            fail(f"{name} is already wired in {args.connected}")
        if pin_set(routed[name]) != pin_set(statements[name]):
            fail(f"{name} connects other pins in {args.routed}")
        head = statements[name].rstrip().rstrip(";").rstrip()
        wiring = routed[name].split("+ ROUTED", 1)[1].rstrip().rstrip(";").rstrip()
        length = check_wiring(name, "+ ROUTED" + wiring, via_names)
        total += length
        if name not in plan:
            fail(f"{name} is not in the plan {args.plan}")
        kept = plan[name]["kept"]
        if kept:
            wiring += "\n      NEW " + kept.split("+ ROUTED", 1)[1].strip()
        statements[name] = f"{head}\n      + ROUTED{wiring} ;\n"
        print(f"wired: {name}, {len(pin_set(routed[name]))} pins, {length / units:.1f} um")
    print(f"wire of the changed nets: {total / units:.1f} um on {len(changed)} nets")

    text = text[:match.start()] + f"NETS {len(statements)} ;\n" + "".join(statements.values()) + "END NETS\n" + \
        text[match.end():]
    if added:
        start_vias = section(text, "VIAS")
        text = text[:start_vias.start()] + f"VIAS {int(start_vias.group(1)) + len(added)} ;\n" + \
            start_vias.group(2) + "".join(f"    - {name}{body}\n" for name, body in added.items()) + "END VIAS\n" + \
            text[start_vias.end():]
        print(f"vias defined for the change: {' '.join(added)}")
    open(args.out, "w").write(text)
    print(f"written: {args.out}")


if __name__ == "__main__":
    main()
