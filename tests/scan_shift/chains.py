#!/usr/bin/env python3
"""Trace the scan chains of a netlist, through hardened blocks, and write their lengths and inversions."""

import argparse
import re
import sys

DECLARATION = re.compile(r"^\s*(input|output|inout)\s*(?:\[(\d+):(\d+)\])?\s*(.*)$", re.S)
INSTANCE = re.compile(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*)\)\s*$", re.S)
ASSIGN = re.compile(r"^\s*assign\s+(\\\S+|[\w\[\]]+)\s*=\s*(\\\S+|[\w\[\]]+)\s*$")
NET = r"\\\S+\s|[\w\[\]']+"
PIN = re.compile(r"\.(\w+)\(\s*(\{[^}]*\}|" + NET + r")?\s*\)")
REPORT = re.compile(r"^chain (\d+)\s+(\w+)\s+(\d+) flops")
CELL_OUTPUTS = {"Y", "QN", "Q", "H", "L", "GCLK", "CON", "SN", "rd_out"}


def kind(master):
    if master.startswith("SDFH"):
        return "flop"
    # HB cells are the kit's hold delay buffers
    if master.startswith(("BUF", "HB")):
        return "buffer"
    if master.startswith("INV"):
        return "inverter"
    return None


def clean(name):
    """Instance name as in the RTL: no escape, no mapping suffix."""
    return re.sub(r"\$_\w+$", "", name.lstrip("\\")).replace("\\", "")


class Module:
    def __init__(self, path):
        text = open(path).read()
        self.name = re.search(r"^\s*module\s+(\w+)", text, re.M).group(1)
        body = text[text.index(");") + 2:text.rindex("endmodule")]
        self.inputs, self.outputs = set(), set()
        self.alias, self.cells, self.loads, self.driver = {}, {}, {}, {}
        self.widths = {}
        statements = []
        for statement in body.split(";"):
            match = ASSIGN.match(statement)
            declaration = DECLARATION.match(statement)
            if match:
                self.union(match.group(1), match.group(2))
            elif declaration:
                direction, msb, lsb, names = declaration.groups()
                for name in names.replace(",", " ").split():
                    if msb is not None:
                        self.widths[name] = (int(msb), int(lsb))
                        bits = [f"{name}[{bit}]" for bit in range(min(int(msb), int(lsb)), max(int(msb), int(lsb)) + 1)]
                    else:
                        bits = [name]
                    (self.inputs if direction == "input" else self.outputs).update(bits)
            else:
                statements.append(statement)
        self.statements = statements

    def connect(self, blocks):
        """Cells and their pins, with the pins of blocks split into bits."""
        for statement in self.statements:
            match = INSTANCE.match(statement)
            if not match or match.group(1) == "wire":
                continue
            master, name, pins = match.groups()
            block = blocks.get(master)
            connections = {}
            for pin, expression in PIN.findall(pins):
                if not expression:
                    continue
                if expression.startswith("{"):
                    # Only a block's buses can carry a chain. Macro buses
                    # such as SRAM addresses are left out.
                    if block is None:
                        continue
                    nets = [net.strip() for net in expression[1:-1].split(",")]
                    if pin not in block.widths:
                        sys.exit(f"{self.name}: bus on {master} pin {pin} of {name} with no width")
                    msb, lsb = block.widths[pin]
                    step = -1 if msb >= lsb else 1
                    for offset, net in enumerate(nets):
                        if net:
                            connections[f"{pin}[{msb + step * offset}]"] = self.find(net)
                else:
                    connections[pin] = self.find(expression.strip())
            self.cells[name] = (master, connections)
            for pin, net in connections.items():
                if block is not None:
                    output = pin in block.outputs
                else:
                    output = pin in CELL_OUTPUTS
                if output:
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


class Tracer:
    """Chains as lists of (flop, inverters ahead of its SI), flops named from the top."""

    def __init__(self, top, blocks):
        self.top = top
        self.blocks = blocks
        self.cache = {}

    def block_chain(self, module, chain):
        key = (module.name, chain)
        if key not in self.cache:
            self.cache[key] = self.trace(module, f"scan_in[{chain}]", f"scan_out[{chain}]")
        return self.cache[key]

    def next_stops(self, module, net, end_net):
        stops = []
        pending = [(net, 0, 0)]
        while pending:
            net, inversions, buffers = pending.pop()
            if net == end_net:
                stops.append(("end", None, inversions, buffers))
            for name, pin in module.loads.get(net, []):
                master, connections = module.cells[name]
                role = kind(master)
                if role == "flop" and pin == "SI":
                    stops.append(("flop", name, inversions, buffers))
                elif master in self.blocks and pin.startswith("scan_in["):
                    stops.append(("block", (name, int(pin[8:-1])), inversions, buffers))
                elif role in ("buffer", "inverter") and pin == "A" and "Y" in connections:
                    pending.append((connections["Y"], inversions + (role == "inverter"),
                                    buffers + (role == "buffer")))
        return stops

    def trace(self, module, start_port, end_port):
        """Forward from the scan input, and back from the scan output if the chain breaks."""
        start, end = module.find(start_port), module.find(end_port)
        flops, seen, crossings, buffers = [], set(), [], 0
        net, pending_inversions, reason = start, 0, ""
        while True:
            stops = self.next_stops(module, net, end)
            if len(stops) != 1:
                reason = f"{len(stops)} successors after {len(flops)} flops"
                break
            what, target, inversions, extra_buffers = stops[0]
            pending_inversions += inversions
            buffers += extra_buffers
            if what == "end":
                return {"flops": flops, "tail": pending_inversions, "buffers": buffers,
                        "crossings": crossings, "reason": ""}
            if what == "flop":
                if target in seen:
                    reason = f"loop at {target}"
                    break
                seen.add(target)
                flops.append((target, pending_inversions))
                pending_inversions = 1
                net = module.cells[target][1].get("QN")
                if net is None:
                    reason = f"{target} has no QN net"
                    break
                continue
            instance, chain = target
            inner = self.block_chain(self.blocks[module.cells[instance][0]], chain)
            crossings.append((instance, chain))
            buffers += inner["buffers"]
            if inner["flops"]:
                first, ahead = inner["flops"][0]
                flops.append((f"{instance}/{first}", pending_inversions + ahead))
                flops.extend((f"{instance}/{name}", ahead) for name, ahead in inner["flops"][1:])
                pending_inversions = inner["tail"]
            else:
                pending_inversions += inner["tail"]
            if inner["reason"]:
                reason = f"in {instance} chain {chain}: {inner['reason']}"
                break
            net = module.cells[instance][1].get(f"scan_out[{chain}]")
            if net is None:
                reason = f"{instance} scan_out[{chain}] is open"
                break

        # A broken chain is counted from both ends, so the simulation still
        # runs with the full length and shows the break.
        tail = self.backward(module, end, start)
        return {"flops": flops + tail, "tail": 1, "buffers": buffers, "crossings": crossings,
                "reason": f"{reason}, {len(tail)} flops traced back from {end_port}"}

    def backward(self, module, net, start):
        flops = []
        while net != start and net in module.driver:
            name, pin = module.driver[net]
            master, connections = module.cells[name]
            role = kind(master)
            if role == "flop" and pin == "QN":
                flops.insert(0, (name, 1))
                net = connections.get("SI")
            elif role in ("buffer", "inverter"):
                net = connections.get("A")
            elif master in self.blocks and pin.startswith("scan_out["):
                chain = int(pin[9:-1])
                inner = self.block_chain(self.blocks[master], chain)
                part = inner["flops"] if not inner["reason"] else []
                flops[0:0] = [(f"{name}/{flop}", ahead) for flop, ahead in part]
                if inner["reason"]:
                    break
                net = connections.get(f"scan_in[{chain}]")
            else:
                break
            if net is None:
                break
        return flops


def read_report(path):
    chains = {}
    for line in open(path):
        match = REPORT.match(line)
        if match:
            chains[int(match.group(1))] = (match.group(2), int(match.group(3)))
    if not chains:
        sys.exit(f"no chains in {path}")
    return chains


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--report", required=True, help="scan_chains.rpt of the stitch stage")
    parser.add_argument("--block", help="netlist of the hardened block that the top instantiates")
    parser.add_argument("--block-report", help="scan_chains.rpt of the block")
    parser.add_argument("--instances", nargs="*", default=[],
                        help="block instances in scan port order, one group of the block's chains each")
    parser.add_argument("--out", required=True, help="Verilog header for the testbench")
    parser.add_argument("--flops", help="flop list with chain, position and load and unload parity")
    args = parser.parse_args()

    top = Module(args.netlist)
    blocks = {}
    expected = {}
    if args.block:
        block = Module(args.block)
        block.connect({})
        blocks[block.name] = block
        block_chains = read_report(args.block_report)
        for index, instance in enumerate(args.instances):
            for chain, (domain, length) in sorted(block_chains.items()):
                expected[index * len(block_chains) + chain] = (domain, length, [(instance, chain)])
    top.connect(blocks)
    for chain, (domain, length) in read_report(args.report).items():
        if chain in expected:
            sys.exit(f"chain {chain} is in the report and in a block")
        expected[chain] = (domain, length, [])

    ports = sorted(int(bit[8:-1]) for bit in top.inputs if bit.startswith("scan_in["))
    if ports != sorted(expected):
        sys.exit(f"scan ports {ports} against expected chains {sorted(expected)}")

    tracer = Tracer(top, blocks)
    lengths, parities, faults, rings, listing = [], [], [], [], []
    for chain in sorted(expected):
        domain, length, crossings = expected[chain]
        result = tracer.trace(top, f"scan_in[{chain}]", f"scan_out[{chain}]")
        flops = result["flops"]
        inversions = sum(ahead for _, ahead in flops) + result["tail"]
        inverters = inversions - len(flops)
        note = "traced" if not result["reason"] else f"broken ({result['reason']})"
        fault = bool(result["reason"]) or len(flops) != length
        if len(flops) != length:
            note += f", expected {length}"
        if result["crossings"] != crossings:
            fault = True
            note += f", crosses {result['crossings']} instead of {crossings}"
        through = "".join(f"  through {instance} chain {inner}" for instance, inner in result["crossings"])
        print(f"chain {chain}  {domain}  {len(flops)} flops  {inverters} inverters  {result['buffers']} buffers  "
              f"parity {inversions % 2}{through}  {note}")
        lengths.append(len(flops))
        parities.append(inversions % 2)
        faults.append(int(fault))
        rings.append(int(domain == "ring"))

        # Load parity from scan_in to each flop's stored bit, unload parity
        # from that bit to scan_out. The flop's own QN counts on the way out.
        load = 0
        for position, (name, ahead) in enumerate(flops):
            load += ahead
            listing.append((chain, position, load % 2, (inversions - load) % 2, clean(name)))

    count = len(lengths)
    with open(args.out, "w") as out:
        out.write(f"// generated by tests/scan_shift/chains.py from {args.netlist}\n")
        out.write(f"localparam int CHAINS = {count};\n")
        out.write("localparam bit [CHAINS*16-1:0] CHAIN_LENGTHS = {%s};\n"
                  % ", ".join(f"16'd{length}" for length in reversed(lengths)))
        out.write(f"localparam bit [CHAINS-1:0] CHAIN_INVERTS = {count}'b"
                  + "".join(map(str, reversed(parities))) + ";\n")
        out.write(f"localparam bit [CHAINS-1:0] CHAIN_TRACE_FAULTS = {count}'b"
                  + "".join(map(str, reversed(faults))) + ";\n")
        out.write(f"localparam bit [CHAINS-1:0] CHAIN_RING = {count}'b"
                  + "".join(map(str, reversed(rings))) + ";\n")
    if args.flops:
        with open(args.flops, "w") as out:
            for chain, position, load, unload, name in listing:
                out.write(f"{chain} {position} {load} {unload} {name}\n")


if __name__ == "__main__":
    main()
