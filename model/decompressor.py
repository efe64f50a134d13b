WIDTH = 128
CHAINS = 256
MASK = (1 << WIDTH) - 1

# x^128 + x^126 + x^101 + x^99 + 1
POLYNOMIAL = (1 << 128) | (1 << 126) | (1 << 101) | (1 << 99) | 1
FEEDBACK_TAPS = (127, 125, 100, 98)


def lfsr_step(state):
    feedback = 0
    for tap in FEEDBACK_TAPS:
        feedback ^= state >> tap
    return (state << 1 & MASK) | (feedback & 1)


def shifter_taps(chain):
    return chain % 128, (5 * chain + 17 + 64 * (chain // 128)) % 128, (13 * chain + 70) % 128


SHIFTER_TAPS = tuple(shifter_taps(chain) for chain in range(CHAINS))


def phase_shift(state):
    bits = 0
    for chain, (a, b, c) in enumerate(SHIFTER_TAPS):
        bits |= ((state >> a ^ state >> b ^ state >> c) & 1) << chain
    return bits


def window(seed, length):
    slices = []
    state = seed
    for _ in range(length):
        slices.append(phase_shift(state))
        state = lfsr_step(state)
    return slices


def stimulus(seeds, length):
    flits = []
    for seed in seeds:
        flits.extend(window(seed, length))
    flits.extend([0] * length)
    return flits
