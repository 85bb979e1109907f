#!/usr/bin/env python3
"""Functional ECO of release 1.2: the netlist change of the reset patch.

Reads release 1.2's routed DEF, checks it against the recorded hash, makes
the patch's netlist change in place, puts each new cell into the filler of
a row beside the logic that it serves, and writes two DEFs: the patched
layout, with the changed nets unrouted, and a scratch copy for the router
in which every other net is held as special wiring.
"""
import argparse
import hashlib
import re
import sys

# The patch's netlist change. Each move takes a pin off the net that holds
# it now, so the change applies to release 1.2's netlist and to no other.
CELLS = [
    {"name": "eco_ready_reset", "master": "sky130_fd_sc_hd__and2_1",
     "near": ("u_config\\/u_slave\\/write_ready$_DFF_PN0_", "u_config\\/u_slave\\/read_ready$_DFF_PN0_"),
     "why": "combines the configuration reset with core_reset_n for the slave's two ready flops"},
    {"name": "eco_lock_tie", "master": "sky130_fd_sc_hd__conb_1",
     "near": ("u_control\\/u_stream\\/lock_count\\[3\\]$_DFFE_PN0P_",),
     "why": "holds the asynchronous reset pins of the five lock-count flops inactive"},
]
# Each gate stands beside the weak cell that drives the flop's D input now,
# and drives the rest of the way itself: 30 um of wire behind an o21ai_0
# broke the 0.75 ns transition limit at ss.
LOCK_D_DRIVERS = ["u_control\\/_12050_", "u_control\\/_12052_", "u_control\\/_12054_", "u_control\\/_12057_",
                  "u_control\\/_12059_"]
for bit in range(5):
    CELLS.append({"name": f"eco_lock_reset_{bit}", "master": "sky130_fd_sc_hd__and2_1",
                  "near": (LOCK_D_DRIVERS[bit],),
                  "why": f"clears lock_count[{bit}] at the clock edge while core_sreset_n is low"})

# (instance, pin, net before, net after); a net before of None is a new pin.
# The core reset comes from an early branch of its buffer tree, 20 um from
# the slave: a leaf there ends the tree's 10 ns of buffers, which left the
# ready flops' recovery check at ss with 0.02 ns.
CONNECTIONS = [
    ("eco_ready_reset", "A", None, "net4907"),
    ("eco_ready_reset", "B", None, "net8997"),
    ("eco_ready_reset", "X", None, "eco_ready_reset_n"),
    ("u_config\\/u_slave\\/write_ready$_DFF_PN0_", "RESET_B", "net4907", "eco_ready_reset_n"),
    ("u_config\\/u_slave\\/read_ready$_DFF_PN0_", "RESET_B", "net4907", "eco_ready_reset_n"),
    ("eco_lock_tie", "HI", None, "eco_lock_reset_high"),
]
LOCK_D_NETS = ["u_control\\/_04507_", "u_control\\/_04509_", "u_control\\/_04511_", "u_control\\/_04514_",
               "u_control\\/_04516_"]
for bit, d_net in enumerate(LOCK_D_NETS):
    flop = f"u_control\\/u_stream\\/lock_count\\[{bit}\\]$_DFFE_PN0P_"
    CONNECTIONS += [
        (f"eco_lock_reset_{bit}", "A", None, d_net),
        (f"eco_lock_reset_{bit}", "B", None, "net9205"),
        (f"eco_lock_reset_{bit}", "X", None, f"eco_lock_count_d_{bit}"),
        (flop, "D", d_net, f"eco_lock_count_d_{bit}"),
        (flop, "RESET_B", "net9013", "eco_lock_reset_high"),
    ]

# What the nets that the change reads carry, checked by tracing the start
# netlist through buffers and inverters back to the named register
SOURCES = {
    "net4907": ("u_clocks\\/u_cfg_reset\\/stages\\[1\\]$_DFF_PN0_", 1),
    "net8997": ("u_clocks\\/u_core_reset\\/stages\\[1\\]$_DFF_PN0_", 1),
    "net9205": ("u_clocks\\/u_core_sreset\\/stages\\[1\\]$_DFF_P_", 1),
}

FILLERS = re.compile(r"^sky130_fd_sc_hd__fill_(\d+)$")
FILLER_SITES = (8, 4, 2, 1)
# conb_1 beside some cells breaks npc.2, so it keeps a filler site on each side
PADDING_SITES = {"sky130_fd_sc_hd__conb_1": 1}
SEARCH_ROWS = 8
OUTPUT_PINS = ("X", "Y", "Q", "Q_N", "HI", "LO", "GCLK", "COUT", "SUM")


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


def parse_component(statement):
    match = re.match(r"\s*- (\S+) (\S+) (.*?)\+ (PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\S+)", statement)
    if not match:
        fail(f"unread component: {statement.strip()[:120]}")
    return {"name": match.group(1), "master": match.group(2), "x": int(match.group(5)),
            "y": int(match.group(6)), "orient": match.group(7), "text": statement}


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


def trace_source(net_name, nets, components, pins_of):
    """The register behind a net through buffers and inverters, with polarity."""
    polarity = 1
    for _ in range(64):
        drivers = [(inst, pin) for inst, pin in nets[net_name]["pins"] if pin in OUTPUT_PINS]
        if len(drivers) != 1:
            fail(f"{net_name} has {len(drivers)} drivers")
        inst, pin = drivers[0]
        base = components[inst]["master"].split("__")[1]
        if base.startswith(("inv", "clkinv")):
            polarity = -polarity
        elif not base.startswith(("buf", "clkbuf", "dlygate", "dlymetal", "clkdlybuf", "bufbuf")):
            if base.startswith("mux2"):
                net_name = pins_of[inst]["A0"]
                continue
            return inst, polarity
        net_name = pins_of[inst]["A"]
    fail(f"no register found behind {net_name}")


def filler_runs(components, row_y, sizes, units):
    """Contiguous stretches of filler cells in the row at row_y."""
    cells = sorted((c for c in components.values() if c["y"] == row_y and c["master"] in sizes),
                   key=lambda c: c["x"])
    runs = []
    for cell in cells:
        if not FILLERS.match(cell["master"]):
            continue
        width = round(sizes[cell["master"]][0] * units)
        if runs and runs[-1][1] == cell["x"]:
            runs[-1][1] = cell["x"] + width
            runs[-1][2].append(cell["name"])
        else:
            runs.append([cell["x"], cell["x"] + width, [cell["name"]], cell["orient"]])
    return runs


def layer_shapes(nets, widths, ndr_widths, vias, units, fills):
    """Every met1 and met2 rectangle of routed wiring and fill, by row band."""
    bands = {"met1": {}, "met2": {}}
    band = round(2.72 * units)
    pad = round(0.2 * units)
    pads = {"L1M1": ("met1",), "M1M2": ("met1", "met2"), "M2M3": ("met2",)}

    def add(layer, box):
        for row in range(box[1] // band, box[3] // band + 1):
            for column in range(box[0] // BIN, box[2] // BIN + 1):
                bands[layer].setdefault((column, row), []).append(box)

    for net in nets.values():
        if not net["wiring"]:
            continue
        for shape in held_wiring(net, widths, ndr_widths, vias, units):
            words = shape.replace("(", " ").replace(")", " ").split()
            if words[1] == "RECT" and words[2] in bands:
                add(words[2], tuple(int(v) for v in words[3:7]))
            elif words[1] == "ROUTED":
                x, y = int(words[4]), int(words[5])
                for prefix, layers in pads.items():
                    if words[6].startswith(prefix) or words[6].startswith(f"via{prefix[1]}_"):
                        for layer in layers:
                            add(layer, (x - pad, y - pad, x + pad, y + pad))
    for layer, box in fills:
        if layer in bands:
            add(layer, box)
    return bands, band


# Width of the bins that hold the shapes, in database units
BIN = 10000


def clear(bands, band, layer, x0, y0, x1, y1):
    for row in range(y0 // band, y1 // band + 1):
        for column in range(x0 // BIN, x1 // BIN + 1):
            for box in bands[layer].get((column, row), ()):
                if box[0] < x1 and box[2] > x0 and box[1] < y1 and box[3] > y0:
                    return False
    return True


def pin_rects(path, masters):
    """The signal pins' li1 rectangles of each master, in microns."""
    pins = {}
    macro = pin = None
    for line in open(path):
        words = line.replace(";", " ").split()
        if not words:
            continue
        if words[0] == "MACRO":
            macro = words[1] if words[1] in masters else None
        elif macro and words[0] == "PIN":
            pin = words[1] if words[1] not in ("VPWR", "VGND", "VPB", "VNB") else None
        elif macro and pin and words[0] == "RECT":
            pins.setdefault(macro, {}).setdefault(pin, []).append(tuple(float(v) for v in words[1:5]))
        elif words[0] == "END" and len(words) == 2 and words[1] == pin:
            pin = None
    return pins


def reachable(bands, band, pins, master, x, y, orient, height, units):
    """Every pin has a point whose surroundings on met1 are free, where the
    router can land its via from li1."""
    reach = round(0.3 * units)
    step = 0.05
    for rects in pins[master].values():
        found = False
        for rx0, ry0, rx1, ry1 in rects:
            px = rx0 + 0.085
            while px <= rx1 - 0.085 and not found:
                py = ry0 + 0.085
                while py <= ry1 - 0.085 and not found:
                    cx = x + round(px * units)
                    cy = y + round((height / units - py if orient == "FS" else py) * units)
                    found = all(clear(bands, band, layer, cx - reach, cy - reach, cx + reach, cy + reach)
                                for layer in ("met1",))
                    py += step
                px += step
            if found:
                break
        if not found:
            return False
    return True


def place_cells(components, rows, sizes, units, bands, band, pins):
    """Each new cell in the filler nearest the middle of the cells it serves,
    where the router can reach its pins past the wires of release 1.2."""
    site = rows[0]["step"]
    height = round(sizes["sky130_fd_sc_hd__fill_1"][1] * units)
    removed, added, placed = [], [], []
    serial = 0
    for cell in CELLS:
        near = [components[name] for name in cell["near"]]
        target_x = sum(c["x"] for c in near) / len(near)
        target_y = sum(c["y"] for c in near) / len(near)
        width = round(sizes[cell["master"]][0] * units)
        pad = PADDING_SITES.get(cell["master"], 0) * site
        best = None
        row_ys = sorted({r["y"] for r in rows}, key=lambda y: abs(y - target_y))[:2 * SEARCH_ROWS + 1]
        for row_y in row_ys:
            origin = min(r["x"] for r in rows if r["y"] == row_y)
            for start, end, names, orient in filler_runs(components, row_y, sizes, units):
                first = start + pad
                last = end - pad - width
                if last < first:
                    continue
                if (first - origin) % site:
                    fail(f"filler off the site grid in row {row_y}")
                for candidate in range(first, last + 1, site):
                    cost = abs(candidate - target_x) + abs(row_y - target_y)
                    if best is not None and cost >= best[0]:
                        continue
                    if reachable(bands, band, pins, cell["master"], candidate, row_y, orient, height, units):
                        best = (cost, candidate, row_y, start, names, orient)
        if best is None:
            fail(f"no filler space for {cell['name']}")
        cost, x, row_y, start, names, orient = best
        # Take out the fillers under the cell, and fill what they leave
        span = [c for c in (components[n] for n in names)
                if c["x"] < x + width and c["x"] + round(sizes[c["master"]][0] * units) > x]
        low = min(c["x"] for c in span)
        high = max(c["x"] + round(sizes[c["master"]][0] * units) for c in span)
        for c in span:
            removed.append(c["name"])
            del components[c["name"]]
        for gap_start, gap_end in ((low, x), (x + width, high)):
            position = gap_start
            while position < gap_end:
                for sites in FILLER_SITES:
                    if position + sites * site <= gap_end:
                        break
                name = f"eco_fill_{serial}"
                serial += 1
                master = f"sky130_fd_sc_hd__fill_{sites}"
                components[name] = {"name": name, "master": master, "x": position, "y": row_y, "orient": orient,
                                    "text": f"    - {name} {master} + SOURCE DIST + PLACED ( {position} {row_y} ) "
                                            f"{orient} ;\n"}
                added.append(name)
                position += sites * site
        components[cell["name"]] = {
            "name": cell["name"], "master": cell["master"], "x": x, "y": row_y, "orient": orient,
            "text": f"    - {cell['name']} {cell['master']} + PLACED ( {x} {row_y} ) {orient} ;\n"}
        placed.append((cell, x, row_y, orient, cost / units))
        if height <= 0:
            fail("no row height")
    return removed, added, placed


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
    parser.add_argument("--start", required=True)
    parser.add_argument("--start-sha256", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--scratch", required=True)
    parser.add_argument("--nets", required=True)
    args = parser.parse_args()

    recorded = open(args.start_sha256).read().split()[0]
    data = open(args.start, "rb").read()
    found = hashlib.sha256(data).hexdigest()
    if found != recorded:
        fail(f"{args.start} has SHA-256 {found}, release 1.2's routed DEF has {recorded}")
    print(f"start: {args.start}, SHA-256 {found}, equal to release 1.2's")
    text = data.decode()
    units = int(re.search(r"UNITS\s+DISTANCE\s+MICRONS\s+(\d+)", text).group(1))
    sizes, widths = lef_data(args.lef)

    rows = []
    for match in re.finditer(r"^ROW\s+\S+\s+\S+\s+(-?\d+)\s+(-?\d+)\s+(\S+)\s+DO\s+(\d+)\s+BY\s+1\s+STEP\s+(\d+)",
                             text, re.M):
        rows.append({"x": int(match.group(1)), "y": int(match.group(2)), "orient": match.group(3),
                     "count": int(match.group(4)), "step": int(match.group(5))})
    ndr_widths = {}
    rules = re.search(r"^NONDEFAULTRULES.*?^END NONDEFAULTRULES", text, re.S | re.M)
    if rules:
        for layer, width in re.findall(r"\+\s*LAYER\s+(\S+)\s+WIDTH\s+(\d+)", rules.group(0)):
            ndr_widths[layer] = int(width) / units
    vias = set(re.findall(r"^\s*-\s*(\S+)", section(text, "VIAS").group(2), re.M))
    for path in args.lef:
        vias |= set(re.findall(r"^VIA\s+(\S+)", open(path).read(), re.M))

    comp_match = section(text, "COMPONENTS")
    components = {}
    for statement in split_statements(comp_match.group(2)):
        component = parse_component(statement)
        components[component["name"]] = component
    if len(components) != int(comp_match.group(1)):
        fail(f"COMPONENTS declares {comp_match.group(1)} and holds {len(components)}")
    net_match = section(text, "NETS")
    nets = {}
    order = []
    for statement in split_statements(net_match.group(2)):
        net = parse_net(statement)
        nets[net["name"]] = net
        order.append(net["name"])
    if len(nets) != int(net_match.group(1)):
        fail(f"NETS declares {net_match.group(1)} and holds {len(nets)}")
    pins_of = {}
    for net in nets.values():
        for inst, pin in net["pins"]:
            pins_of.setdefault(inst, {})[pin] = net["name"]

    # What the read nets carry
    for net_name, (register, polarity) in SOURCES.items():
        source, found_polarity = trace_source(net_name, nets, components, pins_of)
        if (source, found_polarity) != (register, polarity):
            fail(f"{net_name} carries {source} at polarity {found_polarity}, not {register}")
        print(f"source: {net_name} carries {register} through buffers, polarity {polarity:+d}")

    for d_net, driver in zip(LOCK_D_NETS, LOCK_D_DRIVERS):
        if pins_of.get(driver, {}).get("Y") != d_net:
            fail(f"{driver} does not drive {d_net}")

    # Netlist change
    changed = []
    for inst, pin, before, after in CONNECTIONS:
        if before is not None:
            if (inst, pin) not in nets[before]["pins"]:
                fail(f"{inst} {pin} is not on {before}")
            nets[before]["pins"].remove((inst, pin))
            changed.append(before)
        elif inst not in [c["name"] for c in CELLS]:
            fail(f"{inst} {pin} has no net before and is no new cell")
        if after not in nets:
            nets[after] = {"name": after, "pins": [], "props": "+ USE SIGNAL", "wiring": ""}
            order.append(after)
        nets[after]["pins"].append((inst, pin))
        changed.append(after)
        print(f"connect: {inst} {pin}: {before or 'new pin'} -> {after}")
    changed = list(dict.fromkeys(changed))
    for name in changed:
        nets[name]["wiring"] = ""

    # Placement
    fills = []
    for match in re.finditer(r"^\s*-\s*LAYER\s+(met[12])\s+RECT\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+"
                             r"\(\s*(-?\d+)\s+(-?\d+)\s*\)", section(text, "FILLS").group(2), re.M):
        fills.append((match.group(1), tuple(int(v) for v in match.groups()[1:])))
    bands, band = layer_shapes(nets, widths, ndr_widths, vias, units, fills)
    pins = pin_rects(args.lef[1], {cell["master"] for cell in CELLS})
    removed, fillers, placed = place_cells(components, rows, sizes, units, bands, band, pins)
    for cell, x, y, orient, distance in placed:
        print(f"place: {cell['name']} {cell['master']} at ({x / units:.2f}, {y / units:.2f}) {orient}, "
              f"{distance:.1f} um from the cells it serves: {cell['why']}")
    # A filler that an earlier new cell put in and a later one took out again
    # counts in neither list.
    start_removed = [name for name in removed if name not in fillers]
    kept_fillers = [name for name in fillers if name not in removed]
    print(f"fillers: {len(start_removed)} of the start taken out ({' '.join(start_removed)}), "
          f"{len(kept_fillers)} put in")
    print(f"cells added: {len(CELLS)} logic ({' '.join(c['name'] for c in CELLS)}) and {len(kept_fillers)} fillers; "
          f"removed: {len(start_removed)} fillers; resized: 0")
    print(f"nets changed: {len(changed)} ({' '.join(changed)})")

    # Patched DEF, the changed nets unrouted
    comp_text = f"COMPONENTS {len(components)} ;\n" + "".join(c["text"] for c in components.values()) + \
        "END COMPONENTS\n"
    net_text_all = f"NETS {len(order)} ;\n" + "".join(net_text(nets[n]) for n in order) + "END NETS\n"
    patched = text[:comp_match.start()] + comp_text + text[comp_match.end():net_match.start()] + net_text_all + \
        text[net_match.end():]
    open(args.out, "w").write(patched)
    print(f"written: {args.out}")

    # Scratch DEF: every other routed net held as special wiring
    special = section(patched, "SPECIALNETS")
    held = []
    kept = []
    for name in order:
        net = nets[name]
        if name in changed:
            kept.append(net)
            continue
        shapes = held_wiring(net, widths, ndr_widths, vias, units) if net["wiring"] else []
        pins = " ".join(f"( {inst} {pin} )" for inst, pin in net["pins"])
        held.append(f"    - {name} {pins} + USE SIGNAL" + "".join(f"\n      {shape}" for shape in shapes) + " ;\n")
    special_text = f"SPECIALNETS {int(special.group(1)) + len(held)} ;\n" + special.group(2) + "".join(held) + \
        "END SPECIALNETS\n"
    scratch = patched[:special.start()] + special_text + patched[special.end():]
    scratch_nets = section(scratch, "NETS")
    scratch = scratch[:scratch_nets.start()] + f"NETS {len(kept)} ;\n" + \
        "".join(net_text({**net, "wiring": ""}) for net in kept) + "END NETS\n" + scratch[scratch_nets.end():]
    open(args.scratch, "w").write(scratch)
    open(args.nets, "w").write("\n".join(changed) + "\n")
    print(f"written: {args.scratch}, {len(held)} nets held as special wiring, {len(kept)} left to route")


if __name__ == "__main__":
    main()
