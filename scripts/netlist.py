"""Flat gate-level netlist of the block, as synthesis and the layout tool write it."""
import re

INSTANCE = re.compile(r"^\s*(sky130_\w+)\s+(\\\S+|[\w$\[\].]+)\s*\((.*?)\)\s*;", re.S | re.M)
PIN = re.compile(r"\.(\w+)\s*\(\s*(\\\S+|[^()\s]*)\s*\)")
ASSIGN = re.compile(r"^\s*assign\s+(\\\S+|[\w\[\]]+)\s*=\s*(\\\S+|[\w\[\]']+)\s*;", re.M)
PORT = re.compile(r"^\s*(input|output|inout)\s+(?:\[(\d+):(\d+)\]\s*)?([^;]+);", re.M)

FLOP = re.compile(r"__s?e?df")
CLOCK_GATE = re.compile(r"dlclkp")
PASS_THROUGH = re.compile(r"__(buf|clkbuf|inv|clkinv|dlygate|dlymetal|clkdlybuf)")
INVERTING = re.compile(r"__(inv|clkinv|bufinv)")
OUTPUT_PINS = {"X", "Y", "Q", "Q_N", "GCLK", "HI", "LO", "dout0", "dout1", "COUT", "SUM"}


def plain(name):
    return name.lstrip("\\").strip()


class Netlist:
    def __init__(self, path):
        text = open(path).read()
        if not re.search(r"^\s*module\s", text, re.M):
            raise ValueError(f"{path}: no module")
        self.cells = {}
        self.driver = {}
        self.loads = {}
        self.ports = {}
        self.buses = {}
        for direction, high, low, names in PORT.findall(text):
            for name in names.replace("\n", " ").split(","):
                name = name.strip()
                if not name:
                    continue
                self.buses[name] = (direction, int(high) - int(low) + 1 if high else 1)
                if high:
                    for bit in range(int(low), int(high) + 1):
                        self.ports[f"{name}[{bit}]"] = direction
                else:
                    self.ports[name] = direction
        for master, name, body in INSTANCE.findall(text):
            pins = {pin: plain(net) for pin, net in PIN.findall(body) if net}
            name = plain(name)
            self.cells[name] = (master, pins)
            for pin, net in pins.items():
                if pin in OUTPUT_PINS:
                    self.driver[net] = (name, pin)
                else:
                    self.loads.setdefault(net, []).append((name, pin))
        for target, source in ASSIGN.findall(text):
            self.driver[plain(target)] = ("assign", plain(source))
            self.loads.setdefault(plain(source), []).append(("assign", plain(target)))
        if not self.cells:
            raise ValueError(f"{path}: no cells")

    def flops(self):
        return [name for name, (master, _) in self.cells.items() if FLOP.search(master)]

    def clock_path(self, net):
        """Clock port and clock gates met going upstream from a net."""
        gates = []
        for _ in range(64):
            if self.ports.get(net) == "input":
                return net, gates
            source = self.driver.get(net)
            if source is None:
                return None, gates
            name, pin = source
            if name == "assign":
                net = pin
                continue
            master, pins = self.cells[name]
            if CLOCK_GATE.search(master):
                gates.append(name)
                net = pins.get("CLK")
            elif PASS_THROUGH.search(master):
                net = pins.get("A")
            else:
                return None, gates
        return None, gates
