#!/usr/bin/env python3
"""Port slack of the hand-off timing models against flat timing of the routed netlist"""

import argparse
import concurrent.futures
import os
import re
import subprocess
import sys

from check_handoff_sdc import write_wrapper

# Port paths shown in the integration notes, by interface
SHOWN = [
    ("west", "ain_valid"), ("west", "ain_data[23]"), ("west", "rst_ain_n"),
    ("north", "ref_pulse"), ("north", "rst_core_n"),
    ("east", "out_ready"), ("east", "out_data[23]"),
    ("south", "cfg_awvalid"), ("south", "cfg_rdata[0]"), ("south", "rst_cfg_n"),
    ("scan", "scan_in[0]"), ("scan", "scan_out[7]"),
]
# Ports whose hand-off SDC delays are shown, one of each kind
DELAYED = ["ain_valid", "ref_pulse", "out_ready", "out_valid", "cfg_awvalid", "cfg_rdata[0]", "scan_in[0]", "scan_out[7]"]
SAME_NS = 0.001
TIMEOUT = 1800
BEGIN = ".. Port timing: written by scripts/handoff_timing.py, do not edit by hand."
END = ".. End of the port timing."

SESSION = r"""
foreach lib {%(libs)s} { read_liberty $lib }
read_verilog %(netlist)s
link_design %(top)s
%(parasitics)s
set ::clock_tree_built 1
read_sdc %(sdc)s
suppress_msg 1010

proc row {port side trace} {
  set input [expr {[get_property $port direction] eq "input"}]
  set ends [find_timing_paths [expr {$input ? "-from" : "-to"}] $port -path_delay $side \
    -group_path_count [expr {$trace ? 100000 : 1}] -endpoint_path_count 1]
  set worst ""
  set other ""
  set bound 0
  set sram 0
  foreach end $ends {
    set pins [[$end path] pins]
    foreach pin $pins {
      set instance [$pin instance]
      if {$instance ne "NULL" && [string match sky130_sram* [get_property $instance ref_name]]} { set sram 1 }
    }
    set slack [sta::format_time [$end slack] 6]
    if {$worst eq "" || $slack < $worst} {
      set worst $slack
      set bound [$end is_path_delay]
      set other [get_full_name [expr {$input ? [$end pin] : [lindex $pins end]}]]
    }
  }
  if {$worst eq ""} { set worst none }
  puts "row\t[get_full_name $port]\t$side\t$worst\t$sram\t$bound\t$other"
}

set clock_ports {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] { lappend clock_ports [get_full_name $source] }
}
foreach port [get_ports *] {
  if {[get_property $port direction] ni {input output}} continue
  if {[get_full_name $port] in $clock_ports} continue
  foreach side {max min} { row $port $side %(trace)d }
}
puts "worst\tmax\t[sta::format_time [sta::worst_slack_cmd max] 6]"
puts "worst\tmin\t[sta::format_time [sta::worst_slack_cmd min] 6]"
foreach port [get_ports *] {
  if {[get_property $port direction] ne "output" || [get_full_name $port] ni $clock_ports} continue
  foreach side {max min} {
    puts "arrival\t[get_full_name $port]\t$side\t[get_property [sta::get_port_pin_error port $port] arrival_${side}_rise]"
  }
}
puts "session done"
"""


def run_session(label, work, values, env, saved=False):
    script = os.path.join(work, f"{label}.tcl")
    log = os.path.join(work, f"{label}.log")
    if not saved:
        with open(script, "w") as tcl:
            tcl.write(SESSION % values)
        try:
            run = subprocess.run(["sta", "-no_splash", "-threads", "1", "-exit", script], capture_output=True,
                                 text=True, timeout=TIMEOUT, env={**os.environ, **env})
        except subprocess.TimeoutExpired:
            sys.exit(f"FAIL: {label} did not finish within {TIMEOUT} s")
        with open(log, "w") as out:
            out.write(run.stdout + run.stderr)
        if run.returncode != 0:
            sys.exit(f"FAIL: {label} stopped (exit {run.returncode}), see {log}")
    output = open(log).read()
    if "session done" not in output:
        tail = "\n".join(line for line in output.splitlines() if not line.startswith("Warning 198"))[-1500:]
        sys.exit(f"FAIL: {label} did not end, see {log}\n{tail}")
    rows = {}
    worst = {}
    for line in output.splitlines():
        fields = line.split("\t")
        if fields[0] == "arrival" and len(fields) == 4:
            worst[fields[1], fields[2]] = float(fields[3])
        if fields[0] == "row" and len(fields) == 7:
            port, side, slack, sram, bound, other = fields[1:]
            rows[port, side] = (None if slack == "none" else float(slack), sram == "1", other, bound == "1")
        elif fields[0] == "worst" and len(fields) == 3:
            worst[fields[1]] = float(fields[2])
    if not rows or not {"max", "min"} <= set(worst):
        sys.exit(f"FAIL: {label} reported no port rows, see {log}")
    return rows, worst


def difference(first, second):
    """The largest rise and fall from first to second over the rows that both time, each with its port."""
    rise = (0.0, "")
    fall = (0.0, "")
    unmatched = []
    for key, (slack, *_) in first.items():
        other = second.get(key, (None,))[0]
        if (slack is None) != (other is None):
            unmatched.append(key)
        elif slack is not None:
            rise = max(rise, (other - slack, key[0]))
            fall = min(fall, (other - slack, key[0]))
    return rise, fall, unmatched


def cell(value, estimate):
    if value is None:
        return "no path"
    return f"{value:.3f}" + (" (estimate)" if estimate else "")


def render(run, corners, results, agreement, delays):
    lines = [BEGIN, "", f".. list-table:: Port slack of {run} in ns, mode func: flat timing of the netlist and the "
             "timing model", "   :header-rows: 1", ""]
    for title in ("Interface", "Port", "Corner", "Setup, flat", "Setup, model", "Hold, flat", "Hold, model"):
        lines.append(f"   {'*' if title == 'Interface' else ' '} - {title}")
    for interface, port in SHOWN:
        for corner in corners:
            flat = results[corner]["flat"]
            model = results[corner]["model"]
            values = [interface, f"``{port}``", corner]
            for side in ("max", "min"):
                slack, sram, *_ = flat.get((port, side), (None, False))
                values.append(cell(slack, sram))
                values.append(cell(model.get((port, side), (None,))[0], sram))
            lines.append(f"   * - {values[0]}")
            lines += [f"     - {value}" for value in values[1:]]
    lines += ["", f".. list-table:: Slack differences over every timed port of {run}, ns", "   :header-rows: 1", "",
              "   * - Corner", "     - Check", "     - Flat, hand-off SDC against the sign-off's, largest",
              "     - Model better than flat, most, bounded ports aside", "     - Model worse than flat, most",
              "     - Model better than flat, bounded ports"]
    for corner in corners:
        for side, check in (("max", "setup"), ("min", "hold")):
            same, model, bounded = agreement[corner][side]
            largest = max(same[0][0], -same[1][0])
            lines += [f"   * - {corner}", f"     - {check}", f"     - {largest:.3f}",
                      f"     - {model[0][0]:.3f}" + (f" (``{model[0][1]}``)" if model[0][1] else ""),
                      f"     - {-model[1][0]:.3f}" + (f" (``{model[1][1]}``)" if model[1][1] else ""),
                      f"     - {bounded[0][0]:.3f}" + (f" (``{bounded[0][1]}``)" if bounded[0][1] else "")
                      if bounded[0][1] or bounded[1][1] else "     - none"]
    lines += ["", f".. list-table:: Rising edge of clk_cfg_out at its pin in {run}, ns after the clk_core edge",
              "   :header-rows: 1", "", "   * - Corner", "     - Early", "     - Late"]
    for corner in corners:
        arrivals = results[corner]["worst"]["flat"]
        lines += [f"   * - {corner}", f"     - {arrivals['clk_cfg_out', 'min']:.3f}",
                  f"     - {arrivals['clk_cfg_out', 'max']:.3f}"]
    lines += ["", f".. list-table:: Port delays of the functional hand-off SDC of {run}, max and min in ns",
              "   :header-rows: 1", "", "   * - Port", "     - Clock"] + [f"     - {corner}" for corner in delays]
    for port in DELAYED:
        clock = {clock for corner in delays for clock, _, _ in [delays[corner].get(port, ("", 0, 0))]}
        lines += [f"   * - ``{port}``", f"     - {', '.join(sorted(clock))}"]
        for corner in delays:
            _, late, early = delays[corner].get(port, ("", None, None))
            lines.append(f"     - {late:.3f}, {early:.3f}" if late is not None else "     - none")
    lines += ["", END]
    return lines


def port_delays(views, top):
    """The -max and -min delay of each port in the functional hand-off SDC of each corner."""
    found = {}
    for name in sorted(os.listdir(views)):
        match = re.fullmatch(rf"{re.escape(top)}_func_(\w+)\.sdc", name)
        if not match:
            continue
        corner = found.setdefault(match.group(1), {})
        for line in open(os.path.join(views, name)):
            delay = re.match(r"set_(?:input|output)_delay (\S+) -clock \[get_clocks \{(\S+)\}\] -(min|max) "
                             r"-add_delay \[get_ports \{(\S+)\}\]", line)
            if delay:
                value, clock, side, port = delay.groups()
                _, late, early = corner.get(port, (clock, None, None))
                corner[port] = (clock, float(value) if side == "max" else late, float(value) if side == "min" else early)
    return dict(sorted(found.items(), key=lambda item: ("ss" not in item[0], "ff" in item[0])))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--views", required=True)
    parser.add_argument("--work", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--sdc", required=True, help="the sign-off's functional SDC")
    parser.add_argument("--corner", nargs="+", action="append", required=True, metavar=("NAME", "ROLE"),
                        help="a corner, its sign-off role and its Liberty files, the standard cells' first")
    parser.add_argument("--doc", help="rewrite the port timing of this document")
    parser.add_argument("--run", help="the run that made the views, named in the document")
    parser.add_argument("--saved", action="store_true", help="read the session logs of the last run again")
    args = parser.parse_args()
    if args.doc and not args.run:
        sys.exit("FAIL: --doc needs --run")
    os.makedirs(args.work, exist_ok=True)

    netlist = os.path.join(args.views, f"{args.top}.v")
    wrapper = os.path.join(args.work, f"{args.top}_model_top.v")
    wrapper_top = write_wrapper(netlist, args.top, wrapper)

    results = run_all(args, netlist, wrapper, wrapper_top)
    return report(args, results)


def run_all(args, netlist, wrapper, wrapper_top):
    jobs = {}
    with concurrent.futures.ThreadPoolExecutor(max_workers=3) as pool:
        for name, role, *libs in args.corner:
            spef = os.path.join(args.views, f"{args.top}_{name}.spef")
            common = {"libs": " ".join(libs), "netlist": netlist, "top": args.top,
                      "parasitics": f"read_spef {spef}", "trace": 0}
            signoff = {"SIGNOFF_MODE": "func", "SIGNOFF_ROLE": role, "SIGNOFF_CORNER": name}
            jobs[name, "flat"] = pool.submit(run_session, f"flat_{name}", args.work,
                                             {**common, "sdc": os.path.abspath(args.sdc), "trace": 1}, signoff,
                                             args.saved)
            jobs[name, "handoff"] = pool.submit(run_session, f"handoff_{name}", args.work,
                                                {**common, "sdc": os.path.join(args.views, f"{args.top}_func_{name}.sdc")},
                                                {}, args.saved)
            jobs[name, "model"] = pool.submit(run_session, f"model_{name}", args.work,
                                              {**common, "libs": f"{libs[0]} {os.path.join(args.views, f'{args.top}_{name}.lib')}",
                                               "netlist": wrapper, "top": wrapper_top, "parasitics": "",
                                               "sdc": os.path.join(args.views, f"{args.top}_model_func_{name}.sdc")}, {},
                                              args.saved)
        results = {}
        for (corner, kind), job in jobs.items():
            results.setdefault(corner, {})[kind] = job.result()[0]
            results[corner].setdefault("worst", {})[kind] = job.result()[1]
    return results


def report(args, results):
    corners = [name for name, *_ in args.corner]
    failed = 0
    agreement = {}
    table = os.path.join(args.work, "port_timing.tsv")
    with open(table, "w") as out:
        out.write("corner\tport\tcheck\tflat\thandoff_sdc\tmodel\tsram\tregister\n")
        for corner in corners:
            flat, handoff, model = (results[corner][kind] for kind in ("flat", "handoff", "model"))
            for (port, side), (slack, sram, other, _) in sorted(flat.items()):
                out.write("\t".join([corner, port, side, str(slack), str(handoff.get((port, side), (None,))[0]),
                                     str(model.get((port, side), (None,))[0]), str(int(sram)), other]) + "\n")
            worst = results[corner]["worst"]
            print(f"{corner}: flat worst setup {worst['flat']['max']:.4f} ns, hold {worst['flat']['min']:.4f} ns")
            for side in ("max", "min"):
                rows = {key: row for key, row in flat.items() if key[1] == side}
                free = {key: row for key, row in rows.items() if not row[3]}
                bound = {key: row for key, row in rows.items() if row[3]}
                *same, missing = difference(rows, handoff)
                *differ, unmodelled = difference(free, model)
                *bounded, _ = difference(bound, model)
                agreement.setdefault(corner, {})[side] = (same, differ, bounded)
                check = "setup" if side == "max" else "hold"
                largest = max(same[0][0], -same[1][0])
                verdict = "ok" if largest <= SAME_NS and not missing else "FAIL"
                failed += verdict == "FAIL"
                print(f"{verdict}: {corner} {check}, hand-off SDC against the sign-off's: largest difference "
                      f"{largest:.4f} ns, {len(missing)} ports timed by one only")
                print(f"  {corner} {check}, model against flat: better by up to {differ[0][0]:.4f} ns "
                      f"({differ[0][1] or 'none'}), worse by up to {-differ[1][0]:.4f} ns ({differ[1][1] or 'none'}), "
                      f"bounded ports better by up to {bounded[0][0]:.4f} ns ({bounded[0][1] or 'none'}), "
                      f"{len(unmodelled)} ports timed by one only: " + ", ".join(port for port, _ in unmodelled[:6]))
            through = sorted({port for (port, _), (_, sram, *_) in flat.items() if sram})
            print(f"  {corner}: {len(through)} ports with paths through an SRAM: {', '.join(through[:8])}")
    print(f"rows: {table}")

    for interface, port in SHOWN:
        if (port, "max") not in results[corners[0]]["flat"]:
            print(f"FAIL: {port} is not a timed port of {args.top}")
            failed += 1

    if args.doc and not failed:
        with open(args.doc) as text:
            document = text.read()
        if document.count(BEGIN) != 1 or document.count(END) != 1:
            sys.exit(f"FAIL: {args.doc} has no single place for the port timing")
        start = document.index(BEGIN)
        stop = document.index(END) + len(END)
        document = document[:start] + "\n".join(render(args.run, corners, results, agreement, port_delays(args.views, args.top))) + document[stop:]
        with open(args.doc, "w") as out:
            out.write(document)
        print(f"port timing of {args.run} written into {args.doc}")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
