import sys

from .prng import SplitMix64
from .solver import Unsolvable, random_cube, solve_seed

TRIALS = 400
CARE_BITS = (20, 40, 60, 80, 100, 110, 120, 128, 140)


def solved_fraction(generator, length, care_bits, chains):
    solved = 0
    for _ in range(TRIALS):
        try:
            solve_seed(random_cube(generator, length, care_bits, chains), length)
            solved += 1
        except Unsolvable:
            pass
    return solved / TRIALS


def main():
    generator = SplitMix64(0xCA9A)
    print("care bits  L=8 all chains  L=8 chains 0-127  L=16 all chains  L=16 chains 0-127")
    for care_bits in CARE_BITS:
        row = [solved_fraction(generator, length, care_bits, chains) for length in (8, 16) for chains in (256, 128)]
        print(f"{care_bits:9d}  " + "  ".join(f"{value:15.3f}" for value in row))
    return 0


if __name__ == "__main__":
    sys.exit(main())
