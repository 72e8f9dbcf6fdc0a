#!/usr/bin/env python3
"""Residual echo of one channel from cleared memories and after a step in reference power."""

import argparse
import sys
from pathlib import Path

import numpy as np

sys.path.insert(0, str(Path(__file__).resolve().parent))

from ec_model import BINS, BLOCKS, BLOCK_BINS, CONFIG_RESET, NORM, Memories, run_burst, select_blocks
from stimulus import Channel

ROOT = Path(__file__).resolve().parent.parent

STEP_BLOCKS = list(range(40, 48))


def block_bins(blocks):
    blocks = np.asarray(blocks)
    return (blocks[:, None] * BLOCK_BINS + np.arange(BLOCK_BINS)).ravel()


def power_db(values):
    return 10 * np.log10(np.mean(np.abs(values) ** 2) + 1e-9)


def simulate(symbols, step, config):
    """One row per symbol, with the selection of each symbol used by the next."""
    # QPSK reference of |r| = 1024, with the step blocks at |r| = 16 until the step
    spec = {
        "echo_gain": 3.0, "echo_delay": 24.0, "echo_ripple": 0.4, "noise": 60.0,
        "modulation": "qpsk", "ref_level": 724,
        "change": [
            {"burst": 0, "blocks": STEP_BLOCKS, "ref_level": 11},
            {"burst": step, "blocks": STEP_BLOCKS, "ref_level": 724},
        ],
    }
    channel = Channel(spec, seed=7)
    memories = Memories()
    mask = np.zeros(BLOCKS, dtype=bool)
    pointer = 0
    step_bins = block_bins(STEP_BLOCKS)

    rows = []
    for symbol in range(symbols):
        bins = channel.burst(symbol, BINS)
        result = run_burst(memories, bins["x_i"], bins["x_q"], bins["r_i"], bins["r_q"], mask, config)
        residual = result["e_i"] + 1j * result["e_q"] - bins["noise"]
        rows.append({
            "echo": power_db(bins["echo"]),
            "residual": power_db(residual),
            "step": power_db(residual[step_bins]),
            "updates": result["updates"],
            "peak": int(max(np.abs(memories.coef_i[step_bins]).max(),
                            np.abs(memories.coef_q[step_bins]).max())),
            "noise": power_db(bins["noise"]),
        })

        order, pointer = select_blocks(memories.stats[:, NORM], pointer)
        mask = np.zeros(BLOCKS, dtype=bool)
        mask[order] = True
    return rows, int(np.abs(channel.echo[step_bins]).max() * 4096)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--symbols", type=int, default=400)
    parser.add_argument("--step", type=int, default=300, help="symbol at which the step blocks rise")
    parser.add_argument("--every", type=int, default=20, help="print every this many symbols")
    parser.add_argument("--ceiling", type=lambda v: int(v, 0), default=256)
    parser.add_argument("--out", type=Path, default=ROOT / "build" / "model" / "converge.txt")
    args = parser.parse_args()

    limited, echo_peak = simulate(args.symbols, args.step, dict(CONFIG_RESET, bound_ceiling=args.ceiling))
    reset, _ = simulate(args.symbols, args.step, dict(CONFIG_RESET))

    lines = [
        f"One channel, QPSK reference |r| = 1024, echo gain 3.0, upstream noise "
        f"{limited[0]['noise']:.1f} dB.",
        f"Blocks {STEP_BLOCKS[0]} to {STEP_BLOCKS[-1]} step from |r| = 16 to 1024 at symbol {args.step}.",
        f"Peak echo tap in the step blocks is {echo_peak} (Q3.12).",
        "",
        f"{'':28s}bound_ceiling = {args.ceiling}{'':32s}reset values",
        "symbol  echo dB  residual dB  ERLE dB  step blocks dB  updates  peak w  residual dB",
    ]
    shown = set(range(0, args.symbols, args.every)) | {1, 2, 5, 10}
    shown |= set(range(args.step - 1, min(args.symbols, args.step + 4)))
    for symbol in sorted(s for s in shown if s < args.symbols):
        row = limited[symbol]
        lines.append(f"{symbol:6d}  {row['echo']:7.1f}  {row['residual']:11.1f}  "
                     f"{row['echo'] - row['residual']:7.1f}  {row['step']:14.1f}  {row['updates']:7d}  "
                     f"{row['peak']:6d}  {reset[symbol]['residual']:11.1f}")
    text = "\n".join(lines) + "\n"
    print(text, end="")
    args.out.parent.mkdir(parents=True, exist_ok=True)
    args.out.write_text(text)
    return 0


if __name__ == "__main__":
    sys.exit(main())
