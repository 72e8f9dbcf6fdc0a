"""Receive and reference bins of one channel from its echo model."""

import numpy as np

from ec_model import BINS, BLOCK_BINS

QAM16_LEVELS = np.array([-3, -1, 1, 3])


class Channel:
    """Per-bin echo path, reference constellation and upstream noise of one channel.

    Block changes take effect from a given burst of the channel on and can
    scale or turn the echo, or replace the reference level or modulation. A
    change with ``copy`` makes its blocks repeat that block bin for bin, with
    the same echo, reference and noise.
    """

    def __init__(self, spec, seed):
        self.rng = np.random.default_rng(seed)
        self.ref_level = spec.get("ref_level", 1200)
        self.modulation = spec.get("modulation", "qam16")
        self.noise = spec.get("noise", 60.0)

        gain = spec.get("echo_gain", 3.0)
        ripple = spec.get("echo_ripple", 0.3)
        delay = spec.get("echo_delay", 24.0)
        bins = np.arange(BINS)
        phase0, phase1 = self.rng.uniform(0, 2 * np.pi, 2)
        amplitude = gain * (1 + ripple * np.cos(2 * np.pi * bins / 640 + phase1))
        self.echo = amplitude * np.exp(1j * (phase0 - 2 * np.pi * bins * delay / BINS))
        self.changes = sorted(spec.get("change", []), key=lambda change: change["burst"])

    def burst_model(self, burst):
        echo = self.echo.copy()
        level = np.full(BINS, float(self.ref_level))
        qpsk = np.full(BINS, self.modulation == "qpsk")
        for change in self.changes:
            if change["burst"] > burst:
                continue
            blocks = np.arange(BINS // BLOCK_BINS) if change["blocks"] == "all" else np.asarray(change["blocks"])
            bins = (blocks[:, None] * BLOCK_BINS + np.arange(BLOCK_BINS)).ravel()
            if "echo_scale" in change or "echo_turn" in change:
                turn = np.deg2rad(change.get("echo_turn", 0.0))
                echo[bins] = self.echo[bins] * change.get("echo_scale", 1.0) * np.exp(1j * turn)
            if "ref_level" in change:
                level[bins] = change["ref_level"]
            if "modulation" in change:
                qpsk[bins] = change["modulation"] == "qpsk"
            if "copy" in change:
                source = np.tile(change["copy"] * BLOCK_BINS + np.arange(BLOCK_BINS), len(blocks))
                echo[bins] = echo[source]
                level[bins] = level[source]
                qpsk[bins] = qpsk[source]
        return echo, level, qpsk

    def copied_positions(self, burst, beats):
        """Beat positions of copied blocks and the positions that they repeat."""
        targets, sources = [], []
        positions = np.arange(beats)
        for change in self.changes:
            if change["burst"] > burst or "copy" not in change:
                continue
            for block in np.asarray(change["blocks"]):
                offset = (block - change["copy"]) * BLOCK_BINS
                target = positions[(positions % BINS) // BLOCK_BINS == block]
                source = target - offset
                keep = (source >= 0) & (source < beats)
                targets.append(target[keep])
                sources.append(source[keep])
        if not targets:
            return positions[:0], positions[:0]
        return np.concatenate(targets), np.concatenate(sources)

    def burst(self, burst, beats):
        """Bins of one burst: rx and ref pairs, the echo and the upstream noise."""
        echo, level, qpsk = self.burst_model(burst)
        bins = np.arange(beats) % BINS

        symbols = self.rng.choice(QAM16_LEVELS, size=(2, beats))
        noise = self.rng.normal(0.0, self.noise, size=(2, beats))

        # Copied blocks
        # The draws above stay in their order, so a copy changes no other bin.
        target, source = self.copied_positions(burst, beats)
        symbols[:, target] = symbols[:, source]
        noise[:, target] = noise[:, source]

        quadrant = np.sign(symbols)
        points = np.where(qpsk[bins], quadrant, symbols / 3.0) * level[bins]
        r_i, r_q = np.clip(np.rint(points), -2047, 2047).astype(np.int64)

        echo_bins = echo[bins] * (r_i + 1j * r_q)
        x_i = np.clip(np.rint(echo_bins.real + noise[0]), -32768, 32767).astype(np.int64)
        x_q = np.clip(np.rint(echo_bins.imag + noise[1]), -32768, 32767).astype(np.int64)
        return {"x_i": x_i, "x_q": x_q, "r_i": r_i, "r_q": r_q,
                "echo": echo_bins, "noise": noise[0] + 1j * noise[1]}
