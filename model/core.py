from .decompressor import CHAINS

ALL_CHAINS = (1 << CHAINS) - 1


def rotate_down(bits, places):
    # bit i takes bit (i + places) mod 256
    return (bits >> places | bits << (CHAINS - places)) & ALL_CHAINS


class Core:
    """Test wrapper view of one core: positions[k] holds bit k of every chain."""

    def __init__(self, number, length, faults=()):
        self.number = number
        self.length = length
        self.faults = [(chain, position, value) for core, chain, position, value in faults if core == number]
        self.positions = []
        for position in range(length):
            bits = 0
            for chain in range(CHAINS):
                if (chain + 3 * position + 5 * number) % 7 == 0:
                    bits |= 1 << chain
            self.positions.append(bits)

    def shift(self, slice_bits, last=False):
        response = self.positions[-1]
        self.positions = [slice_bits] + self.positions[:-1]
        if last:
            self.capture()
        return response

    def capture(self):
        old = self.positions
        length = self.length
        new = []
        for position in range(length):
            neighbour = rotate_down(old[position], 1)
            diagonal = rotate_down(old[(position + 1) % length], 2)
            new.append(old[position] ^ (neighbour & diagonal))

        for chain, position, value in self.faults:
            new[position] = new[position] & ~(1 << chain) | value << chain
        self.positions = new
