#!/usr/bin/env python3
"""Idle against full-load standard-cell power, from the testbench's activity on a netlist."""
import argparse
import json
import os
import re
import shutil
import subprocess
import sys

KIT_DEFINES = "+define+FUNCTIONAL\n+define+UNIT_DELAY=\n"
SCOPE = "asrc_tb/dut"


def fail(text):
    print(f"FAIL: {text}")
    sys.exit(1)


def write_filelist(path, files):
    for file in files:
        if not os.path.isfile(file):
            fail(f"missing {file}")
    with open(path, "w") as handle:
        handle.write(KIT_DEFINES + "\n".join(os.path.abspath(file) for file in files) + "\n")


def figures(log):
    found = {}
    for line in open(log):
        match = re.match(r"FIGURE\s+(\w+)\s+([-0-9.]+)\s*$", line)
        if match:
            found[match.group(1)] = float(match.group(2))
    return found


def simulate(args, filelist, top, log, plusargs):
    command = [args.simulate, filelist, top, log] + plusargs
    status = subprocess.call(command)
    if status != 0:
        fail(f"simulation exited with {status}; see {log}")


def bench_plusargs(design, test):
    for entry in design["bench"]["plusargs"]:
        words = entry.split()
        if f"+test={test}" in words:
            return words
    fail(f"design.json has no bench run with +test={test}")


def escape_scopes(source, target):
    """Cell scopes as the timing tool names flat instances, with / and brackets escaped."""
    depth = 0
    with open(source) as vcd, open(target, "w") as out:
        for line in vcd:
            if line.startswith("$scope"):
                depth += 1
                if depth > 2:
                    words = line.split()
                    words[2] = re.sub(r"([/\[\]])", r"\\\1", words[2].lstrip("\\"))
                    line = " ".join(words) + "\n"
            elif line.startswith("$upscope"):
                depth -= 1
            out.write(line)
            if line.startswith("$enddefinitions"):
                break
        else:
            fail(f"{source} has no header")
        shutil.copyfileobj(vcd, out)


def power(args, vcd, log, cells_json):
    environment = dict(os.environ, POWER_VCD=vcd, POWER_SCOPE=SCOPE, POWER_INSTANCES=cells_json)
    with open(log, "w") as handle:
        status = subprocess.call([args.sta, "-no_init", "-no_splash", "-exit", "scripts/report_power.tcl"],
                                 stdout=handle, stderr=subprocess.STDOUT, env=environment)
    if status != 0:
        fail(f"power analysis exited with {status}; see {log}")
    text = open(log).read()
    groups = {}
    for group in ("Sequential", "Combinational", "Clock", "Macro", "Pad", "Total"):
        match = re.search(rf"^{group}\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)", text, re.M)
        if not match:
            fail(f"no {group} row in {log}")
        groups[group] = float(match.group(4))
    annotated = re.search(r"^vcd\s+(\d+)", text, re.M)
    unannotated = re.search(r"^unannotated\s+(\d+)", text, re.M)
    if not annotated or not unannotated:
        fail(f"no activity annotation in {log}")
    share = 100.0 * int(annotated.group(1)) / (int(annotated.group(1)) + int(unannotated.group(1)))
    cells = groups["Total"] - groups["Macro"] - groups["Pad"]
    return cells, groups, share


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--stage", required=True, help="the stage that the netlist comes from")
    parser.add_argument("--rtl", required=True, nargs="+")
    parser.add_argument("--kit-models", required=True, nargs="+")
    parser.add_argument("--macro-models", required=True, nargs="+")
    parser.add_argument("--design", default="design.json")
    parser.add_argument("--bench", nargs="+", help="bench files in place of design.json's")
    parser.add_argument("--workdir", required=True)
    parser.add_argument("--simulate", required=True)
    parser.add_argument("--sta", required=True)
    parser.add_argument("--max-ratio-pct", type=float, default=15.0)
    parser.add_argument("--min-annotated-pct", type=float, default=95.0)
    args = parser.parse_args()

    design = json.load(open(args.design))
    bench = args.bench or design["bench"]["files"]
    top = design["bench"]["top"]
    window_module = os.path.abspath("scripts/power_window.sv")
    os.makedirs(args.workdir, exist_ok=True)
    rtl_list = os.path.join(args.workdir, "rtl.f")
    gate_list = os.path.join(args.workdir, "netlist.f")
    write_filelist(rtl_list, args.kit_models + args.macro_models + args.rtl + bench)
    # the bench imports the RTL's packages, which the netlist lacks
    packages = [file for file in args.rtl if re.search(r"^\s*package\s", open(file).read(), re.M)]
    write_filelist(gate_list, args.kit_models + args.macro_models + packages + [args.netlist] + bench + [window_module])
    spef = os.environ.get("POWER_SPEF", "")
    if spef and not os.path.isfile(spef):
        fail(f"missing parasitics {spef}")
    wires = f"parasitics {spef}" if spef else "wires estimated from placement"
    print(f"netlist of stage {args.stage}: {args.netlist}, {wires}")

    runs = [("workload", "play_start_ns", "play_end_ns"), ("idle", "idle_start_ns", "idle_end_ns")]
    results = {}
    for test, start, end in runs:
        plusargs = bench_plusargs(design, test)

        # The RTL run gives the window, which the netlist run must reproduce
        rtl_log = os.path.join(args.workdir, f"{test}_rtl.log")
        simulate(args, rtl_list, top, rtl_log, plusargs)
        window = figures(rtl_log)
        if start not in window or end not in window or window[end] <= window[start]:
            fail(f"{test}: no {start} and {end} in {rtl_log}")
        if "BENCH PASS" not in open(rtl_log).read():
            fail(f"{test}: the RTL run does not pass; see {rtl_log}")

        raw = os.path.join(args.workdir, f"{test}_raw.vcd")
        gate_log = os.path.join(args.workdir, f"{test}_netlist.log")
        simulate(args, gate_list, f"{top},asrc_power_window", gate_log, plusargs + [
            f"+power_from_ns={window[start]}", f"+power_to_ns={window[end]}", f"+power_vcd={raw}"])
        gate = figures(gate_log)
        if gate.get(start) != window[start]:
            fail(f"{test}: the netlist run gives {start} {gate.get(start)}, the RTL run {window[start]}")
        if "POWER window" not in open(gate_log).read() or not os.path.isfile(raw):
            fail(f"{test}: no activity written; see {gate_log}")

        vcd = os.path.join(args.workdir, f"{test}.vcd")
        escape_scopes(raw, vcd)
        os.remove(raw)
        cells, groups, share = power(args, vcd, os.path.join(args.workdir, f"{test}_power.log"),
                                     os.path.join(args.workdir, f"{test}_cells.json"))
        if share < args.min_annotated_pct:
            fail(f"{test}: activity on {share:.1f}% of pins only")
        results[test] = (cells, groups, share, window[start], window[end])

    lines = ["| run | window ns | cells mW | sequential | combinational | clock | macros mW | pins annotated |",
             "|---|---|---|---|---|---|---|---|"]
    for test, (cells, groups, share, start, end) in results.items():
        lines.append(f"| {test} | {start:.0f} to {end:.0f} | {1e3 * cells:.3f} | {1e3 * groups['Sequential']:.3f} | "
                     f"{1e3 * groups['Combinational']:.3f} | {1e3 * groups['Clock']:.3f} | "
                     f"{1e3 * groups['Macro']:.3f} | {share:.1f}% |")
    if results["workload"][0] <= 0.0:
        fail("no full-load power")
    ratio = 100.0 * results["idle"][0] / results["workload"][0]
    lines.append(f"idle standard-cell power {ratio:.1f}% of full load (limit {args.max_ratio_pct:.0f}%)")
    report = "\n".join(lines)
    open(os.path.join(args.workdir, "power.txt"), "w").write(f"netlist of stage {args.stage}: {args.netlist}, {wires}\n{report}\n")
    print(report)
    if ratio > args.max_ratio_pct:
        fail(f"idle standard-cell power is {ratio:.1f}% of full load")
    print("power check: passed")


if __name__ == "__main__":
    main()
