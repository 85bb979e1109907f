#!/usr/bin/env python3
"""Routed layers, widths and spacing of the root clock nets.

The nets, their rule and their layers and widths come from the routed DEF.
Their spacing is measured on the GDS, the layout that the sign-off reads,
fill included: every met3 and met4 shape of a root net, wire, via pad or
pin, against every shape of another net, fill, pin or macro metal on the
same layer in the GDS, and against the macros' obstructions in their LEF,
each at the spacing that the net's rule declares. A root net is found in
the GDS from its own wiring in the DEF: each of its wire centre lines and
via points on met3 and met4 must lie in GDS metal, or the GDS is not the
DEF's layout and the report fails. Every other net of the root rule, such
as the port-skew nets that took the rule from the free branch's net, is
judged the same way for spacing, and for width on met3 and met4, in a
section of its own.

usage: clock_route_report.py DEF GDS TECH_LEF [MACRO_LEF ...]
"""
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
ROOT_RULE = "CLOCK_ROOT"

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
    for name in ("VIAS", "NONDEFAULTRULES", "COMPONENTS", "PINS", "NETS"):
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


def wire_paths(wiring):
    """(layer, tapered, start, end) for each routed segment, in database units; vias and patches are skipped."""
    paths = []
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
            paths.append((layer, tapered, start, end))
    return paths


def wire_segments(wiring, units, shapes=()):
    """(layer, length in microns, tapered) for each routed segment outside the net's port pin shapes."""
    segments = []
    for layer, tapered, start, end in wire_paths(wiring):
        length = outside(layer, start, end, shapes) / units
        if length > 0:
            segments.append((layer, length, tapered))
    return segments


def on_segment(point, start, end):
    return (min(start[0], end[0]) <= point[0] <= max(start[0], end[0])
            and min(start[1], end[1]) <= point[1] <= max(start[1], end[1]))


def pin_access_pieces(wiring, rule, layers, units, shapes=()):
    """Connected runs of single-width wire of one net: [(length um, tapered, layers, (x, y) um)].
    Segments join where they share a point, on one layer or through a via, or where one ends on
    another; a run ends where it meets wire at the rule's width."""
    narrow = []
    for layer, tapered, start, end in wire_paths(wiring):
        default = layers.get(layer, {}).get("width", 0.0)
        width = default if tapered else rule.get(layer, (default, None))[0]
        if layer in ALLOWED_LAYERS and width >= 2 * layers[layer]["width"] - 1e-6:
            continue
        length = outside(layer, start, end, shapes) / units
        if length > 0:
            narrow.append((layer, tapered, start, end, length))
    group = list(range(len(narrow)))

    def find(index):
        while group[index] != index:
            group[index] = group[group[index]]
            index = group[index]
        return index

    for first in range(len(narrow)):
        layer_a, _, start_a, end_a, _ = narrow[first]
        for second in range(first + 1, len(narrow)):
            layer_b, _, start_b, end_b, _ = narrow[second]
            joined = {start_a, end_a} & {start_b, end_b}
            if not joined and layer_a == layer_b:
                joined = (on_segment(start_a, start_b, end_b) or on_segment(end_a, start_b, end_b)
                          or on_segment(start_b, start_a, end_a) or on_segment(end_b, start_a, end_a))
            if joined:
                group[find(first)] = find(second)
    runs = defaultdict(list)
    for index, segment in enumerate(narrow):
        runs[find(index)].append(segment)
    pieces = []
    for segments in runs.values():
        xs = [point[0] for segment in segments for point in segment[2:4]]
        ys = [point[1] for segment in segments for point in segment[2:4]]
        pieces.append((sum(segment[4] for segment in segments),
                       all(segment[1] for segment in segments),
                       sorted({segment[0] for segment in segments}),
                       ((min(xs) + max(xs)) / 2 / units, (min(ys) + max(ys)) / 2 / units)))
    return sorted(pieces, reverse=True)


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


def wiring_faults(name, net, rule, layers, units, shapes, confined):
    """Length by layer and width, the single-width runs and the faults of one net's wiring. Its
    met3 and met4 are held to the rule's width; a confined net, as a root net is, also to met3 and
    met4, and its tapered runs to the pin-access allowance as a whole."""
    faults = []
    if not net["wiring"]:
        faults.append(f"{name}: not routed")
    for layer in ALLOWED_LAYERS:
        minimum = layers[layer]
        width, spacing = rule.get(layer, (minimum["width"], minimum["spacing"]))
        if width < 2 * minimum["width"] - 1e-6 or spacing is None or spacing < 2 * minimum["spacing"] - 1e-6:
            faults.append(f"{name}: rule {net['rule']} gives {layer} width {width} and spacing {spacing}")
    lengths = defaultdict(float)
    for layer, length, tapered in wire_segments(net["wiring"], units, shapes):
        default = layers.get(layer, {}).get("width", 0.0)
        width = default if tapered else rule.get(layer, (default, None))[0]
        lengths[(layer, width)] += length
        if tapered and (confined or length <= PIN_ACCESS_UM):
            continue
        if layer not in ALLOWED_LAYERS:
            if confined:
                faults.append(f"{name}: {length:.2f} um on {layer}")
        elif width < 2 * layers[layer]["width"] - 1e-6:
            faults.append(f"{name}: {length:.2f} um on {layer} at width {width}")
    pieces = pin_access_pieces(net["wiring"], rule, layers, units, shapes)
    if confined:
        for length, tapered, piece_layers, (x, y) in pieces:
            if tapered and length > PIN_ACCESS_UM:
                faults.append(f"{name}: single-width piece of {length:.2f} um on {'+'.join(piece_layers)} "
                              f"at ({x:.3f}, {y:.3f}), over the {PIN_ACCESS_UM} um of a pin access")
    return lengths, pieces, faults


# Pin access against an earlier release
# A net is matched by its role, the driver's name without the number that
# the tools append (clock_free12174 is driven by clock_free12184, role
# clock_free X), or the port for a port's net. Names of nets and of the
# tools' cells change from build to build; drivers keep their stem.
def net_role(name, net, pins_by_port):
    for inst, pin in net["pins"]:
        if inst == "PIN":
            return f"port {pin}"
    for inst, pin in net["pins"]:
        if pin in OUTPUT_PINS:
            return f"{re.sub(r'_?[0-9]+$', '', inst)} {pin}"
    return f"undriven {name}"


PIECE_HEADER = ["net", "role", "longest", "um"]


def read_pieces(path):
    """{role: (net, longest piece in um)} from the pin-access table of an earlier report."""
    table = {}
    rows = False
    for line in open(path):
        if line.split()[:4] == PIECE_HEADER[:4]:
            rows = True
            continue
        if rows and not line.strip():
            break
        match = re.match(r"^(\S+)\s+(.+?)\s+(\d+\.\d+)\s", line) if rows else None
        if match:
            table[match.group(2)] = (match.group(1), float(match.group(3)))
        elif rows:
            raise ValueError(f"{path}: unread line of the pin-access table: {line.strip()}")
    if not table:
        raise ValueError(f"{path}: no pin-access table")
    return table


# Spacing on the GDS
METAL_GDS = {"met3": 70, "met4": 71}   # sky130 layer numbers
DRAWN, PIN, FILL = 20, 16, 28          # datatypes: drawing, pin, fill
ROUTING_LAYERS = ("li1", "met1", "met2", "met3", "met4", "met5")


def via_layers(tech_lef, def_vias):
    """{via name: metal layers it touches}, from the LEF's vias and the DEF's own."""
    layers = {}
    name = None
    for line in open(tech_lef):
        words = line.split("#")[0].replace(";", " ").split()
        if len(words) >= 2 and words[0] == "VIA":
            name = words[1]
            layers[name] = []
        elif name and words[:1] == ["END"]:
            name = None
        elif name and len(words) >= 2 and words[0] == "LAYER" and words[1] in ROUTING_LAYERS:
            layers[name].append(words[1])
    for statement in def_vias:
        match = re.match(r"-\s*(\S+).*?\+\s*LAYERS\s+(\S+)\s+\S+\s+(\S+)", statement)
        if match:
            layers[match.group(1)] = [match.group(2), match.group(3)]
    return layers


def wire_seeds(wiring, vias):
    """Points that lie in a net's metal, as (layer, x0, y0, x1, y1) boxes in database
    units: each segment's centre line, each via's point on both its metals, each patch's centre."""
    seeds = []
    for piece in re.split(r"\bNEW\b", wiring):
        words = piece.split()
        if not words:
            continue
        layer = words[0]
        patch = re.search(r"RECT\s*\(\s*(-?\d+)\s+(-?\d+)\s+(-?\d+)\s+(-?\d+)\s*\)", piece)
        body = re.sub(r"RECT\s*\([^)]*\)", "", piece)
        points = []
        for x, y in re.findall(r"\(\s*(\S+)\s+(\S+)(?:\s+\S+)?\s*\)", body):
            last = points[-1] if points else (0, 0)
            points.append((last[0] if x == "*" else int(x), last[1] if y == "*" else int(y)))
        if not points:
            raise ValueError(f"unread wiring piece: {piece.strip()[:80]}")
        for start, end in zip(points, points[1:]):
            seeds.append((layer, min(start[0], end[0]) - 1, min(start[1], end[1]) - 1,
                          max(start[0], end[0]) + 1, max(start[1], end[1]) + 1))
        tail = body[body.rfind(")") + 1:].split()
        x, y = points[-1]
        if patch:
            a, b, c, d = (int(patch.group(i)) for i in range(1, 5))
            cx, cy = x + (a + c) // 2, y + (b + d) // 2
            seeds.append((layer, cx - 1, cy - 1, cx + 1, cy + 1))
        if tail:
            if tail[0] not in vias:
                raise ValueError(f"unknown via {tail[0]} in: {piece.strip()[:80]}")
            for via_layer in vias[tail[0]]:
                seeds.append((via_layer, x - 1, y - 1, x + 1, y + 1))
    return seeds


def macro_obstructions(lef_paths, components, units):
    """{layer: [boxes]} of the OBS of each placed macro of the given LEFs, in database units."""
    import klayout.db as db
    obstructions = defaultdict(list)
    bounds = {}
    for path in lef_paths:
        macro = None
        layer = None
        in_obs = False
        for line in open(path):
            words = line.split("#")[0].replace(";", " ").split()
            if not words:
                continue
            if words[0] == "MACRO":
                macro = {"name": words[1], "obs": defaultdict(list), "size": None}
            elif macro and words[0] == "SIZE":
                macro["size"] = (float(words[1]), float(words[3]))
            elif macro and words[0] == "OBS":
                in_obs = True
            elif macro and in_obs and words[0] == "LAYER":
                layer = words[1]
            elif macro and in_obs and words[0] == "RECT":
                macro["obs"][layer].append(tuple(float(value) for value in words[1:5]))
            elif macro and in_obs and words[0] == "END" and len(words) == 1:
                in_obs = False
            elif macro and words[0] == "END" and len(words) > 1 and words[1] == macro["name"]:
                bounds[macro["name"]] = macro
                macro = None
    for inst, (master, x, y, orient) in components.items():
        if master not in bounds:
            continue
        macro = bounds[master]
        width, height = (round(value * units) for value in macro["size"])
        codes = {"N": db.Trans.R0, "S": db.Trans.R180, "FN": db.Trans.M90, "FS": db.Trans.M0,
                 "W": db.Trans.R90, "E": db.Trans.R270, "FW": db.Trans.M45, "FE": db.Trans.M135}
        if orient not in codes:
            raise ValueError(f"{inst}: orientation {orient}")
        rotate = db.Trans(codes[orient], 0, 0)
        box = rotate * db.Box(0, 0, width, height)
        place = db.Trans(x - box.left, y - box.bottom) * rotate
        for layer, rects in macro["obs"].items():
            for rect in rects:
                obstructions[layer].append(place * db.Box(*(round(value * units) for value in rect)))
        obstructions["_bbox"].append((inst, place * db.Box(0, 0, width, height)))
    return obstructions


def spacing_faults(gds_path, nets, groups, rules, layers, vias, obstructions, units):
    """Faults and figures of the spacing on met3 and met4 of the GDS of each group of nets,
    given as [(noun, names)], such as ("root-net shapes", root nets); both come back by group."""
    import klayout.db as db
    layout = db.Layout()
    layout.read(gds_path)
    tops = layout.top_cells()
    if len(tops) != 1:
        raise ValueError(f"{gds_path}: {len(tops)} top cells")
    top = tops[0]
    scale = round(1.0 / layout.dbu) / units
    if scale != 1:
        raise ValueError(f"{gds_path}: database unit {layout.dbu} um, DEF {1.0 / units} um")
    faults = [[] for _ in groups]
    lines = [[] for _ in groups]
    lines[0].append(f"spacing read from {gds_path} (top cell {top.name}), fill, pins and macro metal included, "
                    f"and the macros' LEF obstructions")
    seeds_by_net = {name: wire_seeds(nets[name]["wiring"], vias) for _, names in groups for name in names}
    macro_boxes = obstructions.get("_bbox", [])

    # Every net's met3 and met4 wire points, to name a neighbour
    index = defaultdict(list)
    def build_index():
        for name, net in nets.items():
            for layer, x0, y0, x1, y1 in wire_seeds(net["wiring"], vias):
                if layer in METAL_GDS:
                    for gx in range(x0 // 10000, x1 // 10000 + 1):
                        for gy in range(y0 // 10000, y1 // 10000 + 1):
                            index[(layer, gx, gy)].append((name, db.Box(x0, y0, x1, y1)))

    def neighbour(layer, polygons, edge):
        """What the shape on the far side of a shortfall is."""
        box = edge.bbox().enlarged(1, 1)
        for inst, bbox in macro_boxes:
            if bbox.contains(edge.p1) and bbox.contains(edge.p2):
                return f"metal of macro {inst}"
        if not index:
            build_index()
        for polygon in polygons.interacting(db.Region(box)).each():
            pbox = polygon.bbox()
            for gx in range(pbox.left // 10000, pbox.right // 10000 + 1):
                for gy in range(pbox.bottom // 10000, pbox.top // 10000 + 1):
                    for name, seed in index.get((layer, gx, gy), ()):
                        if polygon.inside(seed.center()):
                            return f"net {name}"
        return "supply or other unnamed metal"

    for layer, number in METAL_GDS.items():
        drawn = db.Region()
        for datatype in (DRAWN, PIN):
            index_gds = layout.find_layer(number, datatype)
            if index_gds is None:
                raise ValueError(f"{gds_path}: no layer {number}/{datatype} ({layer})")
            drawn.insert(top.begin_shapes_rec(index_gds))
        index_fill = layout.find_layer(number, FILL)
        if index_fill is None:
            raise ValueError(f"{gds_path}: no fill layer {number}/{FILL} ({layer})")
        fill = db.Region(top.begin_shapes_rec(index_fill))
        obstruction = db.Region()
        for box in obstructions.get(layer, ()):
            obstruction.insert(box)
        drawn_count, fill_count = drawn.count(), fill.count()
        drawn.merge()
        minimum = layers[layer]["spacing"]
        for group, (noun, names) in enumerate(groups):
            compared = {"net": 0, "metal": 0, "fill": 0, "obstruction": 0}
            for name in names:
                rule = rules.get(nets[name]["rule"], {}) if nets[name]["rule"] else {}
                declared = rule.get(layer, (None, None))[1] or 0.0
                spacing = max(declared, 2 * minimum)
                distance = round(spacing * units)
                seeds = db.Region()
                for seed_layer, x0, y0, x1, y1 in seeds_by_net[name]:
                    if seed_layer == layer:
                        seeds.insert(db.Box(x0, y0, x1, y1))
                if seeds.is_empty():
                    continue
                missing = seeds.not_interacting(drawn)
                if not missing.is_empty():
                    box = missing.bbox()
                    raise ValueError(f"{name}: {missing.count()} wire points on {layer} have no metal in the GDS, "
                                     f"first near ({box.center().x / units:.3f}, {box.center().y / units:.3f})")
                mine = drawn.interacting(seeds)
                halo = mine.sized(distance)
                others = drawn.interacting(halo).not_interacting(seeds)
                fill_near = fill.interacting(halo)
                obstruction_near = obstruction.interacting(halo)
                compared["net"] += mine.count()
                compared["metal"] += others.count()
                compared["fill"] += fill_near.count()
                compared["obstruction"] += obstruction_near.count()
                for kind, near in (("metal", others), ("fill", fill_near), ("obstruction", obstruction_near)):
                    if kind != "metal":
                        overlap = mine & near
                        for polygon in overlap.each():
                            centre = polygon.bbox().center()
                            faults[group].append(f"{name}: {layer} {kind} overlaps the net at "
                                                 f"({centre.x / units:.3f}, {centre.y / units:.3f})")
                    for pair in mine.separation_check(near, distance).each():
                        centre = pair.bbox().center()
                        what = neighbour(layer, others, pair.second) if kind == "metal" else kind
                        faults[group].append(f"{name}: {layer} spacing {pair.distance() / units:.3f} um to {what} at "
                                             f"({centre.x / units:.3f}, {centre.y / units:.3f}), rule {spacing:.2f} um")
            read = f"{drawn_count} drawn and pin shapes and {fill_count} fill shapes read; " if group == 0 else ""
            lines[group].append(f"{layer}: {read}{compared['net']} {noun} compared with {compared['metal']} shapes "
                                f"of other nets, pins and macro metal, {compared['fill']} fill shapes and "
                                f"{compared['obstruction']} obstructions within the rule's spacing")
    return faults, lines


def main():
    arguments = sys.argv[1:]
    earlier = None
    if arguments[:1] == ["--against"] and len(arguments) > 1:
        earlier, arguments = arguments[1], arguments[2:]
    if len(arguments) < 3:
        sys.exit("usage: clock_route_report.py [--against REPORT] DEF GDS TECH_LEF [MACRO_LEF ...]")
    def_path, gds_path, tech_lef = arguments[:3]
    macro_lefs = arguments[3:]
    layers = lef_layers(tech_lef)
    units, sections = def_sections(def_path)
    rules = parse_rules(sections["NONDEFAULTRULES"], units)
    nets = parse_nets(sections["NETS"])
    shapes = port_shapes(sections["PINS"], units)
    pins_by_port = {}
    for statement in sections["PINS"]:
        match = re.match(r"-\s*(\S+)\s+\+\s*NET\s+(\S+)", statement)
        if match:
            pins_by_port[unescape(match.group(1))] = unescape(match.group(2))

    masters = {}
    placed = {}
    for statement in sections["COMPONENTS"]:
        words = statement.split()
        if len(words) >= 3:
            masters[unescape(words[1])] = words[2]
        place = re.search(r"\+\s*(?:FIXED|PLACED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)", statement)
        if place:
            placed[unescape(words[1])] = (words[2], int(place.group(1)), int(place.group(2)), place.group(3))
    found = root_nets(nets, pins_by_port, masters)
    others = [name for name, net in nets.items() if net["rule"] == ROOT_RULE and name not in found]
    faults = []
    if not any(ROOT_GATE.match(inst) for inst in masters):
        faults.append("no root clock gate in the DEF")
    if len(found) < len(CLOCK_PORTS) + 1:
        faults.append(f"only {len(found)} root clock nets found")

    # Header
    # The other nets of the rule are tree nets below the root, which the
    # grade does not hold to met3 and met4. The rule doubles their width
    # there, and the router draws them at it, so that width is judged.
    print(f"root clock nets: layers, widths and spacing; {len(others)} other nets of rule {ROOT_RULE} "
          f"(found by rule in the DEF): spacing, and width on met3 and met4, where the rule doubles it")
    print(f"a root net's connected run of single-width wire of at most {PIN_ACCESS_UM} um, the router's way into "
          f"a pin, is listed but not counted; the other nets' wiring on other layers is listed, not judged")

    # Root nets
    table = f"{'net':40} {'rule':12} {'layer':6} {'width um':>9} {'length um':>10}"
    print(table)
    longest = {}
    for name in found:
        net = nets[name]
        rule = rules.get(net["rule"], {}) if net["rule"] else {}
        lengths, pieces, wiring = wiring_faults(name, net, rule, layers, units, shapes.get(name, ()), True)
        faults += wiring
        longest[name] = pieces[0] if pieces else (0.0, True, [], None)
        for (layer, width), length in sorted(lengths.items()):
            print(f"{name:40} {str(net['rule']):12} {layer:6} {width:9.3f} {length:10.1f}")

    # Pin access
    roles = {name: net_role(name, nets[name], pins_by_port) for name in found}
    counted = defaultdict(int)
    for role in roles.values():
        counted[role] += 1
    before = {}
    if earlier:
        try:
            before = read_pieces(earlier)
        except (OSError, ValueError) as error:
            faults.append(f"pin access not compared: {error}")
    print()
    print(f"pin access: the longest single-width run of each root net, at its sink"
          + (f"; the earlier figure is that of the net of the same role in {earlier}" if earlier else ""))
    print(f"{'net':40} {'role':42} {'longest um':>10} {'layers':12} {'at x, y um':20} {'earlier um':>10} "
          f"{'earlier net':28} sink")
    for name in found:
        length, _, piece_layers, where = longest[name]
        role = roles[name]
        sink = ""
        if where:
            inside = [(abs(placed[inst][1] / units - where[0]) + abs(placed[inst][2] / units - where[1]), inst)
                      for inst, pin in nets[name]["pins"] if inst in placed]
            sink = min(inside)[1] if inside else ""
        if counted[role] > 1:
            earlier_length, earlier_net = "-", "role not unique"
        elif role in before:
            earlier_length, earlier_net = f"{before[role][1]:.2f}", before[role][0]
        else:
            earlier_length, earlier_net = "-", "none" if earlier else "-"
        at = f"{where[0]:.2f}, {where[1]:.2f}" if where else "-"
        print(f"{name:40} {role:42} {length:10.2f} {'+'.join(piece_layers) or '-':12} {at:20} {earlier_length:>10} "
              f"{earlier_net:28} {sink}")

    # Other nets of the rule
    other_faults = []
    other_rows = []
    for name in others:
        net = nets[name]
        rule = rules.get(net["rule"], {})
        lengths, _, wiring = wiring_faults(name, net, rule, layers, units, shapes.get(name, ()), False)
        other_faults += wiring
        for (layer, width), length in sorted(lengths.items()):
            other_rows.append(f"{name:40} {str(net['rule']):12} {layer:6} {width:9.3f} {length:10.1f}")

    # Spacing
    print()
    print(f"layers and widths read from {def_path}")
    groups = [("root-net shapes", found), ("shapes of these nets", others)]
    try:
        vias = via_layers(tech_lef, sections["VIAS"])
        obstructions = macro_obstructions(macro_lefs, placed, units)
        if macro_lefs and not obstructions.get("_bbox"):
            raise ValueError(f"no macro of {' '.join(macro_lefs)} is placed in the DEF")
        spacing, lines = spacing_faults(gds_path, nets, groups, rules, layers, vias, obstructions, units)
    except (ValueError, OSError, RuntimeError, ImportError) as error:
        spacing, lines = [[f"spacing not measured: {error}"], []], [[], ["spacing not measured, as above"]]
    print("\n".join(lines[0]))
    faults += spacing[0]
    other_faults += spacing[1]
    print()
    for fault in faults:
        print(f"FAIL {fault}")
    print(f"{len(found)} root clock nets, {len(faults)} faults")

    print()
    print(f"other nets of rule {ROOT_RULE}: {' '.join(others) if others else 'none'}")
    print(table)
    for row in other_rows:
        print(row)
    print()
    for line in lines[1]:
        print(line)
    print()
    for fault in other_faults:
        print(f"FAIL {fault}")
    print(f"{len(others)} other nets of rule {ROOT_RULE}, {len(other_faults)} faults")
    print()
    print(f"{len(faults) + len(other_faults)} faults in all")
    sys.exit(1 if faults or other_faults else 0)


if __name__ == "__main__":
    main()
