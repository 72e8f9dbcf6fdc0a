#!/usr/bin/env python3
# Committed excerpt of a flat timing run: summary lines and worst path of each kind
import argparse
import hashlib
import os
import re
import sys

KINDS = [
    ("inside", "inside a partition"),
    ("top_only", "top only"),
    ("partition_to_top", "partition to top"),
    ("top_to_partition", "top to partition"),
    ("partition_to_partition", "partition to partition"),
    ("port_to_register", "port to register"),
    ("register_to_port", "register to port"),
]
CHECKS = ["setup", "hold"]


def report_files(folder, kind, check):
    if kind == "inside":
        names = [f"paths_inside_u_part{index}_{check}.rpt" for index in range(4)]
    else:
        names = [f"paths_{kind}_{check}.rpt"]
    return [os.path.join(folder, name) for name in names]


# Least slack in report_checks output, with its start and end
def worst_path(files):
    worst = None
    for name in files:
        if not os.path.exists(name):
            return None
        start = end = None
        with open(name) as text:
            for line in text:
                match = re.match(r"Startpoint: (\S+)", line)
                if match:
                    start = match.group(1)
                match = re.match(r"Endpoint: (\S+)", line)
                if match:
                    end = match.group(1)
                match = re.match(r"\s*(-?[0-9.]+)\s+slack \(", line)
                if match:
                    slack = float(match.group(1))
                    if worst is None or slack < worst[0]:
                        worst = (slack, start, end)
    return worst


def digest(path):
    sha = hashlib.sha256()
    with open(path, "rb") as data:
        for block in iter(lambda: data.read(1 << 20), b""):
            sha.update(block)
    return sha.hexdigest()[:12]


parser = argparse.ArgumentParser()
parser.add_argument("--dir", required=True)
parser.add_argument("--run", required=True)
parser.add_argument("--out", required=True)
parser.add_argument("--view", action="append", default=[])
parser.add_argument("sessions", nargs="+")
arguments = parser.parse_args()

missing = []
summaries = []
slacks = {}
worst_overall = {}
for session in arguments.sessions:
    folder = os.path.join(arguments.dir, session)
    label = session.replace("_", " ")
    summary = os.path.join(folder, "summary.line")
    if os.path.exists(summary) and os.path.getsize(summary):
        summaries.append(open(summary).read().strip())
    else:
        summaries.append(f"{label}: no summary line, the session failed before it")
        missing.append(f"{session}/summary.line")
    for kind, _ in KINDS:
        for check in CHECKS:
            found = worst_path(report_files(folder, kind, check))
            slacks[(session, kind, check)] = found
            if found is None:
                missing.append(f"{session} {kind} {check}")
                continue
            best = worst_overall.get((kind, check))
            if best is None or found[0] < best[0]:
                worst_overall[(kind, check)] = (found[0], label, found[1], found[2])

title = f"{arguments.run}: flat timing, summary and worst path of each kind"
lines = [title, "=" * len(title), ""]
lines += [
    "Written by ``flow/scripts/flat_worst_paths.py``, which ``make flat`` (or",
    "``make -f flow/flat.mk flat``) runs after its sta sessions, from the reports",
    f"in ``{arguments.dir}/<mode>_<corner>/``. Do not edit it by hand.",
    "",
]
if arguments.view:
    lines += ["Views read (SHA-256, first 12 digits):", ""]
    for view in arguments.view:
        lines.append(f"* ``{view}`` {digest(view) if os.path.exists(view) else 'missing'}")
    lines.append("")

lines += ["Summary lines", "-------------", "", "::", ""]
lines += ["  " + summary for summary in summaries]
lines.append("")

heading = "Worst slack of each kind (ps)"
lines += [heading, "-" * len(heading), ""]
width = max(len(f"{check} {label}") for _, label in KINDS for check in CHECKS)
columns = [session.replace("_", " ") for session in arguments.sessions]
column_width = max(10, max(len(column) for column in columns))
rule = "  ".join(["=" * width] + ["=" * column_width] * len(columns))
lines += [rule, "  ".join([f"{'kind':<{width}}"] + [f"{column:>{column_width}}" for column in columns]), rule]
for check in CHECKS:
    for kind, label in KINDS:
        cells = []
        for session in arguments.sessions:
            found = slacks[(session, kind, check)]
            cells.append(f"{'none' if found is None else f'{found[0]:.1f}':>{column_width}}")
        lines.append("  ".join([f"{check + ' ' + label:<{width}}"] + cells))
lines += [rule, ""]

heading = "Worst path of each kind over all sessions"
lines += [heading, "-" * len(heading), "", "::", ""]
for check in CHECKS:
    for kind, label in KINDS:
        found = worst_overall.get((kind, check))
        if found is None:
            lines.append(f"  {check} {label}: no path")
        else:
            slack, session, start, end = found
            lines.append(f"  {check} {label}, {session}, {slack:.1f} ps")
            lines.append(f"    {start}")
            lines.append(f"    -> {end}")
lines.append("")

if missing:
    lines += ["Missing", "-------", "", "These reports were not found, so their figures are absent:", ""]
    lines += [f"* {item}" for item in missing]
    lines.append("")

with open(arguments.out, "w") as output:
    output.write("\n".join(lines))
print(f"wrote {arguments.out}")
if missing:
    print(f"flat_worst_paths.py: {len(missing)} reports missing", file=sys.stderr)
    sys.exit(1)
