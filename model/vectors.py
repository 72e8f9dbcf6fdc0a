#!/usr/bin/env python3
"""Write the testbench vectors of every case in tests/cases."""

import argparse
import sys
import time
import tomllib
from pathlib import Path

import numpy as np

sys.path.insert(0, str(Path(__file__).resolve().parent))

from ec_model import (BINS, BLOCK_BINS, BLOCKS, CHANNELS, CONFIG_RESET, INPUT_DELAY, LATENCY,
                      PARTITION_REGISTERS, TOP_REGISTERS, Cluster)
from stimulus import Channel

ROOT = Path(__file__).resolve().parent.parent

# Core cycles that one ring packet is assumed to hold the ring, used to space
# expanded ring operations and to check their margins. A packet takes 15 ring
# cycles (150 ns) from its first byte to its return, and the testbench needs
# an idle ring cycle and its own clock crossing on top.
RING_SLOT = 250
RING_MARGIN = 200
RING_SETTLE = 400
RESET_QUIET = 64
RESET_RING_CLEAR = 600

# Ring cycles of the loop: five nodes of two cycles and the top's output register
RING_NODES = 5

EVENT_KINDS = {"ring_reset": 1, "reset": 2, "soft_reset": 3}
RESUME = 16

# Registers whose value moves with traffic, or that change the datapath when written
QUIET_READS = {"status", "symbols", "short_bursts", "long_bursts", "valid_mismatch", "late_selections"}

TAIL = 64
DRAIN = 2600

# Bursts of a constant-gap run, so that at least two are checked after the first two
SELECTION_RUN = 4


class CaseError(Exception):
    pass


def register_address(hop, name):
    table = TOP_REGISTERS if hop == 0 else PARTITION_REGISTERS
    if isinstance(name, int):
        return name, table.get(name, "")
    for address, register in table.items():
        if register == name:
            return address, name
    raise CaseError(f"hop {hop} has no register {name}")


def expand_ring(entries):
    """Ring operations in time order, one per packet."""
    operations = []
    for entry in entries:
        hops = entry["hop"] if isinstance(entry["hop"], list) else [entry["hop"]]
        at = entry["at"]
        for hop in hops:
            if "write" in entry:
                items = list(entry["write"].items())
                for name, value in items:
                    address, register = register_address(hop, name)
                    operations.append({"at": at, "hop": hop, "write": True, "address": address,
                                       "register": register, "value": value})
                    at += RING_SLOT
            else:
                names = entry["read"]
                if names == "all":
                    table = TOP_REGISTERS if hop == 0 else PARTITION_REGISTERS
                    names = list(table.values())
                elif not isinstance(names, list):
                    names = [names]
                for name in names:
                    address, register = register_address(hop, name)
                    operations.append({"at": at, "hop": hop, "write": False, "address": address,
                                       "register": register, "value": 0})
                    at += RING_SLOT
    operations.sort(key=lambda op: op["at"])

    # Estimated start once the testbench has serialised the packets
    busy = -RING_SLOT
    for op in operations:
        op["start"] = max(op["at"], busy + RING_SLOT)
        busy = op["start"]
    return operations


def build_drive(case):
    seed = case["seed"]
    specs = case["channel"]
    if len(specs) != CHANNELS:
        raise CaseError(f"a case needs {CHANNELS} channels")

    # Burst schedule
    schedules = []
    for spec in specs:
        position = spec.get("start", 0)
        segments = []
        for item in spec.get("bursts", []):
            if isinstance(item, dict):
                if item["at"] < position:
                    raise CaseError(f"burst position {item['at']} goes back in time")
                position = item["at"]
                continue
            beats, gap = item
            if beats > 0:
                segments.append((position, beats))
            position += beats + gap
        schedules.append(segments)

    ring = expand_ring(case.get("ring", []))
    events = sorted(case.get("event", []), key=lambda event: event["at"])
    ends = [start + beats for segments in schedules for start, beats in segments]
    ends += [op["start"] + RING_SLOT for op in ring] + [event["at"] + 1 for event in events]
    cycles = case.get("cycles", max(ends) + TAIL)

    drives, traces = [], []
    for channel, (spec, segments) in enumerate(zip(specs, schedules)):
        rx_valid = np.zeros(cycles, dtype=np.int64)
        ref_valid = np.zeros(cycles, dtype=np.int64)
        rx_data = np.zeros(cycles, dtype=np.int64)
        ref_data = np.zeros(cycles, dtype=np.int64)
        stimulus = Channel(spec, seed * 16 + channel)
        trace = []
        for index, (start, beats) in enumerate(segments):
            if start + beats > cycles:
                raise CaseError(f"channel {channel} burst {index} runs past the drive")
            if start > 0 and rx_valid[start - 1]:
                raise CaseError(f"channel {channel} burst {index} has no idle cycle before it")
            bins = stimulus.burst(index, beats)
            span = slice(start, start + beats)
            rx_valid[span] = 1
            ref_valid[span] = 1
            rx_data[span] = ((bins["x_i"] & 0xFFFF) << 16) | (bins["x_q"] & 0xFFFF)
            ref_data[span] = ((bins["r_i"] & 0xFFF) << 12) | (bins["r_q"] & 0xFFF)
            trace.append({"start": start, "beats": beats, "echo": bins["echo"],
                          "noise": bins["noise"]})

        # Cycles where the two valids differ
        for mismatch in spec.get("mismatch", []):
            start, beats = segments[mismatch["burst"]]
            for beat in mismatch.get("ref_low", []):
                ref_valid[start + beat] = 0
            for offset in mismatch.get("ref_idle", []):
                cycle = start + beats + offset
                if rx_valid[cycle]:
                    raise CaseError(f"channel {channel} ref_idle offset {offset} is inside a burst")
                ref_valid[cycle] = 1

        drives.append((rx_valid, ref_valid, rx_data, ref_data))
        traces.append(trace)
    return cycles, drives, traces, ring, events


def check_margins(drives, ring, events):
    """Keep ring operations and resets clear of the traffic that they would race with."""
    busy = []
    for rx_valid, ref_valid, _, _ in drives:
        activity = (rx_valid | ref_valid).astype(bool)
        # Statistics writes run up to 16 cycles past the last beat at the pins
        spread = np.convolve(activity, np.ones(INPUT_DELAY + 16, dtype=np.int64))[:len(activity)] > 0
        busy.append(np.concatenate([[0], np.cumsum(spread)]))

    def quiet(channel, first, last):
        first = max(first, 0)
        last = min(last, len(busy[channel]) - 2)
        return first > last or busy[channel][last + 1] == busy[channel][first]

    problems = []
    for op in ring:
        if op["hop"] == 0:
            continue
        if op["register"] in QUIET_READS or (op["write"] and op["register"] in CONFIG_RESET):
            channel = op["hop"] - 1
            if not quiet(channel, op["at"] - RING_MARGIN, op["start"] + RING_SETTLE):
                problems.append(f"ring {'write' if op['write'] else 'read'} of {op['register']} "
                                f"at {op['at']} (start {op['start']}) meets traffic on channel {channel}")
    for event in events:
        for op in ring:
            if abs(op["start"] - event["at"]) < RESET_RING_CLEAR:
                problems.append(f"ring operation at {op['start']} is near the {event['kind']} at {event['at']}")
        if event["kind"] in ("reset", "soft_reset"):
            for channel in range(CHANNELS):
                if not quiet(channel, event["at"] - RESET_QUIET, event["at"]):
                    problems.append(f"{event['kind']} at {event['at']} meets traffic on channel {channel}")
    if problems:
        raise CaseError("; ".join(problems))


def run_model(cycles, drives, ring, events, counter_checks=()):
    cluster = Cluster(drives)
    actions = []
    for item in counter_checks:
        def snapshot(c, item=item):
            item["value_at"] = c.partitions[item["channel"]].counters[item["name"]]
        actions.append((item["at"], snapshot))
    for event in events:
        if event["kind"] in ("reset", "soft_reset"):
            full = event["kind"] == "reset"
            actions.append((event["at"], lambda c, full=full: c.core_reset(full)))
    for op in ring:
        def perform(c, op=op):
            op["returned"] = c.ring(op["hop"], op["write"], op["address"], op["value"])
        actions.append((op["at"], perform))
    cluster.run(cycles + DRAIN, actions)
    return cluster


def residual_db(partition, traces):
    """Residual echo power of each full burst in dB, with the burst's echo power."""
    by_start = {trace["start"]: trace for trace in traces}
    rows = []
    for burst in partition.bursts:
        trace = by_start.get(burst["pin"])
        if trace is None or burst["beats"] != BINS:
            continue
        error = burst["e_i"] + 1j * burst["e_q"]
        residual = error - trace["noise"][:BINS]
        echo = trace["echo"][:BINS]
        rows.append({"pin": burst["pin"], "updates": burst["updates"],
                     "echo_db": 10 * np.log10(np.mean(np.abs(echo) ** 2)),
                     "residual_db": 10 * np.log10(np.mean(np.abs(residual) ** 2) + 1e-9)})
    return rows


def fresh_selections(cluster, channel):
    """For each burst of a channel, whether it swapped in a complete selection that no earlier burst used."""
    services = [service for service in cluster.selector.services if service["channel"] == channel]
    fresh = []
    used = -1
    for burst in cluster.partitions[channel].bursts:
        # sel_last is taken one cycle after it leaves the selector, and a burst
        # start swaps only what was complete before its own cycle
        start = burst["pin"] + INPUT_DELAY
        done = [index for index, service in enumerate(services) if service["last"] + 1 < start]
        newest = done[-1] if done else -1
        taken = False
        if newest > used and burst["mask"].any():
            selected = np.zeros(BLOCKS, dtype=bool)
            selected[services[newest]["blocks"]] = True
            taken = bool(np.array_equal(selected, burst["mask"]))
        if taken:
            used = newest
        fresh.append(taken)
    return fresh


def selection_problems(cluster, channel, item):
    """Bursts of one constant-gap run, from the third on, that ran without a selection of their own."""
    at, count, gap = item["at"], item["bursts"], item["gap"]
    name = f"channel {channel} run at {at} (gap {gap})"
    if count < SELECTION_RUN:
        return [f"{name} has {count} bursts, fewer than {SELECTION_RUN}"]
    bursts = cluster.partitions[channel].bursts
    first = next((index for index, burst in enumerate(bursts) if burst["pin"] == at), None)
    if first is None:
        return [f"{name}: no burst starts there"]
    if first + count > len(bursts):
        return [f"{name} has {len(bursts) - first} bursts, expected {count}"]

    problems = []
    run = bursts[first:first + count]
    for index, burst in enumerate(run):
        if burst["beats"] != BINS:
            problems.append(f"{name}: burst {index} has {burst['beats']} beats")
    for index in range(count - 1):
        idle = run[index + 1]["pin"] - run[index]["pin"] - run[index]["beats"]
        if idle != gap:
            problems.append(f"{name}: {idle} idle cycles after burst {index}")
    fresh = fresh_selections(cluster, channel)
    for index in range(2, count):
        if not fresh[first + index]:
            blocks = int(run[index]["mask"].sum())
            problems.append(f"{name}: burst {index} ran on no new complete selection "
                            f"(current mask of {blocks} blocks)")
    return problems


def check_expectations(case, cluster, traces):
    expect = case.get("expect", {})
    problems = []
    for item in expect.get("residual_drop", []):
        rows = residual_db(cluster.partitions[item["channel"]], traces[item["channel"]])
        first = rows[item["first"]]["residual_db"]
        last = rows[item["last"]]["residual_db"]
        if first - last < item["db"]:
            problems.append(f"channel {item['channel']} residual fell {first - last:.1f} dB "
                            f"from full burst {item['first']} to {item['last']}, "
                            f"less than {item['db']} dB")
    for item in expect.get("coef_limit", []):
        memories = cluster.partitions[item["channel"]].memories
        blocks = np.asarray(item["blocks"])
        bins = (blocks[:, None] * BLOCK_BINS + np.arange(BLOCK_BINS)).ravel()
        peak = int(max(np.abs(memories.coef_i[bins]).max(), np.abs(memories.coef_q[bins]).max()))
        if peak > item["limit"]:
            problems.append(f"channel {item['channel']} coefficient reaches {peak}, "
                            f"above {item['limit']}")
    for item in expect.get("selection", []):
        channels = item["channel"] if isinstance(item["channel"], list) else [item["channel"]]
        if not channels:
            problems.append(f"selection run at {item['at']} names no channel")
        for channel in channels:
            problems.extend(selection_problems(cluster, channel, item))
    for item in expect.get("counter", []):
        # A count at a drive cycle, or at the end of the case
        if "at" in item and "value_at" not in item:
            problems.append(f"channel {item['channel']} {item['name']} was not taken at {item['at']}")
            continue
        value = item["value_at"] if "at" in item else cluster.partitions[item["channel"]].counters[item["name"]]
        if not item.get("min", 0) <= value <= item.get("max", 0xFFFF):
            problems.append(f"channel {item['channel']} {item['name']} is {value}, "
                            f"outside {item.get('min', 0)}..{item.get('max', 0xFFFF)}")
    if problems:
        raise CaseError("; ".join(problems))


def ring_word(op):
    write = 0x80 if op["write"] else 0x00
    sent = [write | op["hop"], op["address"], (op["value"] >> 8) & 0xFF, op["value"] & 0xFF]
    back_header = write | 0x40 | ((op["hop"] - RING_NODES) & 7)
    returned = op["returned"]
    expected = [back_header, op["address"], (returned >> 8) & 0xFF, returned & 0xFF]
    word = op["at"] << 96
    for index in range(4):
        word |= sent[index] << (88 - 8 * index)
        word |= expected[index] << (56 - 8 * index)
    return word | 0xF


def write_hex(path, title, lines):
    with open(path, "w") as out:
        out.write(f"// generated by model/vectors.py from {title}\n")
        out.writelines(lines)


def write_case(directory, title, cycles, drives, cluster, ring, events):
    directory.mkdir(parents=True, exist_ok=True)

    fields = []
    for rx_valid, ref_valid, rx_data, ref_data in drives:
        fields.append(((ref_valid << 57) | (rx_valid << 56) | (rx_data << 24) | ref_data).tolist())
    write_hex(directory / "drive.hex", title,
              [f"{f3:016x}{f2:016x}{f1:016x}{f0:016x}\n" for f0, f1, f2, f3 in zip(*fields)])

    for channel, partition in enumerate(cluster.partitions):
        write_hex(directory / f"expect{channel}.hex", title,
                  [f"{word:08x}\n" for word in partition.outputs])

    write_hex(directory / "ring.hex", title, [f"{ring_word(op):032x}\n" for op in ring])

    words = []
    for event in events:
        words.append((event["at"] << 32) | EVENT_KINDS[event["kind"]])
        if event["kind"] in ("reset", "soft_reset"):
            words.append((event["at"] << 32) | RESUME)
    write_hex(directory / "events.hex", title, [f"{word:016x}\n" for word in words])

    header = [cycles] + [len(p.outputs) for p in cluster.partitions]
    header += [len(ring), len(words), LATENCY] + [0] * 8
    write_hex(directory / "header.hex", title, [f"{word:08x}\n" for word in header])


def build_case(path, out, verbose):
    case = tomllib.loads(path.read_text())
    title = f"tests/cases/{path.name}"
    cycles, drives, traces, ring, events = build_drive(case)
    check_margins(drives, ring, events)
    counter_checks = [item for item in case.get("expect", {}).get("counter", []) if "at" in item]
    cluster = run_model(cycles, drives, ring, events, counter_checks)

    # Every driven beat is accepted in these cases
    for channel, (rx_valid, *_rest) in enumerate(drives):
        if len(cluster.partitions[channel].outputs) != int(rx_valid.sum()):
            raise CaseError(f"channel {channel} has {int(rx_valid.sum())} beats "
                            f"but {len(cluster.partitions[channel].outputs)} outputs")
    check_expectations(case, cluster, traces)
    write_case(out / path.stem, title, cycles, drives, cluster, ring, events)

    if verbose:
        print(f"{path.stem}:")
        for channel, partition in enumerate(cluster.partitions):
            rows = residual_db(partition, traces[channel])
            line = " ".join(f"{row['residual_db']:.1f}" for row in rows)
            print(f"  channel {channel} counters {partition.counters}")
            print(f"  channel {channel} residual dB per full burst: {line}")
        for service in cluster.selector.services:
            print(f"  service {service}")
        for op in ring:
            kind = "write" if op["write"] else "read"
            print(f"  ring {op['at']:6d} hop {op['hop']} {kind} {op['register'] or hex(op['address'])}"
                  f" -> 0x{op['returned']:04x}")
    return cycles, [len(p.outputs) for p in cluster.partitions], len(ring), len(events)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--out", type=Path, default=ROOT / "build" / "vectors")
    parser.add_argument("--cases", type=Path, default=ROOT / "tests" / "cases")
    parser.add_argument("--verbose", "-v", action="store_true")
    parser.add_argument("names", nargs="*", help="case names, all cases when none are given")
    args = parser.parse_args()

    paths = sorted(args.cases.glob("*.toml"))
    if args.names:
        paths = [args.cases / f"{name}.toml" for name in args.names]
    if not paths:
        print(f"no cases in {args.cases}", file=sys.stderr)
        return 1

    failed = False
    for path in paths:
        began = time.monotonic()
        try:
            cycles, beats, operations, events = build_case(path, args.out, args.verbose)
        except (CaseError, KeyError, ValueError, tomllib.TOMLDecodeError) as error:
            print(f"{path.stem}: FAILED: {error}", file=sys.stderr)
            failed = True
            continue
        print(f"{path.stem}: {cycles} cycles, beats {beats}, {operations} ring operations, "
              f"{events} events, {time.monotonic() - began:.1f} s")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
