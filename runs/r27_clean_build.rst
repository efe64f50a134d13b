Run r27: one build of the RTL with closed test registers after an expiry
========================================================================

Run r27 is one ``make signoff SIGNOFF_ARGS=--record`` in a fresh clone of
commit afdaec7 with an empty build folder, on 8 threads, from synthesis to
sign-off. Its RTL refuses test-register writes and starts while a test runs
or any of its fault reports is pending, so a kind 2 report of a watchdog or
hard-limit expiry names the core that its lane held during the test
(interface, Watchdog).

Run r26 stopped the same command at commit 9e02f58 in the clock-tree stage,
and run r27 differs from it only in that stage's script.

Run r26: stop in the clock-tree stage
-------------------------------------

The stage exited after 6 min 36 s with no message in its log, because the
Makefile sends the tool's standard output to ``/dev/null``. Run again with
the output kept, on run r26's placed database::

   cts: leaf sizing round 1, 101 leaves outside the window tried again
   Error: cts.tcl, 182 key "_d820e6268e550000_p_odb__dbInst" not known in dictionary

The leaf sizing gives each leaf buffer the smallest size that keeps its
registers' mean arrival within 2 ps of the BUFx12 tree and its slew within
that tree's worst. In a second round it tries the leaves still outside the
window at every size, and it took the best size from a table that holds
only sizes within the slew bound. Once the other leaves had changed size,
one leaf (``clkbuf_leaf_29_u_realign/bypass_clk``, a leaf of the bypass
register's gated branch) was over the bound at every size, the BUFx12
included, and had no entry.

Such a leaf now goes back to BUFx12, the size from which the window is
measured, and the stage names it (commit afdaec7). On run r26's placed
database the fixed stage ran to the end and restored that one leaf::

   cts: leaf sizing round 2, 29 leaves outside the window tried again, 1 over the slew bound at every size and restored: {clkbuf_leaf_29_u_realign\/bypass_clk}
   cts: 688 leaf buffers sized, 110 kept for port registers, furthest 3.9 ps from its first arrival, worst leaf slew 31.3 ps

Run r27's tree database equals that trial's byte for byte.

The placed timing (``build/place/timing_func.rpt``, which ``make signoff``
now writes) read +69.8 ps setup at SS and -11.0 ps hold at FF with ideal
clocks in runs r26 and r27, against the target of -47 ps.

Flow
----

.. list-table::
   :header-rows: 1

   * - stage
     - time
     - result
   * - synthesis, floorplan
     - 4 min 52 s, 47 s
     - cells 8,582.2 um2, die 188.464 x 301.542 um (as runs r24 and
       r25), utilization 47.8%
   * - placement
     - 18 min 1 s
     - setup +69.8 ps at SS, TNS 0, hold -11.0 ps at FF (ideal clocks)
   * - clock tree
     - 14 min 7 s
     - 2,194 hold buffers (run r25: 1,937); 22 port registers moved and
       one register off a trunk net; one leaf restored to BUFx12
   * - route
     - 1 h 59 min 42 s
     - global route without overflow, 497 hold buffers; detailed route
       18,165, 1,966, 1,158, 25, 2, 2 and 0 violations, peak 36.0 GB
   * - final
     - 1 min 58 s
     -
   * - sign-off extraction and slack
     - 14 min
     - setup -9.4 ps at SS on 27 NoC input endpoints
       (``noc_rx_data[46]``), hold -8.8 ps at FF on 12 endpoints
       (``lane[3]`` request_check to ``u_voter/read_data[258]`` SI)
   * - ECO
     - 6 min 23 s and 6 min 35 s
     - 371 swaps: 332 for input headroom (331 R to L, one L to SL), 6
       clock buffers L to SL on the clock path of port registers (worst
       59.9 ps from the mean, left at 44.5 ps), 32 L to R for hold and one
       clock buffer L to R for hold. The view read setup +17.8 ps and hold
       +3.0 ps.
   * - sign-off and own checks
     - 1 h 22 min after the ECO
     - SIGNOFF PASS, 28 passed; own checks pass

The whole command took 4 h 9 min (``real 249m24.884s``).

Sign-off
--------

::

   SIGNOFF PASS bitonto_itc: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   setup/func/SS 0.018037 ns (at least 0), noc_rx_data[115] to u_ingress/rx_data[115]$_DFF_P_/D
   hold/func/FF 0.00301 ns (at least 0), u_sequencer/threshold_pending[8]$_SDFF_PP0_/QN to u_voter/count_pattern[1]$_DFF_P_/SI
   port_skew/func/FF/clk 0.044537 ns (at most 0.04715), u_seed_store/bank[0].u_sram/request_addr[1]$_DFF_P_/CLK at 0.2673, mean 0.2228; 0 of 611 port registers over
   slew/func/TT 51.191 ps (at most 60), u_seed_store/bank[0].u_sram/request_addr[1]$_DFF_P_/CLK; 0 of 9166 pins over
   drop/VDD 1.449 % (at most 2.4), 9.13 mV at clkload154 (70.092, 102.33)
   VERDICT bitonto_itc: SIGNOFF PASS bitonto_itc: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record; own checks: pass

The lock check passed (3 of 3), the bench 15 of 15 with lines 99.045% and
branches 98.246%, mutants 30 of 30 and 20 of 20, gatesim 24 of 24. The own
checks passed: scan flush of 16 chains over 637 shift cycles, four-state
reset on the RTL and the ECO netlist, the BIST fault check (9 runs, 4
faults found), SLVT 16.9% of 63,866 cells, the floorplan and scan check,
and the IR map at 1.25 times the load (VDD 1.811%, VSS 1.642%).

.. list-table::
   :header-rows: 1

   * - figure
     - run r25 (restart from the tree)
     - run r27 (one build)
   * - setup at SS (func, bist)
     - +7.8 ps
     - +18.0 ps
   * - hold at FF (every mode)
     - +3.09 ps
     - +3.01 ps
   * - shift setup at SS
     - +2,238.6 ps
     - +2,695.9 ps
   * - port skew at FF, SS
     - 44.0 ps, 35.8 ps
     - 44.5 ps, 38.2 ps
   * - clock slew at TT
     - 49.3 ps
     - 51.2 ps
   * - static drop VDD, VSS (sign-off)
     - 1.31%, 1.30%
     - 1.45%, 1.31%
   * - own IR map at 1.25 times the load
     - 1.638%, 1.619%
     - 1.811%, 1.642%
   * - power
     - 77.01 mW
     - 76.98 mW
   * - cell area
     - 9,239.5 um2
     - 9,233.1 um2
   * - cells after routing, SLVT share
     - 63,673, 17.3%
     - 63,866, 16.9%
   * - ECO swaps
     - 42
     - 371

The worst VDD drop moved to a dummy load of the clock tree at (70.1,
102.3) um, beside the west lane column, and was not studied further. It
stays under the 2.4% bar.

Hand-off
--------

``make handoff`` on run r27's ECO database took 18 min 17 s and read the
nine SDCs back within 0.5 ps of sign-off (largest difference 0.000 ps).
``probes/integration/figures.sh`` on the same folders gave the port
groups in the flat func view: NoC inputs +18.0 ps setup at SS and +30.2 ps
hold at FF, NoC outputs +126.4 ps and +39.0 ps, fault outputs +264.8 ps and
+47.2 ps, scan inputs +19.3 ps setup at SS and +3.3 ps hold at FF
(``scan_in[15]``). The abstract is 188.464 x 301.542 um with 624 signal
pins, the same outline and pin positions as runs r24 and r25.

Not checked
-----------

No second build of commit afdaec7 was made. The BIST select path was not
read in this run's hand-off view (run r25: +57.8 ps at SS). The input
headroom of the ECO took 331 hold buffers from RVT to LVT, against 23 in
run r25, and sign-off's hold on those paths was not read one by one; the
worst hold at FF (+3.01 ps) lies on a sequencer to voter scan path. The
port registers near the SRAM clock leads again came out of routing far
from the mean (59.9 ps), and only the ECO's clock swaps bring them within
the limit. The worst static drop on VDD rose from 1.31% to 1.45% and was
not traced beyond its node. The Makefile still sends each stage's standard
output to ``/dev/null``, which hid run r26's error.
