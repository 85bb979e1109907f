#!/usr/bin/env python3
"""The clock route report must flag faults put into scratch copies of the layout.

1. A root clock wire moved from met3 or met4 to met2 in a copy of the DEF.
2. In a copy of the GDS, a fill shape moved to 0.40 um beside a root net's
   longest met4 wire, and a signal wire moved to 0.45 um beside a root net's
   longest met3 wire: both under the rule's 0.60 um spacing.
3. In another copy of the GDS, a signal wire moved to 0.50 um beside the
   longest met3 or met4 wire of the other nets of the root rule (the
   port-skew nets), which the report must flag in their own section.
4. In another copy of the DEF, a root net's single-width met2 run into a
   pin drawn 1.1 um long, over the report's 1.0 um of a pin access.

usage: clock_route_fault.py REPORT DEF GDS TECH_LEF MACRO_LEF SCRATCH_DIR
REPORT is the report of the unchanged layout, which each faulty copy's
report is compared with.
"""
import os
import re
import subprocess
import sys

PYTHON = os.environ.get("PYTHON_EXE", sys.executable)
FILL_GAP = 400      # database units between the moved fill shape and the wire's edge
WIRE_GAP = 450      # the same for the moved signal wire
RULE_NET_GAP = 500  # the same beside another net of the root rule
LONG_ACCESS = 1100  # database units of the lengthened pin-access run
METAL_GDS = {"met3": 70, "met4": 71}
ROW = re.compile(r"^\S+\s+\S+\s+met\d\s+[\d.]+\s+[\d.]+$")


def report(definition, gds, technology, macro_lef):
    result = subprocess.run([PYTHON, "scripts/clock_route_report.py", definition, gds, technology, macro_lef],
                            capture_output=True, text=True)
    if "Traceback" in result.stderr:
        sys.exit(f"the report crashed:\n{result.stderr}")
    return result.returncode, result.stdout.splitlines()


def tables(lines):
    """Rows of each net table of a report: the root nets', then the other nets of the rule."""
    found = []
    rows = None
    for line in lines:
        if line.split()[:3] == ["net", "rule", "layer"]:
            rows = []
            found.append(rows)
        elif rows is not None and ROW.match(line):
            rows.append(line.split())
        else:
            rows = None
    return found


def section_faults(lines):
    """FAIL lines of the root nets' section, and of the other nets' of the rule."""
    end = next((number for number, line in enumerate(lines) if re.match(r"^\d+ root clock nets, \d+ faults$", line)),
               len(lines))
    return ([line for line in lines[:end] if line.startswith("FAIL")],
            [line for line in lines[end:] if line.startswith("FAIL")])


def longest_segment(text, net, layer):
    """Longest straight piece of a net's wiring on a layer: (x0, y0, x1, y1) in database units."""
    match = re.search(rf"^\s*- {re.escape(net)} .*?;\s*$", text, re.S | re.M)
    if not match:
        sys.exit(f"no net {net} in the DEF")
    best = None
    for x0, y0, x1, y1 in re.findall(rf"(?:ROUTED|NEW) {layer} \( (\d+) (\d+) \) \( (\S+) (\S+) \)", match.group(0)):
        x0, y0 = int(x0), int(y0)
        x1 = x0 if x1 == "*" else int(x1)
        y1 = y0 if y1 == "*" else int(y1)
        if best is None or abs(x1 - x0) + abs(y1 - y0) > abs(best[2] - best[0]) + abs(best[3] - best[1]):
            best = (x0, y0, x1, y1)
    if best is None:
        sys.exit(f"{net} has no straight piece on {layer}")
    return best


def beside(segment, width, length, gap):
    """A box beside a segment of a 0.6 um wire, its edge gap away, running along it."""
    x0, y0, x1, y1 = segment
    if y0 == y1:   # horizontal: the box lies above it
        cx = (x0 + x1) // 2
        bottom = y0 + 300 + gap
        return cx - length // 2, bottom, cx + length // 2, bottom + width
    cy = (y0 + y1) // 2
    left = x0 + 300 + gap
    return left, cy - length // 2, left + width, cy + length // 2


def move_beside(layout, layer, datatype, wire, gap, kind):
    """Move the fill shape or the 0.3 um signal wire nearest a wire's middle to gap beside the wire;
    the moved shape's old and new boxes."""
    import klayout.db as db
    # fill lies in a cell of its own, placed once at the origin, and wires in the top cell
    holder = layout.top_cells()[0]
    if kind == "fill":
        holders = [cell for cell in layout.each_cell() if cell.name.endswith("_DEF_FILL")]
        if len(holders) != 1:
            sys.exit(f"{len(holders)} fill cells in the GDS")
        holder = holders[0]
    shapes = holder.shapes(layout.find_layer(layer, datatype))
    middle = db.Point((wire[0] + wire[2]) // 2, (wire[1] + wire[3]) // 2)
    chosen = None
    for shape in shapes.each_overlapping(db.Box(middle, middle).enlarged(20000, 20000)):
        box = shape.bbox()
        if kind == "signal wire" and min(box.width(), box.height()) != 300:
            continue
        if kind == "signal wire" and box.enlarged(700, 700).contains(middle):
            continue
        if chosen is None or box.center().distance(middle) < chosen.bbox().center().distance(middle):
            chosen = shape
    if chosen is None:
        return None, None
    box = chosen.bbox()
    x0, y0, x1, y1 = beside(wire, min(box.width(), box.height()), max(box.width(), box.height()), gap)
    new_box = db.Box(x0, y0, x1, y1)
    shapes.erase(chosen)
    shapes.insert(new_box)
    return box, new_box


def main():
    baseline, source, gds, technology, macro_lef, scratch = sys.argv[1:7]
    os.makedirs(scratch, exist_ok=True)
    lines = open(baseline).read().splitlines()
    found = tables(lines)
    rows = [row for row in (found[0] if found else []) if row[2] in METAL_GDS]
    if not rows:
        sys.exit(f"{baseline}: the report lists no root clock wire on met3 or met4")
    rule_rows = [row for row in (found[1] if len(found) > 1 else []) if row[2] in METAL_GDS]
    if not rule_rows:
        sys.exit(f"{baseline}: the report lists no wire on met3 or met4 of another net of the root rule")
    failures = []

    # 1. A root wire on met2
    net = max(rows, key=lambda row: float(row[4]))[0]
    text = open(source).read()
    match = re.search(rf"^\s*- {re.escape(net)} .*?;\s*$", text, re.S | re.M)
    statement = match.group(0)
    moved, count = re.subn(r"(ROUTED|NEW) met[34] ((?:TAPER )?\( \S+ \S+ \) \( \S+ \S+ \))", r"\1 met2 \2",
                           statement, count=1)
    if count != 1:
        sys.exit(f"{source}: {net} has no met3 or met4 segment")
    target = os.path.join(scratch, "met2_fault.def")
    open(target, "w").write(text.replace(statement, moved))
    status, moved_lines = report(target, gds, technology, macro_lef)
    os.remove(target)
    new = [line for line in section_faults(moved_lines)[0] if line not in lines]
    print(f"1. moved one wire of {net} to met2 in a copy of the DEF")
    print("\n".join(new))
    if status == 0 or not any(net in line and "met2" in line for line in new):
        failures.append("the report did not flag the wire moved to met2")

    # 2. Fill and a signal wire beside root nets, in a copy of the GDS
    import klayout.db as db
    met4_net = max((row for row in rows if row[2] == "met4"), key=lambda row: float(row[4]))[0]
    met3_net = max((row for row in rows if row[2] == "met3"), key=lambda row: float(row[4]))[0]
    met4_wire = longest_segment(text, met4_net, "met4")
    met3_wire = longest_segment(text, met3_net, "met3")
    layout = db.Layout()
    layout.read(gds)
    expected = []
    for layer, datatype, wire, net, gap, kind in ((71, 28, met4_wire, met4_net, FILL_GAP, "fill"),
                                                  (70, 20, met3_wire, met3_net, WIRE_GAP, "signal wire")):
        box, new_box = move_beside(layout, layer, datatype, wire, gap, kind)
        if box is None:
            sys.exit(f"no {kind} shape on {layer}/{datatype} within 20 um of {net}'s wire")
        expected.append((net, f"met{layer - 67}", gap / 1000, kind))
        print(f"2. moved a {kind} shape of {layer}/{datatype} from {box} to {new_box}, "
              f"{gap / 1000:.2f} um beside {net}")
    target = os.path.join(scratch, "spacing_fault.gds")
    layout.write(target)
    status, moved_lines = report(source, target, technology, macro_lef)
    os.remove(target)
    new = [line for line in section_faults(moved_lines)[0] if line not in lines]
    print("\n".join(new))
    for net, layer, gap, kind in expected:
        pattern = rf"^FAIL {re.escape(net)}: {layer} spacing {gap:.3f} um to "
        if kind == "fill":
            pattern += "fill "
        if status == 0 or not any(re.match(pattern, line) for line in new):
            failures.append(f"the report did not flag the {kind} moved beside {net} on {layer}")

    # 3. A signal wire beside another net of the root rule, in another copy of the GDS
    longest = max(rule_rows, key=lambda row: float(row[4]))
    net, layer = longest[0], longest[2]
    wire = longest_segment(text, net, layer)
    layout = db.Layout()
    layout.read(gds)
    box, new_box = move_beside(layout, METAL_GDS[layer], 20, wire, RULE_NET_GAP, "signal wire")
    if box is None:
        sys.exit(f"no signal wire on {layer} within 20 um of {net}'s wire")
    print(f"3. moved a signal wire shape of {METAL_GDS[layer]}/20 from {box} to {new_box}, "
          f"{RULE_NET_GAP / 1000:.2f} um beside {net}")
    target = os.path.join(scratch, "rule_net_fault.gds")
    layout.write(target)
    status, moved_lines = report(source, target, technology, macro_lef)
    os.remove(target)
    new = [line for line in section_faults(moved_lines)[1] if line not in lines]
    print("\n".join(new))
    pattern = rf"^FAIL {re.escape(net)}: {layer} spacing {RULE_NET_GAP / 1000:.3f} um to "
    if status == 0 or not any(re.match(pattern, line) for line in new):
        failures.append(f"the report did not flag the signal wire moved beside {net} on {layer}")

    # 4. A long pin-access run, in another copy of the DEF
    access = re.compile(r"NEW met2 TAPER \( (\d+) (\d+) \) \( \* (\d+) \)")
    for net in dict.fromkeys(row[0] for row in found[0]):
        match = re.search(rf"^\s*- {re.escape(net)} .*?;\s*$", text, re.S | re.M)
        piece = access.search(match.group(0)) if match else None
        if piece:
            break
    else:
        sys.exit(f"{source}: no root net has a single-width met2 run into a pin")
    x, y0, y1 = (int(value) for value in piece.groups())
    y1 = y0 + LONG_ACCESS if y1 >= y0 else y0 - LONG_ACCESS
    statement = match.group(0)
    longer = statement.replace(piece.group(0), f"NEW met2 TAPER ( {x} {y0} ) ( * {y1} )", 1)
    target = os.path.join(scratch, "pin_access_fault.def")
    open(target, "w").write(text.replace(statement, longer))
    status, moved_lines = report(target, gds, technology, macro_lef)
    os.remove(target)
    new = [line for line in section_faults(moved_lines)[0] if line not in lines]
    print(f"4. drew {net}'s met2 run at ({x / 1000:.3f}, {y0 / 1000:.3f}) {LONG_ACCESS / 1000:.2f} um long in a copy of the DEF")
    print("\n".join(new))
    if status == 0 or not any(re.match(rf"^FAIL {re.escape(net)}: single-width piece of ", line) for line in new):
        failures.append(f"the report did not flag the long pin-access run of {net}")

    if failures:
        sys.exit("\n".join(failures))
    print("the report flagged every fault, as it must")


if __name__ == "__main__":
    main()
