class SplitMix64:
    """Small fixed generator, so that cases do not depend on the Python version."""

    def __init__(self, seed):
        self.state = seed & 0xFFFFFFFFFFFFFFFF

    def next64(self):
        self.state = (self.state + 0x9E3779B97F4A7C15) & 0xFFFFFFFFFFFFFFFF
        z = self.state
        z = ((z ^ (z >> 30)) * 0xBF58476D1CE4E5B9) & 0xFFFFFFFFFFFFFFFF
        z = ((z ^ (z >> 27)) * 0x94D049BB133111EB) & 0xFFFFFFFFFFFFFFFF
        return z ^ (z >> 31)

    def bits(self, count):
        value = 0
        for shift in range(0, count, 64):
            value |= self.next64() << shift
        return value & ((1 << count) - 1)

    def below(self, limit):
        return self.next64() % limit

    def between(self, low, high):
        return low + self.below(high - low + 1)
