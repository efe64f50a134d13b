import sys
import unittest
from dataclasses import replace
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parents[2]))

from model.compactor import signature
from model.controller import STATUS_DONE, STATUS_LANE_FAIL, STATUS_SIGNATURE_FAIL, Fault, Setup, run_test
from model.prng import SplitMix64
from model.solver import Unsolvable, random_cube, solve_seed

SETUP = Setup(lane_cores=(12, 3, 40, 7, 21, 33, 50), length=8, patterns=5, threshold=0,
                  group=1, tag=0, seed_base=0, signature_base=0)


def seeds_for(setup, generator_seed):
    generator = SplitMix64(generator_seed)
    seeds = []
    while len(seeds) < setup.patterns:
        try:
            seeds.append(solve_seed(random_cube(generator, setup.length, 30), setup.length, generator.bits(128)))
        except Unsolvable:
            pass
    return seeds


class ControllerTest(unittest.TestCase):
    @classmethod
    def setUpClass(cls):
        cls.seeds = seeds_for(SETUP, 31)
        cls.healthy = run_test(SETUP, cls.seeds)

    def test_healthy_group(self):
        outcome = run_test(SETUP, self.seeds, self.healthy.signatures)
        self.assertEqual(outcome.reports, [])
        self.assertEqual(outcome.counts, [0] * 7)
        self.assertEqual(outcome.status, STATUS_DONE)
        self.assertEqual(len(outcome.stimulus), (SETUP.patterns + 1) * SETUP.length)
        self.assertEqual(outcome.stimulus[-SETUP.length:], [0] * SETUP.length)

    def test_first_window_is_not_counted(self):
        # cores start from different states, so the first window disagrees without effect
        first = self.healthy.voted[:SETUP.length]
        self.assertNotEqual(first, self.healthy.voted[SETUP.length:2 * SETUP.length])
        self.assertEqual(self.healthy.counts, [0] * 7)

    def test_signatures_cover_one_window_each(self):
        length = SETUP.length
        for pattern, value in enumerate(self.healthy.signatures):
            window = self.healthy.voted[(pattern + 1) * length:(pattern + 2) * length]
            self.assertEqual(value, signature(window))

    def test_single_core_fault(self):
        fault = Fault(40, 9, 2, 1)
        flips = [pattern for pattern in range(SETUP.patterns)
                 if not self.healthy.voted[(pattern + 1) * 8 + 5] >> 9 & 1]
        self.assertTrue(flips)

        outcome = run_test(SETUP, self.seeds, self.healthy.signatures, [fault])
        self.assertEqual(outcome.counts, [0, 0, len(flips), 0, 0, 0, 0])
        self.assertEqual(outcome.reports, [(0, 40, flips[0])])
        self.assertEqual(outcome.status, STATUS_DONE | STATUS_LANE_FAIL)

        strict = replace(SETUP, threshold=len(flips))
        self.assertEqual(run_test(strict, self.seeds, self.healthy.signatures, [fault]).reports, [])

    def test_common_fault(self):
        faults = [Fault(core, 100, 0, 0) for core in SETUP.lane_cores]
        flips = [pattern for pattern in range(SETUP.patterns)
                 if self.healthy.voted[(pattern + 1) * 8 + 7] >> 100 & 1]
        self.assertTrue(flips)

        outcome = run_test(SETUP, self.seeds, self.healthy.signatures, faults)
        self.assertEqual(outcome.counts, [0] * 7)
        self.assertEqual(outcome.reports, [(1, 0, pattern) for pattern in flips])
        self.assertEqual(outcome.status, STATUS_DONE | STATUS_SIGNATURE_FAIL)


if __name__ == "__main__":
    unittest.main()
