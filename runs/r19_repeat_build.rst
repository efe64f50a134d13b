Run r19: second full build of commit 226f63c
============================================

Run r19 is one ``make signoff`` (without ``--record``) from an empty build
folder in a fresh clone of commit 226f63c, on 8 threads, on a new machine
of the same kind as run r18's (15 cores, 47 GB, the same tools). Nothing
else ran beside it. It started at 09:57 and ended at 13:25 (3 h 28 min)::

   VERDICT: SIGNOFF PASS bitonto_itc: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults; own checks: pass

Without ``--record`` the ``record`` check ran, against the
``runs/signoff.csv`` of commit 226f63c itself (run r13's figures), and
passed 21 of 21 items; that is why 29 checks passed here and 28 in run r18.

.. list-table::
   :header-rows: 1

   * - stage
     - time
     - figures
   * - synthesis
     - 4 min
     - 57,839 cells
   * - placement
     - 14 min
     - HPWL 696,952.4 um, as runs r16 and r18
   * - clock tree
     - 6 min
     -
   * - route (global and detailed)
     - 1 h 52 min
     - global route: 464 slew buffers in 253 nets, 528 hold buffers,
       setup +15.6 ps, hold +9.6 ps, as run r16; 0 violations after
       detailed routing, 35.3 GB at most
   * - final
     - 2 min
     -
   * - ECO
     - 5 min
     - 52 swaps (46 for hold, 6 clock buffers), as run r18
   * - sign-off and own checks
     - about 1 h
     - SIGNOFF PASS, 29 passed

Comparison with run r18
-----------------------

The figures that sign-off printed at the end of this run are those of
``runs/signoff.csv``, which run r18 wrote with ``--record``, to the last
digit printed:

.. list-table::
   :header-rows: 1

   * - figure
     - run r18 (``runs/signoff.csv``)
     - run r19
   * - setup slack at SS
     - 0.009278 ns
     - 0.009278 ns
   * - hold slack at FF
     - 0.003264 ns
     - 0.003264 ns
   * - power at SS
     - 78.0255 mW
     - 78.026 mW
   * - cell area
     - 9,303.19 um2
     - 9,303.2 um2
   * - wire length
     - 801,367 um
     - 8.0137e+05 um
   * - synthesis cells, timed endpoints
     - 57,839; 73,333
     - 57,839; 73,333
   * - clk port skew at SS
     - 43.0 ps
     - 43.0 ps (0.042965 ns, limit 0.04715 ns)
   * - clock slew
     - 40.5 ps
     - 40.5 ps
   * - own IR map at 1.25 times the load
     - 1.799% / 1.814%
     - 1.799% / 1.814%
   * - SLVT share
     - 15.5% of 64,485 cells
     - 15.5% of 64,485 cells

So the spread between the two builds is zero in every figure, and setup
(+9.3 ps at SS) and hold (+3.3 ps at FF) are above zero in both. Run r18's
databases are not on this machine, so the two builds were compared by
their figures, not by their databases.

Own checks on the ECO netlist, all PASS::

   PASS: scan flush: 16 chains flushed over 637 shift cycles
   PASS: reset X: control outputs known in reset and for 32 cycles after it, status reply known
   PASS: mbist faults: 7 BIST runs, 3 injected faults found in their own result bits, sticky bits cleared
   PASS: vt mix: SLVT is 15.5% of 64485 cells, at most 35%
   PASS ir_map: VDD 1.799%, VSS 1.814% at 1.25 x load, bar 3.0% (build/signoff/ir_map.png)

``runs/r19_ir_map.png`` is this run's IR map.

After the build, in the same folder
-----------------------------------

- ``make handoff THREADS=4`` built every view from the ECO database and
  read the nine SDCs back::

     PASS: handoff read-back: 9 modes and corners within 0.5 ps of sign-off (largest difference 0.000 ps)

- ``signoff run ... --only record`` with run r18's ``runs/signoff.csv``
  in the folder stopped with ``error run: the checks that ran gave no
  figure``: the record check needs the figures of the other checks in the
  same run.
- The full release run, ``signoff run signoff/bitonto_itc.toml -D
  stage=eco/bitonto_itc -j 7 --release --out build/signoff_release``,
  with run r18's ``runs/signoff.csv`` copied into the folder (15:14 to
  16:07)::

     PASS  record       21 of 21 items passed, 0 s
     SIGNOFF PASS bitonto_itc: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Not run: a new routed picture (the figures equal run r18's, whose routed
database equals run r16's, so ``runs/r16_routed.png`` still shows it).
