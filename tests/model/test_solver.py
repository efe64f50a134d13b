import sys
import unittest
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parents[2]))

from model.decompressor import window
from model.prng import SplitMix64
from model.solver import Unsolvable, meets, random_cube, solve_seed


class SolverTest(unittest.TestCase):
    def test_round_trip(self):
        generator = SplitMix64(11)
        solved = 0
        for length in (4, 8, 16):
            for care_bits in (1, 20, 40, 60, 90):
                for _ in range(10):
                    cube = random_cube(generator, length, care_bits)
                    try:
                        seed = solve_seed(cube, length, fill=generator.bits(128))
                    except Unsolvable:
                        continue
                    self.assertTrue(meets(seed, cube, length), (length, care_bits))
                    solved += 1
        self.assertGreater(solved, 100)

    def test_full_slice_gives_the_seed(self):
        # one slice has rank 128, so its first 128 chains fix the seed
        seed = SplitMix64(12).bits(128)
        first = window(seed, 8)[0]
        cube = {(0, chain): first >> chain & 1 for chain in range(128)}
        self.assertEqual(solve_seed(cube, 8, fill=0), seed)
        self.assertEqual(solve_seed(cube, 8, fill=(1 << 128) - 1), seed)

    def test_late_slice(self):
        seed = SplitMix64(13).bits(128)
        last = window(seed, 16)[15]
        cube = {(15, chain): last >> chain & 1 for chain in range(256)}
        self.assertEqual(solve_seed(cube, 16), seed)

    def test_contradiction(self):
        # a whole slice has rank 128, so one flipped bit of it cannot be met
        seed = SplitMix64(14).bits(128)
        third = window(seed, 8)[3]
        cube = {(3, chain): third >> chain & 1 for chain in range(256)}
        self.assertTrue(meets(solve_seed(cube, 8), cube, 8))
        cube[(3, 200)] ^= 1
        with self.assertRaises(Unsolvable):
            solve_seed(cube, 8)

    def test_fill_only_moves_free_bits(self):
        cube = {(0, 5): 1, (2, 77): 0, (7, 200): 1}
        first = solve_seed(cube, 8, fill=0)
        second = solve_seed(cube, 8, fill=(1 << 128) - 1)
        self.assertNotEqual(first, second)
        self.assertTrue(meets(first, cube, 8) and meets(second, cube, 8))


if __name__ == "__main__":
    unittest.main()
