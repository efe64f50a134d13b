Run r08: first full pass to GDS and sign-off
============================================

``make final`` ran from an empty build folder through synthesis, floorplan,
placement, clock tree, routing, fill and GDS on 8 threads, with the flow
files of commit 1ab864c (the first commit with port buffers). ``make signoff
THREADS=14 SIGNOFF_ARGS=--record`` then ran ``signoff run`` in full on the
final database and the project's own checks on the final netlist, with the
Makefile of commit 464f222, whose changes to the signoff target only add the
floorplan check, the IR map and the one verdict line. Every stage up to
global route gave the same figures as run r07, so the flow repeats exactly
at 8 threads.

Verdict::

   SIGNOFF FAIL bitonto_itc (not signed off): 24 passed; failed: ir, slack,
   clocks, electrical; not applicable: frozen, antenna, rebuilt, levels,
   faults, record

The own checks on the final netlist: the scan flush, the four-state reset
run, the Vt mix and the floorplan check passed; the IR map failed with the
same drop as sign-off's ir check.

.. image:: r08_routed.png

Flow
----

.. list-table::
   :header-rows: 1

   * - stage
     - time (8 threads)
     - result
   * - synthesis
     - 2 min 51 s
     - 57,523 cells
   * - floorplan, pins, grid, bumps
     - 25 s
     - utilization 47.6%, 28 bumps, 93 VDD and 105 VSS feed points
   * - placement, scan, port buffers
     - 13 min 14 s
     - setup WNS +44.1 ps at SS in func and bist, TNS 0 (ideal clocks)
   * - clock tree and repair
     - 6 min 25 s
     - setup +17.3 ps, hold +7.3 ps; 3,461 hold buffers; SRAM leads
       41.5 to 52.4 ps at SS
   * - global route and repair
     - about 24 min
     - no overflow; setup -2.4 ps, hold +4.4 ps (flow constraints, global
       route parasitics); 62 slew buffers and 488 hold buffers
   * - detailed route
     - 2 h 2 min, 34.8 GB peak
     - 0 violations after 7 iterations
   * - fill, GDS
     - 1 min 42 s
     - 64,200 placed cells, signoff's utilization 49.4%
   * - ``signoff run``
     - 50 min on 14 cores
     - 24 checks pass, 4 fail

The placed design (cells grey, macros green, M1 to M4):

.. image:: r08_placed.png

The router's violation count after each iteration::

   iteration   0       1      2     3    4    5    6
   violations  20,053  2,347  1,315  22    2    2    0
   minutes     38.9    48.4   20.6  11.1  0.4  0.3  2.2

Sign-off: what passed
---------------------

lock, design, bench (11 runs), coverage (lines 99.0%, branches 98.2%),
mutants (100% and 100%), gatesim (16 of 16 on the synthesized and the final
netlist), size, equiv, rtl, structure, crossings, placement, macros, grid,
routing (0 router violations), lvs, drc, power, corners, parasitics, sdc,
constrained, exceptions and goals. The drc check ran the kit's deck on 143
of the die's 714 windows; it notes that 107,238 markers lie in 16 rules that
stock blocks break too and are not judged, and that the fakeram macros are
black boxes. Power over the drain window (1324.9 to 1384.3 ns of the
workload run) at SS is 78.2 mW, of which the macros' estimates are 36.2 mW.

Sign-off: what failed, and why
------------------------------

**slack**, 8 of 63 items::

   fail setup/func/SS: -0.004909 ns (at least 0), u_mbist/element[0]$_SDFFE_PN0P_/QN
        to lane[7].u_buffer/u_sram/u_macro/wd_in[79]; 14 of 20814 endpoints miss, by 0.03079 ns in all
   fail hold/func/FF: -0.005739 ns (at least 0), scan_in[14] to u_voter/read_data[766]$_DFF_P_/SI;
        2 of 20814 endpoints miss, by 0.00821 ns in all
   fail hold/func/TT: -0.001942 ns (at least 0), scan_in[14] to u_voter/read_data[766]$_DFF_P_/SI

and the same in bist (setup and hold) and shift (hold). Setup: the BIST
write-data fan-out to the lane 7 buffer is the path that the global-route
repair left at -2.4 ps; extracted wires took it to -4.9 ps. Hold: the two
scan inputs of chains 14 and 15 run through a port buffer and one hold
buffer straight to the first flop. The flow's repair saw +4.4 ps on
global-route parasitics; with sign-off's parasitics read into the flow's
own constraints the ECO stage sees -5.5 ps, so the margin was eaten by the
extracted wires, not by a different constraint.

**electrical**, 9 of 19 items (slew in every mode and corner)::

   fail slew/func/SS: 189 pins over; worst lane[4].u_buffer/u_sram/_325_/A1 0.4712 ns (at most 0.32)

The worst pins are inputs of cells inside the lane-buffer wrappers
(``_325_``, ``_581_`` and ``_588_`` of each ``u_sram``) and of placement
buffers. Read with sign-off's parasitics, the ECO stage's repair found 21
nets over the limit. The slew repair at global route met the 320 ps limit
on estimated wires; the extracted wires are longer.

**clocks**, 3 of 15 items::

   fail slew/func/TT: 163.76 ps (at most 60), lane[0].u_buffer/u_sram/check_pending$_DFF_P_/CLK; 1 of 9040 pins over

The clock-tree stage moves a port register that is more than 25 ps off the
mean arrival to the tree pin within 40 um whose arrival lies nearest the
mean. For this register (the end of chain 14, which drives
``scan_out[14]``) that pin was on ``net9359``, a trunk net that also drives
five leaf buffers, and the final database has that net driven by a
long-wire buffer (``wire9376``) of a later repair. Only the TT corner fails
it. The tap search should take leaf nets only.

**ir**, 0 of 2 items::

   fail drop/VDD: 2.9022 % (at most 2.4), 18.3 mV at place8286 (130.329, 215.19)
   fail drop/VSS: 3.0771 % (at most 2.4), 19.4 mV at sram_clk_lane7_u_buffer_u_sram_u_macro (129.87, 214.92)

At 1.25 times the load that is 3.63% and 3.85% against the specification's
3%. The IR map (VDD left, VSS right, 2 um tiles, blue no drop to red at 3%,
white above it, grey where no cell lies):

.. image:: r08_ir_map.png

The drop is worst in a thin strip along the east edge of the logic column,
next to the east macro stack (lanes 5 to 8), at x = 126 to 130 um, with hot
spots along it; both worst points lie at the north-west corner of the lane 7
macro. The west half and the south, under the same M8 and M9 mesh and
bumps, stay low, so the bumps and the upper mesh are not the cause.

Probes of the final database after the run (not part of any check) point
to the lower grid at the ends of the rows. Between the two macro stacks the
M1 and M2 rails run from x = 79.65 to 130.572 um. The core grid's M5 straps
stand every 10.8 um, and the last VDD strap that the rails reach on the east
side is at x = 120.1 um, with its M2 to M5 via stack; the next one, at
x = 130.9 um, lies over the macro halo, past the end of the rails, and has
no via to them. The last 10.5 um of every rail beside the east stack is
therefore fed from one end only, against 8 um beside the west stack (first
strap at about 87.7 um). A rail stub fed from one end drops about four
times as much as a span fed from both ends, and the rails are 18 nm wide.
The core grid's straps do continue over the macros (over the lane 7 macro:
3 VDD shapes on M5, 5 on M6, 3 on M7), so that is not the cause. The fix
for the next pass: an M5 strap of each rail just inside the row ends on
both sides of the logic column, so that no rail end is more than a few um
from a via stack. It changes M5, which also carries signals, so it needs a
new route; it has not been run.

Diagnosis, fix and what follows
-------------------------------

The slack, slew and clock-slew misses go to the ECO stage on the routed
database, which reads sign-off's own parasitics. Run r09 repaired them in
its session, but its detailed route re-ran the whole design and was
stopped for time, so they stay open. The IR
miss needs a grid change and a new route, which this pass does not make.
No check called for an RTL change: the bench, coverage, mutants, gatesim,
equiv and rtl checks all passed on the final netlist.
