#!/usr/bin/env python3
"""Timing arcs of the hand-off Liberty models of this build against those of an earlier release"""

import argparse
import os
import re
import shutil
import sys
import tempfile

CORNERS = ["ss_100C_1v60", "tt_025C_1v80", "ff_n40C_1v95"]
LOAD_PF = 0.020
MOVED_NS = 0.010
BEGIN = ".. Liberty arcs: written by scripts/compare_liberty.py, do not edit by hand."
END = ".. End of the Liberty arcs."

# Kinds of timing group, with the side they bound
KINDS = {
    "setup_rising": ("setup", "max"), "setup_falling": ("setup", "max"),
    "hold_rising": ("hold", "min"), "hold_falling": ("hold", "min"),
    "recovery_rising": ("recovery", "max"), "recovery_falling": ("recovery", "max"),
    "removal_rising": ("removal", "min"), "removal_falling": ("removal", "min"),
    "rising_edge": ("clock-to-output", None), "falling_edge": ("clock-to-output", None),
    "combinational": ("combinational", None),
    "max_clock_tree_path": ("clock insertion", "max"), "min_clock_tree_path": ("clock insertion", "min"),
    "min_pulse_width": ("pulse width", "min"), "minimum_period": ("period", "min"),
}
TABLES = {
    "setup": ("rise_constraint", "fall_constraint"), "hold": ("rise_constraint", "fall_constraint"),
    "recovery": ("rise_constraint", "fall_constraint"), "removal": ("rise_constraint", "fall_constraint"),
    "pulse width": ("rise_constraint", "fall_constraint"), "period": ("rise_constraint", "fall_constraint"),
    "clock-to-output": ("cell_rise", "cell_fall"), "combinational": ("cell_rise", "cell_fall"),
    "clock insertion": ("cell_rise", "cell_fall"),
}


class LibertyError(Exception):
    pass


class Group:
    def __init__(self, kind, args):
        self.kind = kind
        self.args = args
        self.attributes = {}
        self.complex = {}
        self.groups = []

    def children(self, kind):
        return [group for group in self.groups if group.kind == kind]


TOKEN = re.compile(r'\s+|/\*.*?\*/|\\[ \t]*\r?\n|"(?:[^"\\]|\\.)*"|[(){}:;,]|[^\s(){}:;,"\\]+', re.S)


def tokens(text, path):
    position = 0
    for match in TOKEN.finditer(text):
        if match.start() != position:
            line = text.count("\n", 0, position) + 1
            raise LibertyError(f"{path}:{line}: cannot read {text[position:position + 20]!r}")
        position = match.end()
        token = match.group()
        if token[0].isspace() or token.startswith("/*") or token.startswith("\\"):
            continue
        yield token, match.start()
    if position != len(text):
        raise LibertyError(f"{path}: cannot read the end of the file")


def parse(text, path):
    stream = list(tokens(text, path))
    index = 0

    def fail(message):
        offset = stream[min(index, len(stream) - 1)][1] if stream else 0
        raise LibertyError(f"{path}:{text.count(chr(10), 0, offset) + 1}: {message}")

    def take(expected=None):
        nonlocal index
        if index >= len(stream):
            fail("file ends inside a group")
        token = stream[index][0]
        if expected is not None and token != expected:
            fail(f"{expected!r} expected, {token!r} found")
        index += 1
        return token

    def peek():
        return stream[index][0] if index < len(stream) else None

    def unquote(token):
        return token[1:-1] if token.startswith('"') else token

    def body(group):
        while True:
            name = take()
            if name == "}":
                return
            if name in "(){}:;,":
                fail(f"name expected, {name!r} found")
            following = take()
            if following == ":":
                group.attributes[name] = unquote(take())
                if peek() == ";":
                    take()
                continue
            if following != "(":
                fail(f"':' or '(' expected after {name!r}")
            args = []
            while peek() != ")":
                token = take()
                if token != ",":
                    args.append(unquote(token))
            take(")")
            if peek() == "{":
                take("{")
                child = Group(name, args)
                body(child)
                group.groups.append(child)
            else:
                if peek() == ";":
                    take()
                group.complex.setdefault(name, []).append(args)

    top = Group("", [])
    if not stream:
        raise LibertyError(f"{path}: empty file")
    stream.append(("}", len(text)))
    body(top)
    if index != len(stream):
        fail("text after the last group")
    libraries = top.children("library")
    if len(libraries) != 1 or len(top.groups) != 1:
        raise LibertyError(f"{path}: not exactly one library group")
    return libraries[0]


def numbers(strings, what):
    try:
        return [float(value) for item in strings for value in item.replace("\\", "").split(",") if value.strip()]
    except ValueError:
        raise LibertyError(f"{what}: a value that is not a number")


def table(group, templates, what):
    """Axes and values of one lookup table, the template's axes unless the table has its own"""
    template = templates.get(group.args[0] if group.args else "", {})
    if group.args and group.args[0] != "scalar" and not template:
        raise LibertyError(f"{what}: template {group.args[0]} is not defined")
    variables = template.get("variables", [])
    axes = []
    for number, variable in enumerate(variables, 1):
        own = group.complex.get(f"index_{number}")
        axes.append((variable, numbers(own[0], what) if own else template["index"][number - 1]))
    if "values" not in group.complex:
        raise LibertyError(f"{what}: table without values")
    values = numbers(group.complex["values"][0], what)
    size = 1
    for _, axis in axes:
        size *= len(axis)
    if len(values) != size or not values:
        raise LibertyError(f"{what}: {len(values)} values for a table of {size}")
    return axes, values


def interpolate(axis, point):
    """Index below the point and its weight, extrapolating past either end as a timer does"""
    if len(axis) == 1:
        return 0, 0.0
    below = 0
    while below < len(axis) - 2 and point > axis[below + 1]:
        below += 1
    span = axis[below + 1] - axis[below]
    return below, (point - axis[below]) / span if span else 0.0


def evaluate(axes, values, point, what):
    if not axes:
        return values[0]
    for variable, _ in axes:
        if variable not in point:
            raise LibertyError(f"{what}: no table point for {variable}")
    if len(axes) == 1:
        index, weight = interpolate(axes[0][1], point[axes[0][0]])
        upper = values[min(index + 1, len(values) - 1)]
        return values[index] + weight * (upper - values[index])
    if len(axes) != 2:
        raise LibertyError(f"{what}: a table of {len(axes)} axes")
    (first, first_axis), (second, second_axis) = axes
    row, row_weight = interpolate(first_axis, point[first])
    column, column_weight = interpolate(second_axis, point[second])
    width = len(second_axis)

    def at(i, j):
        return values[min(i, len(first_axis) - 1) * width + min(j, width - 1)]

    low = at(row, column) + column_weight * (at(row, column + 1) - at(row, column))
    high = at(row + 1, column) + column_weight * (at(row + 1, column + 1) - at(row + 1, column))
    return low + row_weight * (high - low)


def templates_of(library, path):
    templates = {}
    for group in library.children("lu_table_template"):
        variables = [group.attributes.get(f"variable_{number}") for number in (1, 2, 3)]
        variables = [variable for variable in variables if variable]
        index = []
        for number in range(1, len(variables) + 1):
            if f"index_{number}" not in group.complex:
                raise LibertyError(f"{path}: template {group.args[0]} has no index_{number}")
            index.append(numbers(group.complex[f"index_{number}"][0], f"{path}: template {group.args[0]}"))
        templates[group.args[0]] = {"variables": variables, "index": index}
    return templates


def read_library(path):
    if not os.path.isfile(path) or os.path.getsize(path) == 0:
        raise LibertyError(f"{path}: missing or empty")
    with open(path) as text:
        library = parse(text.read(), path)
    return library, templates_of(library, path)


def pins_of(cell):
    pins = {}
    for group in cell.groups:
        if group.kind == "pin":
            pins[group.args[0]] = group
        elif group.kind == "bus":
            for pin in group.children("pin"):
                pins[pin.args[0]] = pin
    return pins


def driver_slews(path, cell_name):
    """Output transition tables of the cell that the constraints drive every input with"""
    with open(path) as text:
        content = text.read()
    start = content.find(f'cell ("{cell_name}")')
    if start < 0:
        start = content.find(f"cell ({cell_name})")
    if start < 0:
        raise LibertyError(f"{path}: no cell {cell_name}")
    depth = 0
    stop = content.index("{", start)
    for stop in range(stop, len(content)):
        depth += {"{": 1, "}": -1}.get(content[stop], 0)
        if depth == 0:
            break
    header = content[:start]
    template_text = "".join(re.findall(r"lu_table_template\s*\([^)]*\)\s*\{[^{}]*\}", header))
    library = parse(f"library (driver) {{ {template_text} {content[start:stop + 1]} }}", path)
    templates = templates_of(library, path)
    cell = library.children("cell")[0]
    outputs = [pin for pin in pins_of(cell).values() if pin.attributes.get("direction") == "output"]
    if len(outputs) != 1 or not outputs[0].children("timing"):
        raise LibertyError(f"{path}: {cell_name} has no single timed output")
    arc = outputs[0].children("timing")[0]
    slews = {}
    for edge in ("rise", "fall"):
        groups = arc.children(f"{edge}_transition")
        if not groups:
            raise LibertyError(f"{path}: {cell_name} has no {edge}_transition")
        slews[edge] = table(groups[0], templates, f"{path}: {cell_name} {edge}_transition")
    return slews


def slew_at(slews, edge, load):
    axes, values = slews[edge]
    point = {"input_net_transition": 0.0, "total_output_net_capacitance": load}
    return evaluate(axes, values, point, "driver")


def arcs(path, top, slews, load):
    """Every arc of the model, at the driver's slew into each input and the given load past each output"""
    library, templates = read_library(path)
    cells = [cell for cell in library.children("cell") if cell.args and cell.args[0] == top]
    if len(cells) != 1:
        raise LibertyError(f"{path}: no single cell {top}")
    pins = pins_of(cells[0])
    if not pins:
        raise LibertyError(f"{path}: cell {top} has no pins")

    def capacitance(pin, edge):
        value = pins[pin].attributes.get(f"{edge}_capacitance", pins[pin].attributes.get("capacitance"))
        if value is None:
            raise LibertyError(f"{path}: pin {pin} has no capacitance")
        return float(value)

    result = {}
    for name, pin in pins.items():
        for timing in pin.children("timing"):
            kind = timing.attributes.get("timing_type", "combinational")
            if kind not in KINDS:
                raise LibertyError(f"{path}: pin {name}: timing type {kind} is not known")
            label, side = KINDS[kind]
            if side is None:
                side = "min" if "sdf_cond" in timing.attributes else "max"
            related = timing.attributes.get("related_pin", name)
            if related not in pins:
                raise LibertyError(f"{path}: pin {name}: related pin {related} is not a pin of {top}")
            clock_edge = "fall" if kind.endswith("falling") or kind == "falling_edge" else "rise"
            present = [table_kind for table_kind in TABLES[label] if timing.children(table_kind)]
            if not present:
                raise LibertyError(f"{path}: pin {name}, {label} {side} from {related}: no table")
            for table_kind in present:
                edge = "rise" if "rise" in table_kind else "fall"
                key = (name, related, label, side, edge)
                what = f"{path}: pin {name}, {label} {side} from {related}, {table_kind}"
                groups = timing.children(table_kind)
                if len(groups) != 1:
                    raise LibertyError(f"{what}: {len(groups)} tables, not one")
                if label in ("clock-to-output", "combinational") and len(timing.children(f"{edge}_transition")) != 1:
                    raise LibertyError(f"{what}: no single {edge}_transition table beside it")
                if key in result:
                    raise LibertyError(f"{what}: arc given twice")
                related_edge = edge if label in ("pulse width", "period", "clock insertion", "combinational") \
                    else clock_edge
                point = {
                    "related_pin_transition": slew_at(slews, related_edge, capacitance(related, related_edge)),
                    "constrained_pin_transition": slew_at(slews, edge, capacitance(name, edge)),
                    "input_net_transition": slew_at(slews, related_edge, capacitance(related, related_edge)),
                    "total_output_net_capacitance": capacitance(name, edge) + load,
                }
                axes, values = table(groups[0], templates, what)
                result[key] = evaluate(axes, values, point, what)

    # The model writer puts early times in the groups with an sdf_cond. Hold
    # each pair to that, so that a writer that marks them otherwise is caught.
    for (name, related, label, side, edge), value in result.items():
        late = result.get((name, related, label, "max", edge))
        if side == "min" and label in ("clock-to-output", "combinational", "clock insertion") and late is not None \
                and value > late + 1e-4:
            raise LibertyError(f"{path}: pin {name}, {label} from {related}, {edge}: early {value:.4f} ns "
                               f"after late {late:.4f} ns")
    return result, sorted(pins)


def compare(views, release, top, drivers, cell_name, load):
    """Arcs of both sets at every corner: values, changes, added and removed arcs and pins"""
    rows, notes, faults = [], [], []
    for corner in CORNERS:
        if corner not in drivers:
            faults.append(f"corner {corner}: no driver Liberty given")
            continue
        try:
            slews = driver_slews(drivers[corner], cell_name)
            new, new_pins = arcs(os.path.join(views, f"{top}_{corner}.lib"), top, slews, load)
            old, old_pins = arcs(os.path.join(release, f"{top}_{corner}.lib"), top, slews, load)
        except (LibertyError, OSError) as error:
            faults.append(f"corner {corner}: {error}")
            continue
        for pin in sorted(set(new_pins) - set(old_pins)):
            notes.append((corner, "pin added", pin))
        for pin in sorted(set(old_pins) - set(new_pins)):
            notes.append((corner, "pin removed", pin))
        for key in sorted(set(new) - set(old)):
            notes.append((corner, "arc added", " ".join(key)))
        for key in sorted(set(old) - set(new)):
            notes.append((corner, "arc removed", " ".join(key)))
        for key in sorted(set(new) & set(old)):
            rows.append((corner, key, old[key], new[key], new[key] - old[key]))
    return rows, notes, faults


def bus(pin):
    return re.sub(r"\[\d+\]$", "", pin)


def summary(rows):
    """Arcs grouped by bus, kind and side at each corner, each with its largest change"""
    groups = {}
    for corner, (pin, related, label, side, edge), old, new, change in rows:
        key = (corner, bus(pin), related, label, side)
        entry = groups.setdefault(key, {"count": 0, "moved": 0, "largest": None})
        entry["count"] += 1
        entry["moved"] += abs(change) >= MOVED_NS
        if entry["largest"] is None or abs(change) > abs(entry["largest"][2]):
            entry["largest"] = (f"{pin} {edge}", old, change, new)
    return groups


def render(groups, notes, run, name, release_name, load):
    moved = {key: entry for key, entry in groups.items() if entry["moved"]}
    lines = [BEGIN, "", f".. list-table:: Liberty arcs of {run} against {release_name} that moved by "
             f"{MOVED_NS * 1000:.0f} ps or more, ns, at the driver's slew and {load * 1000:.0f} fF past the pin",
             "   :header-rows: 1", "", "   * - Corner", "     - Pins", "     - Related pin", "     - Arc",
             "     - Moved, of arcs", "     - Moved most", f"     - {release_name[:1].upper()}{release_name[1:]}",
             f"     - {name[:1].upper()}{name[1:]}", "     - Change"]
    for (corner, pin, related, label, side), entry in sorted(moved.items(), key=lambda item: (
            CORNERS.index(item[0][0]), item[0][1:])):
        name, old, change, new = entry["largest"]
        lines += [f"   * - {corner}", f"     - ``{pin}``", f"     - ``{related}``", f"     - {label}, {side}",
                  f"     - {entry['moved']} of {entry['count']}", f"     - ``{name}``", f"     - {old:.3f}",
                  f"     - {new:.3f}", f"     - {change:+.3f}"]
    if not moved:
        lines += ["   * - every corner", "     - every pin", "     - ", "     - every arc", "     - 0",
                  "     - none", "     - ", "     - ", "     - "]
    lines.append("")
    if notes:
        lines += ["Arcs and pins added or removed:", ""]
        lines += [f"* {corner}: {what}, ``{name}``" for corner, what, name in notes]
    else:
        lines.append("No pin or arc was added or removed at any corner.")
    lines += ["", END]
    return lines


def write_doc(path, lines):
    with open(path) as text:
        document = text.read()
    if document.count(BEGIN) != 1 or document.count(END) != 1:
        raise LibertyError(f"{path} has no single place for the Liberty arcs")
    start = document.index(BEGIN)
    stop = document.index(END) + len(END)
    with open(path, "w") as out:
        out.write(document[:start] + "\n".join(lines) + document[stop:])


def spoiled_copy(views, top, work):
    """A copy of the models with every table of the slow corner's first setup arc taken out"""
    os.makedirs(work, exist_ok=True)
    for corner in CORNERS:
        shutil.copy(os.path.join(views, f"{top}_{corner}.lib"), work)
    path = os.path.join(work, f"{top}_{CORNERS[0]}.lib")
    with open(path) as text:
        content = text.read()
    match = re.search(r"timing\s*\(\s*\)\s*\{[^{}]*timing_type\s*:\s*setup_rising\s*;(?:[^{}]*\{[^{}]*\})+[^{}]*\}",
                      content)
    if not match:
        raise LibertyError(f"{path}: no setup arc to spoil for the fault copy")
    arc = re.sub(r"\n\s*\w+\s*\([^)]*\)\s*\{[^{}]*\}", "", match.group())
    with open(path, "w") as out:
        out.write(content[:match.start()] + arc + content[match.end():])
    return re.match(r'pin\s*\(\s*"?([^")]+)', content[content.rfind("pin(", 0, match.start()):]).group(1)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--views", required=True, help="hand-off views of this build")
    parser.add_argument("--release", required=True, help="hand-off views of the earlier release")
    parser.add_argument("--release-name", required=True)
    parser.add_argument("--name", default="this build", help="name of this build in the table's header")
    parser.add_argument("--top", default="asrc")
    parser.add_argument("--driver", nargs=2, action="append", default=[], metavar=("CORNER", "LIB"),
                        help="cell Liberty of a corner, holding the driving cell of the constraints")
    parser.add_argument("--driving-cell", default="sky130_fd_sc_hd__buf_4")
    parser.add_argument("--load", type=float, default=LOAD_PF, help="load past each output pin, pF")
    parser.add_argument("--report", help="every arc compared, as text")
    parser.add_argument("--doc")
    parser.add_argument("--run", help="name of this build in the document's table")
    parser.add_argument("--fault", help="folder for a copy of the views with one table taken out, which must fail")
    args = parser.parse_args()
    if args.doc and not args.run:
        parser.error("--doc needs --run")
    drivers = dict(args.driver)

    if args.fault:
        with tempfile.TemporaryDirectory(dir=args.fault) as work:
            removed = spoiled_copy(args.views, args.top, work)
            _, _, faults = compare(work, args.release, args.top, drivers, args.driving_cell, args.load)
        caught = [fault for fault in faults if f"pin {removed}, setup" in fault and "no table" in fault]
        if not caught:
            print(f"FAIL: the copy without the tables of a setup arc of {removed} was not refused")
            return 1
        print(f"fault copy refused as it must be: {caught[0]}")

    rows, notes, faults = compare(args.views, args.release, args.top, drivers, args.driving_cell, args.load)
    for fault in faults:
        print(f"FAIL: {fault}")
    if faults:
        return 1

    if args.report:
        with open(args.report, "w") as out:
            out.write(f"# {args.views} against {args.release} ({args.release_name}), ns, at the "
                      f"{args.driving_cell} slew and {args.load * 1000:.0f} fF past each output\n")
            out.write("corner\tpin\trelated\tarc\tside\tedge\trelease\tthis build\tchange\n")
            for corner, key, old, new, change in rows:
                out.write("\t".join([corner, *key, f"{old:.4f}", f"{new:.4f}", f"{change:+.4f}"]) + "\n")
            for corner, what, name in notes:
                out.write(f"{corner}\t{what}\t{name}\n")

    groups = summary(rows)
    for corner in CORNERS:
        compared = [row for row in rows if row[0] == corner]
        moved = [row for row in compared if abs(row[4]) >= MOVED_NS]
        largest = max(compared, key=lambda row: abs(row[4]))
        print(f"{corner}: {len(compared)} arcs compared, {len(moved)} moved by {MOVED_NS * 1000:.0f} ps or more, "
              f"largest {largest[4]:+.3f} ns at {' '.join(largest[1])}")
    for (corner, pin, related, label, side), entry in sorted(groups.items(), key=lambda item: (
            CORNERS.index(item[0][0]), item[0][1:])):
        if entry["moved"]:
            name, old, change, new = entry["largest"]
            print(f"  {corner} {pin} from {related}, {label} {side}: {entry['moved']} of {entry['count']} moved, "
                  f"largest {name} {old:.3f} -> {new:.3f} ({change:+.3f})")
    for corner, what, name in notes:
        print(f"  {corner}: {what} {name}")

    if args.doc:
        write_doc(args.doc, render(groups, notes, args.run, args.name, args.release_name, args.load))
        print(f"Liberty arcs of {args.run} written into {args.doc}")
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except LibertyError as error:
        print(f"FAIL: {error}")
        sys.exit(1)
