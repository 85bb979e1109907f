#!/usr/bin/env python3
"""Spare-cell islands of a placed or routed DEF against the spare plan."""
import argparse
import math
import re
import sys
from collections import Counter, defaultdict

PREFIX = "sky130_fd_sc_hd__"
TIE = PREFIX + "conb_1"
FLOP_ACCEPTED = {"CLK", "SCE", "SCD"}
FLOP = re.compile(r"__se?df")

# Contact and landing sizes of the kit's li1-to-met1 step, in um
MCON = 0.17
ENCLOSURE = (0.06, 0.03)
MET1_AREA = 0.083
MET1_SPACING = 0.14
STEP = 0.005


def read_plan(path):
    lines = [line.rstrip("\n").split("\t") for line in open(path) if line.strip()]
    header = lines[0]
    if header[:4] != ["island", "logic", "clock_gate", "distance_um"]:
        raise ValueError(f"{path}: unexpected header {header[:4]}")
    kinds = header[4:]
    plan = []
    for row in lines[1:]:
        if len(row) != len(header):
            raise ValueError(f"{path}: row {row[0]} has {len(row)} fields, not {len(header)}")
        plan.append({
            "island": row[0],
            "logic": re.compile(row[1]),
            "gate": re.compile(row[2]),
            "distance": float(row[3]),
            "counts": {kind: int(count) for kind, count in zip(kinds, row[4:])},
        })
    return plan


def read_setting(path, name):
    for line in open(path):
        match = re.match(rf"^export {name} = (\S+)\s*$", line)
        if match:
            return match.group(1)
    raise ValueError(f"{path}: setting {name} is missing")


def read_lef(paths):
    """Size, pin directions and layer shapes of each macro, in um."""
    macros = {}
    for path in paths:
        macro = pin = layer = None
        in_obs = False
        for line in open(path):
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO":
                macro = {"size": (0.0, 0.0), "pins": {}, "obs": defaultdict(list)}
                macros[words[1]] = macro
            elif macro is None:
                continue
            elif words[0] == "SIZE":
                macro["size"] = (float(words[1]), float(words[3]))
            elif words[0] == "PIN":
                pin = {"direction": "", "use": "SIGNAL", "shapes": defaultdict(list)}
                macro["pins"][words[1]] = pin
            elif words[0] == "OBS":
                in_obs = True
                pin = None
            elif words[0] == "DIRECTION" and pin is not None:
                pin["direction"] = words[1]
            elif words[0] == "USE" and pin is not None:
                pin["use"] = words[1]
            elif words[0] == "LAYER":
                layer = words[1]
            elif words[0] == "RECT":
                rect = tuple(float(value) for value in words[1:5])
                if in_obs:
                    macro["obs"][layer].append(rect)
                elif pin is not None:
                    pin["shapes"][layer].append(rect)
            elif words[0] == "END" and len(words) == 1 and in_obs:
                in_obs = False
            elif words[0] == "END" and len(words) == 2 and pin is not None and words[1] in macro["pins"]:
                pin = None
    return macros


def read_def(path):
    text = open(path).read()
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    design = {"units": units, "components": {}, "nets": {}, "regions": {}, "pins": set()}

    section = re.search(r"^COMPONENTS \d+ ;(.*?)^END COMPONENTS", text, re.S | re.M)
    if not section:
        raise ValueError(f"{path}: no COMPONENTS section")
    for entry in section.group(1).split(";"):
        match = re.search(r"-\s+(\S+)\s+(\S+).*?\+\s+(PLACED|FIXED|FIRM|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)",
                          entry, re.S)
        if match:
            name, master, status, x, y, orient = match.groups()
            design["components"][name.replace("\\", "")] = {
                "master": master, "status": status, "x": int(x) / units, "y": int(y) / units, "orient": orient}
        elif entry.strip().startswith("-"):
            name = entry.split()[1]
            design["components"][name.replace("\\", "")] = {"master": entry.split()[2], "status": "UNPLACED"}

    section = re.search(r"^NETS \d+ ;(.*?)^END NETS", text, re.S | re.M)
    if not section:
        raise ValueError(f"{path}: no NETS section")
    for entry in section.group(1).split(";\n"):
        entry = entry.strip()
        if not entry.startswith("-"):
            continue
        name = entry.split()[1].replace("\\", "")
        head = entry.split("+", 1)[0]
        pins = [(inst.replace("\\", ""), pin) for inst, pin in re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", head)]
        routed = "ROUTED" in entry
        route = entry.split("ROUTED", 1)[1] if routed else ""
        design["nets"][name] = {"pins": pins, "routed": routed, "contacts": contacts(route) if routed else []}

    section = re.search(r"^REGIONS \d+ ;(.*?)^END REGIONS", text, re.S | re.M)
    if section:
        for name, x0, y0, x1, y1 in re.findall(
                r"-\s+(\S+)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", section.group(1)):
            design["regions"][name] = tuple(int(value) / units for value in (x0, y0, x1, y1))
    return design


def transform(rect, orient, width, height, x, y):
    x0, y0, x1, y1 = rect
    if orient == "N":
        points = (x0, y0, x1, y1)
    elif orient == "FS":
        points = (x0, height - y1, x1, height - y0)
    elif orient == "FN":
        points = (width - x1, y0, width - x0, y1)
    elif orient == "S":
        points = (width - x1, height - y1, width - x0, height - y0)
    else:
        raise ValueError(f"orientation {orient} is not handled")
    return (x + points[0], y + points[1], x + points[2], y + points[3])


def kind_of(master, planned):
    """A cell's kind in the plan. Flops stay free of dont_touch, so repair
    may give one another drive; it keeps the kind of its plan entry."""
    kind = master[len(PREFIX):]
    if kind not in planned and FLOP.search(master):
        family = kind.rsplit("_", 1)[0]
        for other in planned:
            if other.rsplit("_", 1)[0] == family:
                return other
    return kind


def overlaps(a, b):
    return a[0] < b[2] and b[0] < a[2] and a[1] < b[3] and b[1] < a[3]


SITES = {}


def mcon_site(macro, pin_name):
    """A spot on an li1 pin for a new contact and its met1 landing, clear of
    the cell's own met1, in the cell's coordinates; None if there is none."""
    key = (id(macro), pin_name)
    if key not in SITES:
        SITES[key] = find_site(macro, pin_name)
    return SITES[key]


def landings():
    """met1 pads around a contact, either way round, at the least area."""
    short = MCON + 2 * ENCLOSURE[1]
    long = max(MCON + 2 * ENCLOSURE[0], MET1_AREA / short)
    return [(long / 2, short / 2), (short / 2, long / 2)]


def find_site(macro, pin_name):
    width, height = macro["size"]
    met1 = list(macro["obs"].get("met1", []))
    for name, pin in macro["pins"].items():
        met1.extend(pin["shapes"].get("met1", []))
    for rect in macro["pins"][pin_name]["shapes"].get("li1", []):
        x = rect[0] + MCON / 2
        while x <= rect[2] - MCON / 2 + 1e-9:
            y = rect[1] + MCON / 2
            while y <= rect[3] - MCON / 2 + 1e-9:
                for half_x, half_y in landings():
                    landing = (x - half_x - MET1_SPACING, y - half_y - MET1_SPACING,
                               x + half_x + MET1_SPACING, y + half_y + MET1_SPACING)
                    inside = x - half_x >= MET1_SPACING / 2 and x + half_x <= width - MET1_SPACING / 2
                    if inside and not any(overlaps(landing, shape) for shape in met1):
                        return (x, y)
                y += STEP
            x += STEP
    return None


def contacts(route):
    """Points of the li1-to-met1 vias in a net's routing."""
    points = []
    tokens = re.findall(r"\(|\)|[^\s()]+", route)
    x = y = None
    index = 0
    while index < len(tokens):
        token = tokens[index]
        if token == "(":
            values = []
            index += 1
            while tokens[index] != ")":
                values.append(tokens[index])
                index += 1
            if len(values) >= 2:
                x = x if values[0] == "*" else float(values[0])
                y = y if values[1] == "*" else float(values[1])
        elif x is not None and re.search(r"mcon|L1M1", token, re.I):
            points.append((x, y))
        index += 1
    return points


def contact_on_pin(net, shapes, units):
    for x, y in net["contacts"]:
        x, y = x / units, y / units
        if any(rect[0] - 1e-6 <= x <= rect[2] + 1e-6 and rect[1] - 1e-6 <= y <= rect[3] + 1e-6 for rect in shapes):
            return True
    return False


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--plan", required=True)
    parser.add_argument("--config", required=True, help="flow settings with SPARE_SRAM_CLEARANCE")
    parser.add_argument("--lef", nargs="+", required=True, help="cell and macro LEFs")
    parser.add_argument("--report", required=True)
    parser.add_argument("--used", metavar="FILE",
                        help="spare cells that a change has taken, one name a line; their pins are not judged")
    parser.add_argument("--write-fault", metavar="DEF",
                        help="write a copy of the DEF with one spare input left floating, and stop")
    args = parser.parse_args()

    if args.write_fault:
        return write_fault(args.def_path, args.write_fault)

    faults = []
    lines = []

    def fault(text):
        faults.append(text)
        lines.append(f"FAIL: {text}")

    used = set()
    if args.used:
        used = {line.split()[0] for line in open(args.used) if line.strip() and not line.startswith("#")}
    plan = read_plan(args.plan)
    clearance = float(read_setting(args.config, "SPARE_SRAM_CLEARANCE"))
    macros = read_lef(args.lef)
    design = read_def(args.def_path)
    components = design["components"]
    nets = design["nets"]
    routed = any(net["routed"] for net in nets.values())

    # Pin connections
    pin_net = {}
    for name, net in nets.items():
        for inst, pin in net["pins"]:
            pin_net[(inst, pin)] = name

    def box(name):
        component = components[name]
        width, height = macros[component["master"]]["size"]
        return (component["x"], component["y"], component["x"] + width, component["y"] + height)

    for name, component in components.items():
        if component["master"] not in macros:
            raise ValueError(f"{component['master']} of {name} is in no LEF")
    srams = [box(name) for name, component in components.items() if component["master"].startswith("sky130_sram")]
    if not srams:
        fault("no SRAM found in the DEF")

    island_names = [entry["island"] for entry in plan]
    spare_pattern = re.compile(r"^spare_(.+?)_(tie_)?\d+$")
    by_island = defaultdict(list)
    for name in components:
        match = spare_pattern.match(name)
        if match:
            if match.group(1) not in island_names:
                fault(f"{name} belongs to no island of the plan")
            else:
                by_island[match.group(1)].append(name)

    lines.append(f"spare plan check of {args.def_path} ({'routed' if routed else 'not routed'})")
    lines.append("")
    lines.append("island       cells ties  x0      y0      x1      y1      logic  distance limit  gate")
    reach_lines = []
    reach_counts = Counter()
    total = Counter()
    planned_total = Counter()
    for entry in plan:
        island = entry["island"]
        cells = sorted(by_island.get(island, []))
        if not cells:
            fault(f"island {island}: no spare cells")
            continue
        unplaced = [name for name in cells if components[name]["status"] not in ("PLACED", "FIXED", "FIRM")]
        if unplaced:
            fault(f"island {island}: {len(unplaced)} cells not placed, such as {unplaced[0]}")
            continue

        # Count by kind
        ties = [name for name in cells if components[name]["master"] == TIE]
        gates = [name for name in cells if name not in ties]
        counts = Counter(kind_of(components[name]["master"], entry["counts"]) for name in gates)
        for kind, count in entry["counts"].items():
            planned_total[kind] += count
            total[kind] += counts.get(kind, 0)
            if counts.get(kind, 0) != count:
                fault(f"island {island}: {counts.get(kind, 0)} {kind}, plan {count}")
        for kind in counts:
            if kind not in entry["counts"]:
                fault(f"island {island}: {counts[kind]} {kind}, not in the plan")
        if not ties:
            fault(f"island {island}: no tie cell")

        # Position, region and SRAM clearance
        boxes = [box(name) for name in cells]
        outline = (min(b[0] for b in boxes), min(b[1] for b in boxes), max(b[2] for b in boxes), max(b[3] for b in boxes))
        region = design["regions"].get(f"spare_{island}")
        if region is None:
            fault(f"island {island}: no region spare_{island}")
        elif not (outline[0] >= region[0] - 1e-6 and outline[1] >= region[1] - 1e-6
                  and outline[2] <= region[2] + 1e-6 and outline[3] <= region[3] + 1e-6):
            fault(f"island {island}: cells outside their region")
        for sram in srams:
            grown = (sram[0] - clearance, sram[1] - clearance, sram[2] + clearance, sram[3] + clearance)
            for name, cell in zip(cells, boxes):
                if overlaps(cell, grown):
                    fault(f"island {island}: {name} lies within {clearance:g} um of an SRAM")

        # Distance from the centre of its logic
        logic = [name for name in components if entry["logic"].search(name) and not spare_pattern.match(name)]
        if not logic:
            fault(f"island {island}: no cell matches its logic")
            continue
        logic_boxes = [box(name) for name in logic]
        logic_x = sum((b[0] + b[2]) / 2 for b in logic_boxes) / len(logic_boxes)
        logic_y = sum((b[1] + b[3]) / 2 for b in logic_boxes) / len(logic_boxes)
        centre = ((outline[0] + outline[2]) / 2, (outline[1] + outline[3]) / 2)
        distance = math.hypot(centre[0] - logic_x, centre[1] - logic_y)
        if distance > entry["distance"]:
            fault(f"island {island}: {distance:.1f} um from its logic, plan {entry['distance']:g} um")

        # Clock gate of the island's flops
        gate = [name for name in components if entry["gate"].search(name)]
        gate_clock = pin_net.get((gate[0], "GCLK")) if len(gate) == 1 else None
        if gate_clock is None:
            fault(f"island {island}: clock gate {entry['gate'].pattern} not found once")
        elif "dlclkp" not in components[gate[0]]["master"]:
            fault(f"island {island}: {gate[0]} is no clock gate")

        # Connections and reach of every spare pin
        tie_nets = {}
        for tie in ties:
            for pin, value in (("LO", "low"), ("HI", "high")):
                net = pin_net.get((tie, pin))
                if net:
                    tie_nets[net] = value
                    outside = [inst for inst, _ in nets[net]["pins"] if inst != tie and inst not in cells]
                    if outside:
                        fault(f"island {island}: tie net {net} reaches {outside[0]} outside the island")
        for name in gates:
            if name in used:
                reach_lines.append(f"{island:12s} {name:24s} {components[name]['master'][len(PREFIX):]:9s} "
                                   f"{'-':8s} {'used by a change':28s} -")
                continue
            master = macros[components[name]["master"]]
            flop = bool(FLOP.search(components[name]["master"]))
            for pin_name, pin in master["pins"].items():
                if pin["use"] in ("POWER", "GROUND"):
                    continue
                net = pin_net.get((name, pin_name))
                if pin["direction"] == "INPUT":
                    if flop and pin_name in FLOP_ACCEPTED:
                        if net is None:
                            fault(f"{name}/{pin_name} is not connected")
                            state = "open"
                        elif pin_name == "CLK":
                            state = f"clock {net}"
                            if not clock_behind(net, gate_clock, nets, components, pin_net):
                                fault(f"{name}/CLK is not on a leaf of the gate {gate[0] if gate else '?'}")
                        else:
                            state = "scan"
                    elif net is None:
                        fault(f"{name}/{pin_name} is floating")
                        state = "floating"
                    elif net not in tie_nets:
                        fault(f"{name}/{pin_name} is on {net}, not on a tie net of its island")
                        state = f"on {net}"
                    else:
                        state = f"tied {tie_nets[net]}"
                        if flop and pin_name == "RESET_B" and tie_nets[net] != "high":
                            fault(f"{name}/RESET_B is tied low")
                else:
                    if net is None:
                        state = "open"
                    elif flop and pin_name == "Q" and chain_net(net, name, nets, components, pin_net):
                        state = "chain"
                    else:
                        fault(f"{name}/{pin_name} drives net {net}")
                        state = f"drives {net}"

                # The layer at which a metal-only change reaches the pin
                component = components[name]
                width, height = master["size"]
                shapes = [transform(rect, component["orient"], width, height, component["x"], component["y"])
                          for rect in pin["shapes"].get("li1", [])]
                # A connected pin keeps the contact that the router gives
                # it; an open one takes a new contact on its li1.
                site = None if pin["shapes"].get("met1") else mcon_site(master, pin_name)
                if pin["shapes"].get("met1"):
                    reach = "met1 (pin)"
                elif routed and net is not None and contact_on_pin(nets[net], shapes, design["units"]):
                    reach = "met1 (routed contact)"
                elif not routed and net is not None:
                    reach = "met1 (contact of its net, once routed)"
                elif site is not None:
                    point = transform((site[0], site[1], site[0], site[1]), component["orient"], width, height,
                                      component["x"], component["y"])
                    reach = f"mcon at ({point[0]:.3f}, {point[1]:.3f})"
                else:
                    reach = "none"
                    fault(f"{name}/{pin_name} ({state}): no contact and no room for one on its li1 pin")
                reach_counts[reach.split(" (")[0].split(" at")[0]] += 1
                reach_lines.append(f"{island:12s} {name:24s} {components[name]['master'][len(PREFIX):]:9s} "
                                   f"{pin_name:8s} {state:28s} {reach}")

        lines.append(f"{island:12s} {len(gates):5d} {len(ties):4d}  {outline[0]:7.1f} {outline[1]:7.1f} "
                     f"{outline[2]:7.1f} {outline[3]:7.1f} {len(logic):6d} {distance:8.1f} {entry['distance']:5g}  "
                     f"{gate[0] if len(gate) == 1 else '?'}")

    lines.append("")
    lines.append("kind       built  plan")
    for kind in planned_total:
        lines.append(f"{kind:10s} {total[kind]:5d} {planned_total[kind]:5d}")
    lines.append(f"{'all':10s} {sum(total.values()):5d} {sum(planned_total.values()):5d}")
    lines.append("")
    lines.append("reach of the spare pins: " + ", ".join(f"{layer} {count}" for layer, count in sorted(reach_counts.items())))
    lines.append("")
    lines.append("island       cell                     kind      pin      state                        reach")
    lines.extend(reach_lines)
    lines.append("")
    missing = used - set(components)
    if missing:
        fault(f"{len(missing)} used spare cells are not in the DEF, such as {sorted(missing)[0]}")
    lines.append(f"{'FAIL' if faults else 'PASS'}: {len(faults)} faults, {sum(total.values())} spare cells in "
                 f"{len(plan)} islands, {len(used)} of them used")
    with open(args.report, "w") as report:
        report.write("\n".join(lines) + "\n")
    for line in lines:
        if line.startswith("FAIL") or line.startswith("PASS") or line.startswith("reach"):
            print(line)
    return 1 if faults else 0


def clock_behind(net, gate_clock, nets, components, pin_net):
    """Whether a clock net is the gate's output or reached from it through
    clock buffers and inverters."""
    for _ in range(16):
        if net == gate_clock:
            return True
        driver = None
        for inst, pin in nets[net]["pins"]:
            master = components.get(inst, {}).get("master", "")
            if inst != "PIN" and pin in ("X", "Y") and re.search(r"__(clk)?(buf|inv)", master):
                driver = inst
        if driver is None:
            return False
        net = pin_net.get((driver, "A"))
        if net is None:
            return False
    return False


def chain_net(net, driver, nets, components, pin_net):
    """Whether a flop's Q net feeds only scan inputs and the scan-out ports,
    through buffers that repair may have put in."""
    for inst, pin in nets[net]["pins"]:
        if inst == driver:
            continue
        if inst == "PIN":
            if not pin.startswith("scan_out"):
                return False
            continue
        master = components.get(inst, {}).get("master", "")
        if pin == "SCD" and FLOP.search(master):
            continue
        if pin == "A" and re.search(r"__(clk)?(buf|dly)", master):
            output = pin_net.get((inst, "X"))
            if output and chain_net(output, inst, nets, components, pin_net):
                continue
        return False
    return True


def write_fault(path, copy):
    """Drop the first spare gate input from its tie net."""
    text = open(path).read()
    match = re.search(r"^(\s*- spare_\w+?_tie_\d+_lo .*?)(\( (spare_[a-z0-9]+_\d+) (\w+) \) )", text, re.M)
    if not match:
        print("FAIL: no tied spare input found for the fault copy")
        return 1
    start, end = match.span(2)
    with open(copy, "w") as out:
        out.write(text[:start] + text[end:])
    print(f"fault copy {copy}: {match.group(3)}/{match.group(4)} left floating")
    return 0


if __name__ == "__main__":
    sys.exit(main())
