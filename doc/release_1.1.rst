BITONTO-ITC release 1.1
=======================

Release 1.1 replaces release 1.0.1 as the hand-off of BITONTO-ITC, the
in-field scan test controller of the 64-core stream DSP array. It is the
same flat ASAP7 block, ``bitonto_itc``, at LANES = 9, clocked at 1.06 GHz,
with twelve SRAM macros, the same RTL function, outline, pins and power
grid. It removes hold buffers that the scan chain order caused, sizes the clock
tree's leaf buffers to their loads, lowers the power and the static drop
on the same grid and shortens detailed routing.

.. list-table:: Release build
   :header-rows: 1
   :widths: 30 70

   * - item
     - value
   * - commit
     - c41e269 (the repository keeps no tags, so the commit is the reference)
   * - build
     - run r22 (``runs/r22_leaf_sizing.rst``): one ``make signoff
       SIGNOFF_ARGS=--record`` from an empty build folder in a fresh clone,
       3 h 8 min on 8 threads; it wrote ``runs/signoff.csv``
   * - database handed off
     - ``build/eco/bitonto_itc``
   * - sign-off verdict
     - ``VERDICT: SIGNOFF PASS bitonto_itc: 28 passed; not applicable:
       frozen, antenna, rebuilt, levels, faults, record; own checks:
       pass``, the lock check included (3 of 3 items)
   * - outline
     - ``SIZE 188.032 BY 300.851`` (56,570 um2), as release 1.0.1

Two earlier builds also passed sign-off: run r20 at commit 11ab63d, whose
VSS drop (1.48%) was worse than release 1.0.1's, and run r21 at commit
8ffb5c5 (77.87 mW), which this note named before run r22.

Changes since release 1.0.1
---------------------------

- The clock-tree stage stitches the scan chains again once the tree
  exists, leaf by leaf, keeping every chain's ports, end flops and length
  (doc/backend.rst). Scan hops between clock leaves fell from 4,450 to
  877, and the hold buffers of that stage from 3,348 to 1,871.
- The clock-tree stage puts each tree buffer over the nearest M5 strap
  pair in its own row, so that its current reaches the grid without
  running along the M2 rails. The worst drop fell from 1.45% to 1.32% on
  VSS and from 1.44% to 1.27% on VDD, with the grid unchanged.
- The clock-tree stage repairs setup with a 19 ps margin and hold with an
  8 ps margin, the gaps measured between its estimate and sign-off, and
  its hold buffers fell to 1,631.
- The clock-tree stage sizes each leaf buffer to its load, the smallest
  of BUFx4f to BUFx10 that keeps its registers' arrival within 2 ps of the
  BUFx12's. The tree's power fell from 9.41 mW to 8.00 mW.
- Both hold repairs give the SRAM clock pins a hold uncertainty of their
  own, from the gap measured by kind of endpoint between each stage's
  estimate and sign-off. The ECO then swapped 8 cells, against 56.
- Global routing keeps half of M2 free for the detailed router. Its setup
  repair takes a 16 ps margin from the gap measured in runs r18 and r19,
  and its hold repair keeps that margin, so that hold buffers on NoC
  inputs no longer spend their setup.
- The realign assertions wait for the first reset, so that a simulation
  from a random state does not stop at time 0. The netlist is unchanged.
- The memory-fault check has a write-disturb case that a lane-buffer
  wrapper with an inverted BIST data bit misses, with a damaged input that
  shows it.

Power and area
--------------

.. list-table:: Release 1.0.1 (runs r18 and r19) against release 1.1 (run r22), drain window at SS
   :header-rows: 1

   * - figure
     - release 1.0.1
     - release 1.1
   * - setup at SS, hold at FF
     - +9.3 ps, +3.3 ps
     - +31.9 ps, +3.23 ps
   * - clk port skew at SS
     - 43.0 ps
     - 39.1 ps
   * - power
     - 78.03 mW
     - 76.48 mW
   * - cells, of which hold buffers
     - 64,485, 3,617
     - 62,603, 1,596
   * - cell area
     - 9,303.2 um2
     - 9,120.2 um2
   * - wire length
     - 801,367 um
     - 806,755 um
   * - IR drop VDD / VSS at the peak
     - 1.44% / 1.45%
     - 1.24% / 1.29%
   * - route stage, peak memory
     - 1 h 52 min to 2 h 4 min, 35.3 GB
     - 1 h 37 min, 35.4 GB
   * - full build
     - 3 h 28 min to 3 h 37 min
     - 3 h 8 min

The record of run r22 splits cells, area and power by part.

Verdict and open items
----------------------

The block is signed off. Run r22 met every target of the specification
that sign-off and the project's own checks measure, kept setup at SS
above +9.0 ps and hold at FF above +3.0 ps in every mode, and its static
drop is below release 1.0.1's on both rails. ``signoff/pending`` is
empty. The release run (``--release --out build/signoff_release``) on the
same database, against the ``runs/signoff.csv`` that run r22 recorded, gave
``SIGNOFF PASS bitonto_itc: 29 passed`` with ``record 21 of 21 items
passed``, the lock check included.

Open, and not bars of the specification:

- The clock tree keeps its long leaf-parent nets and its 757 dummy loads.
  Register clock arrivals at FF come out 9 to 43 ps earlier after
  extraction than on the global-route estimate (run r21), because that
  estimate reads the clock nets' wire capacitance about 1.2 times the
  extraction's; the long nets add the tail. Splitting their leaf groups
  moved a port register beyond the port skew limit, so it was not taken.
- The ECO session's tracked worst slack goes stale after its hold trials
  (-1141.3 ps in run r22, while a path search read +29.0 ps), so its setup
  guard compared a wrong figure. Commit 910052f, after this release, reads
  the worst slack from a path search; on run r22's final database it made
  the same 8 swaps and wrote the same database, but no full build has used
  it yet.

Building
--------

The tools are those named in the README. A full build takes about 3 h
10 min on 8 threads when run alone and needs up to 35 GB, so it must run
alone on a 48 GB machine. The steps are those of release 1.0.1: ``make
signoff SIGNOFF_ARGS=--record``, then ``make handoff``.

Hand-off views
--------------

``make handoff`` built every view from run r22's ECO database in 16 min
4 s on 4 threads and read the nine SDCs back::

   PASS: handoff read-back: 9 modes and corners within 0.5 ps of sign-off (largest difference 0.000 ps)

The integration notes list the views and give the figures of this run.

Known limits
------------

- The SRAM views are typical only, and every timing and power figure that
  includes the macros is an estimate. The Liberty models of the block carry
  no OCV derate and cover the ``func`` mode only.
- The ECO corrects the hold paths that the clock estimate leaves (8
  swaps in run r22).
- The build was made once. Its stages up to the clock tree repeat byte for
  byte, and a second full build of this commit has not been made.
