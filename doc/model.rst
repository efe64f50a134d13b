BITONTO-ITC reference model
===========================

The reference model is a Python package (``model``) that follows the
BITONTO-ITC interface document bit for bit on the data path: the LFSR, the
phase shifter, the vote, the disagreement counters, the fold, the MISR and the
fault reports. It also models the cores under test with their test wrappers,
and it solves the seeds that make the test cases. The testbench does not run
Python. It reads the case files that the model writes into ``tests/cases/``,
and its own core wrappers follow the core model given below.

The package needs only the Python standard library (3.10 or later).

.. list-table::
   :header-rows: 1

   * - module
     - contents
   * - ``decompressor``
     - LFSR step, phase shifter, stimulus of a window and of a whole test
   * - ``solver``
     - feedback equations, seed solver, random test cubes
   * - ``core``
     - scan chains of one core, shift, capture and forced faults
   * - ``compactor``
     - vote, saturating counter, fold, MISR
   * - ``controller``
     - one test of a group from start to done, with fault reports and status
   * - ``generate``
     - the case files
   * - ``capacity``
     - fraction of random test cubes that the solver meets
   * - ``prng``
     - SplitMix64, used for every random choice

Decompressor
------------

The LFSR is the 128-bit Fibonacci register of the interface document, with
the feedback polynomial x^128 + x^126 + x^101 + x^99 + 1. One step is
s' = {s[126:0], s[127] ^ s[125] ^ s[100] ^ s[98]}. The polynomial is
primitive, which the model tests check from the factorisation of 2^128 - 1
(3, 5, 17, 257, 641, 65537, 274177, 6700417 and 67280421310721). The
bits inserted at s[0] obey u(n) = u(n-128) ^ u(n-126) ^ u(n-101) ^ u(n-99).

Slice bit j (0 to 255) is s[a] ^ s[b] ^ s[c] with the taps below. Slice 0 of a
window is taken from the seed and slice k from the state after k steps.

.. list-table::
   :header-rows: 1

   * - tap
     - state bit
     - chain 0
     - chain 1
     - chain 255
   * - a
     - j mod 128
     - 0
     - 1
     - 127
   * - b
     - (5j + 17 + 64 (j div 128)) mod 128
     - 17
     - 22
     - 76
   * - c
     - (13j + 70) mod 128
     - 70
     - 83
     - 57

The 64 (j div 128) term gives chains j and j + 128 different b taps. Without
it, 5 x 128 and 13 x 128 being multiples of 128, the two chains would always
receive the same stimulus bit, every fault-free signature would fold to 0,
and two care bits on chains j and j + 128 of one slice would have to agree.
No two chains share a tap set, and one slice has rank 128.

Core model
----------

A core has 256 scan chains of L bits. Position 0 of a chain is its scan-in end
and position L - 1 its scan-out end. After the cores are reset, bit (i, k) of
core c is 1 where (i + 3k + 5c) mod 7 is 0 and 0 elsewhere.

For each stimulus flit, response bit i is chain i at position L - 1. Every
chain then shifts one place toward L - 1 and position 0 takes stimulus bit i.
After a flit with the last bit has been shifted in, the core captures::

   new(i, k) = old(i, k) ^ (old((i + 1) mod 256, k) & old((i + 2) mod 256, (k + 1) mod L))

A fault (c, i, k, v) forces bit (i, k) of core c to v after every capture. It
has no effect on the state from before the test. A fault common to the group
is the same (i, k, v) on every core of the group. A forced bit leaves the core
at slice L - 1 - k of the next window, so it changes at most one response bit
per pattern, and only in patterns whose fault-free capture differs from v.

Vote and compaction
-------------------

Every slice is voted. Voted bit j is 1 when more than half of the LANES lanes
have bit j at 1, and lane i disagrees at bit j where its bit differs from the
voted bit. Slices of window 0 are voted but change neither the counters nor
the MISR. For a slice of window w at least 1 (pattern p = w - 1):

1. DISAGREE i grows by the number of disagreeing bits of lane i and saturates
   at 2^24 - 1.
2. A lane whose count exceeds THRESHOLD for the first time in the test is
   reported with kind 0 and pattern p.
3. The voted slice is folded (bits 63:0 ^ 127:64 ^ 191:128 ^ 255:192) and
   compacted into the MISR, which is 0 before the first slice of the pattern.
   With state m and folded input d, m' = {m[62:0], 0} ^ (m[63] ? 0x1B : 0) ^ d.
4. After the last slice of the pattern, m is compared with the expected
   signature of p, and a mismatch is reported with kind 1, core 0 and pattern
   p.

The test ends with STATUS.done. STATUS.signature_fail is set by a kind 1
report and STATUS.lane_fail by any other report. Timeouts and protocol errors
(kinds 2 and 3) depend on traffic and are checked by the testbench alone.

Seed solving
------------

Every bit of the window is a linear function of the seed over GF(2). The
solver keeps each of the 128 state bits as a mask of seed bits and steps the
masks with the feedback equation, so care bit (k, j) gives the equation
mask_k[a] ^ mask_k[b] ^ mask_k[c] = value. The equations of a test cube are
brought to reduced row echelon form by Gaussian elimination. An equation that
reduces to 0 = 1 makes the cube unsolvable. Seed bits that no equation
fixes are taken from a fill value, and every pivot bit then follows from its
row. This is the method of section 5.3.2 (Seed Calculation) of the thesis
Towards a Dependable Homogeneous Many-Processor System-on-Chip. The generator
expands every solved seed again and checks each care bit.

The table gives the fraction of random test cubes that the solver meets, from
400 cubes a row (``python3 -m model.capacity``). Up to about 100 care bits
almost every cube is met, on all chains or on chains 0 to 127 alone. From 120
care bits on, close to the 128 seed bits, most cubes are not.

.. list-table::
   :header-rows: 1

   * - care bits
     - L = 8, all chains
     - L = 8, chains 0 to 127
     - L = 16, all chains
     - L = 16, chains 0 to 127
   * - 20
     - 1.000
     - 1.000
     - 1.000
     - 1.000
   * - 40
     - 0.995
     - 1.000
     - 1.000
     - 1.000
   * - 60
     - 0.998
     - 1.000
     - 0.998
     - 1.000
   * - 80
     - 0.990
     - 1.000
     - 0.998
     - 1.000
   * - 100
     - 0.978
     - 1.000
     - 0.985
     - 1.000
   * - 110
     - 0.910
     - 0.980
     - 0.975
     - 0.983
   * - 120
     - 0.512
     - 0.573
     - 0.550
     - 0.635
   * - 128
     - 0.035
     - 0.055
     - 0.040
     - 0.037
   * - 140
     - 0
     - 0
     - 0
     - 0

Test cases
----------

``python3 -m model.generate`` writes every case from fixed generator seeds, so
the files are the same byte for byte on every run. Each pattern gets a random
test cube of 20 to 60 care bits over all 256 chains. An unsolvable cube is
replaced by the next one drawn. The fault-free run of the group gives the
expected signatures, and the run with the case's faults gives the expected
results.

.. list-table::
   :header-rows: 1

   * - case
     - L
     - P
     - THRESHOLD
     - GROUP
     - tag
     - SEED_BASE
     - SIGNATURE_BASE
     - LANE_CORE 0 to 8
   * - ``basic``
     - 8
     - 6
     - 0
     - 3
     - 1
     - 16
     - 8
     - 12, 3, 40, 7, 21, 33, 50, 26, 58
   * - ``faults``
     - 8
     - 12
     - 6
     - 9
     - 2
     - 505
     - 250
     - 5, 60, 17, 44, 9, 28, 63, 36, 2
   * - ``workload``
     - 16
     - 19
     - 0
     - 14
     - 3
     - 100
     - 40
     - 12, 3, 40, 7, 21, 33, 50, 26, 58
   * - ``long``
     - 40
     - 3
     - 0
     - 6
     - 0
     - 300
     - 120
     - 31, 8, 45, 19, 0, 54, 27, 11, 62

``basic``, ``workload`` and ``long`` are healthy groups and expect no report.
The ``workload`` case sends 320 stimulus slices. The ``long`` case has
patterns of 40 slices, so the slice position within a pattern passes 32. The
``faults`` case wraps both bases past the end of their memories and contains
three faults. The generator draws them until the first lane's fault flips more
patterns than the second's, and then sets THRESHOLD to the second lane's
count, so that lane ends exactly on the threshold and is not reported.

.. list-table::
   :header-rows: 1

   * - fault
     - cores
     - chain
     - position
     - value
     - patterns changed
   * - single core, lane 1
     - 60
     - 146
     - 2
     - 1
     - 2, 4, 5, 6, 8, 9, 10, 11
   * - single core, lane 4
     - 9
     - 41
     - 1
     - 1
     - 0, 3, 5, 6, 7, 9
   * - common
     - all nine
     - 50
     - 0
     - 1
     - 2, 4, 8, 10

.. list-table::
   :header-rows: 1

   * - expected result of ``faults``
     - value
   * - fault reports
     - 0x003c0a (kind 0, core 60, pattern 10), 0x010002, 0x010004, 0x010008, 0x01000a
   * - DISAGREE 0 to 8
     - 0, 8, 0, 0, 6, 0, 0, 0, 0
   * - STATUS & 0x0C02
     - 0x0C02

Case files
~~~~~~~~~~

Every file is read with ``$readmemh``. Its first line is a ``//`` comment
that names the generator command, and every following line holds one word in
lower-case hexadecimal, most significant digit first.

.. list-table::
   :header-rows: 1

   * - file
     - lines after the comment
     - word
     - contents
   * - ``params.hex``
     - 9 + LANES + 4F
     - 32 bits
     - LANES, L, P, THRESHOLD, GROUP, tag, SEED_BASE, SIGNATURE_BASE, LANE_CORE 0 to LANES - 1, F, then F faults as core, chain, position, value
   * - ``seeds.hex``
     - P
     - 128 bits
     - seed of pattern p, written to SEED (SEED_BASE + p) mod 512
   * - ``signatures.hex``
     - P
     - 64 bits
     - fault-free signature of pattern p, written to SIGNATURE (SIGNATURE_BASE + p) mod 256
   * - ``stimulus.hex``
     - (P + 1)L
     - 256 bits
     - every stimulus payload in the order sent, the last window zero
   * - ``expect.hex``
     - N + LANES + 2
     - 32 bits
     - N, the N fault reports as (kind << 16) | (core << 8) | pattern in ascending order, final DISAGREE 0 to LANES - 1, then STATUS & 0x0C02

P is the number of patterns, so the PATTERNS register takes P - 1. A common
fault is listed once for every core of the group, so the ``faults`` case has
F = 9.

Running
-------

The model tests run from the top of the checkout with either of these
commands::

   python3 -m unittest discover -s tests/model
   python3 -m pytest tests/model

They cover hand-computed LFSR, MISR, vote and capture steps, the
primitivity of the polynomial, solver round trips, and a regeneration of
``tests/cases/`` that must match the stored files exactly.
``tests/model/check_generated.sh`` makes the same comparison with ``diff``
and fails on any difference. After a change to the model, the cases are
written again with ``python3 -m model.generate``.
