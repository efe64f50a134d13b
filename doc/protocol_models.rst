Protocol models
===============

The realignment and the link protocol of BITONTO-ITC are model-checked in
Murphi with rumur. The message model covers the packets that cross the NoC
port in both directions during tests, aborts, resets and BIST runs. The
pipeline model covers the realign path from the noc_rx pin registers to the
voter read registers, cycle by cycle, at the depth fixed in the interface
specification. Both are run by ``protocol/run.sh``, which translates each
model, compiles the verifier with ``cc -O2 -mcx16`` and runs it on 4 threads
with a limit of five minutes. The script fails on any error, failed
invariant, deadlock, uncovered cover property, time-out or missing tool. The
generated C and the logs are placed under ``build/protocol`` unless
``MODEL_WORK`` names another directory.

Results
-------

The figures are those of ``protocol/run.sh`` with rumur 2025.02.02, once the
message model let the router deliver three flits after noc_rx_stop.

.. list-table::
   :header-rows: 1

   * - model
     - size
     - states
     - rules fired
     - run time (4 threads)
   * - messages
     - 3 lanes, window 4, 5 slices a test, 2 tags, egress queue 2, router buffer 3
     - 7,264,323
     - 41,176,198
     - 30 s
   * - realign
     - 3 lanes, window 4, lane buffer depth 4, slice numbers mod 8, 2-bit data
     - 502,562
     - 3,295,418
     - 9 s

Both sizes are the smallest at which the requests collide. The window equals
the buffer depth, as 64 and 64 do in the design, so a slice reuses the entry
of the slice four earlier. Eight slice numbers are enough because the
comparisons in I1 only need the modulus to exceed the window. Idle message
slots and pipeline registers are undefined, so they add no states.

Message model
-------------

The block issues stimulus into its 2-entry egress queue while fewer than
WINDOW issued slices are unvoted, and the flits leave on noc_tx to a router
that multicasts each one to the three cores of the group. The router raises
noc_tx_stop when it has room for exactly two more flits, and it may also
raise and hold it at any time. The block may present two flits after stop,
and a third is an overflow. Each core answers every stimulus flit in order
with its tag and index. The router delivers the responses of different cores
and the register writes of the control processor to noc_rx in any order.
While noc_rx_stop is 1 the router may still deliver three flits, as the
interface specification allows. Those are dropped in reset and processed
normally in the drain before a March run.

The control processor sends one register write at a time: a load of seeds
and signatures, a start with a tag, or an abort. It sends a start only while
no test runs, with a tag that no flit in the router or owed by a core
carries, which is the rule of the Start section of the interface
specification. The watchdog is a nondeterministic expiry while a sent slice is
unvoted and noc_tx_stop is 0, and the hard limit the same expiry with
noc_tx_stop at any value. rst_n and mbist_start can rise in any state.

The checks are listed below. A message that the receiving state does not
expect fails one of them.

.. list-table::
   :header-rows: 1

   * - check
     - fails when
   * - protocol error
     - a response with the test's tag is not its lane's next slice or was not sent, though every core is healthy
   * - ownership
     - a response of an earlier test is taken into the running test
   * - stop
     - the router gets a stimulus flit that it has no room for
   * - lane timeout
     - the watchdog or hard limit blames a lane for a slice whose stimulus never left the block
   * - stores
     - a start is accepted while the seeds or signatures were overwritten by BIST
   * - progress
     - a running test has no next message apart from the watchdog, abort or reset
   * - completion (cover)
     - no test ever ends with every slice voted

Pipeline model
--------------

One rule is one rising edge of clk. Its inputs are the flit on noc_rx (none,
a response of one lane, a start write or an abort write) and whether a
stimulus flit leaves on noc_tx. Edge e0 samples the pin registers. I1 checks
the running bit, the lane's progress entry r_j and sent_count, and finds
completion when the index equals the vote slice v and every other lane has
r_k different from v. Edge e1 updates r_j and v and loads the I2 registers
(ce, we, addr, wdata, bypass_lane, vote) and the configuration register.
Edge e2 applies the I2 action to the single-port lane buffers and loads the
bypass register, and the configuration write takes effect. Edge e3 loads the
voter read registers from rd_out or from the bypass register. The voter
stages V2 to V5 are kept as the age and test of the youngest vote in flight.

Each buffer entry holds the slice, data and test that own it, and it is
empty (undefined) when free. A write needs an empty entry, a vote read
empties it, and rd_out is undefined except in the cycle after a read. The
data of lane k for slice s is (s + k) mod 4, so a vote that takes another
lane's or another slice's flit fails the data check. A start frees every
entry, because the progress table restarts at slice 0 and no entry of the
old test is read again.

.. list-table::
   :header-rows: 1

   * - check
     - fails when
   * - ownership
     - a write meets an entry that holds an unvoted slice, or an entry holds a slice outside its lane's unvoted range
   * - data
     - a read register does not hold exactly the data of the vote slice from its lane, or takes an SRAM output that was not read
   * - order
     - votes reach the read registers out of slice order
   * - single port
     - a lane buffer is both accessed and bypassed in one vote
   * - abort
     - a vote of an aborted test reaches the counters
   * - progress
     - a running test has a full window, an empty pipeline and no lane that still owes a flit
   * - drain (cover)
     - four votes never follow in four consecutive cycles, which is the backlog drain with the lagging lane's flits back to back

What the models leave out
-------------------------

The message model has no register reads or status replies, no core outside
the group, no faulty core and no duplicate LANE_CORE values. Slice numbers do
not wrap in it, there is no pattern structure, and the fault reports are
checked only for lane timeouts. It has two tags instead of four. The router's
oldest-slice-first arbitration is not modeled, because it sets the drain rate
and not the correctness.

The pipeline model has no watchdog and no test end by done, so its tests end
by abort. Stale and outside-group responses are dropped in I1 without any
effect on the realign state, so they are the same as an empty cycle there.
The only faulty flit is a response that arrives before its stimulus has
left. The voter's arithmetic, the compactor and the BIST ports of the
wrappers are left out.

Decisions
---------

The following rules are left open by the interface specification and were
settled in the models. The first three are fixes of the counterexamples
below.

1. At the edge where an abort takes effect, the vote valid bits of I2, V1 to
   V5 and the compactor are cleared. The response in I1 at that edge is
   dropped as stale, as if it had arrived after the abort.
2. An abort, a watchdog or hard-limit expiry and mbist_start discard the
   stimulus in the stimulus register and the 2-entry egress FIFO. A stimulus
   flit is owed by the cores from the cycle it is presented on noc_tx, so the
   tag rule of the Start section then holds as written.
3. STATUS.seeds_loaded and STATUS.signatures_loaded clear when the March run
   begins, after the ingress drain, and not at the rising edge of
   mbist_start.
4. The issue window counts slices that entered the egress queue and are not
   voted. sent_count counts stimulus flits presented on noc_tx, is cleared by
   a start, and serves only the slice check and the watchdog.
5. A response counts as sent when sent_count covers its index during its I1
   cycle. A response sampled in the same edge at which its stimulus is
   presented is therefore taken.

Counterexamples
---------------

Each counterexample below was found on the design as the interface
specification and the micro-architecture describe it, and each becomes a
testbench run. Cycle c means the cycle in which the flit is on the noc_rx
port, so the pin registers sample it at the end of cycle c. A register write
takes effect at the end of cycle c+2.

Vote in flight at an abort
~~~~~~~~~~~~~~~~~~~~~~~~~~

Setting ``abort_flushes_votes`` to false in the pipeline model reproduces it.
The test runs with THRESHOLD 0, slices 0 to L-1 are voted, and slice L has
been sent. Lane 1 returns slice L with one bit that differs from lanes 0 and
2.

.. list-table::
   :header-rows: 1

   * - cycle
     - noc_rx
     - inside the block
   * - c
     - response, lane 0, slice L
     - 
   * - c+1
     - response, lane 1, slice L
     - 
   * - c+2
     - response, lane 2, slice L
     - 
   * - c+3
     - 
     - I1 finds completion, vote issued to I2
   * - c+4
     - 
     - lanes 0 and 1 read, lane 2 bypassed
   * - c+5
     - 
     - voter read registers loaded
   * - c+6
     - register write, CONTROL abort
     - vote in V2
   * - c+8
     - 
     - abort takes effect at the end of the cycle
   * - c+9
     - 
     - without the fix, DISAGREE 1 counts the slice and a kind 0 report for lane 1 follows

The testbench must see no fault report after the abort takes effect and
DISAGREE 1 unchanged from then on. A start written in cycle c+7 must find all
counts at 0.

Response directly behind an abort
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The same setting reproduces this case with the flush of the vote valid bits
in place but without the I1 gate.

.. list-table::
   :header-rows: 1

   * - cycle
     - noc_rx
     - inside the block
   * - c
     - response, lane 0, slice L
     - 
   * - c+1
     - response, lane 1, slice L
     - 
   * - c+2
     - register write, CONTROL abort
     - 
   * - c+3
     - response, lane 2, slice L
     - abort decoded in I1
   * - c+4
     - 
     - abort in the configuration register and the lane 2 flit in I1, and without the fix I1 takes the flit and issues the vote
   * - c+10
     - 
     - without the fix the vote reaches the counters

The testbench must see STALE_COUNT rise by 1 for the lane 2 flit, no fault
report and no change of any DISAGREE count.

Stimulus of an aborted test leaves after the next start
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Setting ``abort_empties_egress`` to false in the message model reproduces it.
The router holds noc_tx_stop so that the first stimulus of test A waits in
the egress queue.

.. list-table::
   :header-rows: 1

   * - step
     - ports
     - effect without the fix
   * - 1
     - seeds and signatures written, CONTROL start with tag 0
     - test A runs with tag 0
   * - 2
     - noc_tx_stop held at 1
     - stimulus slice 0 of A waits in the egress queue
   * - 3
     - CONTROL abort
     - A ends, its flit stays queued
   * - 4
     - CONTROL start with tag 0
     - accepted as test B, since no stimulus of A has left and no response carrying tag 0 is owed
   * - 5
     - noc_tx_stop falls
     - A's flit leaves with tag 0 and index 0 and is counted in sent_count of B
   * - 6a
     - noc_tx_stop rises again and is held
     - the hard limit blames every lane for B's slice 0, which never left
   * - 6b
     - the cores answer A's flit before B's slice 0 leaves
     - every lane is reported with kind 3
   * - 6c
     - the cores answer A's flit after B's slice 0 leaves
     - A's responses are voted as B's slice 0, and the responses to B's own slice 0 are reported with kind 3

The testbench must see no flit on noc_tx after the abort takes effect until
B's own slice 0, and no fault report in any of the three endings.

Seed write in the BIST drain
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Setting ``loaded_clears_at_march`` to false in the message model reproduces
it.

.. list-table::
   :header-rows: 1

   * - step
     - ports
     - effect without the fix
   * - 1
     - mbist_start rises with no test running
     - noc_rx_stop rises and the status bits clear
   * - 2
     - the router presents a register write to SEED 0 and one to SIGNATURE 0 in the two cycles after the one in which it first sees noc_rx_stop at 1
     - both are processed and set seeds_loaded and signatures_loaded
   * - 3
     - March run, then mbist_done rises
     - both memories hold the March background
   * - 4
     - CONTROL start
     - accepted, and the LFSR starts from an all-zero seed

The testbench must read STATUS.seeds_loaded and STATUS.signatures_loaded as 0
after mbist_done and see the start rejected with STATUS.start_rejected.
