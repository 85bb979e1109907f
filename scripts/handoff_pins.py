#!/usr/bin/env python3
"""Pin tables of the integration notes, measured on the hand-off abstract"""

import argparse
import collections
import re
import sys

BEGIN = ".. Pins: written by scripts/handoff_pins.py, do not edit by hand."
END = ".. End of the pins."
EDGES = ("north", "east", "south", "west")


def read_lef(path, top):
    text = open(path).read()
    macro = re.search(rf"^MACRO {re.escape(top)}\n(.*?)^END {re.escape(top)}", text, re.S | re.M)
    if not macro:
        sys.exit(f"FAIL: no macro {top} in {path}")
    size = re.search(r"SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", macro.group(1))
    width, height = float(size.group(1)), float(size.group(2))
    shapes = []
    for pin in re.finditer(r"^\s*PIN (\S+)\n(.*?)^\s*END \1\n", macro.group(1), re.S | re.M):
        name, body = pin.groups()
        layer = None
        for line in body.splitlines():
            words = line.split()
            if words[:1] == ["LAYER"]:
                layer = words[1]
            elif words[:1] == ["RECT"]:
                x0, y0, x1, y1 = map(float, words[1:5])
                shapes.append((name, layer, x0, y0, x1, y1))
    if not shapes:
        sys.exit(f"FAIL: no pin shapes in {path}")
    return width, height, shapes


def edge_of(shape, width, height):
    _, _, x0, y0, x1, y1 = shape
    if x0 == 0:
        return "west", (y0 + y1) / 2
    if abs(x1 - width) < 1e-6:
        return "east", (y0 + y1) / 2
    if y0 == 0:
        return "south", (x0 + x1) / 2
    if abs(y1 - height) < 1e-6:
        return "north", (x0 + x1) / 2
    return None, None


def base(name):
    return re.sub(r"\[\d+\]$", "", name)


def render(run, width, height, shapes):
    signals = collections.defaultdict(list)
    supplies = collections.defaultdict(list)
    for shape in shapes:
        edge, place = edge_of(shape, width, height)
        if edge is None:
            sys.exit(f"FAIL: pin {shape[0]} does not touch the die edge")
        (supplies if shape[0] in ("VDD", "VSS") else signals)[edge].append((place, shape))

    lines = [BEGIN, "", f".. list-table:: Signal pins of {run}, um, from the abstract", "   :header-rows: 1", "",
             "   * - Edge", "     - Ports", "     - Layer and pin size", "     - From, to", "     - Least pitch on one layer"]
    for edge in EDGES:
        pins = sorted(signals[edge])
        if not pins:
            continue
        groups = list(dict.fromkeys(f"``{base(shape[0])}``" for _, shape in pins))
        sizes = collections.Counter((shape[1], round(shape[4] - shape[2], 2), round(shape[5] - shape[3], 2))
                                    for _, shape in pins)
        kinds = ", ".join(f"{layer} {w:g} x {h:g} ({count})" for (layer, w, h), count in sizes.most_common())
        places = [place for place, _ in pins]
        # A pin on another layer may stand closer than the pitch, as clk_cfg_out does between met2 pins
        steps = []
        for layer in {shape[1] for _, shape in pins}:
            column = [place for place, shape in pins if shape[1] == layer]
            steps += [round(b - a, 2) for a, b in zip(column, column[1:])]
        common = collections.Counter(steps).most_common(1)[0][0] if steps else None
        pitch = "" if not steps else f"{min(steps):g}" + ("" if common == min(steps) else f", mostly {common:g}")
        lines += [f"   * - {edge}", f"     - {len(pins)}: {', '.join(groups)}", f"     - {kinds}",
                  f"     - {places[0]:,.2f} to {places[-1]:,.2f}", f"     - {pitch}"]

    lines += ["", f".. list-table:: Supply pins of {run}, um, from the abstract", "   :header-rows: 1", "",
              "   * - Net", "     - Pins", "     - Layer and pin size", "     - Centres, lowest first", "     - Pitch"]
    for net in ("VDD", "VSS"):
        # The abstract gives each strap end as two overlapping shapes
        ends = {}
        for edge in ("west", "east"):
            for place, shape in supplies[edge]:
                if shape[0] == net:
                    size = (shape[1], round(shape[4] - shape[2], 2), round(shape[5] - shape[3], 2))
                    ends[edge, round(place, 2)] = max(ends.get((edge, round(place, 2)), size), size, key=lambda kind: kind[1])
        if not ends:
            sys.exit(f"FAIL: no {net} pins on the west and east edges")
        places = sorted({place for _, place in ends})
        steps = sorted({round(b - a, 2) for a, b in zip(places, places[1:])})
        kinds = ", ".join(f"{layer} {w:g} x {h:g}" for layer, w, h in sorted(set(ends.values())))
        west = sum(1 for edge, _ in ends if edge == "west")
        east = sum(1 for edge, _ in ends if edge == "east")
        lines += [f"   * - {net}", f"     - {len(ends)}: {west} west, {east} east", f"     - {kinds}",
                  f"     - {places[0]:,.2f} to {places[-1]:,.2f}", f"     - {', '.join(f'{step:g}' for step in steps)}"]
    lines += ["", END]
    return lines


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--lef", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--run", required=True, help="the run that made the abstract, named in the document")
    parser.add_argument("--doc", help="rewrite the pin tables of this document; without it they are printed")
    args = parser.parse_args()

    lines = render(args.run, *read_lef(args.lef, args.top))
    if not args.doc:
        print("\n".join(lines))
        return 0
    with open(args.doc) as text:
        document = text.read()
    if document.count(BEGIN) != 1 or document.count(END) != 1:
        sys.exit(f"FAIL: {args.doc} has no single place for the pin tables")
    start = document.index(BEGIN)
    stop = document.index(END) + len(END)
    with open(args.doc, "w") as out:
        out.write(document[:start] + "\n".join(lines) + document[stop:])
    print(f"pin tables of {args.run} written into {args.doc}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
