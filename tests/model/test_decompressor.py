import sys
import unittest
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parents[2]))

from model.decompressor import POLYNOMIAL, SHIFTER_TAPS, lfsr_step, phase_shift, window
from model.prng import SplitMix64

# prime factors of 2^128 - 1
ORDER_FACTORS = (3, 5, 17, 257, 641, 65537, 274177, 6700417, 67280421310721)


def is_prime(number):
    # these bases give an exact answer below 3.3e24, far above every factor
    bases = (2, 3, 5, 7, 11, 13, 17, 19, 23, 29, 31, 37, 41)
    if number in bases:
        return True
    if number < 2 or any(number % base == 0 for base in bases):
        return False
    odd, twos = number - 1, 0
    while odd % 2 == 0:
        odd //= 2
        twos += 1
    for base in bases:
        x = pow(base, odd, number)
        if x in (1, number - 1):
            continue
        for _ in range(twos - 1):
            x = x * x % number
            if x == number - 1:
                break
        else:
            return False
    return True


def multiply_mod(a, b, modulus):
    degree = modulus.bit_length() - 1
    product = 0
    while b:
        if b & 1:
            product ^= a
        b >>= 1
        a <<= 1
        if a >> degree & 1:
            a ^= modulus
    return product


def power_of_x(exponent, modulus):
    result, base = 1, 2
    while exponent:
        if exponent & 1:
            result = multiply_mod(result, base, modulus)
        base = multiply_mod(base, base, modulus)
        exponent >>= 1
    return result


def is_primitive(polynomial):
    order = (1 << (polynomial.bit_length() - 1)) - 1
    if power_of_x(order, polynomial) != 1:
        return False
    return all(power_of_x(order // factor, polynomial) != 1 for factor in ORDER_FACTORS)


def reciprocal(polynomial):
    degree = polynomial.bit_length() - 1
    return sum(1 << (degree - bit) for bit in range(degree + 1) if polynomial >> bit & 1)


class LfsrTest(unittest.TestCase):
    def test_hand_steps(self):
        self.assertEqual(lfsr_step(0), 0)
        self.assertEqual(lfsr_step(1), 2)
        self.assertEqual(lfsr_step(1 << 127), 1)
        self.assertEqual(lfsr_step(1 << 125), 1 << 126 | 1)
        self.assertEqual(lfsr_step(1 << 100 | 1 << 98), 1 << 101 | 1 << 99)
        self.assertEqual(lfsr_step(0x80000000_00000000_00000000_00000003), 0x00000000_00000000_00000000_00000007)

    def test_factorisation(self):
        product = 1
        for factor in ORDER_FACTORS:
            self.assertTrue(is_prime(factor), factor)
            product *= factor
        self.assertEqual(product, (1 << 128) - 1)
        self.assertFalse(is_prime(641 * 65537))

    def test_primitive(self):
        self.assertTrue(is_primitive(POLYNOMIAL))
        self.assertTrue(is_primitive(reciprocal(POLYNOMIAL)))
        self.assertFalse(is_primitive(POLYNOMIAL ^ 1 << 99))

    def test_sequence_follows_polynomial(self):
        # stage e of the polynomial is state bit e - 1, so the inserted bits obey u(n) = xor of u(n - e)
        exponents = [bit for bit in range(1, 129) if POLYNOMIAL >> bit & 1]
        state = SplitMix64(7).bits(128)
        inserted = []
        for _ in range(600):
            state = lfsr_step(state)
            inserted.append(state & 1)
        for n in range(128, len(inserted)):
            expected = 0
            for exponent in exponents:
                expected ^= inserted[n - exponent]
            self.assertEqual(inserted[n], expected)


class PhaseShifterTest(unittest.TestCase):
    def test_taps(self):
        self.assertEqual(SHIFTER_TAPS[0], (0, 17, 70))
        self.assertEqual(SHIFTER_TAPS[1], (1, 22, 83))
        self.assertEqual(SHIFTER_TAPS[255], (127, 76, 57))

    def test_every_chain_has_its_own_taps(self):
        self.assertEqual(len(set(frozenset(taps) for taps in SHIFTER_TAPS)), 256)
        for taps in SHIFTER_TAPS:
            self.assertEqual(len(set(taps)), 3)

    def test_single_state_bit(self):
        slice_bits = phase_shift(1 << 17)
        chains = [chain for chain in range(256) if slice_bits >> chain & 1]
        self.assertIn(0, chains)
        self.assertEqual(chains, [chain for chain, taps in enumerate(SHIFTER_TAPS) if 17 in taps])

    def test_window_starts_from_seed(self):
        seed = SplitMix64(3).bits(128)
        slices = window(seed, 4)
        self.assertEqual(slices[0], phase_shift(seed))
        self.assertEqual(slices[3], phase_shift(lfsr_step(lfsr_step(lfsr_step(seed)))))

    def test_upper_chains_differ_from_lower(self):
        slice_bits = phase_shift(SplitMix64(5).bits(128))
        self.assertNotEqual(slice_bits >> 128, slice_bits & ((1 << 128) - 1))


if __name__ == "__main__":
    unittest.main()
