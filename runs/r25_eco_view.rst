Run r25: trunk registers and the ECO stage's port budgets
=========================================================

Run r25 builds again from the clock-tree stage on run r24's placement, with
the two repairs of run r24's sign-off misses, and gives SIGNOFF PASS with
every own check passing. Synthesis, floorplan and placement are run r24's,
from an empty folder at commit 7551e69. Their inputs are unchanged in the
later commits, so their content stamps held.

The clock-tree and route stages ran at commit fae7aaf. During the route
stage the make process was stopped (the router kept running) because the
ECO stage's recipe had changed in the Makefile, and a new ``make signoff
SIGNOFF_ARGS=--record`` at commit 544b0cb took over once the route had
written its database. Only the Makefile's ECO recipe, the ECO scripts,
``signoff/pending``, the message model and documents differ between the
two commits, so no earlier stage ran again. All runs used 8 threads.

Causes
------

Clock slew. The tree builder had left one register,
``u_seed_store/bank[1].u_sram/request_addr[7]``, on
``clknet_5_21__leaf_clk_regs``, a net that also drives eight leaf buffers.
The clock-tree stage moved only port registers more than 25 ps from the
mean, so the register stayed 90 um from its driver and saw 118.2 ps at TT.

Setup. The ECO stage's view set the port budgets' maximum delays from the
register nearest the SS mean and then the minimum delays from the register
nearest the FF mean. OpenSTA keeps one reference pin for both, the last one
set, so setup at SS was timed from the FF register. A report of the path in
the view on run r24's database shows it::

   343.1535 ^ u_egress/slot_data[1][79]$_DFFE_PP_/CLK (SDFHx1_ASAP7_75t_L)
   956.1035 v input external delay
      8.5304   slack (MET)

Sign-off took ``u_voter/flags[821]`` at 357.3 ps and read -5.6 ps. The
14.1 ps between the two registers is the whole gap, so the cause given in
run r24's record (a reference register moved by the clock swaps) was
wrong.

Fixes
-----

- The clock-tree stage moves every register on a net that drives tree
  buffers to the leaf-net pin within 40 um nearest the mean arrival
  (commit fae7aaf). In this run the register went to
  ``clknet_leaf_18_clk_regs``. The tree database then has no register on
  such a net.
- The ECO view counts both delays from the one register whose SS and FF
  arrivals lie nearest those of sign-off's SS and FF registers, and keeps
  the setup of paths from the scan_in ports. The stage runs in two
  sessions: the clock swaps for port registers, then the setup and hold
  repair on the swapped database with the budgets set again. Before the
  clock swaps, paths from the inputs are made faster to 12 ps over the
  setup margin (commit 7f71bc4).

The ECO change was tried first on run r24's final database, in a scratch
folder with that run's extraction. Its view read the pre-ECO slack within
0.25 ps of sign-off at every corner (setup at SS 4.98 ps against 4.99 ps).
Without the input headroom the setup guard refused the root clock swaps
and the worst port register stayed 47.8 ps from the mean, over the 47.15 ps
limit. With it, 37 hold buffers went from RVT to LVT, and sign-off of the
resulting database (``--only parasitics,slack,clocks``) read setup
+9.07 ps and hold +3.60 ps, the view's own figures, with port skew passing.

Flow
----

.. list-table::
   :header-rows: 1

   * - stage
     - time
     - result
   * - clock tree
     - 15 min 15 s
     - 1,937 hold buffers (run r24: 1,948); 18 registers moved, one of
       them off a trunk net
   * - route
     - 1 h 59 min
     - global route without overflow, 474 hold buffers, +8.6 ps setup and
       +7.3 ps hold in the stage's view; detailed route 17,989, 1,815, 981,
       13, 3, 3 and 0 violations, peak 35.3 GB. A sign-off timing run of
       the ECO trial ran beside it.
   * - final
     - 2 min 13 s
     -
   * - sign-off extraction and slack
     - 10 min 11 s
     - setup +10.4 ps at SS, hold -3.19 ps at FF on 2 endpoints
   * - ECO
     - 5 min 32 s for both sessions
     - 42 swaps: 24 for input headroom (23 hold buffers R to L, one input
       buffer L to SL), 10 L to SL on the clock path of port registers
       (worst 69.1 ps from the mean, left at 44.0 ps), 8 L to R for hold
   * - sign-off
     - 1 h 32 min with the own checks
     - SIGNOFF PASS, 28 passed

Sign-off
--------

::

   SIGNOFF PASS bitonto_itc: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   setup/func/SS 0.007836 ns (at least 0), noc_rx_data[89] to u_ingress/rx_data[89]$_DFF_P_/D
   hold/func/FF 0.003092 ns (at least 0), lane[4].u_buffer/u_sram/request_ce$_DFF_P_/QN to lane[4].u_buffer/u_sram/u_macro/ce_in
   port_skew/func/FF/clk 0.043955 ns (at most 0.04715), u_seed_store/bank[1].u_sram/request_data$_DFF_P_/CLK at 0.2533, mean 0.2093; 0 of 612 port registers over
   slew/func/TT 49.341 ps (at most 60), u_seed_store/bank[1].u_sram/request_addr[0]$_DFF_P_/CLK; 0 of 9166 pins over
   VERDICT bitonto_itc: SIGNOFF PASS bitonto_itc: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record; own checks: pass

The lock check passed (3 of 3). The own checks passed: scan flush of 16
chains over 637 shift cycles, four-state reset on the RTL and the ECO
netlist, the BIST fault check (9 runs, 4 faults found), SLVT 17.3% of
63,673 cells, and the floorplan and scan check.

.. list-table::
   :header-rows: 1

   * - figure
     - run r24 (first sign-off)
     - run r25
   * - setup at SS (func, bist)
     - -5.6 ps
     - +7.8 ps
   * - hold at FF
     - +3.08 ps
     - +3.09 ps
   * - shift setup at SS
     - +2,297.4 ps
     - +2,238.6 ps
   * - port skew at FF
     - 43.8 ps
     - 44.0 ps
   * - clock slew at TT
     - 118.2 ps
     - 49.3 ps
   * - static drop VDD, VSS (sign-off)
     - 1.29%, 1.30%
     - 1.31%, 1.30%
   * - own IR map at 1.25 times the load
     - 1.615%, 1.621%
     - 1.638%, 1.619%
   * - power
     - 77.03 mW
     - 77.01 mW
   * - cell area
     - 9,240.5 um2
     - 9,239.5 um2
   * - cells after routing, SLVT share
     - 63,690, 17.3%
     - 63,673, 17.3%
   * - ECO swaps
     - 22
     - 42

The BIST select, which func leaves free, was timed from its register in
the hand-off's func SS view of the ECO database (``flow/handoff_readback.tcl``
read back sign-off's +7.8 ps setup and +4.8 ps hold there)::

   u_mbist/bist_active$_SDFFE_PP0P_ to lane[7].u_buffer/u_sram/u_macro/wd_in[105] (fakeram7_64x256)
   1159.9 data required time, 1102.2 data arrival time, 57.8 slack (MET)

The hand-off views of the ECO database read back within 0.5 ps of sign-off
in 9 modes and corners (largest difference 0.000 ps). The port groups in
the flat func view (``probes/integration/figures.sh``): NoC inputs +7.8 ps
setup at SS and +16.4 ps hold at FF, NoC outputs +130.9 ps and +44.4 ps,
fault outputs +314.6 ps and +49.5 ps, scan inputs +16.9 ps and +20.8 ps.

Not checked
-----------

The input headroom costs hold slack on the paths it speeds up. It is
guarded at the hold margin in the ECO view, and sign-off's hold on those
paths was not read one by one. The port registers stay far from the mean
before the ECO (69.1 ps, against 69.5 ps in run r24): the seed-store and
lane 0 request registers near the SRAM clock leads are the late ones, and
the clock-tree stage's move of port registers does not keep them within
25 ps once routed. The repair of that lateness is left to the ECO's clock
swaps. No second build of these commits was made.
