#!/usr/bin/env python3
"""Hand-worked checks of the model's arithmetic and timing."""

import sys
import unittest
from pathlib import Path

import numpy as np

sys.path.insert(0, str(Path(__file__).resolve().parent))

import ec_model as m


def one_channel(bursts):
    """Drive for channel 0 only, from a list of (beats, gap)."""
    cycles = sum(beats + gap for beats, gap in bursts) + 16
    rx_valid = np.zeros(cycles, dtype=np.int64)
    position = 0
    for beats, gap in bursts:
        rx_valid[position:position + beats] = 1
        position += beats + gap
    data = np.zeros(cycles, dtype=np.int64)
    quiet = np.zeros(cycles, dtype=np.int64)
    drives = [(rx_valid, rx_valid.copy(), data, data)] + [(quiet, quiet, quiet, quiet)] * 3
    return m.Cluster(drives), cycles


class Arithmetic(unittest.TestCase):
    def test_saturation(self):
        self.assertEqual(m.sat16(40000), 32767)
        self.assertEqual(m.sat16(-40000), -32768)
        self.assertEqual(m.sat16(-32768), -32768)

    def test_mag(self):
        self.assertEqual(m.mag(3, -7), 8)
        self.assertEqual(m.mag(-32768, -32768), 49152)
        self.assertEqual(m.mag(-2048, -2048), 3072)
        self.assertEqual(m.mag(724, 724), 1086)

    def test_bitlen(self):
        self.assertEqual(m.bitlen(0), 0)
        self.assertEqual(m.bitlen(1), 1)
        self.assertEqual(m.bitlen(3072), 12)
        self.assertEqual(m.bitlen(4095), 12)

    def test_tap_rounds_half_up(self):
        # w = 0.5 and r = 1 predict exactly one half
        self.assertEqual(m.tap(2048, 0, 1, 0, 0, 0), (-1, 0))
        self.assertEqual(m.tap(-2048, 0, 1, 0, 0, 0), (0, 0))
        self.assertEqual(m.tap(2047, 0, 1, 0, 0, 0), (0, 0))
        self.assertEqual(m.tap(-2049, 0, 1, 0, 0, 0), (1, 0))

    def test_tap_complex_product(self):
        # (1 + 2j) * (100 - 50j) = 200 + 150j, w in Q3.12
        e_i, e_q = m.tap(4096, 8192, 100, -50, 1000, 1000)
        self.assertEqual((e_i, e_q), (800, 850))

    def test_tap_saturates_after_subtraction(self):
        # w = -8.0 and r = 2047 predict -16376, and 32767 + 16376 clamps
        self.assertEqual(m.tap(-32768, 0, 2047, 0, 32767, 0)[0], 32767)
        self.assertEqual(m.tap(-32768, 0, -2048, 0, -32768, 0)[0], -32768)

    def test_reference_step_shift(self):
        # |r| = 16 stored as 256 with four fraction bits, then a bin of |r| = 1024 arrives
        level = 16 << 4
        self.assertEqual(m.bitlen(level >> 4), 5)
        self.assertEqual(m.update_shift(level, 1024, 2), 12)
        mu_eff = 1024 ** 2 / 2 ** (12 + 12)
        self.assertLess(mu_eff, 0.31)

        # Without k_bin the shift would be 0, and one update would saturate w
        w_i, _ = m.adapt(0, 0, 3000, 0, 724, 724, m.update_shift(level, m.mag(724, 724), 2))
        self.assertEqual(w_i, (3000 * 724) >> 12)
        self.assertEqual(m.adapt(0, 0, 3000, 0, 724, 724, 0)[0], 32767)

    def test_step_bound_holds_for_largest_bin(self):
        for r in (1, 5, 16, 100, 1024, 1448, 2047):
            for mu_shift in (1, 2, 3):
                shift = int(m.update_shift(0, m.mag(r, 0), mu_shift))
                self.assertLess(r * r / 2 ** (shift + 12), 1.25 * 2.0 ** -mu_shift)

    def test_update_is_arithmetic_shift(self):
        # g = -1 shifted right stays -1, towards minus infinity
        self.assertEqual(m.adapt(0, 0, -1, 0, 1, 0, 4), (-1, 0))

    def test_statistics(self):
        config = dict(m.CONFIG_RESET)
        word = np.array([0, 0, 0, 16 << 4])

        # Fast attack to |r| = 1024, floor and bound from a mean error of 800
        new = m.block_statistics(word, 1024 * 16, 800 * 16, 4096 * 16, config)
        self.assertEqual(list(new), [4096, 100, 150, 1024 << 4])

        # Slow decay, rounding down
        word = np.array([0, 100, 150, 16384])
        new = m.block_statistics(word, 16 * 16, 0, 0, config)
        self.assertEqual(new[m.LEVEL], 16384 + ((256 - 16384) >> 3))
        self.assertEqual(new[m.FLOOR], 100 + ((0 - 100) >> 3))
        word = np.array([0, 0, 0, 1])
        self.assertEqual(m.block_statistics(word, 0, 0, 0, config)[m.LEVEL], 0)

    def test_bound_limits(self):
        word = np.array([0, 0, 0, 0])
        ceiling = dict(m.CONFIG_RESET, bound_ceiling=120)
        self.assertEqual(m.block_statistics(word, 0, 800 * 16, 0, ceiling)[m.BOUND], 120)
        floor = dict(m.CONFIG_RESET, bound_floor=200)
        self.assertEqual(m.block_statistics(word, 0, 800 * 16, 0, floor)[m.BOUND], 200)
        gain = dict(m.CONFIG_RESET, bound_gain=15, bound_ceiling=0xFFFF)
        word = np.array([0, 49152, 0, 0])
        self.assertEqual(m.block_statistics(word, 0, 49152 * 16, 0, gain)[m.BOUND], 0xFFFF)

    def test_short_burst_writes(self):
        self.assertEqual(m.written_words(12), 0)
        self.assertEqual(m.written_words(13), 1)
        self.assertEqual(m.written_words(30), 9)
        self.assertEqual(m.written_words(2047), 1018)
        self.assertEqual(m.written_words(2048), 1024)
        self.assertEqual(m.written_blocks(28), 0)
        self.assertEqual(m.written_blocks(29), 1)
        self.assertEqual(m.written_blocks(2047), 127)
        self.assertEqual(m.written_blocks(2048), 128)

    def test_packing(self):
        self.assertEqual(int(m.pack_bin(-1, 2, 16)), 0xFFFF0002)
        self.assertEqual([int(v) for v in m.unpack_bin(0x800FFF, 12)], [-2048, -1])


class Selection(unittest.TestCase):
    def test_ties_go_to_lower_block(self):
        norms = np.zeros(m.BLOCKS, dtype=np.int64)
        order, pointer = m.select_blocks(norms, 0)
        selected = m.SELECT_LARGEST + m.SELECT_ROTATING
        self.assertEqual(order, list(range(selected)))
        self.assertEqual(pointer, selected)

    def test_rotation_skips_largest(self):
        norms = np.zeros(m.BLOCKS, dtype=np.int64)
        norms[[126, 127, 0, 1]] = [5, 9, 9, 7]
        order, pointer = m.select_blocks(norms, 125, largest=4, rotating=8)
        self.assertEqual(order[:4], [0, 127, 1, 126])
        self.assertEqual(order[4:], [125, 2, 3, 4, 5, 6, 7, 8])
        self.assertEqual(pointer, 9)


class Timing(unittest.TestCase):
    def test_lone_service(self):
        # Block 127 is written in s + 2060, with s = 2, so norm_req is high from 2063
        cluster, cycles = one_channel([(2048, 0)])
        cluster.run(cycles + 1000)
        service = cluster.selector.services[0]
        self.assertEqual(service["grant"], 2065)
        # Grant seen in 2066, reads in 2067 to 2194, last norm collected in 2197, one mask
        # cycle, K largest, K + 8 rotation looks (K skipped), then the output register
        largest = m.SELECT_LARGEST
        self.assertEqual(service["last"], 2197 + 1 + largest + largest + m.SELECT_ROTATING + 1)

    def test_holding_register_at_gap_12(self):
        # Block 127's write meets block 0's read and moves one cycle, and so does the request
        cluster, cycles = one_channel([(2048, 12), (2048, 0)])
        cluster.run(cycles + 1000)
        self.assertEqual(cluster.selector.services[0]["grant"], 2066)

    def test_late_selection_used_by_next_burst(self):
        cluster, cycles = one_channel([(2048, 160), (2048, 160), (2048, 160), (2048, 0)])
        cluster.run(cycles + 3000)
        partition = cluster.partitions[0]
        first, second, third = cluster.selector.services[:3]
        starts = [burst["pin"] + m.INPUT_DELAY for burst in partition.bursts]
        masks = [set(np.flatnonzero(burst["mask"]).tolist()) for burst in partition.bursts]
        self.assertEqual(starts, [2, 2210, 4418, 6626])

        # Zero norms, so the first selection skips K blocks and is taken in 2240, after burst 1 starts
        self.assertEqual(first["last"], 2239)
        self.assertEqual(masks[1], set())

        # The first selection is swapped in at 4258, the first cycle after
        # burst 1 without a beat, so the second cannot clear it. Burst 2 runs on
        # it, since the second is also taken after its burst start.
        self.assertEqual(second["grant"], 2210 + 2063)
        self.assertEqual(second["last"], 4431)
        self.assertEqual(masks[2], set(range(24)))

        # The second selection is used by burst 3, and bursts 1 to 3 all start late
        self.assertEqual(masks[3], set(range(16)) | set(range(24, 32)))
        self.assertEqual(third["grant"], 4418 + 2063)
        self.assertEqual(partition.counters["late_selections"], 3)

    def test_outputs_of_every_beat(self):
        cluster, cycles = one_channel([(7, 1), (2048, 3), (2049, 0)])
        cluster.run(cycles + 3000)
        partition = cluster.partitions[0]
        self.assertEqual(len(partition.outputs), 7 + 2048 + 2049)
        self.assertEqual(partition.counters["short_bursts"], 2)
        self.assertEqual(partition.counters["long_bursts"], 1)
        self.assertEqual(partition.counters["symbols"], 2)


if __name__ == "__main__":
    unittest.main()
