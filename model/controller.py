from dataclasses import dataclass

from .compactor import accumulate, fold, misr_step, vote
from .core import Core
from .decompressor import stimulus

THRESHOLD_EXCEEDED = 0
SIGNATURE_MISMATCH = 1

STATUS_DONE = 1 << 1
STATUS_SIGNATURE_FAIL = 1 << 10
STATUS_LANE_FAIL = 1 << 11


@dataclass(frozen=True)
class Setup:
    lane_cores: tuple
    length: int
    patterns: int
    threshold: int
    group: int
    tag: int
    seed_base: int
    signature_base: int


@dataclass(frozen=True)
class Fault:
    core: int
    chain: int
    position: int
    value: int


@dataclass
class Outcome:
    stimulus: list
    voted: list
    signatures: list
    counts: list
    reports: list
    status: int


def report_word(kind, core, pattern):
    return kind << 16 | core << 8 | pattern


def run_test(setup, seeds, signatures=None, faults=()):
    """Run one test through the cores and the controller.

    Without signatures no compare is made, which is how the fault-free
    expected signatures are found.
    """
    length = setup.length
    faults = [(fault.core, fault.chain, fault.position, fault.value) for fault in faults]
    cores = [Core(number, length, faults) for number in setup.lane_cores]
    flits = stimulus(seeds, length)

    counts = [0] * len(cores)
    reported = set()
    reports = []
    voted_slices = []
    measured = []
    misr = 0

    for index, flit in enumerate(flits):
        window, position = divmod(index, length)
        last = window < setup.patterns and position == length - 1
        responses = [core.shift(flit, last) for core in cores]
        voted, flags = vote(responses)
        voted_slices.append(voted)
        if window == 0:
            continue

        # counts and threshold
        pattern = window - 1
        for lane, core in enumerate(cores):
            counts[lane] = accumulate(counts[lane], flags[lane])
            if counts[lane] > setup.threshold and lane not in reported:
                reported.add(lane)
                reports.append((THRESHOLD_EXCEEDED, core.number, pattern % 256))

        # signature
        if position == 0:
            misr = 0
        misr = misr_step(misr, fold(voted))
        if position == length - 1:
            measured.append(misr)
            if signatures is not None and misr != signatures[pattern]:
                reports.append((SIGNATURE_MISMATCH, 0, pattern % 256))

    status = STATUS_DONE
    if any(kind == SIGNATURE_MISMATCH for kind, _, _ in reports):
        status |= STATUS_SIGNATURE_FAIL
    if any(kind != SIGNATURE_MISMATCH for kind, _, _ in reports):
        status |= STATUS_LANE_FAIL
    return Outcome(flits, voted_slices, measured, counts, reports, status)
