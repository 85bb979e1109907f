#!/usr/bin/env python3
"""Routed layers and widths of the root clock nets in a DEF."""
import re
import sys
from collections import defaultdict

CLOCK_PORTS = ("clk_core", "clk_ain")
ROOT_GATE = re.compile(r"^u_clocks/u_[a-z_]+_gate/u_cell$")
FREE_BUFFER = re.compile(r"^clock_free")
REPEATER = re.compile(r"__(clkbuf|clkinv|buf|inv|clkdlybuf4s[0-9]+)_[0-9]+$")
OUTPUT_PINS = ("X", "Y", "GCLK", "Q")
CLOCK_INPUTS = ("CLK", "A")
ALLOWED_LAYERS = ("met3", "met4")

# A single-width wire of at most this length at a pin is the router's way
# into the pin, which lies on li1, and is listed but not counted.
PIN_ACCESS_UM = 1.0
# Wire inside a clock port's own pin shape, on the pin's layer, is pin metal:
# the pin is as wide as the rule's wires, and only the length outside it
# counts.


def lef_layers(path):
    """Default width and least spacing of each routing layer, in microns."""
    layers = {}
    name = None
    table = False
    for line in open(path):
        words = line.split("#")[0].replace(";", " ").split()
        if not words:
            continue
        if words[0] == "LAYER" and len(words) == 2 and name is None:
            name = words[1]
            layers[name] = {"routing": False}
            table = False
        elif words[0] == "END" and len(words) > 1 and words[1] == name:
            name = None
        elif name is None:
            continue
        elif words[0] == "TYPE":
            layers[name]["routing"] = words[1] == "ROUTING"
        elif words[0] == "SPACINGTABLE":
            table = True
        elif words[0] == "WIDTH" and table and len(words) >= 3:
            layers[name].setdefault("spacing", float(words[2]))
        elif words[0] == "WIDTH" and not table:
            layers[name].setdefault("width", float(words[1]))
        elif words[0] == "SPACING":
            layers[name].setdefault("spacing", float(words[1]))
    return {name: values for name, values in layers.items() if values["routing"]}


def def_sections(path):
    """Units, rules, components, pins and nets of a DEF, as statements."""
    text = open(path).read()
    units = int(re.search(r"UNITS\s+DISTANCE\s+MICRONS\s+(\d+)", text).group(1))
    sections = {}
    for name in ("NONDEFAULTRULES", "COMPONENTS", "PINS", "NETS"):
        match = re.search(rf"^{name}\s+\d+\s*;(.*?)^END\s+{name}", text, re.S | re.M)
        body = match.group(1) if match else ""
        sections[name] = [statement.strip() for statement in re.split(r";\s*(?=-|\Z)", body) if statement.strip()]
    return units, sections


def unescape(name):
    return name.replace("\\", "")


def parse_rules(statements, units):
    rules = {}
    for statement in statements:
        words = statement.split()
        name = words[1]
        rules[name] = {}
        for match in re.finditer(r"\+\s*LAYER\s+(\S+)\s+WIDTH\s+(\d+)(?:\s+DIAGWIDTH\s+\d+)?(?:\s+SPACING\s+(\d+))?", statement):
            spacing = int(match.group(3)) / units if match.group(3) else None
            rules[name][match.group(1)] = (int(match.group(2)) / units, spacing)
    return rules


def parse_nets(statements):
    nets = {}
    for statement in statements:
        head, _, rest = statement.partition("+")
        words = head.split()
        name = unescape(words[1])
        pins = [(unescape(inst), pin) for inst, pin in re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", head)]
        rule = re.search(r"\+\s*NONDEFAULTRULE\s+(\S+)", statement)
        routed = re.search(r"\+\s*(?:ROUTED|FIXED|COVER)\s+(.*?)(?=\+\s*(?:USE|SOURCE|WEIGHT|PROPERTY|SHIELDNET|NONDEFAULTRULE)\b|\Z)",
                           statement, re.S)
        nets[name] = {"pins": pins, "rule": rule.group(1) if rule else None,
                      "wiring": routed.group(1) if routed else ""}
    return nets


def port_shapes(statements, units):
    """{net: [(layer, x0, y0, x1, y1)]} of the pin shapes of each port, in database units."""
    shapes = defaultdict(list)
    for statement in statements:
        match = re.match(r"-\s*(\S+)\s+\+\s*NET\s+(\S+)", statement)
        if not match:
            continue
        net = unescape(match.group(2))
        for port in re.finditer(r"\+\s*LAYER\s+(\S+)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)"
                                r"\s+\+\s*(?:FIXED|PLACED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)", statement):
            layer = port.group(1)
            ax, ay, bx, by, px, py = (int(port.group(i)) for i in range(2, 8))
            if port.group(8) in ("E", "W", "FE", "FW"):
                ax, ay, bx, by = ay, ax, by, bx
            shapes[net].append((layer, px + min(ax, bx), py + min(ay, by), px + max(ax, bx), py + max(ay, by)))
    return shapes


def outside(layer, start, end, shapes):
    """Length of an axis-parallel segment outside the shapes on its layer, in database units."""
    total = abs(start[0] - end[0]) + abs(start[1] - end[1])
    for shape_layer, x0, y0, x1, y1 in shapes:
        if shape_layer != layer:
            continue
        if start[1] == end[1] and y0 <= start[1] <= y1:
            low, high = sorted((start[0], end[0]))
            total -= max(0, min(high, x1) - max(low, x0))
        elif start[0] == end[0] and x0 <= start[0] <= x1:
            low, high = sorted((start[1], end[1]))
            total -= max(0, min(high, y1) - max(low, y0))
    return total


def wire_segments(wiring, units, shapes=()):
    """(layer, length in microns, tapered) for each routed segment outside the net's port pin shapes;
    vias and patches are skipped."""
    segments = []
    for piece in re.split(r"\bNEW\b", wiring):
        words = piece.split()
        if not words:
            continue
        layer = words[0]
        tapered = "TAPER" in words or "TAPERRULE" in words
        points = []
        for x, y in re.findall(r"\(\s*(\S+)\s+(\S+)(?:\s+\S+)?\s*\)", re.sub(r"RECT\s*\([^)]*\)", "", piece)):
            last = points[-1] if points else (0, 0)
            points.append((last[0] if x == "*" else int(x), last[1] if y == "*" else int(y)))
        for start, end in zip(points, points[1:]):
            length = outside(layer, start, end, shapes) / units
            if length > 0:
                segments.append((layer, length, tapered))
    return segments


def root_nets(nets, pins_by_port, masters):
    """Port nets, the nets from the ports through repeaters to the root gates, and the gates' outputs."""
    driven = {}
    driver = {}
    inputs = {}
    for name, net in nets.items():
        for inst, pin in net["pins"]:
            if inst == "PIN":
                continue
            if pin in OUTPUT_PINS:
                driven[inst] = name
                driver[name] = inst
            elif pin in CLOCK_INPUTS:
                inputs[inst] = name
    found = [pins_by_port[port] for port in CLOCK_PORTS if port in pins_by_port]
    for inst in masters:
        if not (ROOT_GATE.match(inst) or FREE_BUFFER.match(inst)):
            continue
        if inst in driven and driven[inst] not in found:
            found.append(driven[inst])
        name = inputs.get(inst)
        while name:
            if name not in found:
                found.append(name)
            source = driver.get(name)
            if not source or not REPEATER.search(masters.get(source, "")):
                break
            name = inputs.get(source)
    return found


def main():
    if len(sys.argv) != 3:
        sys.exit("usage: clock_route_report.py DEF TECH_LEF")
    layers = lef_layers(sys.argv[2])
    units, sections = def_sections(sys.argv[1])
    rules = parse_rules(sections["NONDEFAULTRULES"], units)
    nets = parse_nets(sections["NETS"])
    shapes = port_shapes(sections["PINS"], units)
    pins_by_port = {}
    for statement in sections["PINS"]:
        match = re.match(r"-\s*(\S+)\s+\+\s*NET\s+(\S+)", statement)
        if match:
            pins_by_port[unescape(match.group(1))] = unescape(match.group(2))

    masters = {}
    for statement in sections["COMPONENTS"]:
        words = statement.split()
        if len(words) >= 3:
            masters[unescape(words[1])] = words[2]
    found = root_nets(nets, pins_by_port, masters)
    faults = []
    if not any(ROOT_GATE.match(inst) for inst in masters):
        faults.append("no root clock gate in the DEF")
    if len(found) < len(CLOCK_PORTS) + 1:
        faults.append(f"only {len(found)} root clock nets found")
    print(f"{'net':40} {'rule':12} {'layer':6} {'width um':>9} {'length um':>10}")
    for name in found:
        net = nets[name]
        rule = rules.get(net["rule"], {}) if net["rule"] else {}
        if not net["wiring"]:
            faults.append(f"{name}: not routed")
        for layer in ALLOWED_LAYERS:
            minimum = layers[layer]
            width, spacing = rule.get(layer, (minimum["width"], minimum["spacing"]))
            if width < 2 * minimum["width"] - 1e-6 or spacing is None or spacing < 2 * minimum["spacing"] - 1e-6:
                faults.append(f"{name}: rule {net['rule']} gives {layer} width {width} and spacing {spacing}")
        lengths = defaultdict(float)
        for layer, length, tapered in wire_segments(net["wiring"], units, shapes.get(name, ())):
            default = layers.get(layer, {}).get("width", 0.0)
            width = default if tapered else rule.get(layer, (default, None))[0]
            lengths[(layer, width)] += length
            if tapered and length <= PIN_ACCESS_UM:
                continue
            if layer not in ALLOWED_LAYERS:
                faults.append(f"{name}: {length:.2f} um on {layer}")
            elif width < 2 * layers[layer]["width"] - 1e-6:
                faults.append(f"{name}: {length:.2f} um on {layer} at width {width}")
        for (layer, width), length in sorted(lengths.items()):
            print(f"{name:40} {str(net['rule']):12} {layer:6} {width:9.3f} {length:10.1f}")

    print()
    for fault in faults:
        print(f"FAIL {fault}")
    print(f"{len(found)} root clock nets, {len(faults)} faults")
    sys.exit(1 if faults else 0)


if __name__ == "__main__":
    main()
