from .decompressor import FEEDBACK_TAPS, SHIFTER_TAPS, WIDTH, window


class Unsolvable(Exception):
    pass


def state_equations(length):
    # bit i of entry k is the seed mask that gives state bit i after k steps
    state = [1 << bit for bit in range(WIDTH)]
    states = []
    for _ in range(length):
        states.append(state)
        feedback = 0
        for tap in FEEDBACK_TAPS:
            feedback ^= state[tap]
        state = [feedback] + state[:-1]
    return states


def care_equation(states, position, chain):
    a, b, c = SHIFTER_TAPS[chain]
    state = states[position]
    return state[a] ^ state[b] ^ state[c]


def solve_seed(cube, length, fill=0):
    """Return a seed whose window meets every care bit of cube.

    cube maps (position, chain) to a bit. Seed bits left free by the
    equations are taken from fill.
    """
    states = state_equations(length)
    rows = {}

    for (position, chain), value in sorted(cube.items()):
        mask = care_equation(states, position, chain)
        for pivot, (row_mask, row_value) in rows.items():
            if mask >> pivot & 1:
                mask ^= row_mask
                value ^= row_value
        if mask == 0:
            if value:
                raise Unsolvable(f"care bit at slice {position}, chain {chain} contradicts the others")
            continue

        # keep the system fully reduced so that back substitution sees free bits only
        pivot = mask.bit_length() - 1
        for other, (row_mask, row_value) in rows.items():
            if row_mask >> pivot & 1:
                rows[other] = (row_mask ^ mask, row_value ^ value)
        rows[pivot] = (mask, value)

    pivots = 0
    for pivot in rows:
        pivots |= 1 << pivot
    seed = fill & ((1 << WIDTH) - 1) & ~pivots
    for pivot, (mask, value) in rows.items():
        bit = value ^ ((seed & mask).bit_count() & 1)
        seed |= bit << pivot
    return seed


def meets(seed, cube, length):
    slices = window(seed, length)
    return all((slices[position] >> chain & 1) == value for (position, chain), value in cube.items())


def random_cube(generator, length, care_bits, chains=len(SHIFTER_TAPS)):
    cube = {}
    while len(cube) < care_bits:
        place = (generator.below(length), generator.below(chains))
        if place not in cube:
            cube[place] = generator.bits(1)
    return cube
