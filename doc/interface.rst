BITONTO-ITC interface
=====================

BITONTO-ITC is reached over one full-duplex network-on-chip (NoC) port. The
control processor writes seeds, expected signatures and test registers with
register-write packets, reads registers with register-read packets, and starts
a test by writing the start bit. During a test the block sends stimulus flits
on the egress side and takes the cores' response flits on the ingress side.
Faults are reported on a separate sideband to the control processor. Every
output is driven by a register, and every input that switches is sampled by a
register at its pin.

The block has one clock (``clk``). All timing below counts rising edges of
``clk``. LANES is the number of cores in a test group and is fixed at build
time (``LANES = 9``).

Ports
-----

.. list-table::
   :header-rows: 1
   :widths: 22 6 6 66

   * - port
     - dir
     - bits
     - function
   * - ``clk``
     - in
     - 1
     - clock, 943 ps in operation, 10 ns (``scan_clk``) in scan shift
   * - ``rst_n``
     - in
     - 1
     - asynchronous reset, active low, released through a two-stage synchronizer
   * - ``noc_rx_valid``
     - in
     - 1
     - an ingress flit is present in this cycle
   * - ``noc_rx_hdr``
     - in
     - 26
     - ingress header
   * - ``noc_rx_data``
     - in
     - 256
     - ingress payload
   * - ``noc_rx_stop``
     - out
     - 1
     - the block asks the router to stop sending
   * - ``noc_tx_valid``
     - out
     - 1
     - an egress flit is present in this cycle
   * - ``noc_tx_hdr``
     - out
     - 26
     - egress header
   * - ``noc_tx_data``
     - out
     - 256
     - egress payload
   * - ``noc_tx_stop``
     - in
     - 1
     - the router asks the block to stop sending
   * - ``fault_valid``
     - out
     - 1
     - a fault report is present in this cycle
   * - ``fault_kind``
     - out
     - 2
     - kind of fault
   * - ``fault_core``
     - out
     - 6
     - core number of the faulty lane
   * - ``fault_pattern``
     - out
     - 8
     - pattern number, modulo 256
   * - ``scan_mode``
     - in
     - 1
     - test mode: bypasses the reset synchronizer, 0 in operation
   * - ``scan_en``
     - in
     - 1
     - scan shift enable, 0 in operation
   * - ``scan_in``
     - in
     - 16
     - scan chain inputs
   * - ``scan_out``
     - out
     - 16
     - scan chain outputs (tied low in the RTL, stitched in the layout)
   * - ``mbist_start``
     - in
     - 1
     - a rising edge starts a memory BIST run
   * - ``mbist_done``
     - out
     - 1
     - the last BIST run has ended
   * - ``mbist_fail``
     - out
     - 1
     - the last BIST run found a faulty macro

Flits
-----

A flit is transferred in every cycle in which its valid bit is 1. There is
no handshake. Each side has a stop signal instead, and the receiver must
accept every flit that is sent while it has not asked to stop and those that
Flow control allows after its stop.

Header
~~~~~~

.. list-table::
   :header-rows: 1

   * - bits
     - field
     - meaning
   * - 25:23
     - kind
     - packet kind (table below)
   * - 22:17
     - core
     - source core of a response or request, destination of a status packet
   * - 16:13
     - group
     - multicast group of a stimulus flit
   * - 12:11
     - tag
     - test tag, sent with stimulus and echoed in responses
   * - 10:1
     - index
     - slice number modulo 1024, or the register address
   * - 0
     - last
     - final slice of a pattern load (stimulus only)

.. list-table::
   :header-rows: 1

   * - kind
     - name
     - direction
     - payload
   * - 1
     - register write
     - ingress
     - value in the low bits (128 for a seed, 64 for a signature, 24 for a register)
   * - 2
     - register read
     - ingress
     - unused
   * - 3
     - status
     - egress
     - register value in bits 63:0, the rest 0
   * - 4
     - stimulus
     - egress
     - one shift slice, bit j for scan chain j of every core in the group
   * - 5
     - response
     - ingress
     - one response slice, bit j from scan chain j of the source core

An ingress flit of kind 0, 3, 4, 6 or 7 is dropped and sets STATUS.bad_kind.
Fields that a kind does not use are sent as 0 and ignored on receipt.

Flow control
~~~~~~~~~~~~

``noc_tx_stop`` is registered at its pin. When the router raises it in cycle
t, the block may still present a flit in cycle t and in cycle t+1, and presents
none from cycle t+2 until two cycles after ``noc_tx_stop`` falls. Flits wait
in the block while it is stopped, and no stimulus is lost or reordered.

``noc_rx_stop`` is 1 while the block is in reset and during a memory BIST run,
and 0 otherwise. The router may still present a flit in the cycle in which it
first sees ``noc_rx_stop`` at 1 and in the two cycles after it. Those flits
are processed during a BIST run and dropped in reset. The block never stops
its ingress for lack of space: response flits and register writes are
consumed at one per cycle in every state.

Register map
------------

Register addresses are the index field of register-write and register-read
packets. Writes to a read-only or unmapped address are ignored, and reads of
an unmapped address or of a seed or signature address return 0. A seed or
signature is written whole with one packet. A register takes the low bits of
the payload up to its width, and the higher bits are ignored.

.. list-table::
   :header-rows: 1
   :widths: 14 18 8 12 48

   * - address
     - name
     - bits
     - reset
     - function
   * - 0x000-0x1FF
     - SEED n
     - 128
     - kept
     - seed n of the LFSR (even seeds in bank 0, odd in bank 1), write only
   * - 0x200-0x2FF
     - SIGNATURE n
     - 64
     - kept
     - expected signature n, write only
   * - 0x300
     - CONTROL
     - 4
     - 0
     - write: bit 0 start, bit 1 abort, bits 3:2 tag. read: bit 0 running, bits 3:2 tag of the current or last test
   * - 0x301
     - STATUS
     - 16
     - 0
     - status bits (table below), write 1 to clear a sticky bit
   * - 0x302
     - GROUP
     - 4
     - 0
     - multicast group sent in the stimulus header
   * - 0x303
     - LENGTH
     - 10
     - 0
     - pattern length L in slices, 4 to 1023
   * - 0x304
     - PATTERNS
     - 8
     - 0
     - number of patterns P, minus 1
   * - 0x305
     - SEED_BASE
     - 9
     - 0
     - seed of pattern 0
   * - 0x306
     - SIGNATURE_BASE
     - 8
     - 0
     - signature of pattern 0
   * - 0x307
     - THRESHOLD
     - 24
     - 0
     - a lane is reported when its disagreement count exceeds this value
   * - 0x308
     - WATCHDOG
     - 24
     - 65536
     - cycles allowed for the oldest slice, paused while ``noc_tx_stop`` is 1
   * - 0x309
     - HARD_LIMIT
     - 24
     - 1048576
     - cycles allowed for the oldest slice, never paused
   * - 0x30A
     - LANE_COUNT
     - 4
     - LANES
     - read only
   * - 0x30B
     - MBIST_RESULT
     - LANES+3
     - 0
     - read only, fail bit of each macro in the last BIST run
   * - 0x30C
     - STALE_COUNT
     - 16
     - 0
     - responses dropped for their tag, saturating, a write clears
   * - 0x30D
     - OUTSIDE_COUNT
     - 16
     - 0
     - responses dropped from cores outside the group, saturating, a write clears
   * - 0x30E
     - PROTOCOL_COUNT
     - 16
     - 0
     - responses dropped for their slice number, saturating, a write clears
   * - 0x30F
     - REPORT_MASK
     - LANES
     - all ones
     - bit j at 0 masks the threshold reports of lane j (release 1.2)
   * - 0x310+j
     - LANE_CORE j
     - 6
     - j
     - core number of lane j, for j below LANES
   * - 0x320+j
     - DISAGREE j
     - 24
     - 0
     - disagreement count of lane j, saturating, read only

MBIST_RESULT bit j (j below LANES) is lane buffer j, bit LANES is seed bank 0,
bit LANES+1 seed bank 1 and bit LANES+2 the signature memory.

The test registers are GROUP, LENGTH, PATTERNS, SEED_BASE, SIGNATURE_BASE,
THRESHOLD, WATCHDOG, HARD_LIMIT, REPORT_MASK (from release 1.2) and LANE_CORE. They and the seeds and
signatures can be written only while no test runs. A write to any of them
during a test is dropped and sets STATUS.write_rejected. The test registers
also stay closed after a watchdog or hard-limit expiry until its fault reports
have left (see Watchdog). The LANE_CORE values
must differ. Where two lanes hold the same core number, that core's responses
go to the lower lane and the higher lane times out.

STATUS
~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 8 22 10 60

   * - bit
     - name
     - type
     - set when
   * - 0
     - running
     - read only
     - a test runs
   * - 1
     - done
     - result
     - the test ended after its last slice, with every fault report sent
   * - 2
     - seeds_loaded
     - read only
     - a seed was written since the last reset or BIST run
   * - 3
     - signatures_loaded
     - read only
     - a signature was written since the last reset or BIST run
   * - 4
     - aborted
     - result
     - the test ended by watchdog, hard limit, abort bit or BIST
   * - 5
     - bist_abort
     - result
     - the test was ended by ``mbist_start``
   * - 6
     - start_rejected
     - sticky
     - a start was written and not accepted
   * - 7
     - write_rejected
     - sticky
     - a write to a seed, signature or test register came during a test, or
       to a test register while an expired test's reports were leaving
   * - 8
     - read_dropped
     - sticky
     - a register read was dropped (see Register access)
   * - 9
     - silent_timeout
     - result
     - the watchdog or hard limit expired and no lane had delivered the oldest slice
   * - 10
     - signature_fail
     - result
     - a signature mismatched in this test
   * - 11
     - lane_fail
     - result
     - a lane was reported in this test
   * - 12
     - bad_kind
     - sticky
     - an ingress flit of a kind that the block does not take arrived
   * - 13
     - mbist_done
     - read only
     - copy of ``mbist_done``
   * - 14
     - mbist_fail
     - read only
     - copy of ``mbist_fail``
   * - 15
     - hard_timeout
     - result
     - the test ended by HARD_LIMIT

Writing 1 to a result or sticky bit clears it. An accepted start also clears
every result bit. A bit that is set at the edge at which a write of 1 clears
it stays set.

Register access
~~~~~~~~~~~~~~~

Register writes and register reads travel one pipeline in the order of
arrival. A write takes effect at the second edge after the pin registers sample it,
and a read returns the value that stands after every earlier write. A start
therefore acts only after every earlier write has reached its memory or
register, including a seed or signature written in the cycle before it.
Responses and other ingress flits travel the same pipeline, so a read sees
STALE_COUNT, OUTSIDE_COUNT, PROTOCOL_COUNT and STATUS.bad_kind after every
flit that arrived before it. A read sampled six or more edges after the
response that completes a slice sees that slice in DISAGREE.

A register read is answered by one status packet. Its core field is the core
field of the read, its index is the address and its other header fields are
0. One reply waits in the block at a time. A read is dropped, and sets
STATUS.read_dropped, when the previous reply has not been presented on
``noc_tx`` by the cycle after the one in which the read is sampled. A reply
goes ahead of every stimulus flit that has not yet entered the two-entry
egress queue, so at most two stimulus flits leave before it.

Tests
-----

Start
~~~~~

A write of 1 to CONTROL.start is accepted when no test and no BIST run is
active, no fault report of a test ended by the watchdog or hard limit is still
waiting, STATUS.seeds_loaded and STATUS.signatures_loaded are 1 and LENGTH is
at least 4. Otherwise it is dropped and sets STATUS.start_rejected. A second
start during a test is therefore rejected and leaves the test unchanged. A
start that takes effect at the edge that detects ``mbist_start`` is rejected
and sets STATUS.start_rejected. An accepted start clears the result bits,
the disagreement counts and the fault flags of every lane, takes the tag
from CONTROL bits 3:2 and sets STATUS.running. A write with both start and
abort is treated as an abort alone.

The control processor chooses the tag. It must choose one that no response
still owed by the group's cores can carry, because a response whose tag
matches is taken as part of the new test.

Stimulus
~~~~~~~~

A test of P patterns of L slices sends (P+1)L stimulus flits, numbered n = 0,
1, ... in the order sent. Slice n lies in window w = n div L at position k = n
mod L. Window w below P loads pattern w. It starts from seed (SEED_BASE + w)
mod 512, and its last slice has the last bit set, after which the cores
capture. Window P carries zeros and unloads the last pattern. The stimulus
header holds kind 4, core 0, the GROUP register, the tag and index n mod 1024.

The decompressor is a 128-bit Fibonacci LFSR with the feedback polynomial
x^128 + x^126 + x^101 + x^99 + 1. With state s[127:0], one step gives
s' = {s[126:0], s[127] ^ s[125] ^ s[100] ^ s[98]}. A window's first slice is
taken from the seed itself and each later slice from one more step. The phase
shifter forms slice bit j (0 to 255) as s[a] ^ s[b] ^ s[c], with a = j mod 128,
b = (5j + 17 + 64 (j div 128)) mod 128 and c = (13j + 70) mod 128.

At most 64 slices are queued or sent and not yet voted. The LFSR steps only
when its flit enters the egress queue, so stop and a full window pause the
stimulus without loss. A response is checked against the stimulus flits
presented on ``noc_tx`` up to and including the cycle in which the response
is sampled at its pin.

Responses and realignment
~~~~~~~~~~~~~~~~~~~~~~~~~

Every core returns one response flit for every stimulus flit, with the
stimulus index and tag. A response flit is checked in this order:

1. No test runs, or its tag differs from the test's: it is dropped and
   STALE_COUNT is incremented.
2. Its core matches no LANE_CORE register: it is dropped and OUTSIDE_COUNT is
   incremented.
3. Its index is not the next slice of its lane, or that slice has not been
   sent yet: it is dropped, PROTOCOL_COUNT is incremented, and the lane is
   reported with kind 3 if it was not reported with that kind before in this
   test.
4. Otherwise it is taken.

A response that is in decode at the edge at which the test ends, however it
ends, is dropped as stale. Only STALE_COUNT counts it, and it raises no
report. A response is in decode at the edge after the one at which the pin
registers sample it.

A slice is voted when every lane has delivered it, which can only happen at
the arrival of the last lane's flit. Slices are voted in order. A drained
backlog is voted at one slice per cycle when the lagging lane's flits arrive
back to back.

Vote
~~~~

For each bit j of a slice, the voted bit is the majority of the LANES lanes'
bits, and lane i disagrees at bit j where its bit differs from the voted bit.
The number of disagreeing bits of each lane is added to DISAGREE i, which
saturates at 2^24 - 1. Slices 0 to L-1 carry the cores' state from before the
test. They are voted but neither counted nor compacted.

Slice n of window w at least 1 belongs to pattern p = w - 1. Its voted slice
is folded to 64 bits (bits 63:0 XOR 127:64 XOR 191:128 XOR 255:192) and
compacted into a 64-bit MISR, which is 0 at the start of every pattern. With
state m and folded input d, m' = {m[62:0], 0} ^ (m[63] ? 0x1B : 0) ^ d, the
polynomial x^64 + x^4 + x^3 + x + 1. After the pattern's last slice, m is
compared with signature (SIGNATURE_BASE + p) mod 256.

The test ends after its last slice is voted and compared and every fault
report has been sent. STATUS.done is then set and STATUS.running cleared.

Watchdog
~~~~~~~~

While a test runs, two counters count the cycles since the last vote or
since the oldest slice was sent, whichever is later. Neither counter runs
while every sent slice has been voted, so a test that the router stops then
runs until it is aborted. The watchdog counter pauses in cycles in which the
registered ``noc_tx_stop`` is 1 and the test ends when it reaches WATCHDOG.
The hard counter never pauses and the test ends when it reaches HARD_LIMIT,
which also sets STATUS.hard_timeout. A response that completes the oldest
slice in the cycle in which a counter reaches its limit may or may not
prevent the expiry. The hard limit finds a core that stops taking stimulus:
the router then holds ``noc_tx_stop`` and the watchdog alone would wait for
ever. Either way every lane that has not delivered the oldest slice is
reported with kind 2. When no lane has delivered it, no lane is reported and
STATUS.silent_timeout is set.

The test ends at the edge at which a counter reaches its limit. STATUS.running
is cleared and STATUS.aborted set at that edge, and votes in flight, queued
stimulus and later responses are handled as at an abort. The kind 2 reports,
and any report that was already waiting, are then sent one per cycle. Until
the last of them has left, a start is rejected and a write to a test register
is dropped and sets STATUS.write_rejected, including one that takes effect at
the edge that registers the last report on ``fault_valid``. Every report
therefore carries the LANE_CORE value that its lane held during the test.
Seeds and signatures can be written in that time. CONTROL.abort does nothing,
and a rising edge of ``mbist_start`` starts its BIST run without setting
STATUS.bist_abort or discarding a report.

Abort
~~~~~

CONTROL.abort ends a running test at once. A rising edge of ``mbist_start``
does the same and also sets STATUS.bist_abort. Fault reports not yet sent are
discarded, none is sent after the abort, and STATUS.aborted is set. Votes in
flight are discarded too, so the DISAGREE counts stand as they were when the
abort took effect. A response that is in decode at that edge is dropped as
stale, and so is every later response of the test (see Responses and
realignment). Stimulus flits still
queued in the block are discarded, so every stimulus flit that a core sees
was presented on ``noc_tx`` before the abort. A queued status reply still
leaves. An abort with no test running does nothing.

A watchdog or hard-limit expiry ends the test in the same way, except that
its fault reports are sent (see Watchdog).

Endings at one edge
~~~~~~~~~~~~~~~~~~~

A test ends once. When two ways of ending take effect at the same edge, the
outcome is as follows.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - at one edge
     - outcome
   * - last slice voted and compared, every report sent, and CONTROL.abort
     - STATUS.done. The abort finds no test running.
   * - the same end and a rising edge of ``mbist_start``
     - STATUS.done, and the BIST run starts. STATUS.aborted and
       STATUS.bist_abort stay 0.
   * - a watchdog or hard-limit expiry and CONTROL.abort
     - the expiry alone: STATUS.aborted, STATUS.hard_timeout or
       STATUS.silent_timeout, and its kind 2 reports, which set
       STATUS.lane_fail as they leave.
   * - an expiry and a rising edge of ``mbist_start``
     - the expiry alone, and the BIST run starts. STATUS.bist_abort stays 0.
   * - CONTROL.abort and a rising edge of ``mbist_start``
     - the test ends with both STATUS.aborted and STATUS.bist_abort set, and
       the BIST run starts.

An expiry and the last vote cannot end a test at one edge, because the
counters run only while a sent slice is not voted. The edge at which a
rising edge of ``mbist_start`` takes effect is the one after the edge at
which the pin register first samples it at 1.

Fault reports
-------------

A fault report is one cycle with ``fault_valid`` at 1. Reports leave one per
cycle, and while several wait their order is free. Each lane is reported at
most once per kind in a test.

.. list-table::
   :header-rows: 1

   * - fault_kind
     - fault
     - fault_core
     - fault_pattern
   * - 0
     - DISAGREE j exceeded THRESHOLD
     - LANE_CORE j
     - pattern of the slice whose count passed the threshold
   * - 1
     - signature mismatch
     - 0
     - pattern whose signature mismatched
   * - 2
     - lane timeout
     - LANE_CORE j
     - pattern of the oldest slice
   * - 3
     - protocol error
     - LANE_CORE j
     - pattern of the oldest slice not yet voted, sent or not

fault_pattern is the pattern number modulo 256, and 255 for a slice of window
0. A signature mismatch is reported once for each pattern that mismatches.
Lane reports set STATUS.lane_fail, and a signature report
STATUS.signature_fail.

Report mask
~~~~~~~~~~~

REPORT_MASK is added in release 1.2. Before it, 0x30F is unmapped and reads
0. A group can hold a core that is already known to give wrong responses, and
its threshold reports would otherwise repeat in every test. Clearing its
lane's bit in REPORT_MASK stops them and leaves every other check of that lane
in place.

A read returns REPORT_MASK in bits LANES-1:0 of the reply and 0 above. It is
a test register, so a write during a test or while an expired test's reports
leave is dropped, leaves it unchanged and sets STATUS.write_rejected, and the
mask stays constant while a test runs.
Reset returns it to all ones. A BIST run and the start, end or abort of a test
leave it unchanged.

A lane whose bit is 0 (a masked lane) is treated as follows.

.. list-table::
   :header-rows: 1
   :widths: 34 66

   * - event
     - outcome
   * - DISAGREE j passes THRESHOLD
     - no kind 0 report and no STATUS.lane_fail for it. The lane still votes,
       DISAGREE j still counts and saturates, and unmasked lanes that pass the
       threshold in the same test are reported as before.
   * - the lane times out
     - reported with kind 2 and sets STATUS.lane_fail, as an unmasked lane.
       STATUS.silent_timeout counts every lane, masked or not.
   * - the lane breaks the slice order
     - reported with kind 3 and sets STATUS.lane_fail, and PROTOCOL_COUNT
       counts the response, as for an unmasked lane.
   * - a signature mismatches
     - reported with kind 1 and sets STATUS.signature_fail, unchanged.
   * - end of the test
     - a masked threshold report never waits, so the test ends with
       STATUS.done after its last slice is voted and compared, as if the lane
       had stayed under the threshold.
   * - abort, watchdog or hard limit
     - unchanged. Realignment, the watchdog and the hard limit treat every
       lane alike.
   * - reset in mid-test
     - the test ends without a report and REPORT_MASK returns to all ones.
   * - memory BIST run
     - REPORT_MASK is kept.
   * - every lane masked
     - no kind 0 report is sent. Kind 1, 2 and 3 reports and the end of the
       test are unchanged.

Kind 2 and 3 reports stay unmasked because a test cannot complete without
the lane's responses, and the report is the only record of why it ended.

Memory BIST
-----------

A rising edge of ``mbist_start`` starts a BIST run when none is active, and is
ignored during one. ``mbist_start`` is first sampled at the third edge at
which ``rst_n`` is high, and a run starts on a 1 that follows a 0 sampled at
or after that edge, so a pin held at 1 through reset starts no run.
``noc_rx_stop`` rises at the second edge after the edge at which the pin
register first samples ``mbist_start`` at 1, a running test is aborted, and
the ingress drains the flits that the router still sends. The controller
then runs March C- (up w0, up r0 w1, up r1 w0, down r0 w1, down r1 w0, up r0,
with all-zero and all-one words) on every macro in parallel. At its end
MBIST_RESULT holds the fail bit of each macro, ``mbist_fail`` is their OR,
``mbist_done`` rises and ``noc_rx_stop`` falls. Both outputs stay until the
next run starts, when they fall.

A run takes a fixed time. ``mbist_done`` rises at the 2,571st rising edge
after the edge at which the pin register first samples ``mbist_start`` at 1
(one edge to detect the start, 7 for the ingress to drain, 2,560 for March C-
on the 256-word macros and 3 to finish), and ``noc_rx_stop`` falls one edge
later. The 3 edges to finish cover the register stage in front of each macro
and the compare of the last read.

A BIST run overwrites every memory, and a passing run leaves every word at
0. STATUS.seeds_loaded and STATUS.signatures_loaded are cleared when the
March run begins, after the ingress has drained, so a seed or signature
written by a flit that followed the stop is cleared as well. A start is
then rejected until seeds and signatures are written again.

Reset
-----

``rst_n`` resets the whole block, since it has one clock domain. It asserts
asynchronously through the reset synchronizer and every other register resets
at the next edge. During reset ``noc_rx_stop`` is 1, ``noc_tx_valid``,
``fault_valid``, ``mbist_done`` and ``mbist_fail`` are 0, and arriving flits
are dropped. No port accepts a transfer while the logic behind it is in reset.
Memories keep their contents, but the seeds-loaded and signatures-loaded
status bits are cleared and the test registers return to their reset values.

The synchronizer releases the reset at the second edge at which ``rst_n`` is
high. ``noc_rx_stop`` falls at the third edge, and a flit presented in the
cycle after that edge is accepted. Memory BIST gives the first edge at which
``mbist_start`` is sampled after a reset. A reset in mid-test ends the test
without any report. Responses of that test that arrive afterwards are
dropped as stale while no test runs, and the next test needs a tag that they
cannot carry (see Start).

In scan mode (``scan_mode`` at 1) the synchronizer is bypassed and ``rst_n``
resets the block directly.

Integration requirements
------------------------

- The router must accept the two flits that may follow ``noc_tx_stop``.
- The router must present no flit to the block after the cycles that Flow
  control allows once it sees ``noc_rx_stop`` at 1.
- The router must deliver waiting response flits to the block oldest slice
  first, by the slice number in the header. The backlog drain of one slice
  per cycle rests on this. Under round-robin arbitration the drain slows to
  the lagging lane's share of the port.
- The core wrappers must echo the stimulus tag and index in each response.
- ``scan_mode`` and ``scan_en`` must be 0 in operation, and ``clk`` must be
  the 100 MHz shift clock whenever ``scan_en`` is 1.
