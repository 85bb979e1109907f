#!/usr/bin/env python3
"""Pictures of the routed block, drawn with KLayout from its DEF and GDS."""
import argparse
import re
import sys
import time
from collections import Counter, defaultdict
from pathlib import Path

import klayout.db as db
import klayout.lay as lay

sys.path.insert(0, str(Path(__file__).resolve().parent))
import clock_route_report as clock_report  # noqa: E402

VIEW_SETTINGS = (
    ("background-color", "#ffffff"),
    ("grid-visible", "false"),
    ("grid-show-ruler", "false"),
    ("text-visible", "false"),
    ("cell-box-visible", "false"),
)
SOLID, HOLLOW = 0, 1
INK = 0x202020

UNIT_COLOURS = (0x1f77b4, 0xff7f0e, 0x2ca02c, 0xd62728, 0x9467bd, 0x8c564b,
                0xe377c2, 0x17becf, 0xbcbd22, 0x393b79, 0x637939, 0xad494a)
OTHER_COLOUR = 0xbdbdbd
SKIPPED_MASTERS = re.compile(r"__(fill|tapvpwrvgnd|decap)_")
SPARE_NAME = re.compile(r"^spare_(.+?)_(tie_)?\d+$")
UNIT_WORDS = {"coef": "coefficients"}

# The detail picture takes the root gates within this distance of their median, so that
# a gate placed far off does not shrink the cluster.
DETAIL_REACH_UM = 250

GROUP_COLOURS = (0xe41a1c, 0x984ea3, 0x4daf4a, 0x377eb8, 0xff7f00, 0xa65628, 0xf781bf)

# GDS layers of the close-ups, bottom to top: (name, layer, datatype, colour, dither pattern)
SITE_LAYERS = (
    ("met3 fill", 70, 28, 0x4fb3c9, 13),
    ("met4 fill", 71, 28, 0xd9826b, 13),
    ("li1", 67, 20, 0x9e8fd0, 5),
    ("met1", 68, 20, 0x3d7fd6, 9),
    ("met2", 69, 20, 0xd050c0, 4),
    ("met3", 70, 20, 0x2e9e5a, 8),
    ("met4", 71, 20, 0xd99a00, 12),
    ("mcon", 67, 44, 0x3b2a80, SOLID),
    ("via", 68, 44, 0x123f7a, SOLID),
    ("via2", 69, 44, 0x7a1670, SOLID),
    ("via3", 70, 44, 0x0f5a2c, SOLID),
)
ROOT_OUTLINE = 0xff0000

# Root-net via pads on the thin layers are drawn at this size: the seeds carry no via name,
# and the LEF's M1M2 and M2M3 pads are about this large.
VIA_PAD_UM = 0.32

# Glyphs of the default KLayout font are 0.7 um tall and 0.6 um apart at magnification 1.
GLYPH_HEIGHT = 0.7
GLYPH_ADVANCE = 0.6


class Picture:
    """A layout drawn by a headless view: new layers carry the shapes, each with its own look."""

    def __init__(self, gds=None, dbu=0.001):
        self.view = lay.LayoutView()
        for key, value in VIEW_SETTINGS:
            self.view.set_config(key, value)
        if gds:
            index = self.view.load_layout(gds, False)
        else:
            index = self.view.create_layout(False)
        self.layout = self.view.cellview(index).layout()
        if gds:
            tops = self.layout.top_cells()
            if len(tops) != 1:
                raise ValueError(f"{gds}: {len(tops)} top cells")
            self.top = tops[0]
        else:
            self.layout.dbu = dbu
            self.top = self.layout.create_cell("picture")
        self.view.select_cell(self.top.cell_index(), index)
        self.index = index
        self.styles = []
        self.number = 1000
        self.font = db.TextGenerator.default_generator()

    def layer(self, colour, pattern=SOLID, width=1, frame=None, source=None):
        if source is None:
            layer = self.layout.layer(self.number, 0)
            self.number += 1
        else:
            layer = self.layout.layer(*source)
        style = lay.LayerPropertiesNode()
        info = self.layout.get_info(layer)
        style.source = f"{info.layer}/{info.datatype}@{self.index + 1}"
        style.fill_color = colour
        style.frame_color = colour if frame is None else frame
        style.dither_pattern = pattern
        style.width = width
        self.styles.append(style)
        return layer

    def box(self, layer, box):
        self.top.shapes(layer).insert(box)

    def region(self, layer, region):
        self.top.shapes(layer).insert(region)

    def text(self, layer, string, x, y, height, align="left"):
        """Text as polygons, its baseline at y; returns its width in microns."""
        glyphs = self.font.text(string, self.layout.dbu, height / GLYPH_HEIGHT)
        bbox = glyphs.bbox()
        width = bbox.width() * self.layout.dbu
        left = x - {"left": 0.0, "centre": width / 2, "right": width}[align]
        shift = db.Trans(round(left / self.layout.dbu) - bbox.left, round(y / self.layout.dbu) - bbox.bottom)
        self.top.shapes(layer).insert(glyphs.transformed(shift))
        return width

    def save(self, path, box, width):
        height = round(width * box.height() / box.width())
        self.view.clear_layers()
        for style in self.styles:
            self.view.insert_layer(self.view.end_layers(), style)
        self.view.max_hier()
        self.view.save_image_with_options(str(path), width, height, 0, 2, 0, box, False)
        return height


def text_width(string, height):
    return len(string) * GLYPH_ADVANCE * height / GLYPH_HEIGHT


def legend(picture, entries, box, text_layer, height, columns):
    """Swatch and label for each (swatch layer, label, swatch shape) in a grid filling box."""
    rows = -(-len(entries) // columns)
    column_width = box.width() / columns
    row_height = box.height() / max(rows, 1)
    for number, (layer, label, shape) in enumerate(entries):
        left = box.left + (number // rows) * column_width
        base = box.top - (number % rows + 1) * row_height + (row_height - height) / 2
        swatch = db.DBox(left, base - 0.15 * height, left + 2.2 * height, base + 1.15 * height)
        middle = swatch.center()
        if layer is None:
            pass
        elif shape == "mark":
            picture.box(layer, db.DBox(middle.x - 0.3 * height, middle.y - 0.3 * height,
                                       middle.x + 0.3 * height, middle.y + 0.3 * height))
        else:
            picture.box(layer, swatch)
        picture.text(text_layer, label, swatch.right + 0.6 * height, base, height)


def read_die(def_path):
    with open(def_path) as stream:
        for line in stream:
            match = re.match(r"\s*DIEAREA\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", line)
            if match:
                return tuple(int(value) for value in match.groups())
            if line.startswith("COMPONENTS"):
                break
    raise ValueError(f"{def_path}: no rectangular DIEAREA")


def placements(statements):
    placed = {}
    for statement in statements:
        words = statement.split()
        where = re.search(r"\+\s*(?:FIXED|PLACED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)", statement)
        if len(words) >= 3 and where:
            placed[clock_report.unescape(words[1])] = (words[2], int(where.group(1)), int(where.group(2)),
                                                       where.group(3))
    return placed


def macro_sizes(*paths):
    sizes = {}
    for path in paths:
        macro = None
        for line in open(path):
            words = line.split()
            if words[:1] == ["MACRO"] and len(words) > 1:
                macro = words[1]
            elif macro and words[:1] == ["SIZE"] and len(words) >= 4:
                sizes[macro] = (float(words[1]), float(words[3]))
    return sizes


def placed_box(size, x, y, orient, units):
    width, height = size
    if orient in ("E", "W", "FE", "FW"):
        width, height = height, width
    return db.DBox(x / units, y / units, x / units + width, y / units + height)


def macro_role(inst):
    """'u_history/gen_sram[3].u_sram/u_macro' -> 'history 3', 'u_coef/u_bank_odd/u_macro' -> 'coefficients odd'."""
    unit = inst.split("/")[0]
    unit = unit[2:] if unit.startswith("u_") else unit
    words = [UNIT_WORDS.get(unit, unit)]
    words += re.findall(r"\[(\d+)\]", inst)
    words += re.findall(r"/u_bank_([A-Za-z0-9]+)/", inst)
    return " ".join(words)


def unit_of(inst):
    return inst.split("/")[0] if "/" in inst else None


def root_wiring(def_path, tech_lef):
    """The root clock nets of a DEF, found as the clock route report finds them, with their metal."""
    layers = clock_report.lef_layers(tech_lef)
    units, sections = clock_report.def_sections(def_path)
    rules = clock_report.parse_rules(sections["NONDEFAULTRULES"], units)
    nets = clock_report.parse_nets(sections["NETS"])
    shapes = clock_report.port_shapes(sections["PINS"], units)
    pins_by_port = {}
    for statement in sections["PINS"]:
        match = re.match(r"-\s*(\S+)\s+\+\s*NET\s+(\S+)", statement)
        if match:
            pins_by_port[clock_report.unescape(match.group(1))] = clock_report.unescape(match.group(2))
    masters = {}
    for statement in sections["COMPONENTS"]:
        words = statement.split()
        if len(words) >= 3:
            masters[clock_report.unescape(words[1])] = words[2]
    found = clock_report.root_nets(nets, pins_by_port, masters)
    vias = clock_report.via_layers(tech_lef, sections["VIAS"])

    wiring = {}
    for name in found:
        rule = rules.get(nets[name]["rule"], {}) if nets[name]["rule"] else {}
        pieces = []
        for layer, x0, y0, x1, y1 in clock_report.wire_seeds(nets[name]["wiring"], vias):
            default = layers.get(layer, {}).get("width", 0.14)
            width = rule.get(layer, (default, None))[0] if layer in clock_report.ALLOWED_LAYERS else default
            point = x1 - x0 <= 2 and y1 - y0 <= 2
            pieces.append((layer, db.DBox(x0 / units, y0 / units, x1 / units, y1 / units), width, point))
        for layer, x0, y0, x1, y1 in shapes.get(name, ()):
            pieces.append((layer, db.DBox(x0 / units, y0 / units, x1 / units, y1 / units), 0.0, False))
        wiring[name] = pieces

    return {"units": units, "placed": placements(sections["COMPONENTS"]), "found": found, "wiring": wiring,
            "groups": net_groups(nets, found, pins_by_port)}


def net_groups(nets, found, pins_by_port):
    """{group label: [nets]}: each root net by the port it comes from and whether a root gate or
    a free-running buffer lies on the way."""
    driver = {}
    inputs = {}
    for name, net in nets.items():
        for inst, pin in net["pins"]:
            if inst == "PIN":
                driver.setdefault(name, None)
            elif pin in clock_report.OUTPUT_PINS:
                driver[name] = inst
            elif pin in clock_report.CLOCK_INPUTS:
                inputs[inst] = name
    ports = {net: port for port, net in pins_by_port.items()}
    groups = defaultdict(list)
    for name in found:
        kind = "trunk"
        current = name
        seen = set()
        while driver.get(current) and current not in seen:
            seen.add(current)
            inst = driver[current]
            if clock_report.ROOT_GATE.match(inst):
                kind = "gated unit clocks"
            elif clock_report.FREE_BUFFER.match(inst) and kind == "trunk":
                kind = "free-running branch"
            current = inputs.get(inst)
        groups[(ports.get(current, "no port"), kind)].append(name)

    port_order = list(clock_report.CLOCK_PORTS)
    kind_order = ["trunk", "free-running branch", "gated unit clocks"]
    keys = sorted(groups, key=lambda key: (port_order.index(key[0]) if key[0] in port_order else len(port_order),
                                           kind_order.index(key[1])))
    return {f"{port} {kind}": groups[(port, kind)] for port, kind in keys}


def net_region(pieces, layer, dbu, thickness=None):
    """Merged metal of one net on one layer; thickness, if given, replaces the real widths."""
    region = db.Region()
    for piece_layer, box, width, point in pieces:
        if piece_layer != layer:
            continue
        if thickness is not None:
            grow = thickness / 2
        elif point and layer not in clock_report.ALLOWED_LAYERS:
            grow = max(width, VIA_PAD_UM) / 2
        else:
            grow = width / 2
        region.insert(box.enlarged(grow, grow).to_itype(dbu))
    return region.merged()


def block_frame(die, width, strip_pixels):
    """Picture box of a die with a strip of some pixels below it, and the micron size of a pixel."""
    margin = 0.015 * die.width()
    pixel = (die.width() + 2 * margin) / width
    strip = strip_pixels * pixel + 2 * margin
    box = db.DBox(die.left - margin, die.bottom - margin - strip, die.right + margin, die.top + margin + 40 * pixel)
    return box, pixel, margin


def draw_macros(picture, macros, pixel, outline_colour):
    fill = picture.layer(0xf4f4f4, SOLID, 1, frame=0xf4f4f4)
    outline = picture.layer(outline_colour, HOLLOW, 3)
    backing = picture.layer(0xffffff)
    labels = picture.layer(INK)
    for inst, box in macros:
        picture.box(fill, box)
        picture.box(outline, box)
        role = macro_role(inst)
        height = min(24 * pixel, 0.8 * box.width() / text_width(role, 1.0))
        width = text_width(role, height)
        centre = box.center()
        picture.box(backing, db.DBox(centre.x - width / 2 - 0.4 * height, centre.y - 0.9 * height,
                                     centre.x + width / 2 + 0.4 * height, centre.y + 0.9 * height))
        picture.text(labels, role, centre.x, centre.y - height / 2, height, "centre")


def units_picture(args):
    started = time.time()
    units, sections = clock_report.def_sections(args.def_path)
    placed = placements(sections["COMPONENTS"])
    die = db.DBox(*(value / units for value in read_die(args.def_path)))
    cells = macro_sizes(args.cell_lef)
    srams = macro_sizes(args.sram_lef)

    # Cells by unit
    by_unit = defaultdict(list)
    islands = defaultdict(list)
    macros = []
    unknown = Counter()
    for inst, (master, x, y, orient) in placed.items():
        spare = SPARE_NAME.match(inst)
        if spare and master in cells:
            islands[spare.group(1)].append(placed_box(cells[master], x, y, orient, units))
        elif master in srams:
            macros.append((inst, placed_box(srams[master], x, y, orient, units)))
        elif master not in cells:
            unknown[master] += 1
        elif not SKIPPED_MASTERS.search(master):
            by_unit[unit_of(inst)].append(placed_box(cells[master], x, y, orient, units))
    if unknown:
        print(f"no LEF size for {sum(unknown.values())} instances of {', '.join(sorted(unknown))}", file=sys.stderr)
    named = sorted((unit for unit in by_unit if unit), key=lambda unit: -len(by_unit[unit]))
    if len(named) > len(UNIT_COLOURS):
        raise ValueError(f"{len(named)} units, colours for {len(UNIT_COLOURS)}")

    # Drawing
    entries_count = len(named) + (3 if islands else 2)
    columns = 4
    rows = -(-entries_count // columns) + 1
    frame, pixel, margin = block_frame(die, args.width, rows * 34)
    picture = Picture(dbu=1.0 / units)
    entries = []
    other = picture.layer(OTHER_COLOUR)
    for box in by_unit.get(None, ()):
        picture.box(other, box)
    for unit, colour in zip(named, UNIT_COLOURS):
        layer = picture.layer(colour)
        for box in by_unit[unit]:
            picture.box(layer, box)
        entries.append((layer, f"{unit}  ({len(by_unit[unit]):,} cells)", "box"))
    entries.append((other, f"tree, repair and fill  ({len(by_unit.get(None, ())):,} cells)", "box"))
    outline = picture.layer(INK, HOLLOW, 2)
    picture.box(outline, die)
    draw_macros(picture, sorted(macros), pixel, INK)
    macro_swatch = picture.layer(0xf4f4f4, SOLID, 3, frame=INK)
    entries.append((macro_swatch, f"SRAM macro  ({len(macros)})", "box"))

    # Spare islands, each framed a few pixels wide so that it shows at this scale
    if islands:
        spare_fill = picture.layer(INK)
        spare_frame = picture.layer(INK, HOLLOW, 3)
        spare_text = picture.layer(INK)
        label_height = 12 * pixel
        for island, boxes in sorted(islands.items()):
            outline_box = db.DBox(min(b.left for b in boxes), min(b.bottom for b in boxes),
                                  max(b.right for b in boxes), max(b.top for b in boxes))
            for box in boxes:
                picture.box(spare_fill, box)
            picture.box(spare_frame, outline_box.enlarged(6 * pixel, 6 * pixel))
            picture.text(spare_text, island, outline_box.center().x, outline_box.top + 9 * pixel, label_height,
                         "centre")
        count = sum(len(boxes) for boxes in islands.values())
        entries.append((spare_fill, f"spare islands  ({len(islands)}, {count:,} cells)", "box"))

    # Title and legend
    text = picture.layer(INK)
    height = 17 * pixel
    title_base = die.top + margin / 2 + 8 * pixel
    design = re.search(r"^DESIGN\s+(\S+)", open(args.def_path).read(4096), re.M)
    picture.text(text, f"{design.group(1) if design else 'block'}: standard cells by unit, "
                       f"{die.width():.0f} x {die.height():.0f} um, tap and filler cells not drawn",
                 die.left, title_base, height)
    strip = db.DBox(die.left, frame.bottom + margin, die.right, die.bottom - margin)
    legend(picture, entries, strip, text, height, columns)

    image_height = picture.save(args.out, frame, args.width)
    print(f"{args.out}: {args.width} x {image_height} px, {sum(len(boxes) for boxes in by_unit.values()):,} cells, "
          f"{len(named)} units, {len(macros)} macros, {time.time() - started:.0f} s")


def gds_macros(picture, placed, units):
    """(instance, box) of each macro in the GDS, named by the DEF component placed at its corner."""
    corners = {}
    for inst, (master, x, y, orient) in placed.items():
        corners.setdefault(master, []).append((x / units, y / units, inst))
    found = []
    for master in corners:
        cell = picture.layout.cell(master)
        if cell is None or min(cell.dbbox().width(), cell.dbbox().height()) < 50:
            continue
        for parent in cell.each_parent_inst():
            box = parent.child_inst().dbbox()
            found.append((cell.name, box))
    named = []
    for master, box in found:
        best = min(corners[master], key=lambda corner: abs(corner[0] - box.left) + abs(corner[1] - box.bottom))
        if abs(best[0] - box.left) + abs(best[1] - box.bottom) > 1.0:
            raise ValueError(f"GDS instance of {master} at {box.left:.2f}, {box.bottom:.2f} has no DEF component")
        named.append((best[2], box))
    return sorted(named)


def wrapped(head, names, limit):
    """Lines of 'head: name, name, ...' no longer than limit characters."""
    lines = []
    line = f"{head}:"
    for number, name in enumerate(names):
        word = f" {name}" + ("," if number < len(names) - 1 else "")
        if len(line) + len(word) > limit:
            lines.append(line)
            line = "   "
        line += word
    return lines + [line]


def clock_picture(args):
    started = time.time()
    design = root_wiring(args.def_path, args.tech_lef)
    units = design["units"]
    die = db.DBox(*(value / units for value in read_die(args.def_path)))
    picture = Picture(gds=args.gds)
    dbu = picture.layout.dbu
    if abs(dbu * units - 1.0) > 1e-9:
        raise ValueError(f"{args.gds}: database unit {dbu} um, DEF {1.0 / units} um")
    print(f"read {args.def_path} and {args.gds} in {time.time() - started:.0f} s", file=sys.stderr)

    strip_pixels = 560
    frame, pixel, margin = block_frame(die, args.width, strip_pixels)
    strip = db.DBox(die.left, frame.bottom + margin, die.right, die.bottom - margin)
    key = db.DBox(strip.left, strip.bottom, strip.left + 0.47 * strip.width(), strip.top)
    inset = db.DBox(key.right + 0.03 * strip.width(), strip.bottom, strip.right, strip.top)

    # Faint routing
    faint = {(70, 20): 0xc9dcf0, (71, 20): 0xf0d9c0}
    for source, colour in faint.items():
        picture.layer(colour, SOLID, 1, source=source)
    macro_list = gds_macros(picture, design["placed"], units)
    outline = picture.layer(INK, HOLLOW, 2)
    picture.box(outline, die)
    draw_macros(picture, macro_list, pixel, 0x606060)
    macro_swatch = picture.layer(0xf4f4f4, SOLID, 2, frame=0x606060)

    # Detail around the root gates, magnified into the strip
    anchors = [db.DPoint(x / units, y / units) for inst, (master, x, y, orient) in design["placed"].items()
               if clock_report.ROOT_GATE.match(inst) or clock_report.FREE_BUFFER.match(inst)]
    middle = db.DPoint(sorted(point.x for point in anchors)[len(anchors) // 2],
                       sorted(point.y for point in anchors)[len(anchors) // 2])
    detail = db.DBox()
    for point in anchors:
        if point.distance(middle) < DETAIL_REACH_UM:
            detail += point
    detail = detail.enlarged(25, 25)
    scale = min(inset.width() / detail.width(), inset.height() / detail.height())
    detail = db.DBox(detail.center().x - inset.width() / scale / 2, detail.center().y - inset.height() / scale / 2,
                     detail.center().x + inset.width() / scale / 2, detail.center().y + inset.height() / scale / 2)
    shift = db.DCplxTrans(scale, 0, False, inset.left - scale * detail.left, inset.bottom - scale * detail.bottom)
    to_inset = integer_shift(shift, dbu, dbu)
    clip = db.Region(detail.to_itype(dbu))
    for source, colour in faint.items():
        layer = picture.layout.find_layer(*source)
        metal = db.Region(picture.top.begin_shapes_rec_touching(layer, detail.to_itype(dbu)))
        picture.region(picture.layer(colour), (metal & clip).transformed(to_inset))
    for inst, box in macro_list:
        if box.overlaps(detail):
            picture.box(picture.layer(0xf4f4f4, SOLID, 2, frame=0x606060), shift * (box & detail))

    # Root nets, thickened
    thickness = 4 * pixel
    entries = []
    limit = int(key.width() / (GLYPH_ADVANCE / GLYPH_HEIGHT * 14 * pixel)) - 4
    for (label, names), colour in zip(design["groups"].items(), GROUP_COLOURS):
        layer = picture.layer(colour)
        for name in names:
            pieces = design["wiring"][name]
            for metal in sorted({piece[0] for piece in pieces}):
                picture.region(layer, net_region(pieces, metal, dbu, thickness))
                near = net_region(pieces, metal, dbu, 3 * pixel / scale) & clip
                picture.region(layer, near.transformed(to_inset))
        lines = wrapped(label, names, limit)
        entries.append((layer, lines[0], "box"))
        entries += [(None, line, "box") for line in lines[1:]]

    # Root gates in the detail
    marks = picture.layer(INK)
    backing = picture.layer(0xffffff)
    gate_names = picture.layer(INK)
    taken = []
    for inst, (master, x, y, orient) in sorted(design["placed"].items()):
        gate = clock_report.ROOT_GATE.match(inst)
        if not (gate or clock_report.FREE_BUFFER.match(inst)):
            continue
        point = shift * db.DPoint(x / units, y / units)
        if not inset.contains(point):
            continue
        picture.box(marks, db.DBox(point.x - 3 * pixel, point.y - 3 * pixel, point.x + 3 * pixel, point.y + 3 * pixel))
        name = re.sub(r"^u_clocks/u_(.*)_gate/u_cell$", r"\1", inst)
        height = 12 * pixel
        width = text_width(name, height)
        for dx, dy in ((6, 4), (6, -16), (-6, 4), (-6, -16), (6, 18), (6, -30), (-6, 18), (-6, -30)):
            left = point.x + dx * pixel - (width if dx < 0 else 0)
            place = db.DBox(left - 2 * pixel, point.y + dy * pixel - 2 * pixel,
                            left + width + 2 * pixel, point.y + dy * pixel + height + 2 * pixel)
            if inset.contains(place.p1) and inset.contains(place.p2) and not any(place.overlaps(box) for box in taken):
                break
        taken.append(place)
        picture.box(backing, place)
        picture.text(gate_names, name, place.left + 2 * pixel, place.bottom + 2 * pixel, height)

    # Frames, title and legend
    frames = picture.layer(INK, HOLLOW, 2)
    picture.box(frames, inset)
    picture.box(frames, detail)
    text = picture.layer(INK)
    height = 17 * pixel
    title = (f"{picture.top.name}: root clock nets ({len(design['found'])}), drawn {thickness:.0f} um wide "
             f"over met3 (blue) and met4 (tan) of the GDS")
    picture.text(text, title, die.left, die.top + margin / 2 + 8 * pixel, height)
    picture.text(text, "detail", detail.left, detail.top + 5 * pixel, 14 * pixel)
    picture.text(text, f"detail, {detail.width():.0f} x {detail.height():.0f} um, nets 3 px wide",
                 inset.left, inset.top + 6 * pixel, 14 * pixel)
    entries.append((None, "", "box"))
    for (source, colour), label in zip(faint.items(), ("met3 of the GDS", "met4 of the GDS")):
        entries.append((picture.layout.find_layer(*source), label, "box"))
    entries.append((macro_swatch, "SRAM macro", "box"))
    entries.append((marks, "root gate u_clocks/u_NAME_gate or free-running buffer (detail)", "mark"))
    key_rows = db.DBox(key.left, key.top - len(entries) * 30 * pixel, key.right, key.top)
    legend(picture, entries, key_rows, text, 14 * pixel, 1)

    image_height = picture.save(args.out, frame, args.width)
    print(f"{args.out}: {args.width} x {image_height} px, {len(design['found'])} root nets "
          f"in {len(design['groups'])} groups, {time.time() - started:.0f} s")


def sites_pictures(args):
    started = time.time()
    designs = {}
    layouts = {}
    for def_path in (args.before_def, args.after_def):
        if def_path not in designs:
            designs[def_path] = root_wiring(def_path, args.tech_lef)
    for gds in (args.before_gds, args.after_gds):
        if gds not in layouts:
            layout = db.Layout()
            layout.read(gds)
            if len(layout.top_cells()) != 1:
                raise ValueError(f"{gds}: {len(layout.top_cells())} top cells")
            layouts[gds] = layout
    print(f"read the DEFs and GDSs in {time.time() - started:.0f} s", file=sys.stderr)

    sides = ((args.before_title, designs[args.before_def], layouts[args.before_gds]),
             (args.after_title, designs[args.after_def], layouts[args.after_gds]))
    outdir = Path(args.outdir)
    outdir.mkdir(parents=True, exist_ok=True)
    for name, x, y in args.site:
        path = outdir / f"eco_site_{name}.png"
        site_picture(path, name, float(x), float(y), args.radius, sides)
        print(path)
    print(f"{len(args.site)} sites in {time.time() - started:.0f} s")


def integer_shift(shift, dbu_from, dbu_to):
    """A micron transformation as one between the database units of two layouts."""
    return db.ICplxTrans(db.DCplxTrans(1 / dbu_to, 0, False, 0, 0) * shift * db.DCplxTrans(dbu_from, 0, False, 0, 0))


def scale_length(span):
    for length in (0.1, 0.2, 0.5, 1, 2, 5, 10, 20, 50):
        if length >= span / 5:
            return length
    return 100


def site_picture(path, name, x, y, radius, sides):
    width = 1400
    side = 2 * radius
    gap = 0.06 * side
    legend_width = 0.56 * side
    frame = db.DBox(-0.03 * side, -0.11 * side, 2 * side + 2 * gap + legend_width, side + 0.13 * side)
    pixel = frame.width() / width
    picture = Picture()
    window = db.DBox(x - radius, y - radius, x + radius, y + radius)

    metal = [(label, picture.layer(colour, pattern, 1), (number, datatype))
             for label, number, datatype, colour, pattern in SITE_LAYERS]
    border = picture.layer(INK, HOLLOW, 1)
    root = picture.layer(ROOT_OUTLINE, HOLLOW, 3)
    text = picture.layer(INK)
    height = 15 * pixel

    picture.text(text, f"site {name} at ({x:.2f}, {y:.2f}) um, +-{radius:g} um", 0, side + 0.085 * side, 18 * pixel)
    for number, (title, design, layout) in enumerate(sides):
        left = number * (side + gap)
        shift = db.DCplxTrans(1.0, 0, False, left - window.left, -window.bottom)
        clip = window.to_itype(layout.dbu)
        top = layout.top_cell()
        dbu = 1.0 / design["units"]
        for label, layer, (gds_layer, datatype) in metal:
            index = layout.find_layer(gds_layer, datatype)
            if index is None:
                continue
            shapes = db.Region(top.begin_shapes_rec_touching(index, clip)) & db.Region(clip)
            picture.region(layer, shapes.transformed(integer_shift(shift, layout.dbu, picture.layout.dbu)))
        nets_here = []
        for net, pieces in design["wiring"].items():
            found_here = False
            for metal_name in sorted({piece[0] for piece in pieces}):
                region = net_region(pieces, metal_name, dbu) & db.Region(window.to_itype(dbu))
                if not region.is_empty():
                    found_here = True
                    picture.region(root, region.transformed(integer_shift(shift, dbu, picture.layout.dbu)))
            if found_here:
                nets_here.append(net)
        picture.box(border, db.DBox(left, 0, left + side, side))
        picture.text(text, title, left + side / 2, side + 0.025 * side, 18 * pixel, "centre")

        # Scale bar and the root nets in the window
        length = scale_length(side)
        bar = db.DBox(left, -0.045 * side, left + length, -0.045 * side + 5 * pixel)
        picture.box(text, bar)
        picture.text(text, f"{length:g} um", bar.right + 8 * pixel, bar.bottom, height)
        nets_label = ", ".join(nets_here) if nets_here else "none"
        picture.text(text, f"root nets: {nets_label}", left, -0.095 * side, 0.8 * height)

    entries = [(layer, label, "box") for label, layer, _ in reversed(metal)]
    entries.insert(0, (root, "root clock net (DEF)", "box"))
    box = db.DBox(2 * side + 2 * gap - 0.02 * side, 0, frame.right, side)
    legend(picture, entries, box, text, height, 1)
    picture.save(path, frame, width)


def main():
    parser = argparse.ArgumentParser(description="Pictures of the routed block")
    commands = parser.add_subparsers(dest="command", required=True)

    units = commands.add_parser("units", help="standard cells coloured by unit")
    units.add_argument("def_path", metavar="DEF")
    units.add_argument("tech_lef", metavar="TECH_LEF")
    units.add_argument("cell_lef", metavar="CELL_LEF")
    units.add_argument("sram_lef", metavar="SRAM_LEF")
    units.add_argument("out", metavar="OUT.png")
    units.add_argument("--width", type=int, default=1800)

    clock = commands.add_parser("clock", help="root clock nets over the routed metal")
    clock.add_argument("def_path", metavar="DEF")
    clock.add_argument("gds", metavar="GDS")
    clock.add_argument("tech_lef", metavar="TECH_LEF")
    clock.add_argument("out", metavar="OUT.png")
    clock.add_argument("--width", type=int, default=1800)

    sites = commands.add_parser("sites", help="close-ups before and after an ECO")
    sites.add_argument("before_def", metavar="BEFORE_DEF")
    sites.add_argument("before_gds", metavar="BEFORE_GDS")
    sites.add_argument("after_def", metavar="AFTER_DEF")
    sites.add_argument("after_gds", metavar="AFTER_GDS")
    sites.add_argument("tech_lef", metavar="TECH_LEF")
    sites.add_argument("outdir", metavar="OUTDIR")
    sites.add_argument("--site", nargs=3, action="append", required=True, metavar=("NAME", "X", "Y"))
    sites.add_argument("--radius", type=float, default=4.0)
    sites.add_argument("--before-title", default="before (release 1.1)")
    sites.add_argument("--after-title", default="after (ECO)")

    args = parser.parse_args()
    try:
        {"units": units_picture, "clock": clock_picture, "sites": sites_pictures}[args.command](args)
    except (ValueError, OSError, RuntimeError) as error:
        sys.exit(f"layout_pictures.py {args.command}: {error}")


if __name__ == "__main__":
    main()
