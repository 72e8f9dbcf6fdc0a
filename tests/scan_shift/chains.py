#!/usr/bin/env python3
"""Trace the scan chains of a partition netlist and write their lengths and inversions."""

import argparse
import re
import sys

INSTANCE = re.compile(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*)\)\s*$", re.S)
PIN = re.compile(r"\.(\w+)\(\s*(\\\S+|[\w\[\]]+)?\s*\)")
ASSIGN = re.compile(r"^\s*assign\s+(\\\S+|[\w\[\]]+)\s*=\s*(\\\S+|[\w\[\]]+)\s*$")
REPORT = re.compile(r"^chain (\d+)\s+(\w+)\s+(\d+) flops")
OUTPUTS = {"Y", "QN", "Q", "H", "L", "GCLK", "CON", "SN", "rd_out"}


def kind(master):
    if master.startswith("SDFH"):
        return "flop"
    if master.startswith("BUF"):
        return "buffer"
    if master.startswith("INV"):
        return "inverter"
    return None


class Netlist:
    def __init__(self, path):
        text = open(path).read()
        body = text[text.index(");") + 2:text.rindex("endmodule")]
        self.alias = {}
        self.cells = {}
        self.loads = {}
        self.driver = {}
        statements = []
        for statement in body.split(";"):
            match = ASSIGN.match(statement)
            if match:
                self.union(match.group(1), match.group(2))
            else:
                statements.append(statement)
        for statement in statements:
            match = INSTANCE.match(statement)
            if not match or match.group(1) in ("input", "output", "wire", "inout"):
                continue
            master, name, pins = match.groups()
            connections = {pin: self.find(net) for pin, net in PIN.findall(pins) if net}
            self.cells[name] = (master, connections)
            for pin, net in connections.items():
                if pin in OUTPUTS:
                    self.driver[net] = (name, pin)
                else:
                    self.loads.setdefault(net, []).append((name, pin))

    def find(self, net):
        while net in self.alias:
            net = self.alias[net]
        return net

    def union(self, left, right):
        left, right = self.find(left), self.find(right)
        if left != right:
            self.alias[left] = right

    def next_stops(self, net, end_net):
        """Scan inputs or the scan output reached from net through buffers and inverters."""
        stops = []
        pending = [(net, 0, 0)]
        while pending:
            net, inversions, buffers = pending.pop()
            if net == end_net:
                stops.append((None, inversions, buffers))
            for name, pin in self.loads.get(net, []):
                master, connections = self.cells[name]
                role = kind(master)
                if role == "flop" and pin == "SI":
                    stops.append((name, inversions, buffers))
                elif role in ("buffer", "inverter") and pin == "A" and "Y" in connections:
                    pending.append((connections["Y"], inversions + (role == "inverter"),
                                    buffers + (role == "buffer")))
        return stops

    def forward(self, start_net, end_net):
        flops, inversions, buffers, net = [], 0, 0, start_net
        while True:
            stops = self.next_stops(net, end_net)
            if len(stops) != 1:
                return flops, inversions, buffers, f"{len(stops)} successors after {len(flops)} flops"
            name, extra, extra_buffers = stops[0]
            inversions += extra
            buffers += extra_buffers
            if name is None:
                return flops, inversions, buffers, ""
            if name in flops:
                return flops, inversions, buffers, f"loop at {name}"
            flops.append(name)
            inversions += 1
            net = self.cells[name][1].get("QN")
            if net is None:
                return flops, inversions, buffers, f"{name} has no QN net"

    def backward(self, end_net, start_net):
        flops, inversions, net = [], 0, end_net
        while net != start_net:
            if net not in self.driver:
                return flops, inversions
            name, pin = self.driver[net]
            master, connections = self.cells[name]
            role = kind(master)
            if role == "flop" and pin == "QN":
                flops.append(name)
                inversions += 1
                net = connections.get("SI")
            elif role in ("buffer", "inverter"):
                inversions += role == "inverter"
                net = connections.get("A")
            else:
                return flops, inversions
            if net is None:
                return flops, inversions
        return flops, inversions


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--report", required=True, help="scan_chains.rpt of the stitch stage")
    parser.add_argument("--out", required=True, help="Verilog header for the testbench")
    args = parser.parse_args()

    expected = {}
    for line in open(args.report):
        match = REPORT.match(line)
        if match:
            expected[int(match.group(1))] = (match.group(2), int(match.group(3)))
    if not expected:
        sys.exit(f"no chains in {args.report}")

    netlist = Netlist(args.netlist)
    lengths, parities, faults = [], [], []
    for chain in sorted(expected):
        domain, length = expected[chain]
        start = netlist.find(f"scan_in[{chain}]")
        end = netlist.find(f"scan_out[{chain}]")
        flops, inversions, buffers, reason = netlist.forward(start, end)
        complete = not reason
        inverters = inversions - len(flops)
        note = "traced"
        if not complete:
            # A broken chain is counted from both ends, so the simulation
            # still runs with the full length and shows the break.
            tail, tail_inversions = netlist.backward(end, start)
            note = f"broken ({reason}), {len(tail)} flops traced back from scan_out"
            flops = flops + tail
            inversions += tail_inversions
            inverters = inversions - len(flops)
        fault = not complete or len(flops) != length
        if len(flops) != length:
            note += f", report gives {length}"
        print(f"chain {chain}  {domain}  {len(flops)} flops  {inverters} inverters  {buffers} buffers  "
              f"parity {inversions % 2}  {note}")
        lengths.append(len(flops))
        parities.append(inversions % 2)
        faults.append(int(fault))

    count = len(lengths)
    with open(args.out, "w") as out:
        out.write(f"localparam int CHAINS = {count};\n")
        out.write("localparam bit [CHAINS*16-1:0] CHAIN_LENGTHS = {%s};\n"
                  % ", ".join(f"16'd{length}" for length in reversed(lengths)))
        out.write(f"localparam bit [CHAINS-1:0] CHAIN_INVERTS = {count}'b"
                  + "".join(map(str, reversed(parities))) + ";\n")
        out.write(f"localparam bit [CHAINS-1:0] CHAIN_TRACE_FAULTS = {count}'b"
                  + "".join(map(str, reversed(faults))) + ";\n")

if __name__ == "__main__":
    main()
