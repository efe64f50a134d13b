Run r22: leaf buffers sized to their loads, SRAM hold margins by endpoint kind, full build of commit c41e269
=============================================================================================================

Run r22 is one ``make signoff SIGNOFF_ARGS=--record`` from an empty build
folder in a fresh clone of commit c41e269, on 8 threads, with the reference
folder beside the clone. It started at 07:54 and ended at 11:02
(3 h 8 min), with probes on 2 to 4 threads beside it::

   VERDICT: SIGNOFF PASS bitonto_itc: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record; own checks: pass

The lock check passed in the run (3 of 3 items). The clock-tree stage wrote
a ``cts.odb`` equal byte for byte to that of the 4-thread probe of the same
files, and global-route repair ended at +29.1 ps of setup and +7.6 ps of
hold, as in the probe.

Changes against run r21 (commit 8ffb5c5), each judged at the clock-tree and
global-route stages on run r21's placement before this build:

- The clock-tree stage sizes each leaf buffer to its load (doc/backend.rst,
  Clock tree).
- Both hold repairs give the SRAM clock pins a hold uncertainty of their
  own, 20 ps after the tree and 22 ps after global routing, from the gap
  measured by kind of endpoint on run r21 (doc/backend.rst, Repair after the
  tree).

Where the gap between estimated and extracted clock arrivals comes from
-----------------------------------------------------------------------

``probes/clock_estimate/stages.tcl`` reads the clock arrival at FF at the
input of every tree cell, on run r21's global-route database with the route
stage's estimate and on its ECO database with sign-off's FF parasitics.
``stages.py`` gives the change by kind of cell and along a path::

   branch buffer    160 inputs, extracted minus estimated at FF: mean -20.7 ps, from -27.2 to -11.6 ps
   leaf buffer      808 inputs, extracted minus estimated at FF: mean -21.1 ps, from -41.7 to -12.1 ps
   SRAM lead         66 inputs, extracted minus estimated at FF: mean -14.1 ps, from -23.1 to -7.5 ps
   path to clkbuf_leaf_25_clk_regs:
     wire8786                         input   17.2 /   11.1 ps,   -6.2 ps
     delaybuf_8_clk                   input   47.1 /   35.7 ps,  -11.4 ps
     clkbuf_regs_0_clk                input   93.5 /   79.2 ps,  -14.4 ps
     clkbuf_0_clk_regs                input  112.0 /   97.0 ps,  -15.0 ps
     clkbuf_1_1_0_clk_regs            input  139.0 /  121.8 ps,  -17.2 ps
     clkbuf_3_5_0_clk_regs            input  170.8 /  149.7 ps,  -21.1 ps
     clkbuf_5_21__f_clk_regs          input  201.8 /  176.2 ps,  -25.6 ps
     wire8787                         input  224.2 /  196.1 ps,  -28.1 ps
     clkbuf_leaf_25_clk_regs          input  287.8 /  246.0 ps,  -41.7 ps

The gap is therefore not made at the leaf-parent nets. It grows by 1 to
5 ps on every net from the clock port down, so that the bottom branch
buffers are already 20.7 ps early on average, and the cell delays differ
by 1 ps or less. The long leaf-parent nets add the tail: ``net8770`` alone
adds 13.6 ps to the eight leaves behind ``wire8787``. The SRAM leads end
7 ps less early than the register leaves, which is why the SRAM inputs
lose the most hold after extraction (next section).

``probes/clock_estimate/nets.tcl`` and ``nets.py`` compare each clock
net's wire capacitance::

   nets: leaf nets, 804 nets, estimated over extracted wire capacitance: median 1.19, 5% 0.98, 95% 1.57
   nets: other clock nets, 237 nets, estimated over extracted wire capacitance: median 1.21, 5% 0.89, 95% 1.82

The layer values are not the cause. ``probes/layer_rc/fit.py`` fits each
layer's resistance and capacitance per um to sign-off's extraction over
37,752 signal nets (resistance residual 1 ohm, capacitance residual
0.95 fF): M2 reads 29.7 ohm/um against the platform's 46.2, the other
layers lie within 14% of the platform's capacitance and 11% of its
resistance. With the fitted values in place of the platform's, the global-
route estimate put the register leaves 23.1 ps late on average instead of
21.1 ps, so the estimate of the clock routes themselves, not their layers'
values, carries the difference. It was not traced further.

Leaf groups (tried, not taken)
------------------------------

A probe split every leaf-parent net whose leaves lay in groups more than
40 um apart, giving each group but the nearest a BUFx12 of its own at its
centre, fed by the net that fed the first driver, so that every leaf kept
its number of buffers from the root. On run r21's placement it moved 11
groups and left 24 leaf-parent nets over 60 um (30 before, the longest
121 um against 186 um), but the longer parent nets delayed their other
branches and the worst port register ended 65.6 ps from the mean, beyond
the 47.15 ps limit. It was not taken.

Clock-tree and global-route probes
----------------------------------

Each variant was built by the clock-tree stage from run r21's placed
database on 4 threads, then globally routed and repaired by the route
stage on 4 threads. The clock power is the flow's own estimate
(``report_power``, slow corner, default activity).

.. list-table::
   :header-rows: 1

   * - variant
     - instances, tree stage
     - worst port register from the mean at SS (estimate)
     - clock power, tree stage / global route
     - tree stage repair: setup / hold
     - global route, before repair: setup / hold
     - after repair: setup / hold, instances
   * - run r21's files
     - 68,289
     - 36.1 ps
     - 7.20 / 7.39 mW
     - +24.1 / +7.9 ps
     - +1.1 / -8.7 ps
     - +20.9 / +9.9 ps, 69,214
   * - run r21's tree, SRAM uncertainty at global route
     - 68,289
     - 36.1 ps
     - 7.20 / 7.39 mW
     - +24.1 / +7.9 ps
     -
     - +20.9 / +9.9 ps, 69,321
   * - leaves sized one swap at a time
     - 68,531
     - 49.7 ps
     - 6.07 mW / not routed
     - +19.6 / +5.6 ps
     -
     -
   * - leaf groups and leaves sized one swap at a time
     - 68,565
     - 65.6 ps
     - not read
     - +19.1 / +1.1 ps
     -
     -
   * - leaves sized in batches, SRAM uncertainty at both repairs (this build)
     - 68,395
     - 35.8 ps
     - 6.37 / 6.55 mW
     - +23.4 / +4.7 ps
     - -4.1 / -7.2 ps
     - +29.1 / +7.6 ps, 69,125

The first sizing took each leaf's arrival before its own swap as the
reference, and the estimate that follows a single swap moved other trees
(above), so the leaves drifted and port registers moved off the mean. The
batch sizing keeps the first arrivals of the whole BUFx12 tree as the
reference: 574 of its 700 leaves took a smaller buffer, and the furthest
ended 4.4 ps from its first arrival. The SRAM uncertainty costs about 100
buffers at each repair.

Repair margins by endpoint kind
-------------------------------

``probes/stage_gap/global.sh`` times the func constraints on the route
stage's ``global.odb`` with the global-route estimate, and on the final
database before the ECO with sign-off's parasitics of it
(``build/signoff_pre``); ``run.sh`` does the same for the clock-tree
stage's placement estimate on the ECO database. ``gap.py`` now also gives
the gap by kind of endpoint, over every endpoint below 30 ps on the
estimate. On run r21:

.. list-table::
   :header-rows: 1

   * - hold at FF, estimate minus sign-off
     - tree stage (placement estimate)
     - global route
   * - register scan inputs
     - 7,448, median +0.1 ps (95%: +1.3)
     - 7,227, median +0.5 ps (95%: +1.7)
   * - register data inputs
     - 1,289, median -5.4 ps (95%: +4.7)
     - 1,324, median -4.5 ps (95%: +4.4)
   * - SRAM inputs
     - 122, median +9.8 ps (95%: +16.8)
     - 109, median +13.3 ps (95%: +20.4)
   * - endpoints within 10 ps of sign-off's worst
     - 281, median +6.5 ps
     - 70, median +14.2 ps, 51 of them SRAM inputs

The register margins (8 ps after the tree, 10 ps after global routing)
cover the 95th percentile of their kinds with the 3 ps that sign-off must
keep, and stay. The SRAM inputs get the hold uncertainty that covers theirs.

On this build:

.. list-table::
   :header-rows: 1

   * - hold at FF, estimate minus sign-off
     - run r21
     - run r22
   * - global route: SRAM inputs below 30 ps on the estimate
     - 109, median +13.3 ps
     - 60, median +8.3 ps (95%: +18.9)
   * - global route: register data inputs
     - 1,324, median -4.5 ps
     - 1,279, median -2.2 ps (95%: +4.3)
   * - sign-off before the ECO: worst hold at FF
     - -5.13 ps, 29 endpoints, mostly SRAM write data
     - -1.34 ps, 2 endpoints (scan hop into ``u_decompressor/lfsr[81]``)
   * - sign-off before the ECO: worst setup at SS
     - +16.1 ps
     - +32.3 ps
   * - ECO swaps
     - 56
     - 8 (7 for hold, 1 clock buffer)

Clock estimate against extraction
---------------------------------

The leaf sizing keeps the arrivals that the tree builder set, and no tree
change of this build shortens the leaf-parent nets, so the gap between
estimated and extracted clock arrivals was not expected to shrink, and it
was not measured again on this build. Its cause is given above: the global-
route estimate of the clock nets' wire capacitance, about 1.2 times the
extraction's on every level of the tree.

ECO and sign-off
----------------

Sign-off before the ECO read setup +32.3 ps at SS and hold -1.34 ps at FF
on 2 endpoints. The ECO swapped 8 cells::

   eco: clock buffer clkbuf_leaf_105_clk_regs to BUFx4f_ASAP7_75t_R for hold at u_voter/loaded_pattern[2]$_DFF_P_/D, 5.9 ps
   eco: pass 1, 0 swaps for setup, 7 for hold, 1 clock buffers for hold, setup -1141.3 ps, hold 3.2 ps
   eco: 8 cells swapped: {L to R} 8

The setup of -1141.3 ps is the stale worst slack of the ECO session that
run r21 also showed (-1161.8 ps). Its cause was found during this build:
after the hold trials, which swap a cell and undo it, ``sta::worst_slack_cmd``
kept a stale value, while a path search in the same session read +26.1 ps
on run r21's database and the tracker read the same once
``sta::arrivals_invalid`` had been called. The ECO's guards compared that
stale figure, so after the first hold trial its setup guard held nothing.
Commit 910052f, after this build, reads the worst slack from a path search.
Run on this build's final database in a scratch folder on 3 threads, the
changed ECO made the same 8 swaps, wrote the same database byte for byte,
and read setup +29.0 ps in its pass lines. On run r21's final database it
made the same 56 swaps and wrote the same database as run r21. The release
commit c41e269 keeps the old ECO script.

Sign-off on the ECO database::

   drop/VDD: 1.2378 % (at most 2.4), 7.8 mV at sram_clk_lane7_u_buffer_u_sram_u_macro (149.904, 200.07)
   drop/VSS: 1.2937 % (at most 2.4), 8.15 mV at place7866 (150.201, 138.24)
   setup/func/SS: 0.03186 ns (at least 0), noc_rx_data[179] to u_ingress/rx_data[179]$_DFF_P_/D
   hold/func/FF: 0.00323 ns (at least 0), u_sequencer/read_pattern[6]$_DFF_P_/QN to u_voter/loaded_pattern[6]$_DFF_P_/D
   port_skew/func/SS/clk: 0.0391 ns (at most 0.04715), 0 of 612 port registers over
   slew/func/TT: 49.614 ps (at most 60), 0 of 9166 pins over
   total: 76.48 mW on the run test=workload, mode func, corner SS

Own checks on the ECO netlist::

   PASS: scan flush: 16 chains flushed over 637 shift cycles
   PASS: reset X: control outputs known in reset and for 32 cycles after it, status reply known
   PASS: mbist faults: 9 BIST runs, 4 injected faults found in their own result bits, sticky bits cleared
   PASS: vt mix: SLVT is 16.0% of 62603 cells, at most 35%
   PASS ir_map: VDD 1.547%, VSS 1.617% at 1.25 x load, bar 3.0% (build/signoff/ir_map.png)

.. list-table::
   :header-rows: 1

   * - figure
     - run r18 (release 1.0.1)
     - run r21
     - run r22
   * - setup at SS (func, bist)
     - +9.3 ps
     - +16.1 ps
     - +31.9 ps, ``noc_rx_data[179]``
   * - hold at FF / TT / SS
     - +3.3 / +9.9 / +15.6 ps
     - +3.15 / +9.5 / +18.5 ps
     - +3.23 / +10.4 / +13.2 ps
   * - shift: setup at SS, hold at FF
     - +2,384 ps, +3.3 ps
     - +2,353 ps, +3.15 ps
     - +2,409 ps, +3.23 ps
   * - clk port skew at SS (limit 47.15 ps)
     - 43.0 ps
     - 36.7 ps
     - 39.1 ps
   * - clock slew at TT (limit 60 ps)
     - 40.5 ps
     - 52.8 ps
     - 49.6 ps
   * - static drop VDD / VSS at the peak
     - 1.44% / 1.45%
     - 1.27% / 1.32%
     - 1.24% / 1.29%
   * - own IR map at 1.25 times the load
     - 1.799% / 1.814%
     - 1.584% / 1.653%
     - 1.547% / 1.617%
   * - power at SS, drain window
     - 78.03 mW
     - 77.87 mW
     - 76.48 mW
   * - cell area
     - 9,303.2 um2
     - 9,171.4 um2
     - 9,120.2 um2
   * - cells (Vt-mix count)
     - 64,485
     - 62,692
     - 62,603
   * - wire length
     - 801,367 um
     - 806,790 um
     - 806,755 um

Power and area by part
----------------------

Counted by ``probes/cell_census`` on the ECO database, with sign-off's
per-instance power at SS:

.. list-table::
   :header-rows: 1

   * - part
     - run r21
     - run r22
   * - tree buffers
     - 978 (228.3 um2), 9.41 mW
     - 978 (183.2 um2), 8.00 mW
   * - hold buffers
     - 1,809 (131.9 um2), 0.41 mW
     - 1,596 (116.3 um2), 0.36 mW
   * - other buffers (placement, repair, ports)
     - 4,864 (508.4 um2), 6.89 mW
     - 4,988 (517.8 um2), 6.91 mW
   * - logic cells, registers
     - 9.35 mW, 14.82 mW
     - 9.34 mW, 14.85 mW
   * - dummy loads, SRAM leads, gates
     - 1.18 mW
     - 1.19 mW
   * - internal, switching, leakage of the cells
     - 23.42, 17.47, 1.16 mW
     - 22.14, 17.36, 1.15 mW
   * - macros
     - 35.81 mW
     - 35.83 mW
   * - route stage, peak memory
     - 1 h 44 min, 35.1 GB
     - 1 h 37 min, 35.4 GB
   * - detailed route, violations after the first pass
     - 18,908
     - 18,196
   * - full build, 8 threads
     - 3 h 27 min
     - 3 h 8 min

The sized leaves cut the tree's power by 1.41 mW, and the cells' internal
power fell by 1.28 mW, and the SRAM margins moved hold repair from the ECO into the
route stage with 213 fewer hold buffers in all.

``runs/r22_routed.png`` is the routed database without M8 and M9, and
``runs/r22_ir_map.png`` the IR map.

Not run or not done
-------------------

- A second full build of commit c41e269.
- A clock tree without the long leaf-parent nets. The leaf groups were
  tried and left out (above), and the gap between estimated and extracted
  clock arrivals stays as in run r21.
- A full build with the ECO script of commit 910052f.
- The cause of the detailed router's memory. The grid is that of release
  1.0.1.
