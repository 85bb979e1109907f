#!/usr/bin/env python3
"""Scratch DEF for routing the nets of a metal-only change.

Every net that the change leaves alone becomes special wiring, so the router
takes it as fixed metal, and the fill near the changed nets becomes routing
blockage, so the new wires keep clear of it and the fill stays as built. A
net of the start that the change touches keeps its wiring, less the
parts above met3, which stay as built, and is routed again on met1 to met3
between its pins and those parts. The plan written beside the scratch DEF
tells the splice what each net keeps.
"""
import argparse
import json
import re
import sys

from fix_wiring import frozen_parts, parse_pieces

# Fill shapes within this distance of a changed net's cells are held
WINDOW_UM = 60.0
# Layers that the change may route on
ROUTING_LAYERS = ("met1", "met2", "met3")


def fail(message):
    sys.exit(f"FAIL: {message}")


def lef_data(paths):
    """Cell sizes and the default width of each routing layer, in microns."""
    sizes, widths = {}, {}
    for path in paths:
        macro = layer = None
        for line in open(path):
            words = line.replace(";", " ").split()
            if not words:
                continue
            if words[0] == "MACRO":
                macro = words[1]
            elif words[0] == "LAYER" and len(words) == 2 and macro is None and layer is None:
                layer = words[1]
            elif words[0] == "END" and len(words) == 2 and words[1] in (macro, layer):
                if words[1] == macro:
                    macro = None
                else:
                    layer = None
            elif words[0] == "SIZE" and macro:
                sizes[macro] = (float(words[1]), float(words[3]))
            elif words[0] == "WIDTH" and layer and layer not in widths:
                widths[layer] = float(words[1])
    return sizes, widths


def section(text, name):
    match = re.search(rf"^{name}\s+(\d+)\s*;\n(.*?)^END {name}\n", text, re.S | re.M)
    if not match:
        fail(f"no {name} section")
    return match


def split_statements(body):
    statements = []
    for chunk in re.split(r"(?m)^(?=\s*- )", body):
        if chunk.strip():
            statements.append(chunk)
    return statements


def parse_net(statement):
    head = statement.split("+", 1)[0]
    name = head.split()[1]
    pins = re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", head)
    rest = statement[len(head):]
    wiring_at = re.search(r"\+\s*(ROUTED|FIXED|COVER|NOSHIELD)\s", rest)
    props = rest[:wiring_at.start()] if wiring_at else rest.rstrip().rstrip(";")
    wiring = rest[wiring_at.start():].rstrip().rstrip(";") if wiring_at else ""
    return {"name": name, "pins": pins, "props": " ".join(props.split()), "wiring": wiring}


def net_text(net):
    pins = " ".join(f"( {inst} {pin} )" for inst, pin in net["pins"])
    text = f"    - {net['name']} {pins}"
    if net["props"]:
        text += f" {net['props']}"
    if net["wiring"]:
        text += "\n      " + net["wiring"].strip()
    return text + " ;\n"


# Held special wiring keeps only the layer's own spacing from new wires, so
# on the layers where the clock rule asks 0.6 um against 0.3 um, its nets'
# shapes grow by the difference.
RULE_GROWTH_UM = {"met3": 0.3, "met4": 0.3}
VIA_METALS = {"M2M3": ("met2", "met3"), "M3M4": ("met3", "met4"), "via3_4": ("met2", "met3"),
              "via4_5": ("met3", "met4")}
VIA_PAD_UM = 0.2


def held_wiring(net, widths, ndr_widths, vias, units):
    """A net's wiring as special wiring: wires as rectangles, vias kept."""
    out = []
    ndr = "NONDEFAULTRULE" in net["props"]
    grown = []
    for piece in re.split(r"\bNEW\b|\+\s*ROUTED\b", net["wiring"]):
        words = piece.split()
        if not words:
            continue
        layer = words[0]
        taper = "TAPER" in words
        body = piece.split(layer, 1)[1].replace("TAPER", " ")
        rect = re.search(r"RECT\s*\(\s*(-?\d+)\s+(-?\d+)\s+(-?\d+)\s+(-?\d+)\s*\)", body)
        points = re.findall(r"\(\s*(\S+)\s+(\S+)(?:\s+(-?\d+))?\s*\)", re.sub(r"RECT\s*\([^)]*\)", "", body))
        via = re.sub(r"\([^)]*\)|RECT", " ", body).split()
        if not points:
            fail(f"{net['name']}: unread wiring '{piece.strip()}'")
        coords = []
        for x, y, ext in points:
            last = coords[-1] if coords else (0, 0, None)
            coords.append((last[0] if x == "*" else int(x), last[1] if y == "*" else int(y),
                           int(ext) if ext else None))
        if rect:
            dx0, dy0, dx1, dy1 = (int(v) for v in rect.groups())
            # The reader takes no special rectangle whose sides are both odd,
            # so such a patch grows by one unit, which only widens an obstacle.
            if (dx1 - dx0) % 2 and (dy1 - dy0) % 2:
                dx1 += 1
            x, y = coords[0][:2]
            out.append(f"+ RECT {layer} ( {x + dx0} {y + dy0} ) ( {x + dx1} {y + dy1} )")
            continue
        if via:
            if len(via) != 1 or via[0] not in vias:
                fail(f"{net['name']}: unread via in '{piece.strip()}'")
            x, y = coords[-1][:2]
            if len(coords) > 1:
                fail(f"{net['name']}: wire and via in one piece '{piece.strip()}'")
            out.append(f"+ ROUTED {layer} 0 ( {x} {y} ) {via[0]}")
            for prefix, metals in VIA_METALS.items():
                if ndr and via[0].startswith(prefix):
                    for metal in metals:
                        if metal in RULE_GROWTH_UM:
                            reach = round((VIA_PAD_UM + RULE_GROWTH_UM[metal]) * units)
                            grown.append(f"+ RECT {metal} ( {x - reach} {y - reach} ) ( {x + reach} {y + reach} )")
            continue
        width = widths[layer] if (taper or not ndr) else ndr_widths.get(layer, widths[layer])
        if ndr and layer in RULE_GROWTH_UM:
            width += 2 * RULE_GROWTH_UM[layer]
        half = round(width * units / 2)
        for (x0, y0, e0), (x1, y1, e1) in zip(coords, coords[1:]):
            e0 = half if e0 is None else e0
            e1 = half if e1 is None else e1
            if x0 == x1:
                low, high = (y0, y1) if y0 <= y1 else (y1, y0)
                el, eh = (e0, e1) if y0 <= y1 else (e1, e0)
                out.append(f"+ RECT {layer} ( {x0 - half} {low - el} ) ( {x0 + half} {high + eh} )")
            elif y0 == y1:
                low, high = (x0, x1) if x0 <= x1 else (x1, x0)
                el, eh = (e0, e1) if x0 <= x1 else (e1, e0)
                out.append(f"+ RECT {layer} ( {low - el} {y0 - half} ) ( {high + eh} {y0 + half} )")
            else:
                fail(f"{net['name']}: diagonal wire '{piece.strip()}'")
        if len(coords) == 1:
            x, y, _ = coords[0]
            out.append(f"+ RECT {layer} ( {x - half} {y - half} ) ( {x + half} {y + half} )")
    return out + grown


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--start", required=True, help="routed DEF before the change")
    parser.add_argument("--def", dest="def_file", required=True, help="connected DEF, changed nets unrouted")
    parser.add_argument("--nets", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--scratch", required=True)
    parser.add_argument("--plan", required=True)
    args = parser.parse_args()

    text = open(args.def_file).read()
    units = int(re.search(r"UNITS\s+DISTANCE\s+MICRONS\s+(\d+)", text).group(1))
    _, widths = lef_data(args.lef)
    ndr_widths = {}
    rules = re.search(r"^NONDEFAULTRULES.*?^END NONDEFAULTRULES", text, re.S | re.M)
    if rules:
        for layer, width in re.findall(r"\+\s*LAYER\s+(\S+)\s+WIDTH\s+(\d+)", rules.group(0)):
            ndr_widths[layer] = int(width) / units
    vias = set(re.findall(r"^\s*-\s*(\S+)", section(text, "VIAS").group(2), re.M))
    for path in args.lef:
        vias |= set(re.findall(r"^VIA\s+(\S+)", open(path).read(), re.M))
    changed = open(args.nets).read().split()
    if not changed:
        fail(f"{args.nets} names no net")

    # Cells: origin, master and orientation
    cells = {}
    for match in re.finditer(r"^\s*-\s+(\S+)\s+(\S+).*?\+\s*(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)",
                             section(text, "COMPONENTS").group(2), re.M):
        cells[match.group(1)] = (match.group(2), int(match.group(3)), int(match.group(4)), match.group(5))

    def nets_of(source):
        match = section(source, "NETS")
        found, order = {}, []
        for statement in split_statements(match.group(2)):
            net = parse_net(statement)
            found[net["name"]] = net
            order.append(net["name"])
        if len(found) != int(match.group(1)):
            fail(f"NETS declares {match.group(1)} and holds {len(found)}")
        return found, order

    nets, order = nets_of(text)
    start_nets, _ = nets_of(open(args.start).read())

    # The list may name nets without the DEF's escapes
    plain = {name.replace("\\", ""): name for name in nets}
    changed = [plain.get(name.replace("\\", ""), name) for name in changed]

    plan = {}
    scratch_held = {}
    scratch_joins = {}
    windows = []
    margin = round(WINDOW_UM * units)
    for name in changed:
        if name not in nets:
            fail(f"{name} is not a net of {args.def_file}")
        if nets[name]["wiring"]:
            fail(f"{name} still has wiring in {args.def_file}")
        pins = [tuple(pin) for pin in nets[name]["pins"]]
        if any(inst == "PIN" for inst, _ in pins):
            fail(f"{name} reaches a port, which a change of its wiring may not do here")
        points = [cells[inst][1:3] for inst, _ in pins]
        xs = [point[0] for point in points]
        ys = [point[1] for point in points]
        windows.append((min(xs) - margin, min(ys) - margin, max(xs) + margin, max(ys) + margin))
        start = start_nets.get(name)
        if start is None or not start["wiring"]:
            plan[name] = {"kept": "", "route": pins, "joins": 0}
            print(f"net {name}: new, {len(pins)} pins to route")
            continue
        before = [tuple(pin) for pin in start["pins"]]
        removed = [pin for pin in before if pin not in pins]
        added = [pin for pin in pins if pin not in before]
        # A net keeps its wiring above met3 and is routed again on met1 to
        # met3 between its pins and one via3 of each group of that wiring,
        # where a pin of the scratch copy stands
        kept, stubs, joins, hanging = frozen_parts(parse_pieces(start["wiring"]))
        texts = [piece["text"] for piece in kept] + stubs
        plan[name] = {"kept": "+ ROUTED " + "\n      NEW ".join(texts) if texts else "", "route": pins,
                      "joins": len(joins)}
        # In the scratch copy the kept wiring is another net's, and the met3
        # of one cluster of via3s in each group is a pin of the net
        held_shapes = []
        for piece in kept:
            if piece["kind"] == "via" and piece["layers"][0] == "met3":
                x, y = piece["points"][0]
                held_shapes.append(f"+ RECT met4 ( {x - 165} {y - 165} ) ( {x + 165} {y + 165} )")
            else:
                held_shapes += held_wiring({"name": name, "props": "", "wiring": "+ ROUTED " + piece["text"]},
                                           widths, ndr_widths, vias, units)
        for rects in hanging:
            held_shapes += [f"+ RECT met3 ( {x0} {y0} ) ( {x1} {y1} )" for x0, y0, x1, y1 in rects]
        scratch_held[name] = held_shapes
        scratch_joins[name] = joins
        print(f"net {name}: {len(removed)} pins leave, {len(added)} join; routed again on met1 to met3"
              + (f", joined to {len(kept)} pieces above met3 at {len(joins)} places" if kept else ""))

    # Fill near the changed nets as routing blockage
    blockages = []
    fills = section(text, "FILLS")
    for match in re.finditer(r"^\s*-\s*LAYER\s+(\S+)\s+RECT\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)",
                             fills.group(2), re.M):
        layer = match.group(1)
        if layer not in ROUTING_LAYERS:
            continue
        x0, y0, x1, y1 = (int(value) for value in match.groups()[1:])
        for wx0, wy0, wx1, wy1 in windows:
            if x0 < wx1 and x1 > wx0 and y0 < wy1 and y1 > wy0:
                blockages.append(f"    - LAYER {layer} RECT ( {x0} {y0} ) ( {x1} {y1} ) ;\n")
                break
    block = section(text, "BLOCKAGES")
    text = text[:block.start()] + f"BLOCKAGES {int(block.group(1)) + len(blockages)} ;\n" + block.group(2) + \
        "".join(blockages) + "END BLOCKAGES\n" + text[block.end():]
    fills = section(text, "FILLS")
    text = text[:fills.start()] + text[fills.end():]

    # Every other routed net, and what the changed ones keep, held as special
    # wiring; the changed nets' pins that the router joins stay regular
    held = []
    kept_nets = []
    joins = []
    for name in order:
        net = nets[name]
        if name in plan:
            if scratch_held.get(name):
                held.append(f"    - {name}_held + USE SIGNAL" + "".join(f"\n      {shape}" for shape in scratch_held[name])
                            + " ;\n")
            first = len(joins)
            for rects in scratch_joins.get(name, []):
                x, y = rects[0][0] + 190, rects[0][1] + 160
                ports = "".join(f"\n        + LAYER met3 ( {x0 - x} {y0 - y} ) ( {x1 - x} {y1 - y} )"
                                for x0, y0, x1, y1 in rects)
                joins.append(f"    - eco_join_{len(joins)} + NET {name} + DIRECTION INOUT + USE SIGNAL\n"
                             f"      + PORT{ports}\n        + FIXED ( {x} {y} ) N ;\n")
            kept_nets.append({**net, "pins": net["pins"] + [("PIN", f"eco_join_{index}")
                                                          for index in range(first, len(joins))], "wiring": ""})
            continue
        shapes = held_wiring(net, widths, ndr_widths, vias, units) if net["wiring"] else []
        pins = " ".join(f"( {inst} {pin} )" for inst, pin in net["pins"])
        held.append(f"    - {name} {pins} + USE SIGNAL" + "".join(f"\n      {shape}" for shape in shapes) + " ;\n")
    ports = section(text, "PINS")
    text = text[:ports.start()] + f"PINS {int(ports.group(1)) + len(joins)} ;\n" + ports.group(2) + "".join(joins) + \
        "END PINS\n" + text[ports.end():]
    special = section(text, "SPECIALNETS")
    text = text[:special.start()] + f"SPECIALNETS {int(special.group(1)) + len(held)} ;\n" + special.group(2) + \
        "".join(held) + "END SPECIALNETS\n" + text[special.end():]
    net_match = section(text, "NETS")
    text = text[:net_match.start()] + f"NETS {len(kept_nets)} ;\n" + \
        "".join(net_text(net) for net in kept_nets) + "END NETS\n" + text[net_match.end():]
    open(args.scratch, "w").write(text)
    json.dump(plan, open(args.plan, "w"), indent=1)
    print(f"scratch: {args.scratch}, {len(held)} nets held as special wiring, {len(kept_nets)} to route, "
          f"{len(blockages)} fill shapes held as blockage")


if __name__ == "__main__":
    main()
