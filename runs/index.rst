Runs
====

Each row is a run that decided something. Slack is at SS in func (bist gave
the same figures), in ps. Runs before the clock tree use ideal clocks.

.. list-table::
   :header-rows: 1

   * - run
     - LANES
     - stage reached
     - setup WNS
     - setup TNS
     - hold WNS
     - overflow
     - DRC
     - cell area (um2)
     - record
   * - r01
     - 5, 7, 9
     - synthesis
     -
     -
     -
     -
     -
     - 7,285 at LANES 9
     - r01_lanes.rst
   * - r02
     - 7
     - detailed placement
     - +60.9
     - 0
     - -9.5
     - 0.37% (placer estimate)
     - not run
     - 6,798 with scan
     - r02_place_lanes7.rst
   * - r03
     - 9
     - detailed placement
     - +65.3
     - 0
     - -6.7
     - 0.41% (placer estimate)
     - not run
     - 8,368 with scan
     - r03_place_lanes9.rst
   * - r04
     - 9
     - detailed route, not saved (trial, older netlist)
     - -94.1 (rst_n only; +2.7 elsewhere), at global route
     - -188.1
     - -1.1 at FF
     - none
     - 9 router markers (M4 spacing at abutting macros)
     -
     - r04_backend_trial.rst
   * - r05
     - 9
     - detailed placement
     - -75.5 (one net; bist +57.3)
     - -231.0
     - not reported
     - 0.52% (placer estimate)
     - not run
     -
     - r05_place_head.rst
   * - r06
     - 9
     - detailed route, stopped by the machine at iteration 2
     - -9.8 at global route (flow constraints)
     -
     - -4.1 at global route
     - none
     - 1,308 router violations at iteration 2
     -
     - r06_first_pass.rst
   * - r07
     - 9
     - global route (port buffers)
     - -2.4 at global route (flow constraints)
     - -18.7
     - +4.4 at global route
     - none
     - not run
     -
     - r07_port_buffers.rst
   * - r08
     - 9
     - GDS and full sign-off (SIGNOFF FAIL: ir, slack, clocks, electrical)
     - -4.9 (sign-off, SS)
     - -30.8 (sign-off, SS)
     - -5.7 (sign-off, FF)
     - none
     - 0 router violations; drc check passes
     - 9,168 (64,200 cells)
     - r08_first_full_pass.rst
   * - r09
     - 9
     - ECO on r08, stopped in detailed routing (iteration 0: 1,550 violations)
     - no violator left at 5 ps margin (ECO session, sign-off parasitics)
     -
     - +5.2 (ECO session)
     -
     - not run
     -
     - r09_eco_attempt.rst
   * - r10
     - 9
     - second full pass: outline to the goal, row-end straps, sign-off
     - see record
     - see record
     - see record
     - 0
     - 0 router violations
     - see record
     - r10_second_full_pass.rst
   * - r11
     - 9
     - ECO trial on r08, routing only the 135 changed nets (first pass
       17.5 min on 4 threads, 583 violations)
     -
     -
     -
     -
     - see record
     -
     - r11_eco_trial.rst
   * - r12
     - 9
     - build from an empty folder to GDS, ECO with clock repeaters and two
       check rounds, full sign-off of the ECO database
     - +7.2 (sign-off, ECO database)
     - 0
     - -4.9 at FF (3 endpoints)
     - 0
     - 33 routing markers, 2 drc markers
     - 9,234
     - r12_clean_build.rst
   * - r13
     - 9
     - one ``make signoff`` from an empty folder at 779fa41: GDS, ECO by
       threshold-voltage swaps, full sign-off (SIGNOFF PASS)
     - +21.0 (sign-off, ECO database)
     - 0
     - +3.0 at FF
     - 0
     - 0 (drc, lvs and routing pass)
     - 9,235
     - r13_full_pass.rst
   * - r14
     - 9
     - placement and clock tree from run r13's floorplan, chain ends on the
       free-running clock
     - +16.3 (clock tree stage, flow constraints)
     - 0
     - +8.4 at FF
     -
     - not run
     -
     - r14_scan_ends.rst
   * - r15
     - 9
     - route stage's global part twice and clock-tree stage four times from
       run r13's databases, to find where two builds of one commit part
     - as run r13 (global route repeats)
     -
     -
     - 0
     - not run
     -
     - r15_repeatability.rst
   * - r16
     - 9
     - one ``make signoff`` from an empty folder at 5caead2 (chain ends,
       BIST request stage, ECO timing view, no mirroring): GDS, ECO, full
       sign-off (SIGNOFF OPEN, 27 passed)
     - +9.1 (sign-off, ECO database)
     - 0
     - -11.2 at FF (1 scan hop)
     - 0
     - 0 (drc, lvs and routing pass)
     - 9,303
     - r16_full_build.rst
   * - r17
     - 9
     - ECO of 273dfc2 (clock swaps for hold) on run r16's final database,
       then sign-off's parasitics, electrical, slack, corners and clocks
       checks
     - +9.3 (sign-off)
     - 0
     - +3.3 at FF
     - as r16
     - not run
     - as r16
     - r17_eco_clock_swaps.rst
   * - r18
     - 9
     - one ``make signoff`` from an empty folder at 226f63c: GDS, ECO,
       full sign-off (SIGNOFF PASS, 28 passed), release run, hand-off
     - +9.3 (sign-off, ECO database)
     - 0
     - +3.3 at FF
     - 0
     - 0 (drc, lvs and routing pass)
     - 9,303
     - r18_release_build.rst
   * - r19
     - 9
     - second ``make signoff`` from an empty folder at 226f63c on a new
       machine: SIGNOFF PASS, 29 passed, figures equal to r18's; hand-off
       read-back
     - +9.3 (sign-off, ECO database)
     - 0
     - +3.3 at FF
     - 0
     - 0 (drc, lvs and routing pass)
     - 9,303
     - r19_repeat_build.rst
   * - r20
     - 9
     - ``make signoff SIGNOFF_ARGS=--record`` from an empty folder at
       11ab63d, scan chains by leaf and M2 half free: SIGNOFF PASS, 28
       passed; 1,707 fewer hold buffers, detailed route 1 h 13 min
     - +12.6 (sign-off, ECO database)
     - 0
     - +3.7 at FF
     - 0
     - 0 (drc, lvs and routing pass)
     - 9,181
     - r20_power_pass.rst
   * - r21
     - 9
     - ``make signoff SIGNOFF_ARGS=--record`` from an empty folder at
       8ffb5c5, tree buffers over the strap pairs and tree-stage margins
       from the measured gap: SIGNOFF PASS, 27 passed (lock run after it);
       drop VDD 1.27%, VSS 1.32%
     - +16.1 (sign-off, ECO database)
     - 0
     - +3.15 at FF
     - 0
     - 0 (drc, lvs and routing pass)
     - 9,171
     - r21_ir_margins.rst
   * - r22
     - 9
     - ``make signoff SIGNOFF_ARGS=--record`` from an empty folder at
       c41e269, leaf buffers sized to their loads and SRAM hold margins by
       endpoint kind: SIGNOFF PASS, 28 passed; drop VDD 1.24%, VSS 1.29%,
       power 76.48 mW
     - +31.9 (sign-off, ECO database)
     - 0
     - +3.23 at FF
     - 0
     - 0 (drc, lvs and routing pass)
     - 9,120
     - r22_leaf_sizing.rst
   * - r23
     - 9
     - base from an empty folder (final database equal to r22's), SIGNOFF
       PASS, 28 passed; report-mask ECO: 419 cells added, 831 nets
       rerouted, detailed route stopped by hand with 207 violations after
       11 iterations, no ECO database
     - +31.9 (sign-off, base); ECO +8.1 on the global-route estimate
     - 0
     - +3.23 at FF (base)
     - 0
     - ECO: 207 router violations
     - 9,120 (base)
     - r23_report_mask.rst
   * - r24
     - 9
     - ``make signoff SIGNOFF_ARGS=--record`` from an empty folder at
       7551e69 (sign-off at d06e1cd), RTL with the repaired test endings:
       SIGNOFF FAIL, 25 passed, setup and clock slew failed; own checks
       pass; drop VDD 1.29%, VSS 1.30%, power 77.03 mW
     - -5.6 (sign-off, ECO database)
     - -6.0
     - +3.08 at FF
     - 0
     - 0 (drc, lvs and routing pass)
     - 9,241
     - r24_test_endings.rst
   * - r25
     - 9
     - clock tree to sign-off on run r24's placement, at fae7aaf (tree and
       route) and 544b0cb (from the final stage on): registers off trunk
       nets, ECO view with sign-off's port budgets; SIGNOFF PASS, 28
       passed, own checks pass; drop VDD 1.31%, VSS 1.30%, power 77.01 mW
     - +7.8 (sign-off, ECO database)
     - 0.0
     - +3.09 at FF
     - 0
     - 0 (drc, lvs and routing pass)
     - 9,239.5
     - r25_eco_view.rst
   * - r26
     - 9
     - ``make signoff SIGNOFF_ARGS=--record`` from an empty folder at
       9e02f58, RTL with test registers closed while an expiry's reports
       leave: stopped in the clock-tree stage (second leaf-sizing round,
       a leaf with no size inside the slew bound); placed setup +69.8 ps
     - +69.8 (placed)
     - 0.0
     - -11.0 (placed, ideal clocks)
     -
     -
     - 8,582 (synthesis)
     - r27_clean_build.rst
   * - r27
     - 9
     - ``make signoff SIGNOFF_ARGS=--record`` from an empty folder at
       afdaec7 (leaf restore in the clock-tree stage): SIGNOFF PASS, 28
       passed, own checks pass; drop VDD 1.45%, VSS 1.31%, power 76.98 mW
     - +18.0 (sign-off, ECO database)
     - 0.0
     - +3.01 at FF
     - 0
     - 0 (drc, lvs and routing pass)
     - 9,233.1
     - r27_clean_build.rst

``signoff.csv`` holds the main figures of the last full sign-off run that
passed (run r27), written by ``signoff run --record`` (``make signoff SIGNOFF_ARGS=--record``); it is
generated and is not edited by hand.
