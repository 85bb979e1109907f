#!/usr/bin/env python3
"""Registers that the configuration slave reads, against asynchronous clears.

The slave's read data registers load in a clk_cfg handshake cycle from a
multiplexer of RW, STICKY and RO registers and the window word. Every
register in that fan-in that runs on a clock of the core, not on clk_cfg,
must take its reset synchronously: its asynchronous reset or set pin, if
the cell has one, must be tied inactive. Otherwise the core reset changes
it between two clk_cfg edges, while the slave may be reading it.

usage: check_slave_reads.py LABEL=NETLIST [LABEL=NETLIST ...]
"""
import re
import sys

sys.path.insert(0, __file__.rsplit("/", 1)[0])
from netlist import FLOP, Netlist  # noqa: E402

READ_DATA = re.compile(r"^u_config/u_slave/cfg_rdata\[\d+\]")
CFG_GATE = "u_clocks/u_cfg_gate/"
ASYNC_PINS = ("RESET_B", "SET_B")
MACRO = re.compile(r"sky130_sram")


def constant_high(netlist, net):
    source = netlist.driver.get(net)
    if source is None:
        return net in ("1'b1", "1'h1")
    name, pin = source
    if name == "assign":
        return pin in ("1'b1", "1'h1") or constant_high(netlist, pin)
    master, _ = netlist.cells[name]
    return "conb" in master and pin == "HI"


def check(label, path):
    netlist = Netlist(path)
    read_flops = [name for name in netlist.flops() if READ_DATA.match(name)]
    if len(read_flops) != 32:
        return [f"{label}: {len(read_flops)} read data registers of the slave found, not 32"], 0, 0

    # fan-in of the read data, through logic, up to registers, ports and macros
    sources = set()
    seen = set()
    stack = [netlist.cells[name][1].get("D") for name in read_flops]
    while stack:
        net = stack.pop()
        if net is None or net in seen:
            continue
        seen.add(net)
        source = netlist.driver.get(net)
        if source is None:
            continue
        name, pin = source
        if name == "assign":
            stack.append(pin)
            continue
        master, pins = netlist.cells[name]
        if FLOP.search(master):
            sources.add(name)
        elif not MACRO.search(master):
            stack.extend(net_in for pin_in, net_in in pins.items() if pin_in not in ("X", "Y", "Q", "Q_N"))

    faults = []
    core = 0
    for name in sorted(sources):
        master, pins = netlist.cells[name]
        _, gates = netlist.clock_path(pins.get("CLK"))
        if any(gate.startswith(CFG_GATE) for gate in gates):
            continue
        core += 1
        for pin in ASYNC_PINS:
            if pin in pins and not constant_high(netlist, pins[pin]):
                faults.append(f"{label}: {name} ({master.split('__')[1]}) is read by the slave and cleared "
                              f"asynchronously through {pin} (net {pins[pin]})")
    return faults, len(sources), core


def main():
    if len(sys.argv) < 2:
        sys.exit(__doc__)
    status = 0
    for argument in sys.argv[1:]:
        label, _, path = argument.partition("=")
        faults, count, core = check(label, path)
        for fault in faults:
            print(f"FAIL {fault}")
        if count == 0 or core == 0:
            print(f"FAIL {label}: no core register found in the fan-in of the slave's read data")
            status = 1
        if faults:
            status = 1
        print(f"{label}: {count} registers in the fan-in of the slave's read data, {core} of them on a core "
              f"clock, {len(faults)} with an asynchronous clear")
    if status == 0:
        print("slave read check: passed")
    sys.exit(status)


if __name__ == "__main__":
    main()
