#!/usr/bin/env python3
"""Scan shift simulation of the stitched netlist through all eight chains."""
import argparse
import os
import subprocess
import sys

from netlist import FLOP, INVERTING, PASS_THROUGH, Netlist

CHAINS = 8
PREAMBLE = 8
HALF_PERIOD_NS = 20.0


def fail(text):
    print(f"FAIL: {text}")
    sys.exit(1)


def next_stops(netlist, net, chain):
    """Scan inputs, or the chain's port, that a net reaches through buffers and inverters."""
    found = []
    frontier = [(net, 0)]
    for _ in range(16):
        further = []
        for current, inverted in frontier:
            if current == f"scan_out[{chain}]":
                found.append(("port", inverted))
            for name, pin in netlist.loads.get(current, []):
                if name == "assign":
                    further.append((pin, inverted))
                    continue
                master, pins = netlist.cells[name]
                if pin == "SCD" and FLOP.search(master):
                    found.append((name, inverted))
                elif pin == "A" and PASS_THROUGH.search(master):
                    further.append((pins.get("X") or pins.get("Y"), inverted ^ bool(INVERTING.search(master))))
        frontier = further
    return found


def trace_chain(netlist, chain):
    """Length and inversion of one chain, as the netlist connects it."""
    net = f"scan_in[{chain}]"
    inverted = 0
    flops = 0
    while True:
        stops = next_stops(netlist, net, chain)
        if len(stops) != 1:
            fail(f"chain {chain} reaches {len(stops)} scan inputs after {flops} flops")
        name, parity = stops[0]
        inverted ^= parity
        if name == "port":
            return flops, inverted
        flops += 1
        if flops > len(netlist.cells):
            fail(f"chain {chain} runs in a loop")
        net = netlist.cells[name][1].get("Q")


def port_connections(netlist, stimulus):
    lines = []
    for name, (direction, width) in sorted(netlist.buses.items()):
        if direction == "input":
            value = stimulus.get(name, f"{width}'d0")
        else:
            value = "scan_out" if name == "scan_out" else ""
        lines.append(f"    .{name}({value})")
    return ",\n".join(lines)


def bench_text(netlist, lengths, polarity, reset_nets):
    longest = max(lengths.values())
    segment = 4 * ((longest + 3) // 4 + 4)
    stimulus_cycles = PREAMBLE + 2 * segment
    cycles = stimulus_cycles + longest + 4
    stimulus = {
        "clk_core": "clk", "clk_ain": "clk",
        "rst_core_n": "1'b1", "rst_ain_n": "1'b1", "rst_cfg_n": "1'b1",
        "test_mode": "1'b1", "scan_en": "1'b1", "scan_in": "scan_in",
    }
    length_list = ", ".join(str(lengths[chain]) for chain in range(CHAINS))
    inverted = "".join(str(polarity[chain]) for chain in reversed(range(CHAINS)))
    names = ", ".join(f'"{net}"' for net in reversed(reset_nets))
    resets = ",\n      ".join(f"dut.{net}" if net in netlist.ports else f"dut.\\{net} " for net in reset_nets)
    return f"""`timescale 1ns/1ps

module asrc_scan_tb;
  localparam int CHAINS = {CHAINS};
  localparam int PREAMBLE = {PREAMBLE};
  localparam int SEGMENT = {segment};
  localparam int STIMULUS = {stimulus_cycles};
  localparam int CYCLES = {cycles};
  localparam int LENGTH [CHAINS] = '{{{length_list}}};
  localparam logic [CHAINS-1:0] INVERTED = {CHAINS}'b{inverted};

  logic clk = 1'b0;
  logic [CHAINS-1:0] scan_in;
  logic [CHAINS-1:0] scan_out;
  int errors = 0;
  int checked [CHAINS];
  bit armed = 1'b0;

  asrc dut (
{port_connections(netlist, stimulus)}
  );

  always #{HALF_PERIOD_NS} clk = !clk;

  // 1s first, then 0011 and 0101, each longer than any chain
  function automatic logic stream(int cycle);
    if (cycle < PREAMBLE) return 1'b1;
    if (cycle < PREAMBLE + SEGMENT) return ((cycle - PREAMBLE) % 4) >= 2;
    if (cycle < STIMULUS) return ((cycle - PREAMBLE - SEGMENT) % 2) == 1;
    return 1'b0;
  endfunction

  // Asynchronous resets and sets of every flop
  wire [{len(reset_nets) - 1}:0] reset_pins = {{
      {resets}
  }};

  localparam string RESET_NETS [{len(reset_nets)}] = '{{{names}}};

  always @(reset_pins or armed) begin
    if (armed && reset_pins !== '1) begin
      for (int index = 0; index < $bits(reset_pins); index++) begin
        if (reset_pins[index] !== 1'b1) begin
          errors++;
          if (errors < 20) begin
            $display("SCAN FAIL: reset net %s is %b at %0.1f ns", RESET_NETS[index], reset_pins[index], $realtime);
          end
        end
      end
    end
  end

  initial begin
    scan_in = {{CHAINS{{stream(0)}}}};
    #({HALF_PERIOD_NS / 2}) armed = 1'b1;
    for (int cycle = 1; cycle <= CYCLES; cycle++) begin
      @(negedge clk);
      for (int chain = 0; chain < CHAINS; chain++) begin
        if (cycle >= LENGTH[chain] && cycle - LENGTH[chain] < STIMULUS) begin
          checked[chain]++;
          if (scan_out[chain] !== (stream(cycle - LENGTH[chain]) ^ INVERTED[chain])) begin
            errors++;
            if (errors < 20) begin
              $display("SCAN FAIL: chain %0d shows %b in cycle %0d, expected bit %0d of the stream", chain,
                       scan_out[chain], cycle, cycle - LENGTH[chain]);
            end
          end
        end
      end
      scan_in = {{CHAINS{{stream(cycle)}}}};
    end
    for (int chain = 0; chain < CHAINS; chain++) begin
      $display("SCAN chain %0d: %0d flops, %0d bits checked", chain, LENGTH[chain], checked[chain]);
    end
    if (errors == 0) $display("SCAN PASS");
    else $display("SCAN FAIL: %0d errors", errors);
    $finish;
  end

endmodule
"""


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--kit-models", required=True, nargs="+")
    parser.add_argument("--macro-models", required=True, nargs="+")
    parser.add_argument("--workdir", required=True)
    parser.add_argument("--simulate", required=True)
    args = parser.parse_args()

    for path in [args.netlist] + args.kit_models + args.macro_models:
        if not os.path.isfile(path):
            fail(f"missing {path}")
    os.makedirs(args.workdir, exist_ok=True)

    netlist = Netlist(args.netlist)
    lengths = {}
    polarity = {}
    for chain in range(CHAINS):
        lengths[chain], polarity[chain] = trace_chain(netlist, chain)
        if lengths[chain] == 0:
            fail(f"chain {chain} holds no flop")
    reset_nets = sorted({pins[pin] for master, pins in netlist.cells.values() if FLOP.search(master)
                         for pin in ("RESET_B", "SET_B") if pin in pins})
    if "1'b0" in reset_nets:
        fail("a flop's reset or set pin is tied active")
    # scan_en, high throughout, stands in for a design without asynchronous resets
    reset_nets = [net for net in reset_nets if net != "1'b1"] or ["scan_en"]
    print(f"netlist {args.netlist}: {len(netlist.flops())} flops, {len(reset_nets)} reset and set nets")

    bench = os.path.join(args.workdir, "asrc_scan_tb.sv")
    with open(bench, "w") as handle:
        handle.write(bench_text(netlist, lengths, polarity, reset_nets))
    filelist = os.path.join(args.workdir, "scan.f")
    with open(filelist, "w") as handle:
        handle.write("+define+FUNCTIONAL\n+define+UNIT_DELAY=\n")
        handle.write("\n".join(args.kit_models + args.macro_models + [os.path.abspath(args.netlist), bench]) + "\n")

    log = os.path.join(args.workdir, "scan.log")
    status = subprocess.call([args.simulate, filelist, "asrc_scan_tb", log])
    lines = [line.rstrip() for line in open(log)] if os.path.isfile(log) else []
    for line in lines:
        if line.startswith("SCAN"):
            print(line)
    if status != 0:
        fail(f"simulation exited with {status}; see {log}")
    if not lines or "SCAN PASS" not in lines or any(line.startswith("SCAN FAIL") for line in lines):
        fail(f"no SCAN PASS in {log}")
    print("scan check: passed")


if __name__ == "__main__":
    main()
