BITONTO-ITC design review
=========================

The plan was reviewed against the requirements before design work, by
working concrete cases through it step by step: area and pin counts against
the floorplan, timing budgets across boundaries and corners, clock and power
plans, and the design's own hazards. Each finding below was shown with a
failing case. A second reading of the plan added DR11 to DR13, and the
setup reports of the layout runs added DR14. The change that DR14 makes to
the plan was reviewed in the same way, by working cases through the changed
RTL in simulation and against a routed database of the earlier RTL, which
added DR15 to DR17, and run r16 added DR18. The plan of release 1.2
(REPORT_MASK added by a functional ECO on the routed database) was reviewed
in the same way against the requirements, the plan and the released
specification, which added E1 to E3. The status
column says whether the covering test or run exists and passes on the design
as it stands (bench runs in ``signoff run --only lock,design,bench``), or is
planned and not yet run. A run's entry says what it measured.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 26 18 8

   * - id
     - failing case
     - severity
     - fix
     - covered by
     - status
   * - DR1
     - One lane released with a 64-slice backlog while the leading cores'
       new responses return after a short round trip. With round-robin
       arbitration at the port the backlog drains at about 6 cycles a
       slice, and the power window misses the peak.
     - high
     - Oldest-slice-first delivery of waiting responses is an integration
       requirement of the interface. The bench router arbitrates that way
       with a round trip of at least 16 cycles.
     - bench run ``test=workload``, figure drain_cycles_per_slice at most 1.0
     - passes
   * - DR2
     - A repeater register added to the write-data path only. Lane 5 writes
       slice s at cycle t and lane 6 completes s at t+1, so lane buffer 5
       sees the write and the read at one edge and returns slice s-64.
     - medium
     - The depth from I1 to the lane-buffer pins is one stage, and write
       data, address, enables, read issue and bypass travel in it together.
     - realign pipeline model (``make model``); bench run ``test=order``
     - passes
   * - DR3
     - Seed 510 written and start written in the next cycle. The write takes
       a deeper path than start to prefetch and meets the first prefetch of
       seed 0 at the even bank.
     - medium
     - Register writes and start travel one pipeline in order, and start
       takes effect at the same edge as a memory write.
     - bench run ``test=config``
     - passes
   * - DR4
     - LANES chosen after synthesis as 5 or 9. A west column of four lane
       buffers is 16 um too tall at LANES 5, and the east column 66 um too
       tall at LANES 9.
     - high
     - Columns are derived from LANES (ceil(LANES/2) west, floor(LANES/2)
       and the signature memory east) and the south band takes the rest.
     - floorplan stage and the floorplan check in CI
     - passes at LANES 9
   * - DR5
     - Seeds and signatures loaded, BIST run, then start (or BIST in
       mid-test). BIST leaves zeros, the LFSR sticks at zero, every
       signature mismatches and healthy cores are reported.
     - high
     - BIST aborts a running test with a status bit and no fault reports.
       BIST clears the stores-loaded status, and start is rejected until
       the stores are written again.
     - bench run ``test=mbist``
     - passes
   * - DR6
     - Configuration bank clock-gated by its write strobe and reset
       synchronously. The strobe is low in reset, the gate stays shut and
       the bank keeps its power-up value.
     - high
     - A gated bank with a reset value is also enabled by the internal
       reset.
     - gate-level simulation from all ones and random starts; four-state
       reset check (``tests/reset_x``)
     - four-state check passes on the RTL; gate-level runs not yet made
   * - DR7
     - Reset asserted with the window full. After release stale responses
       are reported as protocol errors of healthy cores, or accepted into
       the new test. A long ``noc_tx_stop`` fires the watchdog and reports
       every core.
     - medium
     - Test tag in the header, echoed by the cores, and stale responses
       dropped and counted. Watchdog paused while ``noc_tx_stop`` is 1. A
       slice that no lane delivered sets one status bit.
     - bench runs ``test=reset`` and ``test=stalls``
     - passes
   * - DR8
     - The BIST select held at 0 in func and 1 in bist, so the select
       switching at speed to the wrapper multiplexers is timed in neither
       mode.
     - medium
     - func puts no case analysis on the BIST select, and bist holds it at 1.
     - sign-off timing in func and bist, run r25, with the select free in
       func, and a report from the select register in run r25's record
     - passes: setup +7.8 ps at SS and hold +3.09 ps at FF in func and
       bist; the worst path from ``u_mbist/bist_active`` to a macro pin has
       +57.8 ps at SS in func (lane 7 ``wd_in[105]``)
   * - DR9
     - Drain window at SS. The fakeram Liberty's own clock power plus the
       estimates, and 15 bump sites on a die equal to the core, give about
       12 mV of drop in M8 and M9 alone against 15.1 mV for the whole grid.
     - high
     - Macros count at exactly the estimates (power analysis on Liberty
       copies without internal power). The die is chosen with the bump
       array, and strap density follows the load.
     - sign-off power and IR at the drain window, run r25 (77.0 mW, of
       which the macros are 35.9 mW), and the IR map at 1.25 times the load
     - passes: static drop VDD 1.31% and VSS 1.30% at the peak against
       2.4%, and 1.638% (VDD) and 1.619% (VSS) in the own map at 1.25
       times the load against 3%
   * - DR10
     - ``scan_en`` held at 0 in func and bist and at 1 in shift. The
       scan-enable network is then never timed, and sign-off rejects an
       inserted enable that keeps one value in every mode.
     - medium
     - shift holds only ``scan_mode`` at 1 and leaves ``scan_en`` free.
     - sign-off timing in shift, run r25, with ``scan_en`` free
     - passes: setup +2,238.6 ps at SS and hold +3.09 ps at FF
   * - DR11
     - A core stops taking stimulus. Its copies back up, the router holds
       ``noc_tx_stop``, and the watchdog, paused by stop, never expires,
       so the faulty core is never reported.
     - high
     - A hard limit that stop does not pause ends the test and reports
       every lane that has not delivered the oldest slice.
     - bench run ``test=stalls``
     - passes
   * - DR12
     - A reset of the block alone returns the tag to its initial value.
       Old responses of the reset test then match the next test's tag, core
       and slice numbers and are accepted, and the real responses are
       reported as protocol errors.
     - high
     - The tag is taken from the start write. The control processor, which
       keeps its state through the block's reset, chooses a tag that no
       outstanding response can carry.
     - bench run ``test=reset``
     - passes
   * - DR13
     - The group and length registers are rewritten during a test. Responses
       of the old lane core are then dropped as outside the group, a healthy
       core is reported under a core that was never tested, and a changed
       length gives false signature mismatches.
     - medium
     - Writes to every test register, the seeds and the signatures are
       rejected and flagged during a test, and so is a second start.
     - bench run ``test=config``
     - passes
   * - DR14
     - BIST write data at SS. The data bit is decoded from the mbist March
       element register (``element[0]`` against the read phase), like the
       write enable, enables and address, and fans out through each
       wrapper's multiplexers (fanout 14, then 122) to the ``wd_in``,
       ``we_in``, ``ce_in`` and ``addr_in`` pins of all twelve macros, whose
       clock pins lead the launch flop by about 75 ps. It was the worst
       setup path at SS in three of four full layout runs: -4.9 ps in run
       r08 (to lane 7 ``wd_in[79]``), negative before the ECO in run r13,
       and +8.6 ps in a repeat build of release 1.0 from
       ``u_mbist/element[2]`` to
       ``lane[5].u_buffer/u_sram/u_macro/wd_in[242]``.
     - high
     - Each wrapper registers the BIST request (enable, write enable,
       address, data and check strobe) one cycle before its multiplexers.
       The select stays the controller's single active register (DR8). The
       controller's tail grows to 2 cycles, and a BIST run to 2,571 edges.
     - bench run ``test=mbist`` (four BIST runs timed to the edge, one run
       cut by a reset, and a test on the words that the March run left at
       0); memory-fault check ``tests/mbist_faults/run.sh`` (a coupling
       fault in seed bank 0 that only the last read of the March run sees
       must set MBIST_RESULT bit 9 and ``mbist_fail``, and does not with a
       tail of 1 cycle; a stuck bit in lane buffer 4 and a coupling fault in
       lane buffer 6 set bits 4 and 6; a fault-free run after each must
       pass); setup at SS in ``bist`` and ``func`` of the next full layout
       run
     - bench and memory-fault check pass; in run r16 no BIST path is among
       the setup paths reported at SS in func or bist (worst +9.7 ps, a NoC
       input)
   * - DR15
     - The March run's last read reaches the sticky fail bits only through
       the added tail cycle, and nothing shows it. With the request stage in
       place and a tail of 1 cycle the RTL still passes the bench, yet a
       coupling fault in seed bank 0 (a falling write of bit 0 at word 0
       sets bit 0 of word 255), which only the final read of word 255
       sees, leaves ``mbist_fail`` at 0.
     - medium
     - A fault-injection check outside sign-off's bench, whose rules keep
       the bench outside the design. An inverted request data bit in a
       lane buffer inverts the written and the expected data alike, and the
       complemented March C- still finds the stuck and coupling faults. The
       function does not change either, because every vote read of a lane
       buffer follows the write of its slice, and the bench passes on such a
       design. The complemented run never writes 0 onto a stored 0, however,
       and so misses the check's write-disturb fault in lane buffer 2 (a 0
       written onto a stored 0 at word 40 sets bit 99). The true run finds
       it, because the check injects it after a run that left the words
       at 0.
     - memory-fault check ``tests/mbist_faults/run.sh``, and its damaged
       cases ``mbist_faults_short_tail`` and
       ``mbist_faults_inverted_lane_data`` in ``tests/bad_inputs/run.sh``
     - passes
   * - DR16
     - Nothing in the flow places the request registers beside their
       macros. On run r13's database the check flops of both seed banks and
       the signature SRAM sit beside the controller, 100 to 190 um from the
       seed banks, and a request register placed there removes only the
       decode (about 160 ps of the worst path) and keeps the wire and
       fan-out after it.
     - low
     - None in the flow. The decode was the part of the path that the
       register stage was for, and the wire after it then has a whole
       cycle less the macro's clock lead.
     - setup at SS from the request registers to the macro pins in the
       next full layout run
     - run r16: the worst path from the request registers to the macros
       has +264.2 ps at SS; where the placer put the registers was not read
   * - DR17
     - The BIST select's own path limits the gain. On run r13's database
       in func at SS the worst path from ``u_mbist/bist_active`` to a macro
       pin has +58.7 ps (lane 2 ``wd_in[106]``), against +16.5 ps for the
       worst element-to-data path, so the change gains at most about 42 ps
       before the select becomes the worst BIST path. bist mode holds the
       select by case analysis, so only func times it.
     - low
     - None. If more margin is needed, a copy of the select with a reset
       in each wrapper, with its case analysis moved in the bist
       constraints.
     - setup at SS in func through the wrapper multiplexer select in the
       next full layout run
     - run r16: no path through the select is among the reported setup
       paths at SS in func; a report through the select was not made.
       Run r25: the worst path from the select register to a macro pin has
       +57.8 ps at SS in func, in the hand-off's func SS view, which reads
       sign-off's worst setup and hold exactly
   * - DR18
     - The request registers join the scan chains, and in run r16 the hop
       from ``lane[1]`` ``request_addr[2]`` to ``request_we`` joins two
       clock leaves that sign-off's extraction puts 70 ps apart at FF,
       where the route stage's global-route estimate had 37 ps. Its hold
       misses by 19.6 ps before the ECO and by 11.2 ps after it, since its
       one hold buffer is already RVT.
     - high
     - The ECO swaps clock buffers for hold where a path's data cells
       have no slower flavour left: buffers that clock only the launching
       register become slower and those that clock only the capturing
       register faster, leaf buffers first, under the ECO's setup, hold
       and port-register limits. The cause stays: the parents of both
       leaves drive nets that span about 100 um and 180 um. Register
       clock arrivals at FF came out 8 to 43 ps earlier in the extraction
       than in the global-route estimate, and the hop's two ends lay at
       either end of that range.
     - sign-off hold at FF on r16's final database with the new ECO (run
       r17); two full builds at the release commit
     - passes: run r17 and the full build r18 (commit 226f63c) read hold
       +3.3 ps at FF, the hop not among the five worst paths (+6.1 ps in
       the ECO's view); the second full build r19 of 226f63c gave the
       same figures; run r20 (11ab63d, chains stitched by clock leaf after
       the tree) read hold +3.7 ps at FF after 37 hold swaps and no clock
       swap
   * - E1
     - LANES 9, lane 3's core is dead and masked. It never delivers slice
       0, the other lanes fill the 64-slice window, and the watchdog
       expires after 65,536 cycles. Were kind 2 masked too, the test
       would end with STATUS.aborted alone (no report, lane_fail,
       silent_timeout or done), and no pattern of the healthy cores would
       be compared. A masked core with a wrong index would end the same
       way through kind 3.
     - high
     - The mask suppresses kind 0 reports only. A masked lane that times
       out or breaks the slice order is still reported with kind 2 or 3
       and sets lane_fail (interface, Report mask).
     - patched bench: a masked lane that times out and one with a
       protocol error are reported, a masked lane over THRESHOLD is not
       while unmasked lanes are
     - passes on the patched RTL (runs ``mask_reports`` and ``mask``);
       gate-level runs not made, since the ECO has no netlist yet (run
       r23)
   * - E2
     - The released bench sweeps every register address from 0x32F down
       to 0x300 in its config and reset runs and expects 0 at the
       unmapped 0x30F. With REPORT_MASK reset to all ones the reply is
       0x1FF, so the bench and both gate-level runs fail on the patched
       RTL.
     - medium
     - The bench patch extends the bench's register model with
       REPORT_MASK (all ones after reset, unchanged by a write during a
       test). It is written from the specification, by another author
       than the RTL patch.
     - patched bench config and reset runs, and gatesim on the ECO
       netlist
     - config and reset pass on the patched RTL and fail on the released
       one; gatesim on the ECO netlist not run (run r23 wrote no ECO
       database)
   * - E3
     - Release 1.1 is commit c41e269, and the threshold-voltage ECO was
       changed after it (its guards read the worst slack from a path
       search). A clean build of the release 1.2 commit builds the ECO's
       start database with a stage that has never been through a full
       build.
     - medium
     - The base is release 1.1's flow with that fix. Its sign-off in the
       release 1.2 build is the fix's first full build, compared with
       release 1.1 (8 swaps, setup +31.9 ps at SS, hold +3.23 ps at FF).
     - the base's verdict in the release 1.2 ``make signoff``, with the
       comparison in its run record
     - passes: run r23's base gave SIGNOFF PASS with 8 swaps, setup
       +31.9 ps at SS and hold +3.23 ps at FF, and its final database
       equals run r22's byte for byte
