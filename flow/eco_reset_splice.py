#!/usr/bin/env python3
"""Wiring of the reset ECO's changed nets into the patched DEF."""
import argparse
import re
import sys

# The flow's fill keeps this far from other metal on its layer, in microns.
FILL_SPACE = 3.0


def fail(message):
    sys.exit(f"FAIL: {message}")


def net_statements(text):
    match = re.search(r"^NETS\s+(\d+)\s*;\n(.*?)^END NETS\n", text, re.S | re.M)
    if not match:
        fail("no NETS section")
    statements = {}
    for chunk in re.split(r"(?m)^(?=\s*- )", match.group(2)):
        if chunk.strip():
            statements[chunk.split()[1]] = chunk
    return match, statements


def wiring_boxes(statement, margin):
    """(layer, x0, y0, x1, y1) around every piece of a net's wiring."""
    boxes = []
    wiring = statement.split("+ ROUTED", 1)[1]
    for piece in re.split(r"\bNEW\b", wiring):
        words = piece.split()
        if not words:
            continue
        layers = [words[0]]
        via = re.search(r"\b(M(\d)M(\d)_PR|L1M1_PR|via(\d)_(\d)\S*)", piece)
        if via and via.group(2):
            layers = [f"met{via.group(2)}", f"met{via.group(3)}"]
        elif via and via.group(4):
            layers = [f"met{int(via.group(4)) - 1}", f"met{int(via.group(5)) - 1}"]
        points = []
        for x, y in re.findall(r"\(\s*(\S+)\s+(\S+)(?:\s+-?\d+)?\s*\)", re.sub(r"RECT\s*\([^)]*\)", "", piece)):
            last = points[-1] if points else (0, 0)
            points.append((last[0] if x == "*" else int(x), last[1] if y == "*" else int(y)))
        xs = [point[0] for point in points]
        ys = [point[1] for point in points]
        for layer in layers:
            boxes.append((layer, min(xs) - margin, min(ys) - margin, max(xs) + margin, max(ys) + margin))
    return boxes


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--patched", required=True)
    parser.add_argument("--routed", required=True)
    parser.add_argument("--nets", required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    text = open(args.patched).read()
    units = int(re.search(r"UNITS\s+DISTANCE\s+MICRONS\s+(\d+)", text).group(1))
    changed = open(args.nets).read().split()
    _, routed = net_statements(open(args.routed).read())
    match, statements = net_statements(text)

    boxes = []
    for name in changed:
        if name not in routed or "+ ROUTED" not in routed[name]:
            fail(f"{name} has no wiring in {args.routed}")
        if name not in statements:
            fail(f"{name} is not in {args.patched}")
        head = statements[name].rstrip().rstrip(";").rstrip()
        wiring = routed[name].split("+ ROUTED", 1)[1].rstrip().rstrip(";").rstrip()
        if re.sub(r"\s+", " ", routed[name].split("+")[0]) != re.sub(r"\s+", " ", statements[name].split("+")[0]):
            fail(f"{name} connects other pins in {args.routed}")
        statements[name] = f"{head}\n      + ROUTED{wiring} ;\n"
        boxes += wiring_boxes(statements[name], round(0.3 * units))
        print(f"wired: {name}, {wiring.count('NEW') + 1} pieces")
    text = text[:match.start()] + f"NETS {len(statements)} ;\n" + "".join(statements.values()) + "END NETS\n" + \
        text[match.end():]

    # Fill near the new wiring
    limit = FILL_SPACE * units
    fills = re.search(r"^FILLS\s+(\d+)\s*;\n(.*?)^END FILLS", text, re.S | re.M)
    if not fills:
        fail("no FILLS section")
    size = round(10 * units)
    bins = {}
    for layer, x0, y0, x1, y1 in boxes:
        for column in range(int(x0 - limit) // size, int(x1 + limit) // size + 1):
            for row in range(int(y0 - limit) // size, int(y1 + limit) // size + 1):
                bins.setdefault((layer, column, row), []).append((x0, y0, x1, y1))
    kept, removed = [], 0
    for line in fills.group(2).splitlines(keepends=True):
        shape = re.match(r"\s*-\s*LAYER\s+(\S+)\s+RECT\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)",
                         line)
        if not shape:
            fail(f"unread fill line: {line.strip()}")
        layer = shape.group(1)
        rect = tuple(int(shape.group(i)) for i in range(2, 6))
        near = False
        candidates = set()
        for column in range(rect[0] // size, rect[2] // size + 1):
            for row in range(rect[1] // size, rect[3] // size + 1):
                candidates.update(bins.get((layer, column, row), ()))
        for box in candidates:
            dx = max(rect[0] - box[2], box[0] - rect[2], 0)
            dy = max(rect[1] - box[3], box[1] - rect[3], 0)
            if (dx * dx + dy * dy) ** 0.5 < limit:
                near = True
                break
        if near:
            removed += 1
        else:
            kept.append(line)
    count = int(fills.group(1))
    if len(kept) + removed != count:
        fail(f"FILLS declares {count} shapes and holds {len(kept) + removed}")
    text = text[:fills.start()] + f"FILLS {len(kept)} ;\n" + "".join(kept) + text[fills.end(2):]
    print(f"fill: {removed} of {count} shapes within {FILL_SPACE} um of the new wiring taken out")
    open(args.out, "w").write(text)
    print(f"written: {args.out}")


if __name__ == "__main__":
    main()
