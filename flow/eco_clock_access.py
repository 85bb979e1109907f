#!/usr/bin/env python3
"""Metal-only ECO of release 1.1: root clock accesses and spacing."""
import argparse
import hashlib
import re
import sys

# Wiring edits, net by net, in the DEF's own syntax. Every piece that is taken
# out must be in the net exactly once, so the edits apply to release 1.1's
# layout and to nothing else.
EDITS = [
    {
        "net": "clock_free12174",
        "site": "free_sink",
        "why": "the via2 down to the sink at (1754.21, 1007.59) moves one met3 track nearer, "
               "on a jog of the root wire, which shortens the met2 access from 1.19 to 0.51 um",
        "remove": ["met2 TAPER ( 1754210 1007760 ) ( * 1008780 )",
                   "met2 TAPER ( 1754210 1008780 ) M2M3_PR"],
        "add": ["met3 ( 1754210 1008780 ) ( * 1008100 )",
                "met2 TAPER ( 1754210 1007760 ) ( * 1008100 )",
                "met2 TAPER ( 1754210 1008100 ) M2M3_PR"],
    },
    {
        "net": "clock_clk_ain_entry12183",
        "site": "ain_entry",
        "why": "the pin at (1238.09, 1143.25) lies under another clock wire on the next met3 track, "
               "so the via2 moves 0.24 um up on a jog of the root wire, as far as the rule's 0.6 um "
               "to that wire allows, which shortens the met2 access from 1.19 to 0.95 um",
        "remove": ["met2 TAPER ( 1238090 1142060 ) ( * 1143080 )",
                   "met2 TAPER ( 1238090 1142060 ) M2M3_PR"],
        "add": ["met3 ( 1238090 1142060 ) ( * 1142300 )",
                "met2 TAPER ( 1238090 1142300 ) ( * 1143080 )",
                "met2 TAPER ( 1238090 1142300 ) M2M3_PR"],
    },
    {
        "net": "clock_small1_12260",
        "site": "cfg_gate",
        "why": "the root wire jogs up one met3 track, between two trunk wires 0.76 um away on each side, "
               "and runs on to the gate's output pin at (1811.25, 1074.91), where a via stack "
               "replaces the 1.84 um of met1 and 0.85 um of met2",
        "remove": ["met2 TAPER ( 1809410 1074060 ) ( * 1074910 )",
                   "met1 TAPER ( 1810570 1074910 ) ( 1811250 * )",
                   "met1 TAPER ( 1809410 1074910 ) ( 1810570 * )",
                   "met2 TAPER ( 1809410 1074060 ) M2M3_PR",
                   "met1 TAPER ( 1809410 1074910 ) M1M2_PR"],
        "add": ["met3 ( 1809410 1074060 ) ( * 1074740 )",
                "met3 ( 1809410 1074740 ) ( 1811250 * )",
                "met2 TAPER ( 1811250 1074740 ) ( * 1074910 )",
                "met2 TAPER ( 1811250 1074740 ) M2M3_PR",
                "met1 TAPER ( 1811250 1074910 ) M1M2_PR"],
    },
    {
        "net": "clock_free12174",
        "site": "free_port_skew",
        "why": "the root wire's end at the sink via (1818.61, 1040.74) stood 0.55 um from the end of a "
               "port-skew wire on the same track; it now ends at the via's own pad, 0.685 um away",
        "remove": ["met3 ( 1818610 1040740 ) ( 1820220 * )"],
        "add": ["met3 ( 1818610 1040740 165 ) ( 1820220 * )"],
    },
]

# The flow's fill keeps this far from other metal on its layer, in microns.
FILL_SPACE = 3.0
# Half the widest shape that an added piece draws (the rule's 0.6 um wire),
# in microns.
HALF_WIDTH = 0.3


def normal(text):
    return " ".join(text.split())


def net_statement(text, net):
    match = re.search(rf"^\s*- {re.escape(net)} .*?;\s*$", text, re.S | re.M)
    if not match:
        sys.exit(f"FAIL: no net {net} in the start DEF")
    return match


def edit_net(statement, edit):
    """The net's statement with the edit's pieces taken out and added."""
    head, routed, wiring = re.split(r"(\+\s*ROUTED\s)", statement, maxsplit=1)
    body = wiring.rstrip().rstrip(";")
    pieces = [normal(piece) for piece in re.split(r"\bNEW\b", body)]
    for piece in edit["remove"]:
        count = pieces.count(normal(piece))
        if count != 1:
            sys.exit(f"FAIL: {edit['net']} holds '{piece}' {count} times, not once")
        pieces.remove(normal(piece))
    pieces += [normal(piece) for piece in edit["add"]]
    return head + "+ ROUTED " + "\n      NEW ".join(pieces) + " ;\n"


def added_boxes(edits, units):
    """(layer, x0, y0, x1, y1) in database units around each added piece."""
    boxes = []
    margin = round(HALF_WIDTH * units)
    for edit in edits:
        for piece in edit["add"]:
            words = piece.split()
            layers = [words[0]]
            if re.search(r"M(\d)M(\d)_PR", piece):
                low, high = re.search(r"M(\d)M(\d)_PR", piece).groups()
                layers = [f"met{low}", f"met{high}"]
            points = []
            for x, y in re.findall(r"\(\s*(\S+)\s+(\S+)(?:\s+\S+)?\s*\)", piece):
                last = points[-1] if points else (0, 0)
                points.append((last[0] if x == "*" else int(x), last[1] if y == "*" else int(y)))
            xs = [point[0] for point in points]
            ys = [point[1] for point in points]
            for layer in layers:
                boxes.append((layer, min(xs) - margin, min(ys) - margin, max(xs) + margin, max(ys) + margin))
    return boxes


def gap(box, other):
    dx = max(other[0] - box[2], box[0] - other[2], 0)
    dy = max(other[1] - box[3], box[1] - other[3], 0)
    return (dx * dx + dy * dy) ** 0.5


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--start", required=True)
    parser.add_argument("--start-sha256", required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    recorded = open(args.start_sha256).read().split()[0]
    data = open(args.start, "rb").read()
    found = hashlib.sha256(data).hexdigest()
    if found != recorded:
        sys.exit(f"FAIL: {args.start} has SHA-256 {found}, release 1.1's routed DEF has {recorded}")
    print(f"start: {args.start}, SHA-256 {found}, equal to release 1.1's")
    text = data.decode()
    units = int(re.search(r"UNITS\s+DISTANCE\s+MICRONS\s+(\d+)", text).group(1))

    # Wiring
    for edit in EDITS:
        match = net_statement(text, edit["net"])
        text = text[:match.start()] + edit_net(match.group(0), edit) + text[match.end():].lstrip("\n")
        print(f"{edit['site']}: {edit['net']}, {len(edit['remove'])} pieces out, {len(edit['add'])} in: "
              f"{edit['why']}")

    # Fill near the new pieces
    boxes = added_boxes(EDITS, units)
    limit = FILL_SPACE * units
    fills = re.search(r"^FILLS\s+(\d+)\s*;\n(.*?)^END FILLS", text, re.S | re.M)
    if not fills:
        sys.exit("FAIL: no FILLS section in the start DEF")
    kept, removed = [], 0
    for line in fills.group(2).splitlines(keepends=True):
        shape = re.match(r"\s*-\s*LAYER\s+(\S+)\s+RECT\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", line)
        if not shape:
            sys.exit(f"FAIL: unread fill line: {line.strip()}")
        layer = shape.group(1)
        rect = tuple(int(shape.group(i)) for i in range(2, 6))
        if any(box[0] == layer and gap(box[1:], rect) < limit for box in boxes):
            removed += 1
            continue
        kept.append(line)
    count = int(fills.group(1))
    if len(kept) + removed != count:
        sys.exit(f"FAIL: FILLS declares {count} shapes and holds {len(kept) + removed}")
    text = text[:fills.start()] + f"FILLS {len(kept)} ;\n" + "".join(kept) + text[fills.end(2):]
    print(f"fill: {removed} of {count} shapes within {FILL_SPACE} um of a new piece taken out")

    open(args.out, "w").write(text)
    print(f"written: {args.out}")


if __name__ == "__main__":
    main()
