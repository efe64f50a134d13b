BITONTO-ITC release 1.0.1
=========================

Release 1.0.1 replaces release 1.0 as the hand-off of BITONTO-ITC, the
in-field scan test controller of the 64-core stream DSP array, to chip
integration. It is the same flat ASAP7 block, ``bitonto_itc``, at LANES = 9,
clocked at 1.06 GHz, with twelve SRAM macros. Release 1.0 passed sign-off
once (run r13) but a second build of its files missed hold at FF by
0.72 ps; release 1.0.1 is built twice from empty folders and passes both
times with the same figures.

.. list-table:: Release build
   :header-rows: 1
   :widths: 30 70

   * - item
     - value
   * - commit
     - 226f63c, tagged ``v1.0.1``
   * - first build
     - run r18 (``runs/r18_release_build.rst``): one ``make signoff
       SIGNOFF_ARGS=--record`` from an empty build folder in a fresh clone,
       3 h 37 min on 8 threads; it wrote ``runs/signoff.csv``
   * - second build
     - run r19 (``runs/r19_repeat_build.rst``): one ``make signoff`` from
       an empty build folder in a fresh clone on another machine of the
       same kind, 3 h 28 min on 8 threads, compared with
       ``runs/signoff.csv``
   * - database handed off
     - ``build/eco/bitonto_itc`` (the final database after the ECO's
       threshold-voltage and clock-buffer swaps)
   * - sign-off verdict, both builds
     - ``VERDICT: SIGNOFF PASS bitonto_itc: 28 passed; not applicable:
       frozen, antenna, rebuilt, levels, faults, record; own checks: pass``
   * - outline
     - ``SIZE 188.032 BY 300.851`` (56,570 um2), core 184.032 x 295.920 um

Changes since release 1.0
-------------------------

Each change has a cause found in the repeat build of release 1.0 or in
the runs after it:

- Every scan chain starts and ends at a flop on the free-running clock
  next to its ports, so that no scan port's hold rests on the voter's
  gated read clock (run r14). The scan flush runs through all sixteen
  chains.
- The SRAM wrappers register the BIST request before their multiplexers
  (design review DR14 to DR17), which takes the BIST write data off the
  worst setup list. A BIST run takes 2,571 edges instead of 2,570; the
  plan and the interface specification say so.
- The ECO stage times the port budgets at each corner against that
  corner's reference pin, as sign-off does, and takes its repair margins
  from the measured gap to sign-off rather than a fixed 3 ps
  (doc/backend.rst).
- The placement and clock-tree stages leave out ``optimize_mirroring``,
  whose cell order followed memory addresses; two builds of one commit on
  8 threads then give the same databases (run r15).
- The ECO swaps the clock buffers of a hold path whose data cells have no
  slower flavour left: launch-only buffers one flavour slower,
  capture-only buffers one faster, leaf buffers first (design review DR18,
  run r17).
- ``make handoff`` writes each mode's SDC at each corner with
  ``write_sdc`` from a timing session on the handed-off database, so that
  it needs no helper file, and reads each one back in a fresh OpenSTA
  session against sign-off's slack.
- The route stage's timing report on extracted wires, which repeated the
  global-route report, is dropped; the route-cost probes moved under
  ``probes/route_cost``.

Repeatability
-------------

.. list-table:: Two builds of commit 226f63c
   :header-rows: 1

   * - figure
     - run r18
     - run r19
   * - setup slack at SS
     - +9.278 ps
     - +9.278 ps
   * - hold slack at FF
     - +3.264 ps
     - +3.264 ps
   * - clk port skew at SS
     - 43.0 ps
     - 43.0 ps
   * - power at SS
     - 78.03 mW
     - 78.03 mW
   * - cells after the ECO, SLVT share
     - 64,485, 15.5%
     - 64,485, 15.5%
   * - ECO swaps
     - 52
     - 52
   * - own IR map at 1.25 times the load
     - 1.799% / 1.814%
     - 1.799% / 1.814%
   * - hand-off SDC read-back, largest difference
     - 0.000 ps
     - 0.000 ps

The two builds ran on two machines of the same kind, in different
sessions, each alone on 8 threads. Their figures agree to the last digit
that sign-off prints, so the spread is zero. Run r18's databases equal
run r16's up to the ECO (run r18); run r19 was compared with run r18 by
its figures only, since run r18's databases were not kept on the new
machine.

Building
--------

The tools are those named in the README. A full build takes about 3 h
40 min on 8 threads, two hours of it in detailed routing, and needs up to
35 GB, so it must run alone on a 48 GB machine.

#. ``make signoff SIGNOFF_ARGS=--record`` builds every stage from
   synthesis to the final database and GDS, runs sign-off's extraction and
   timing of the final database, the ECO stage on those parasitics, then
   ``signoff run signoff/bitonto_itc.toml -D stage=eco/bitonto_itc`` on the
   ECO database, the project's own checks on the ECO netlist and the IR
   map, and ends with one ``VERDICT:`` line. Without ``--record`` the run
   leaves ``runs/signoff.csv`` as it is.
#. ``signoff run signoff/bitonto_itc.toml -D stage=eco/bitonto_itc -j 8
   --release --out build/signoff_release`` judges the same database
   against the release bars and compares its figures with
   ``runs/signoff.csv`` in a run of its own, since sign-off does not take
   ``--record`` and ``--release`` together.
#. ``make handoff`` builds the views from the ECO database. It refuses a
   database, GDS or mode SDC that differs from what the last sign-off run
   read, reads each view once and reads the nine SDCs back against
   sign-off's slack.

Verdict and open items
----------------------

The block is signed off. Both builds met every target of the
specification that sign-off and the project's own checks measure; the
README's targets table gives each figure with its run. ``signoff/pending``
is empty.

Run r18's release run (``--release --out build/signoff_release``) gave
``SIGNOFF PASS bitonto_itc: 29 passed`` with ``record 21 of 21 items
passed``. Run r19's release run, with the ``runs/signoff.csv`` that run r18
recorded, gave the same verdict and ``record 21 of 21 items passed``; its
figures equal run r18's.

Sign-off's DRC deck ran on 118 of the die's 589 windows, as its own note
says. The figures that include the SRAM macros rest on their typical
timing views and stated powers, so every timing and power figure that
includes the macros is an estimate.

Hand-off views
--------------

``make handoff`` builds the GDS, the abstract LEF, Liberty models of
``func`` at SS, FF and TT, the netlist with and without physical cells,
the SPEF of SS, FF and TT, and an SDC for each of the three modes at each
corner. In both builds all nine SDCs read back within 0.000 ps of sign-off's
worst setup and hold. The integration notes list the views; their tables
other than the read-back are from run r13 and were not taken again.

Known limits
------------

- The SRAM views are typical only. The Liberty models of the block carry
  no OCV derate and cover the ``func`` mode only.
- The margins are small: hold +3.3 ps at FF and setup +9.3 ps at SS. The
  two builds of this commit gave the same figures, so the spread between
  builds on this machine kind at 8 threads is zero; a different thread
  count or tool version was not tried and may give other databases.
- Register clock arrivals at FF come out 8 to 43 ps earlier in sign-off's
  extraction than in the global-route estimate, since some leaf buffers'
  parents drive nets that span 100 to 180 um. The ECO corrects the hold
  paths that this leaves; the tree itself was not changed.
