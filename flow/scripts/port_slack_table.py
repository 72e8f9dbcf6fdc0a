#!/usr/bin/env python3
# Table of the worst flat slack through each partition instance's port
# groups, beside the plan's partition budgets, from the sessions that
# flow/scripts/flat_port_slack.tcl wrote. A missing session, instance or
# group, or a line that does not parse, stops it with a non-zero exit.
import argparse
import hashlib
import os
import re
import sys

PARTITIONS = ["u_part0", "u_part1", "u_part2", "u_part3"]
# Group, ports as the plan names them, budget, and the session that times
# it: the core and ring ports in func, the scan ports in capture, where
# every scan input is timed.
GROUPS = [
    ("rx", "``rx_*``", "400 ps", "func"),
    ("ref", "``ref_*``", "400 ps", "func"),
    ("sel", "``sel_*``, ``norm_grant``", "350 ps", "func"),
    ("out", "``out_*``", "350 ps", "func"),
    ("norm", "``norm_req``, ``norm_valid``, ``norm_data``", "350 ps", "func"),
    ("ring_in", "``ring_in_*``", "4.0 ns", "func"),
    ("ring_out", "``ring_out_*``", "4.0 ns", "func"),
    ("scan_in", "``scan_in``", "4.5 ns", "capture"),
    ("scan_out", "``scan_out``", "4.5 ns", "capture"),
]
SESSIONS = {"setup": "SS", "hold": "FF"}
LINE = re.compile(r"^(u_part[0-3]) (\w+) (setup|hold) (-?[0-9.]+|none) (\S+)$")


def read_session(folder, mode, corner, check):
    name = os.path.join(folder, f"{mode}_{corner}", "port_slack.txt")
    if not os.path.exists(name):
        sys.exit(f"{name} is missing")
    found = {}
    with open(name) as text:
        for line in text:
            line = line.rstrip("\n")
            if not line or line.startswith("#"):
                continue
            match = LINE.match(line)
            if not match or match.group(3) != check:
                sys.exit(f"{name}: line not understood: {line}")
            found[(match.group(1), match.group(2))] = (match.group(4), match.group(5))
    return name, found


def cell(value):
    if value == "none":
        return "no path"
    return f"{float(value):,.1f}"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--dir", required=True)
    parser.add_argument("--run", required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    tables = {}
    sources = []
    worst = {}
    for check, corner in SESSIONS.items():
        for mode in sorted({group[3] for group in GROUPS}):
            name, found = read_session(args.dir, mode, corner, check)
            with open(name, "rb") as data:
                sources.append((name, hashlib.sha256(data.read()).hexdigest()[:12]))
            for group, _, _, group_mode in GROUPS:
                if group_mode != mode:
                    continue
                for partition in PARTITIONS:
                    if (partition, group) not in found:
                        sys.exit(f"{name}: no line for {partition} {group}")
                    value, end = found[(partition, group)]
                    tables[(check, group, partition)] = value
                    if value != "none" and (check not in worst or float(value) < worst[check][0]):
                        worst[check] = (float(value), partition, group, end)

    out = []
    title = f"{args.run}: flat slack through the partition ports"
    out += [title, "=" * len(title), ""]
    out += [
        "Written by ``flow/scripts/port_slack_table.py``, which ``make port-slack``",
        "runs after its sta sessions (``flow/scripts/flat_port_slack.tcl``), from",
        "``build/port_slack/<mode>_<corner>/port_slack.txt``. Do not edit it by hand.",
        "",
        "Each figure is the worst slack in ps of the constrained paths through the",
        "group's pins of one partition instance, timed flat across both levels as",
        "``make flat`` times them: setup at SS and hold at FF, the core and ring",
        "ports in func and the scan ports in capture. The budget is the delay",
        "outside the partition that the plan allows each group (Port budgets).",
        "",
        "Sessions read (SHA-256, first 12 digits):",
        "",
    ]
    out += [f"* ``{name}`` {digest}" for name, digest in sources]
    for check, corner in SESSIONS.items():
        out += ["", f"{check.capitalize()} at {corner}:", ""]
        widths = [46, 8] + [10] * len(PARTITIONS)
        rule = "  ".join("=" * width for width in widths)
        header = ["ports", "budget"] + PARTITIONS
        out += [rule, "  ".join(f"{text:<{width}}" for text, width in zip(header, widths)).rstrip(), rule]
        for group, ports, budget, mode in GROUPS:
            row = [ports, budget] + [cell(tables[(check, group, partition)]) for partition in PARTITIONS]
            out.append("  ".join(f"{text:<{width}}" for text, width in zip(row, widths)).rstrip())
        out.append(rule)
        if check in worst:
            value, partition, group, end = worst[check]
            out += ["", f"Worst {check}: {value:.1f} ps, {partition} {group}, ending at ``{end}``."]
    with open(args.out, "w") as file:
        file.write("\n".join(out) + "\n")
    print(f"wrote {args.out}")


if __name__ == "__main__":
    main()
