Run r18: full build of commit 226f63c
====================================

Run r18 is one ``make signoff SIGNOFF_ARGS=--record`` from an empty build
folder in a fresh clone of commit 226f63c, on 8 threads. It carries the
ECO's clock swaps for hold (run r17) on top of run r16's files. It started
at 04:39 and ended at 08:16 (3 h 37 min)::

   VERDICT: SIGNOFF PASS bitonto_itc: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record; own checks: pass

.. list-table::
   :header-rows: 1

   * - stage
     - time
     - figures
   * - synthesis
     - 4 min
     - 57,839 cells
   * - placement
     - 13 min
     - 16 chains of 572 to 573 flops
   * - clock tree
     - 7 min
     - ``cts.odb`` byte for byte equal to run r16's
   * - route (global and detailed)
     - 2 h 4 min
     - ``global.rpt`` equal to r16's; 0 violations after detailed routing,
       34.8 GB at most
   * - final
     - 2 min
     - final DEF equal to r16's apart from its header lines
   * - ECO
     - 6 min
     - 52 swaps, 6 of them clock buffers; ``swaps.txt`` and the ECO DEF
       equal to run r17's
   * - sign-off and own checks
     - about 1 h
     - SIGNOFF PASS, 28 passed

Repeat
------

This build and run r16 (commit 5caead2) gave the same databases up to the
ECO, whose script is the only flow file that differs between them. So the
detailed route repeats as well as the earlier stages on 8 threads. No
second build of commit 226f63c has been made yet.

Figures
-------

.. list-table::
   :header-rows: 1

   * - figure
     - run r16
     - run r18
   * - setup at SS (func, bist)
     - +9.1 ps
     - +9.3 ps
   * - hold at FF / TT / SS
     - -11.2 / +1.7 / +15.6 ps
     - +3.3 / +9.9 / +15.6 ps
   * - clk port skew at SS
     - 42.8 ps
     - 43.0 ps (limit 47.15 ps)
   * - clock slew
     - 40.5 ps
     - 40.5 ps
   * - IR drop VDD / VSS (sign-off)
     - 1.43% / 1.45%
     - 1.44% / 1.45%
   * - own IR map at 1.25 times the load
     - 1.793% / 1.814%
     - 1.799% / 1.814%
   * - power at SS
     - 78.02 mW
     - 78.03 mW
   * - SLVT share
     - 15.5% of 64,485 cells
     - 15.5% of 64,485 cells
   * - routing, drc, lvs
     - pass
     - pass

Own checks on the ECO netlist all passed: scan flush (16 chains over 637
shift cycles), reset X on the RTL and the netlist, mbist faults, Vt mix,
floorplan check and IR map. ``runs/signoff.csv`` now holds this run's
figures.

After the build, in the same folder:

- ``signoff run signoff/bitonto_itc.toml -D stage=eco/bitonto_itc -j 8
  --release --out build/signoff_release`` gave ``SIGNOFF PASS bitonto_itc:
  29 passed`` with ``record 21 of 21 items passed``.
- ``make handoff`` built every view and read the nine SDCs back::

     PASS: handoff read-back: 9 modes and corners within 0.5 ps of sign-off (largest difference 0.000 ps)

Not run: the second build from an empty folder at this commit, and a new
routed picture (the final database equals run r16's, so
``runs/r16_routed.png`` shows it). ``runs/r18_ir_map.png`` is the IR map
of this run. The DRC deck ran on 118 of the die's 589 windows, as its note
says.
