BITONTO-ITC testbench
=====================

The testbench ``bitonto_itc_tb`` checks the block at its ports against the
BITONTO-ITC interface specification. It instantiates ``bitonto_itc`` as
``dut`` at its default LANES and surrounds it with models of the core test
wrappers, the neighbor router and the control processor. The expected
stimulus, fault reports, disagreement counts and result bits come from the
case files that the reference model writes (``tests/cases/basic``, ``faults``,
``workload`` and ``long``). Every other expectation is derived in the bench
from the specification. A run is selected with ``+test=NAME``, and the clock
period is taken from ``+period_ns`` (0.943 when absent). Several tests can
share one run as ``+test=NAME,NAME``, each after the first starting from a
reset of the block and of the bench. The last line of a passing run is
``BENCH PASS``. The first failed check prints ``BENCH FAIL``
with its reason and ends the run through ``$fatal``.

Structure
---------

Every model acts on the falling edge of ``clk``. It samples the outputs that
the block registered at the rising edge before and drives the inputs that the
block samples at the next rising edge, so no model races the design. A cycle
is the clock period that begins at a rising edge, and a flit is said to be in
cycle c when it is on the port during that cycle.

The five end-of-test runs (``expiry_flits``, ``after_expiry``,
``expiry_write``, ``two_endings`` and ``stale_decode``) count edges instead. Edge c is the
rising edge after the falling edge at which the bench's cycle count becomes c.
An input driven at that falling edge is sampled at edge c, and an output
registered at edge c is seen in cycle c+1. By the interface, a register write driven in cycle c therefore takes
effect at edge c+2, a rising edge of ``mbist_start`` driven in cycle c takes
effect at edge c+1, and a response driven in cycle c is in decode at edge
c+1.

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - part
     - function
   * - clock and reset
     - ``rst_n`` is low from time 0 and is asserted and released 0.3 of a
       period after a rising edge, so that it is asynchronous to the clock.
       One run also gives it a pulse shorter than a cycle.
   * - core wrappers
     - The LANES cores of the group and one core outside it follow the core
       model of the BITONTO-ITC reference model (section Core model),
       including the faults listed in the case. A core takes one stimulus
       flit per cycle, 4 cycles after the flit left the block, and its
       response becomes ready 12 cycles later with the stimulus tag and
       index. The round trip is therefore at least 16 cycles.
   * - router
     - It multicasts each stimulus flit into the input queue of every core
       of the group, and delivers ready responses to the block at one flit a
       cycle, oldest slice first. Lanes of one slice go in lane order, in
       rotation, in reverse or at random. It sends at most two flits after it
       sees ``noc_rx_stop``. It raises ``noc_tx_stop`` when a core's input
       queue has two free places left. A run can also stall a core, hold a
       lane's responses, stop at random or freeze all delivery.
   * - control processor
     - It sends register writes, register reads and raw flits from a command
       queue. It has priority over responses and keeps one read outstanding.
       A register model predicts the value of every readable address when
       the read is sent, from the writes before it and from the bench's own
       view of the test.
   * - checkers
     - They watch both directions of the NoC port, the fault sideband and
       the BIST outputs in every cycle, and read the registers at the end of
       every test.

The bench classifies each response it delivers in the order of the interface
specification (section Responses and realignment). It tracks each lane's next
slice and the slices voted, and from them the stale, outside and protocol
counts, the protocol-error reports and the slice that a timeout concerns. The
register model then holds the values that the block must return. To keep
these predictions exact, the bench delivers no response within a few cycles
of a start, an abort, a timeout, a BIST start or a reset. It also surrounds an
injected faulty flit with four idle cycles on each side.

The end-of-test runs are the exception. They send a flit in a chosen cycle,
ahead of all other ingress traffic, and set the expected counts and status
bits of such a flit themselves. Their short tests have seeds of their own
(LENGTH 4 or 10, one or two patterns) and signatures of 0. Every response
they send carries zeros, so the lanes never disagree and every signature
matches. Because the bench's tasks are inlined by Verilator, the test thread
of these runs only waits, and passes its requests to the falling-edge
process, which serves them before it drives the ingress.

Checks
------

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - check
     - rule
   * - reset
     - From the first edge after ``rst_n`` falls to the second edge at which
       it is high, ``noc_rx_stop`` is 1 and ``noc_tx_valid``, ``fault_valid``,
       ``mbist_done`` and ``mbist_fail`` are 0. ``noc_rx_stop`` is 0 after
       the third edge. Flits sampled in reset must have no effect.
   * - egress flow control
     - No flit in cycle c when ``noc_tx_stop`` was 1 in cycle c-2. The router
       queues would overflow otherwise, which is checked too.
   * - stimulus
     - Flits arrive in order, each with kind 4, core 0, the GROUP register,
       the test's tag, index n mod 1024 and the last bit of the last slice of
       each loading window. The payload must equal the case's stimulus. No
       flit beyond (P+1)L is allowed. Flit n must not leave before slice n-64
       has been completed at the port. No stimulus may leave outside a test,
       from the third cycle after an abort write, or after a timeout. In the
       end-of-test runs no flit may be registered at or after the edge at
       which the test ends.
   * - status packets
     - Exactly one per accepted read, with kind 3, the read's core and
       address and no other header field. Bits 255:64 are 0 and the value is
       that of the register model. At most four stimulus flits may leave
       between the read's decode and its reply.
   * - fault reports
     - Only inside a test and before the third cycle after an abort write.
       ``fault_core`` must be a lane's core (0 for kind 1) and
       ``fault_pattern`` below P or 255. A lane is reported once per kind and
       a pattern once per signature. The reports of a test must form exactly
       the expected multiset.
   * - noc_rx_stop and BIST
     - ``noc_rx_stop`` is 0 outside reset and BIST. It is 1 from the fourth
       cycle after ``mbist_start`` rises until ``mbist_done`` rises.
       ``mbist_done`` falls when a run starts and stays 1 after it ends.
       ``mbist_fail`` stays 0. ``mbist_done`` must rise exactly when the
       run length given in the interface specification (section Memory
       BIST) has passed.
   * - end of test
     - The fault reports, DISAGREE of every lane, STALE_COUNT, OUTSIDE_COUNT,
       PROTOCOL_COUNT, all 16 bits of STATUS and CONTROL are compared.
   * - lane count
     - Every run first reads LANE_COUNT and fails unless it equals the bench's
       LANES.

Runs
----

The twelve runs together take about 76,000 cycles, which is about a second
of Verilator time on the RTL.

.. list-table::
   :header-rows: 1
   :widths: 12 68 20

   * - run
     - content
     - design review
   * - workload
     - The workload case under sustained traffic. Lane 3 is held from
       stimulus flit 150 until 64 slices are unvoted and every other lane has
       delivered them all. It is then released, and its backlog drains while
       stimulus streams. Prints the figures below.
     - DR1
   * - faults
     - The faults case. Next, the odd lanes return inverted slices and are
       outvoted on every bit. This is followed by a register write that must
       leave the counts alone, and by an abort at each of 0 to 12 cycles
       after the first counted vote. Then lane j inverts bit i of slice n
       where (i + n) mod LANES equals j, from slice L + j on. Every lane
       thus differs from the vote at every bit position in some slice, and
       each lane passes THRESHOLD in a slice of its own. Last come a start and abort
       in one write inside window 0, and an abort with no test running.
     - 
   * - stalls
     - The faults case with random core stalls, lane holds, ``noc_tx_stop``
       pulses, random lane order and seed and signature bases that wrap.
       Then ``noc_tx_stop`` is held for 700 cycles against a WATCHDOG of 256,
       which must not expire. Last, a core stops taking stimulus, the router
       holds ``noc_tx_stop`` for good, and HARD_LIMIT (1,000) must end the
       test and report that lane.
     - DR7, DR11
   * - config
     - Reset values, register widths, read-only and unmapped addresses. Then
       the start rules (empty stores, signatures only, LENGTH 3, start with
       abort), a LENGTH 4 test aborted once its 8 flits are out and a test
       of the long case. A basic test follows, with the stores of pattern 0 written
       last and the start in the very next cycle. During it come a read amid
       the opening burst, a second start, writes to a seed, a signature and
       every test register, and a second read before the first reply. Next,
       a reply is held by ``noc_tx_stop`` while another read arrives. Last,
       a test is aborted while ``noc_tx_stop`` holds its first two stimulus
       flits in the egress queue. One of them is let go and a read reply is
       pushed behind the other. This is done twice, with the remaining flit
       in each of the two queue slots, and the second time the next test
       starts with the same tag before the discarded flit has left.
     - DR3, DR13
   * - reset
     - A reset in mid-traffic while writes arrive in every cycle of the
       reset, and a read in the first cycle after ``noc_rx_stop`` falls. The
       stale responses are counted. A start is rejected until one seed and
       one signature are written, and the next test uses the memories kept
       through reset and a new tag while old flits still arrive. Last comes a
       reset pulse shorter than a cycle.
     - DR7, DR12
   * - errors
     - A silent lane, every lane silent, a duplicate flit and a flit of kind
       6, and a missing flit. Then a flit for a slice not sent yet and one
       with index 1000, a core outside the group with a stale flit, two lanes
       holding one core number, and ingress flits of kinds 0, 3, 4, 6 and 7.
       Unused header fields and idle cycles carry random values.
     - 
   * - mbist
     - A passing run with register writes streaming until two flits after
       ``noc_rx_stop``. BIST between loading and start, with a seed and a
       signature written in the two flits after ``noc_rx_stop`` and a second
       rising edge of ``mbist_start`` that must not change the run time. The
       loaded bits of STATUS must then read 0 and a start must be rejected.
       Next, one seed and one signature are written and a basic test runs
       with SEED_BASE and SIGNATURE_BASE on words that only the March run
       wrote, in both seed banks and the signature memory. Its stimulus must
       be zero and it must end with no report. BIST in mid-test follows.
       Then a run is cut by a reset in mid-March with ``mbist_start`` held
       high, which must not start another run, and a test and a full run
       follow. Last comes a reset.
     - DR5, DR14
   * - order
     - The faults case three times, with lanes delivered in rotating,
       reversed and random order and per-lane delays. A lane buffer thus
       sees a write and a read of one address in consecutive cycles, with
       the completing lane changing from slice to slice.
     - DR2
   * - expiry_flits
     - No lane answers. The edge of a WATCHDOG 100 expiry is found from the
       edge of stimulus flit 0. With WATCHDOG 3 the test then ends while its
       stimulus still streams, and no flit may be registered at or after
       the expiry. The same with HARD_LIMIT.
     - 
   * - after_expiry
     - Every lane answers window 0 and lane LANES-1 slice L as well, so the
       other lanes time out under WATCHDOG 100. In the cycle after the
       first kind 2 report one of these follows. The lanes timed out answer
       slice L back to back (each counted as stale, DISAGREE unchanged, and
       STATUS.running 0 in a read sampled 2 edges after the first report).
       An abort must change nothing. A rising edge of ``mbist_start`` must
       set no bist_abort and lose no report. A start must be rejected. The
       first two are repeated with HARD_LIMIT. Last, a start taking effect
       at the edge after the last report must be accepted, and its test
       must end with STATUS.done alone.
     - 
   * - expiry_write
     - LENGTH 6, one pattern and WATCHDOG 100. Every lane answers slices 0
       to 5 and lane LANES-1 every slice, so the other lanes time out. A
       first test without a write gives the lane reported last, the number
       of kind 2 reports and the edge of the first. Then a write of 63 to
       that lane's LANE_CORE takes effect one edge before the first report,
       at the first report and at the last report. Each must be dropped and
       set STATUS.write_rejected, and the last report must carry the lane's
       own core. The same write one edge after the last report must be
       taken and set no write_rejected. Sign-off runs it in one entry with
       ``after_expiry``, because the bench takes at most 12 entries.
     - 
   * - two_endings
     - An abort is swept across the natural end, counted from the sampling
       edge of the last response. It must leave STATUS.done alone from the
       end on, and STATUS.aborted alone before it. A rising edge of
       ``mbist_start`` then takes effect one edge before, at and one edge
       after the end. The same follows for a HARD_LIMIT 60 expiry with lane
       0 silent from slice 3, where the expiry alone brings STATUS.hard_timeout
       and lane 0's kind 2 report, with ``mbist_start`` one edge before and
       at the expiry.
     - 
   * - stale_decode
     - A response from lane 0's core with a wrong index, and one from a
       core outside the group, in decode at the edge at which CONTROL.abort
       or ``mbist_start`` takes effect, at a WATCHDOG 60 expiry and at the
       natural end. Each must count in STALE_COUNT alone and raise no
       report. At the expiry and the natural end, one from outside the group
       in decode one edge earlier must count in OUTSIDE_COUNT.
     - 

Figures
-------

The workload run prints these figures. The bench cannot see votes, but each
vote made while the window holds 64 unvoted slices releases exactly one
stimulus flit. The figures are therefore measured on the stimulus flits at
the port.

.. list-table::
   :header-rows: 1
   :widths: 32 52 16

   * - figure
     - measured as
     - required
   * - ``lanes``
     - LANES of the bench
     - 
   * - ``sustained_cycles_per_slice``
     - cycles from stimulus flit 80 to 144, divided by 64
     - LANES
   * - ``drain_cycles_per_slice``
     - cycles from the first to the 64th stimulus flit released by the
       drain, divided by 63
     - at most 1.0
   * - ``drain_start_ns``, ``drain_end_ns``
     - times of those two flits at the port, the window of the peak workload
       for power and IR drop
     - 

Readings of the specification
-----------------------------

The bench reads these points of the interface specification as follows.

- A write on the port in cycle c takes effect at the end of cycle c+2
  (section Register access). After an abort written in cycle c, no stimulus
  flit or fault report may appear from cycle c+3 on. A vote in flight at
  that edge must not reach DISAGREE.
- The latency from ``mbist_start`` to the abort and to ``noc_rx_stop`` is
  not given. The bench allows 4 cycles for ``noc_rx_stop`` and 5 cycles for
  the last stimulus flit and report. ``noc_rx_stop`` may fall one cycle
  before ``mbist_done`` rises.
- After a watchdog or hard-limit expiry, no stimulus flit may leave, since
  the test ends as by an abort. The first timeout report must come between
  2 cycles before and 20 cycles after the limit has passed. The limit is
  counted from the later of the last completing response at the port and
  the oldest slice's stimulus flit.
- A reply leaves before waiting stimulus, but flits already in the egress
  queue and pin register may go first. The bench allows four.
- A read is dropped while the previous reply has not yet appeared on
  ``noc_tx``, including a reply held there by ``noc_tx_stop``.
- A register write sets only the register's own width, and higher payload
  bits are ignored.
- Unused header fields, payload bits above 127 and the port in idle cycles
  may carry any value and must be ignored.
- The pattern of a protocol error is that of the oldest unvoted slice once
  every earlier flit has been processed.
- The core outside the group receives the group's stimulus from the router
  and answers it.
- The interface ties an expiry to the oldest slice's send or the last vote,
  and a natural end to the last vote, and neither is seen at the ports. The
  end-of-test runs find the edge of such an ending with an abort swept
  across it, one short test for each edge. An abort that takes effect
  before the edge must end the test alone, and one at the edge or later must
  leave the other ending alone (section Endings at one edge). The sweep goes
  one edge past the first change, and the edge it finds is then used for
  ``mbist_start`` and for responses in decode. It assumes that the edge lies
  a fixed number of edges after stimulus flit 0 plus the limit, or after
  the last response, from one test to the next.
- A stimulus flit registered at the edge at which the test ends has left
  after the end.
- The kind 2 reports of an expiry leave in consecutive cycles. The last has
  left once its cycle is over, so a start that takes effect at the next edge
  must be accepted.

Not checked
-----------

- A BIST run that finds a faulty macro (``mbist_fail``, MBIST_RESULT fail
  bits), since the bench may not reach inside the block. These runs are made
  by the memory-fault check of the BITONTO-ITC checks outside sign-off, with
  a coupling fault in seed bank 0 that only the last read of the March run
  sees, and a stuck bit and a coupling fault in two lane buffers.
- Saturation of the 16-bit drop counters and the 24-bit disagreement
  counters, and slice numbers that wrap at 1024.
- Scan shift, ``scan_mode`` and ``scan_out``.
- LANES of 5 and 7. The bench runs at the design's LANES of 9. The
  end-of-test runs are written for any LANES from 5 up.
- A start that takes effect at the edge that registers the last kind 2
  report on ``fault_valid``, which the interface rejects.
- A write to a test register other than LANE_CORE, and seed or signature
  writes, while an expiry's reports leave, and the same window after a
  HARD_LIMIT expiry. The register model's window counts only the expiry's
  own kind 2 reports, not a report already waiting at the expiry.
- The edge of the first kind 2 report in ``expiry_write`` is measured on the
  design itself in its first test, so that run checks only that the edge
  stays the same from test to test.
- A CONTROL write that changes the tag bits without a start.
- Unknown values on outputs, when the bench runs in a two-state simulator.

Building and running
--------------------

The bench builds with the RTL, the SRAM models and a run-time model of the
kit's ICGx1 cell that stays outside the repository::

    verilator --binary --timing -j 4 --top-module bitonto_itc_tb \
      icg_model.v rtl/*.sv rtl/models/*.sv tb/bitonto_itc_tb.sv
    obj_dir/Vbitonto_itc_tb +test=workload +period_ns=0.943

Runs start from the project's root, where the case files are found. A run
with ``+seed=N`` changes the random stalls of the stalls run. The report-mask
patch joins its runs to others (``+test=config,mask`` and
``+test=faults,mask_reports``), since sign-off allows twelve runs.

The router queues are declared over a power of two of core slots. With the
ten slots of LANES = 9 (the group and one core outside it), Verilator 5.046
popped an empty copy of the queue, so every response left with a zero
header.
