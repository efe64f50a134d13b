from .decompressor import CHAINS

COUNT_MAX = (1 << 24) - 1
MISR_MASK = (1 << 64) - 1

# x^64 + x^4 + x^3 + x + 1
MISR_FEEDBACK = 0x1B


def vote(slices):
    majority = len(slices) // 2 + 1
    voted = 0
    for bit in range(CHAINS):
        ones = sum(lane >> bit & 1 for lane in slices)
        if ones >= majority:
            voted |= 1 << bit
    return voted, [lane ^ voted for lane in slices]


def accumulate(count, flags):
    return min(count + flags.bit_count(), COUNT_MAX)


def fold(slice_bits):
    folded = 0
    for quarter in range(4):
        folded ^= slice_bits >> (64 * quarter) & MISR_MASK
    return folded


def misr_step(state, folded):
    feedback = MISR_FEEDBACK if state >> 63 & 1 else 0
    return (state << 1 & MISR_MASK) ^ feedback ^ folded


def signature(voted_slices):
    state = 0
    for slice_bits in voted_slices:
        state = misr_step(state, fold(slice_bits))
    return state
