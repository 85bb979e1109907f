"""Wiring of a routed net: its pieces, and the parts above met3 that a
metal-only change keeps.

Wires, vias and patches are read from a DEF's regular wiring. A change may
draw mcon, met1, via, met2, via2 and met3 only, so a net that it touches
keeps its via3, met4 and what lies above as they were.
"""
import re

# Bottom and top metal of each via, by the prefix of its name
VIA_LAYERS = (("L1M1_PR", "li1", "met1"), ("M1M2_PR", "met1", "met2"), ("via2_3_", "met1", "met2"),
              ("M2M3_PR", "met2", "met3"), ("via3_4_", "met2", "met3"), ("M3M4_PR", "met3", "met4"),
              ("via4_5_", "met3", "met4"), ("M4M5_PR", "met4", "met5"), ("via5_6_", "met4", "met5"))
# Pieces on these layers, and vias that reach them, stay as built
FROZEN = ("met4", "met5")
# Stub of met3 kept at a via3, and the widest gap between two via3
# landings that is filled, in database units
STUB = 600
GAP = 300


def via_layers(name):
    for prefix, bottom, top in VIA_LAYERS:
        if name.startswith(prefix):
            return bottom, top
    raise ValueError(f"unknown via {name}")


def parse_pieces(wiring):
    """Pieces of a net's regular wiring, each with its layers and points."""
    pieces = []
    for text in re.split(r"\bNEW\b|\+\s*ROUTED\b", wiring):
        words = text.split()
        if not words:
            continue
        layer = words[0]
        body = text.split(layer, 1)[1]
        rect = re.search(r"RECT\s*\(([^)]*)\)", body)
        body_points = re.sub(r"RECT\s*\([^)]*\)", "", body)
        points = []
        for x, y, _ in re.findall(r"\(\s*(\S+)\s+(\S+)(?:\s+(-?\d+))?\s*\)", body_points):
            last = points[-1] if points else (0, 0)
            points.append((last[0] if x == "*" else int(x), last[1] if y == "*" else int(y)))
        via = re.sub(r"\([^)]*\)", " ", body_points).replace("TAPER", " ").split()
        piece = {"text": " ".join(text.split()), "layer": layer, "points": points}
        if via:
            if len(via) != 1 or len(points) != 1:
                raise ValueError(f"unread wiring piece '{text.strip()}'")
            piece["kind"] = "via"
            piece["via"] = via[0]
            piece["layers"] = via_layers(via[0])
        elif rect or len(points) == 1:
            piece["kind"] = "patch"
            piece["layers"] = (layer,)
        elif len(points) == 2 and (points[0][0] == points[1][0] or points[0][1] == points[1][1]):
            piece["kind"] = "wire"
            piece["layers"] = (layer,)
        else:
            raise ValueError(f"unread wiring piece '{text.strip()}'")
        pieces.append(piece)
    return pieces


def frozen(piece):
    return any(layer in FROZEN for layer in piece["layers"])


def on_segment(point, start, end):
    x, y = point
    return min(start[0], end[0]) <= x <= max(start[0], end[0]) and min(start[1], end[1]) <= y <= max(start[1], end[1]) \
        and (start[0] == end[0] == x or start[1] == end[1] == y)


def touches(piece, layer, point):
    if layer not in piece["layers"]:
        return False
    if piece["kind"] == "wire":
        return on_segment(point, *piece["points"])
    return piece["points"][0] == point


def ends(piece):
    """(layer, point) where a piece meets others: wire ends, via and patch points on each layer."""
    if piece["kind"] == "wire":
        return [(piece["layer"], point) for point in piece["points"]]
    return [(layer, piece["points"][0]) for layer in piece["layers"]]


def frozen_parts(pieces):
    """The pieces above met3 with the met3 that their via3s keep (wiring
    text), and the met3 rectangles of the via3 clusters: one cluster of each
    group of touching pieces, where the rest of the net joins it, and the
    others, which hang from met4."""
    kept = [piece for piece in pieces if frozen(piece)]
    group = list(range(len(kept)))

    def root(index):
        while group[index] != index:
            group[index] = group[group[index]]
            index = group[index]
        return index

    for first, piece in enumerate(kept):
        for second, other in enumerate(kept):
            if second <= first:
                continue
            if any(touches(other, layer, point) for layer, point in ends(piece) if layer in FROZEN) or \
                    any(touches(piece, layer, point) for layer, point in ends(other) if layer in FROZEN):
                group[root(first)] = root(second)
    # met3 wires between two via3s stay, as do the gaps between landings
    # closer than the layer's spacing, so that no notch opens; the via3s
    # that they join form a cluster
    landings = {piece["points"][0]: root(index) for index, piece in enumerate(kept)
                if piece["kind"] == "via" and piece["layers"][0] == "met3"}
    bridges = []
    for piece in pieces:
        if piece["kind"] == "wire" and piece["layer"] == "met3" and all(point in landings for point in piece["points"]):
            bridges.append(piece)
    cluster = {point: point for point in landings}

    def top(point):
        while cluster[point] != point:
            point = cluster[point]
        return point

    for piece in bridges:
        cluster[top(piece["points"][0])] = top(piece["points"][1])
    gaps = []
    ordered = sorted(landings)
    for first in ordered:
        for second in ordered:
            if second <= first or top(first) == top(second):
                continue
            dx, dy = abs(first[0] - second[0]), abs(first[1] - second[1])
            if (dy == 0 and 380 <= dx < 380 + GAP) or (dx == 0 and 320 <= dy < 320 + GAP):
                gaps.append((first, second))
                cluster[top(first)] = top(second)

    # Every other via3 keeps 0.6 um of met3 in the direction of the wire that
    # left it, so that its landing keeps the layer's minimum area
    shapes = {}
    for point in landings:
        x, y = point
        shapes.setdefault(top(point), []).append({"text": None, "rect": (x - 190, y - 160, x + 190, y + 160)})
    for piece in bridges:
        (x0, y0), (x1, y1) = piece["points"]
        shapes[top(piece["points"][0])].append({"text": piece["text"], "rect": (
            min(x0, x1) - 150, min(y0, y1) - 150, max(x0, x1) + 150, max(y0, y1) + 150)})
    for first, second in gaps:
        x0, y0 = min(first[0], second[0]) - 190, min(first[1], second[1]) - 160
        x1, y1 = max(first[0], second[0]) + 190, max(first[1], second[1]) + 160
        shapes[top(first)].append({"text": f"met3 ( {first[0]} {first[1]} ) RECT ( {x0 - first[0]} {y0 - first[1]} "
                                           f"{x1 - first[0]} {y1 - first[1]} )", "rect": (x0, y0, x1, y1)})
    bridged = {point for piece in bridges for point in piece["points"]}
    for point in landings:
        if point in bridged:
            continue
        wires = [other for other in pieces if other["kind"] == "wire" and other["layer"] == "met3"
                 and touches(other, "met3", point)]
        if not wires:
            shapes[top(point)].append({"text": f"met3 ( {point[0]} {point[1]} ) RECT ( -450 -150 450 150 )",
                                       "rect": (point[0] - 450, point[1] - 150, point[0] + 450, point[1] + 150)})
            continue
        start, end = wires[0]["points"]
        far = end if start == point else start
        if point not in (start, end):
            far = end
        length = abs(far[0] - point[0]) + abs(far[1] - point[1])
        tip = (point[0] + (far[0] - point[0]) * STUB // length, point[1] + (far[1] - point[1]) * STUB // length)
        shapes[top(point)].append({"text": f"met3 ( {point[0]} {point[1]} ) ( {tip[0]} {tip[1]} )", "rect": (
            min(point[0], tip[0]) - 150, min(point[1], tip[1]) - 150, max(point[0], tip[0]) + 150,
            max(point[1], tip[1]) + 150)})

    # One cluster of each set that met4 or met3 holds together is where the
    # rest of the net joins it
    part = {}
    for point in landings:
        part.setdefault(landings[point], set()).add(top(point))
    whole = {head: head for head in shapes}

    def lead(head):
        while whole[head] != head:
            head = whole[head]
        return head

    for heads in part.values():
        heads = sorted(heads)
        for head in heads[1:]:
            whole[lead(head)] = lead(heads[0])
    clusters = []
    chosen = set()
    for head in sorted(shapes):
        join = lead(head) not in chosen
        chosen.add(lead(head))
        clusters.append((head, join, shapes[head]))
    stubs = [shape["text"] for _, _, members in clusters for shape in members if shape["text"]]
    joins = [[shape["rect"] for shape in members] for _, join, members in clusters if join]
    held = [[shape["rect"] for shape in members] for _, join, members in clusters if not join]
    return kept, stubs, joins, held
