#!/usr/bin/env python3
"""Applies a netlist change to a routed DEF, connectivity only.

The change is a table of instance, pin and the net that the pin is on after
the change. Every net whose pin set changes loses its routing, so that the
router can route it again, and every other line of the DEF stays as it is.

usage: fix_connect.py --def IN.def --sha256 FILE --change CHANGE.tsv
                      --plan flow/spare_plan.tsv --lef LEF... --out OUT.def
                      [--changed NETS.txt]
"""
import argparse
import hashlib
import re
import sys

# A spare flop keeps its clock, its scan connections and its scan output.
FIXED_FLOP_PINS = ("CLK", "SCE", "SCD", "Q")
SUPPLY_PINS = ("VPWR", "VGND", "VPB", "VNB")


def fail(messages):
    for message in messages:
        print(f"fix_connect: refused: {message}", file=sys.stderr)
    sys.exit(1)


def plain(name):
    return name.replace("\\", "")


def escaped(name):
    return re.sub(r"([/\[\]])", r"\\\1", name)


def read_lef_pins(paths):
    pins = {}
    for path in paths:
        macro = pin = None
        with open(path) as lef:
            for line in lef:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    macro = words[1]
                    pins[macro] = {}
                elif macro and words[0] == "PIN":
                    pin = words[1]
                    pins[macro][pin] = "INPUT"
                elif pin and words[0] == "DIRECTION":
                    pins[macro][pin] = words[1].rstrip(";")
                elif words[0] == "END" and len(words) > 1:
                    if words[1] == pin:
                        pin = None
                    elif words[1] == macro:
                        macro = None
    return pins


def read_change(path):
    rows = []
    with open(path) as table:
        header = table.readline().rstrip("\n").split("\t")
        if header != ["instance", "pin", "net"]:
            fail([f"{path}: the header must be 'instance<TAB>pin<TAB>net', not {header}"])
        for number, line in enumerate(table, start=2):
            if not line.strip():
                continue
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 3 or not all(fields):
                fail([f"{path} line {number}: three fields expected"])
            rows.append((number, *fields))
    return rows


def read_islands(path):
    with open(path) as plan:
        plan.readline()
        return [line.split("\t")[0] for line in plan if line.strip()]


parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
parser.add_argument("--def", dest="def_in", required=True)
parser.add_argument("--sha256", required=True, help="file holding the start DEF's SHA-256")
parser.add_argument("--change", required=True)
parser.add_argument("--plan", required=True)
parser.add_argument("--lef", nargs="+", required=True)
parser.add_argument("--out", required=True)
parser.add_argument("--changed")
args = parser.parse_args()

# Start DEF
with open(args.sha256) as sums:
    expected = sums.read().split()[0].lower()
with open(args.def_in, "rb") as source:
    data = source.read()
digest = hashlib.sha256(data).hexdigest()
if digest != expected:
    fail([f"{args.def_in} has SHA-256 {digest}, not the start's {expected}"])
lines = data.decode().split("\n")
del data

# Components, port directions and nets
masters = {}
port_direction = {}
net_spans = []
section = None
for index, line in enumerate(lines):
    if line.startswith("COMPONENTS "):
        section = "components"
    elif line.startswith("PINS "):
        section = "pins"
    elif line.startswith("NETS "):
        section = "nets"
        nets_line = index
    elif line.startswith("END "):
        section = None
    elif section == "components" and line.startswith("    - "):
        words = line.split()
        masters[plain(words[1])] = words[2]
    elif section == "pins" and line.startswith("    - "):
        port = line.split()[1]
        match = re.search(r"\+ DIRECTION (\w+)", line)
        port_direction[port] = match.group(1) if match else None
    elif section == "pins" and "+ DIRECTION" in line:
        port_direction[port] = re.search(r"\+ DIRECTION (\w+)", line).group(1)
    elif section == "nets" and line.startswith("    - "):
        net_spans.append([index, None])
    if section == "nets" and net_spans and net_spans[-1][1] is None and line.rstrip().endswith(";"):
        net_spans[-1][1] = index

lef_pins = read_lef_pins(args.lef)
PIN_TERM = re.compile(r"\(\s*(\S+)\s+(\S+)\s*\)")
nets = {}
net_of = {}
for start, end in net_spans:
    text = " ".join(lines[start:end + 1])
    head = text.split(" + ", 1)[0]
    name = plain(head.split()[1])
    terms = [(plain(instance), pin, instance) for instance, pin in PIN_TERM.findall(head)]
    nets[name] = {"start": start, "end": end, "terms": terms}
    for instance, pin, _ in terms:
        net_of[(instance, pin)] = name


def direction(instance, pin):
    if instance == "PIN":
        return {"INPUT": "OUTPUT", "OUTPUT": "INPUT"}.get(port_direction.get(pin), "INOUT")
    return lef_pins[masters[instance]][pin]


# Change, checked in full before anything is written
islands = read_islands(args.plan)
spare_name = re.compile(r"^spare_(%s)_\d+$" % "|".join(map(re.escape, islands)))
rows = read_change(args.change)
problems = []
moves = {}
for number, instance, pin, net in rows:
    where = f"{args.change} line {number}"
    if instance not in masters:
        problems.append(f"{where}: {instance} is not in the start DEF, and no cell may be added")
        continue
    master = masters[instance]
    if master not in lef_pins or pin not in lef_pins[master] or pin in SUPPLY_PINS:
        problems.append(f"{where}: {instance} ({master}) has no signal pin {pin}")
        continue
    spare = bool(spare_name.match(instance))
    if spare and "sdfrtp" in master and pin in FIXED_FLOP_PINS:
        problems.append(f"{where}: {instance}/{pin} is a spare flop's {pin}, which stays on its net")
        continue
    if not spare and (instance, pin) not in net_of:
        problems.append(f"{where}: {instance}/{pin} is unconnected and {instance} is no spare, "
                        "so the change would add a cell to the logic")
        continue
    if (instance, pin) in moves:
        problems.append(f"{where}: {instance}/{pin} is listed twice")
        continue
    if net_of.get((instance, pin)) == net:
        problems.append(f"{where}: {instance}/{pin} is on {net} already")
        continue
    moves[(instance, pin)] = net

# Pin sets after the change
after = {name: [(instance, pin) for instance, pin, _ in net["terms"] if (instance, pin) not in moves]
         for name, net in nets.items()}
new_nets = []
for (instance, pin), net in moves.items():
    if net not in after:
        after[net] = []
        new_nets.append(net)
    after[net].append((instance, pin))
changed = sorted({net_of[key] for key in moves if key in net_of} | set(moves.values()))

for net in changed:
    drivers = [(instance, pin) for instance, pin in after[net] if direction(instance, pin) == "OUTPUT"]
    if len(drivers) > 1:
        moved = [f"{i}/{p}" for i, p in drivers if (i, p) in moves]
        problems.append(f"{net} would have {len(drivers)} drivers "
                        f"({', '.join(f'{i}/{p}' for i, p in drivers)}), as the change puts "
                        f"{', '.join(moved)} on a net that has a driver")
    elif not drivers and any(direction(i, p) == "INPUT" for i, p in after[net]):
        problems.append(f"{net} would have loads and no driver")
if problems:
    fail(problems)

# New DEF
replacement = {}
for net in changed:
    if net in nets:
        original = nets[net]
        kept = [term for term in original["terms"] if (term[0], term[1]) not in moves]
        pins = [f"( {escaped_name} {pin} )" for _, pin, escaped_name in kept]
        header = " ".join(lines[original["start"]:original["end"] + 1])
        properties = re.findall(r"\+ (USE \w+|NONDEFAULTRULE \S+)", header.split(" + ROUTED", 1)[0])
    else:
        pins, properties = [], ["USE SIGNAL"]
    pins += [f"( {escaped(i)} {p} )" for (i, p), n in moves.items() if n == net]
    text = f"    - {escaped(net)}"
    rows_out = []
    for term in pins:
        if len(text) + len(term) > 160:
            rows_out.append(text)
            text = "     "
        text += " " + term
    text += "".join(f" + {item}" for item in properties) + " ;"
    rows_out.append(text)
    replacement[net] = rows_out

with open(args.out, "w") as out:
    index = 0
    span_of = {nets[net]["start"]: nets[net]["end"] for net in changed if net in nets}
    name_at = {nets[net]["start"]: net for net in changed if net in nets}
    while index < len(lines):
        line = lines[index]
        if index == nets_line:
            count = int(line.split()[1]) + len(new_nets)
            out.write(f"NETS {count} ;\n")
        elif index in span_of:
            out.write("\n".join(replacement[name_at[index]]) + "\n")
            index = span_of[index]
        elif line.startswith("END NETS"):
            for net in new_nets:
                out.write("\n".join(replacement[net]) + "\n")
            out.write(line + "\n")
        else:
            out.write(line + ("\n" if index < len(lines) - 1 else ""))
        index += 1

listing = "\n".join(changed) + "\n"
if args.changed:
    with open(args.changed, "w") as report:
        report.write(listing)
sys.stdout.write(listing)
print(f"fix_connect: {len(moves)} pins moved, {len(changed)} nets changed, "
      f"{len(new_nets)} of them new, routing dropped on {len(changed) - len(new_nets)}", file=sys.stderr)
