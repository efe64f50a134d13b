import sys
import unittest
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parents[2]))

from model.compactor import COUNT_MAX, accumulate, fold, misr_step, signature, vote
from model.core import Core
from model.prng import SplitMix64


class VoteTest(unittest.TestCase):
    def test_hand_slices(self):
        lanes = [0b1100, 0b1010, 0b1001, 0b1111, 0b0000, 0b1110, 0b0101]
        voted, flags = vote(lanes)
        # bit 3 has 5 ones, bit 2 has 4, bits 1 and 0 have 3
        self.assertEqual(voted, 0b1100)
        self.assertEqual(flags, [0b0000, 0b0110, 0b0101, 0b0011, 0b1100, 0b0010, 0b1001])

    def test_lone_outlier(self):
        common = SplitMix64(21).bits(256)
        lanes = [common] * 7
        lanes[4] ^= 1 << 200 | 1 << 3
        voted, flags = vote(lanes)
        self.assertEqual(voted, common)
        self.assertEqual([flag.bit_count() for flag in flags], [0, 0, 0, 0, 2, 0, 0])

    def test_five_and_nine_lanes(self):
        self.assertEqual(vote([1, 1, 1, 0, 0])[0], 1)
        self.assertEqual(vote([1] * 4 + [0] * 5)[0], 0)


class CounterTest(unittest.TestCase):
    def test_saturation(self):
        self.assertEqual(accumulate(10, 0b1011), 13)
        self.assertEqual(accumulate(COUNT_MAX - 2, (1 << 256) - 1), COUNT_MAX)
        self.assertEqual(accumulate(COUNT_MAX, 1), COUNT_MAX)


class MisrTest(unittest.TestCase):
    def test_fold(self):
        slice_bits = 0x1 << 192 | 0x3 << 128 | 0x7 << 64 | 0xF
        self.assertEqual(fold(slice_bits), 0x1 ^ 0x3 ^ 0x7 ^ 0xF)

    def test_hand_steps(self):
        self.assertEqual(misr_step(0, 0x55), 0x55)
        self.assertEqual(misr_step(1 << 63, 0), 0x1B)
        self.assertEqual(misr_step(1 << 63 | 1, 0x4), 0x1B ^ 0x2 ^ 0x4)

    def test_linearity(self):
        generator = SplitMix64(22)
        for length in (1, 8, 16, 64):
            first = [generator.bits(256) for _ in range(length)]
            second = [generator.bits(256) for _ in range(length)]
            both = [a ^ b for a, b in zip(first, second)]
            self.assertEqual(signature(both), signature(first) ^ signature(second))

    def test_single_bit_error_never_vanishes(self):
        slices = [SplitMix64(23).bits(256) for _ in range(16)]
        reference = signature(slices)
        for index in range(16):
            for bit in (0, 63, 64, 255):
                changed = list(slices)
                changed[index] ^= 1 << bit
                self.assertNotEqual(signature(changed), reference)


class CoreTest(unittest.TestCase):
    def test_initial_state_and_shift(self):
        core = Core(3, 4)
        # bit (i, k) is 1 where (i + 3k + 15) % 7 == 0, so chain 6 at position 0 and chain 4 at position 3
        self.assertEqual(core.positions[0] >> 6 & 1, 1)
        response = core.shift(0xAB)
        self.assertEqual(response >> 4 & 1, 1)
        self.assertEqual(response >> 5 & 1, 0)
        self.assertEqual(core.positions[0], 0xAB)

    def test_capture(self):
        core = Core(0, 2)
        core.positions = [0b110, 0b100]
        core.capture()
        # new(i, k) = old(i, k) ^ (old(i+1, k) & old(i+2, k+1))
        self.assertEqual(core.positions, [0b110 ^ 0b001, 0b100])

    def test_capture_wraps_chains(self):
        core = Core(0, 1)
        core.positions = [1 << 0 | 1 << 1]
        core.capture()
        self.assertEqual(core.positions, [1 << 0 | 1 << 1 | 1 << 255])

    def test_fault_forced_after_capture(self):
        core = Core(9, 2, faults=[(9, 40, 1, 1), (8, 41, 1, 1)])
        core.positions = [0, 0]
        core.capture()
        self.assertEqual(core.positions, [0, 1 << 40])
        self.assertEqual(core.shift(0), 1 << 40)
        self.assertEqual(core.shift(0, last=True), 0)
        self.assertEqual(core.positions, [0, 1 << 40])


if __name__ == "__main__":
    unittest.main()
