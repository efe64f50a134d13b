Run r24: full build of the repaired test endings
================================================

Run r24 is one ``make signoff SIGNOFF_ARGS=--record`` from an empty build
folder in a fresh clone of commit 7551e69, the first commit with the RTL
that ends every test once (doc/interface.rst, sections Watchdog, Abort and
Endings at one edge), on 8 threads. It started at 05:49 and its sign-off
ended at 09:17 (3 h 28 min). The clone was fast-forwarded twice while the
flow ran, to 387d735 during the route stage and to d06e1cd before the
sign-off step. Those commits change the bench, its run list, documents and
the header line of the bump map, which the floorplan writes with the same
content, so no stage input changed and the sign-off read the bench with the
four end-of-test runs.

Flow
----

.. list-table::
   :header-rows: 1

   * - stage
     - time
     - result
   * - synthesis
     - 3 min 49 s
     - 58,609 cells (run r22: 57,839)
   * - floorplan
     - 34 s
     - die 188.464 x 301.542 um (56,830 um2), the same 24 bump sites
   * - placement
     - 20 min 23 s
     - 16 chains of 572 and 573 flops
   * - clock tree
     - 15 min 14 s
     - 1,948 hold buffers; 690 leaf buffers sized, 109 kept for port
       registers
   * - route
     - 1 h 38 min
     - global route without overflow, setup +16.9 ps and hold -9.4 ps
       against its margins (478 hold buffers); detailed route 18,115,
       1,854, 1,006, 32, 1, 1 and 0 violations, peak 36.7 GB
   * - final, sign-off extraction, ECO
     - 1 min 31 s, 11 min, 5 min
     - 22 swaps (13 L to R for hold, 9 L to SL on the clock path of a port
       register 69.5 ps from the mean, left at 43.8 ps)

First sign-off
--------------

::

   SIGNOFF FAIL bitonto_itc (not signed off): 25 passed; failed: slack, clocks; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record
   fail setup/func/SS: -0.005612 ns (at least 0), scan_in[10] to u_ingress/cfg_data[98]$_DFF_P_/SI; 3 of 21066 endpoints miss, by 0.005981 ns in all
   fail slew/func/TT: 118.24 ps (at most 60), u_seed_store/bank[1].u_sram/request_addr[7]$_DFF_P_/CLK; 1 of 9166 pins over

The bench passed with its twelve runs, gatesim 24 of 24 on the synthesis
and ECO netlists, mutants 30 of 30 and 20 of 20, and the own checks all
passed (scan flush of 16 chains over 637 shift cycles, four-state reset on
the RTL and the netlist, BIST fault check, SLVT 17.3% of 63,690 cells, IR
map VDD 1.615% and VSS 1.621% at 1.25 times the load). Sign-off's static
drop was 1.30% and the power 77.03 mW. The lock check was not applicable,
because the run's folder had no reference folder beside the clone. The
hand-off views of this database were built and read back (9 modes and
corners within 0.5 ps of sign-off).

The setup miss is the ECO stage's. Sign-off read +4.99 ps on the same path
before the ECO. The stage's clock swaps made the register tree's root
buffers SLVT, which moves every register of that tree about 10 ps earlier
against the port budgets' reference register on the voter's gated tree.
The stage's own view had the setup of every scan input set false, the
scan_in ports' included, so it read +19.8 ps and did not see the path,
which runs through eight hold buffers (about 260 ps at SS) that shift
mode's hold needs. At FF in shift mode that path has +31.9 ps of hold.

The slew miss comes from the clock-tree stage. The tree builder hung
``u_seed_store/bank[1].u_sram/request_addr[7]`` on
``clknet_5_21__leaf_clk_regs``, a net that drives eight leaf buffers, and
its driver stands 90 um from the register. The stage moves port registers
only to leaf nets and did not touch this one, whose arrival lay within
25 ps of the mean.

Fix
---

Commit 89d55d2 changed the ECO stage in two ways. Its view kept the setup
of paths from the scan_in ports and left out only the register-to-register
scan hops. Each register on a net that also drives clock buffers was moved
to the nearest leaf net driven from that same net, within 40 um, and the
two nets were routed again from the global-route state with the guides of
every other net dropped. In the second pass at that commit (only the ECO
stage and the sign-off ran again in the same folder) the view still read
the scan_in path at +12.0 ps, because it counts the port budgets from a
register that the clock swaps had moved with the tree, and the detailed
route of the two clock nets took 24 min for its first iteration and left
105 violations (M1 spacing 32, M2 spacing 64, and 9 others on M3 to M7).
The stage was stopped there, before it wrote its marker report, so where
those markers lay was not read. A rebuild from the clock tree with the
move in the clock-tree stage would take about 2 h 50 min, more than the
session had left.

Commit aec69c6 took the move out again and set the view's port budgets
anew from the register nearest the mean after the clock swaps. That third
pass stopped in the ECO stage::

   Error: eco.tcl, 380 mbist_start already has an input delay with a reference pin, which OpenSTA can't replace or unset: leave the port out of the earlier set_input_delay

Commit 409435b returns the ECO stage to the version that built the first
ECO database, so a build of the current files gives that database and the
two misses stand in signoff/pending. Neither repair was signed off.

The cause given above for the view's +12.0 ps was wrong. The view set the
port budgets' minimum delays from the FF register after the maximum delays
from the SS register, and OpenSTA keeps one reference pin for both, so setup
at SS was timed from the FF register, 14.1 ps earlier than sign-off's. The
repair is in the record of run r25.
