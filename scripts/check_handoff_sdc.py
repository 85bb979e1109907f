#!/usr/bin/env python3
"""Each hand-off SDC read alone by sta, with the hand-off netlist or timing model"""

import argparse
import glob
import os
import re
import subprocess
import sys

# An SDC that needs any of these does not stand alone.
FORBIDDEN = [
    (re.compile(r"^\s*source\b"), "sources another file"),
    (re.compile(r"/opt/signoff"), "names the sign-off installation"),
    (re.compile(r"::env\b|\$env\("), "reads the environment"),
    (re.compile(r"\b(at_mean_arrival|mean_clock_arrival)\b"), "calls the sign-off's helper"),
    (re.compile(r"-reference_pin\b"), "counts a port delay from a register, not as a number"),
]
MARK = "handoff-sdc-check"
TIMEOUT = 900


def ports(netlist, top):
    """Port declarations of the top module, read from the head of the netlist."""
    head = ""
    with open(netlist) as text:
        for line in text:
            head += line
            if re.match(r"\s*(wire|supply[01]|assign|sky130_|\\|endmodule)", line):
                break
    module = re.search(rf"\bmodule\s+{top}\s*\((.*?)\);(.*)", head, re.S)
    if not module:
        sys.exit(f"FAIL: no module {top} at the head of {netlist}")
    declared = re.findall(r"^\s*(input|output|inout)\s*(\[\d+:\d+\])?\s*([^;]+);", module.group(2), re.M)
    if not declared:
        sys.exit(f"FAIL: no port declarations of {top} in {netlist}")
    return [(direction, width or "", name.strip()) for direction, width, names in declared
            for name in names.split(",")]


def write_wrapper(netlist, top, path):
    """A top module with the block's ports around one instance of the model cell."""
    declared = ports(netlist, top)
    names = [name for _, _, name in declared]
    lines = [f"module {top}_model_top ({', '.join(names)});"]
    lines += ["  " + " ".join(word for word in (direction, width, name) if word) + ";"
              for direction, width, name in declared]
    lines.append(f"  {top} u_{top} ({', '.join(f'.{name}({name})' for name in names)});")
    lines.append("endmodule")
    with open(path, "w") as out:
        out.write("\n".join(lines) + "\n")
    return f"{top}_model_top"


def static_faults(sdc):
    faults = []
    with open(sdc) as text:
        for number, line in enumerate(text, 1):
            if line.lstrip().startswith("#"):
                continue
            for pattern, reason in FORBIDDEN:
                if pattern.search(line):
                    faults.append(f"line {number} {reason}: {line.strip()[:100]}")
    return faults


def read_alone(sdc, libs, netlist, top, work, label):
    """Reads the SDC in a plain sta session; returns the faults found."""
    script = os.path.join(work, f"{label}.tcl")
    log = os.path.join(work, f"{label}.log")
    with open(script, "w") as tcl:
        for lib in libs:
            tcl.write(f"read_liberty {{{lib}}}\n")
        tcl.write(f"read_verilog {{{netlist}}}\nlink_design {top}\n")
        tcl.write(f"puts \"{MARK} read\"\nread_sdc {{{sdc}}}\nputs \"{MARK} end\"\n")
    try:
        run = subprocess.run(["sta", "-no_splash", "-threads", "1", "-exit", script],
                             capture_output=True, text=True, timeout=TIMEOUT)
    except subprocess.TimeoutExpired:
        return [f"sta did not finish within {TIMEOUT} s"]
    output = run.stdout + run.stderr
    with open(log, "w") as out:
        out.write(output)
    lines = output.splitlines()
    marks = {line.split()[1]: index for index, line in enumerate(lines) if line.startswith(MARK)}
    faults = []
    if run.returncode != 0:
        faults.append(f"sta exited with {run.returncode}")
    if set(marks) != {"read", "end"}:
        faults.append("sta stopped before the end of the check (see " + log + ")")
        faults += [line for line in lines if re.match(r"(Error|Warning)", line)][:5]
        return faults
    for line in lines[marks["read"] + 1:marks["end"]]:
        if line.strip():
            faults.append(f"while reading: {line.strip()}")
    return faults


def check(sdc, libs, netlist, top, work, label):
    faults = static_faults(sdc)
    if not faults:
        faults = read_alone(sdc, libs, netlist, top, work, label)
    return faults


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--views", required=True)
    parser.add_argument("--work", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--modes", nargs="+", required=True)
    parser.add_argument("--corner", nargs="+", action="append", required=True, metavar=("NAME", "LIB"),
                        help="a corner and its Liberty files, the standard cells' first")
    parser.add_argument("--sdc", nargs="*", default=[], help="check only these SDC files, with the first corner")
    parser.add_argument("--faults", action="store_true",
                        help="also read two spoiled copies, which must fail")
    args = parser.parse_args()
    os.makedirs(args.work, exist_ok=True)

    netlist = os.path.join(args.views, f"{args.top}.v")
    if not os.path.isfile(netlist):
        sys.exit(f"FAIL: no netlist {netlist}")
    wrapper = os.path.join(args.work, f"{args.top}_model_top.v")
    wrapper_top = write_wrapper(netlist, args.top, wrapper)

    jobs = []
    for name, *libs in args.corner:
        if not libs:
            sys.exit(f"FAIL: no Liberty files for the corner {name}")
        model = os.path.join(args.views, f"{args.top}_{name}.lib")
        for mode in args.modes:
            jobs.append((os.path.join(args.views, f"{args.top}_{mode}_{name}.sdc"), libs, netlist, args.top))
            jobs.append((os.path.join(args.views, f"{args.top}_model_{mode}_{name}.sdc"), [libs[0], model],
                         wrapper, wrapper_top))
    failed = 0
    if args.sdc:
        name, *libs = args.corner[0]
        jobs = [(sdc, libs, netlist, args.top) for sdc in args.sdc]
    else:
        # An SDC that this flow did not write would reach the chip unchecked
        written = {os.path.abspath(sdc) for sdc, *_ in jobs}
        for extra in sorted(glob.glob(os.path.join(args.views, "*.sdc"))):
            if os.path.abspath(extra) not in written:
                print(f"FAIL: {extra} is no view of this flow; remove it")
                failed += 1

    unread = 0
    for sdc, libs, design, top in jobs:
        missing = [path for path in [sdc, *libs, design] if not os.path.isfile(path)]
        label = os.path.splitext(os.path.basename(sdc))[0]
        faults = [f"missing {path}" for path in missing] or check(sdc, libs, design, top, args.work, label)
        print(f"{'FAIL' if faults else 'ok'}: {sdc}" + ("" if faults else f", read alone on {os.path.basename(design)}"))
        for fault in faults[:10]:
            print(f"  {fault}")
        unread += bool(faults)
    print(f"{len(jobs) - unread} of {len(jobs)} SDC files read alone")
    failed += unread

    # Spoiled copies of the first SDC: one that sources the sign-off's helper
    # and one whose port is misspelt. Each must fail.
    if args.faults and jobs and os.path.isfile(jobs[0][0]):
        sdc, libs, design, top = jobs[0]
        with open(sdc) as text:
            original = text.read()
        spoiled = {
            "sourcing": "source /opt/signoff/sdc.tcl\n" + original,
            "misspelt": re.sub(r"get_ports \{out_valid\}", "get_ports {out_valid_typo}", original, count=1),
        }
        for name, text in spoiled.items():
            path = os.path.join(args.work, f"spoiled_{name}.sdc")
            with open(path, "w") as out:
                out.write(text)
            if text == original:
                print(f"FAIL: the {name} copy of {sdc} could not be made")
                failed += 1
                continue
            faults = check(path, libs, design, top, args.work, f"spoiled_{name}")
            print(f"{'ok' if faults else 'FAIL'}: the {name} copy fails" + (f" ({faults[0]})" if faults else ", but it read clean"))
            failed += not faults

    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
