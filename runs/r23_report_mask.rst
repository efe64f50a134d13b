Run r23: release 1.2 base build and the first report-mask ECO, stopped in detailed routing
==========================================================================================

Run r23 built the base from an empty build folder in a fresh clone of
commit f72163e (whose flow files are those of the later commits), on 8
threads, from 14:47 to 17:17 (2 h 30 min), and then ran ``make signoff
SIGNOFF_ARGS=--record`` in the same folder after pulling commit 328e087.
Between the two commits only the Makefile's signoff recipe, the ECO files
and documents changed, so no stage of the base ran again. The ECO stage
was then run at commit 6b5e436 (``make signoff-report-mask
SIGNOFF_ARGS=--record``) and stopped by hand in its detailed route. So the
release 1.2 criterion of one ``make signoff`` at one commit with a verdict
for both designs is not met.

Base
----

The base's final database (after the threshold-voltage ECO) equals that of
run r22 byte for byte, and so does its routed database. The ECO stage with
the guards of commit 910052f, in its first full build, made the same
swaps as in run r22::

   eco: pass 1, 0 swaps for setup, 7 for hold, 1 clock buffers for hold, setup 29.0 ps, hold 3.2 ps
   eco: 8 cells swapped: {L to R} 8

Its sign-off and own checks passed (50 min, slower than run r22's 35 min
because an ECO trial ran beside it)::

   SIGNOFF PASS bitonto_itc: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   PASS: scan flush: 16 chains flushed over 637 shift cycles
   PASS: vt mix: SLVT is 16.0% of 62603 cells, at most 35%
   PASS ir_map: VDD 1.547%, VSS 1.617% at 1.25 x load, bar 3.0%

The make recipe then stopped at the patched synthesis, whose source list
was passed with newlines, and printed no verdict line, since an empty
``grep`` ended the recipe under ``-e``. Both were fixed in commit 6b5e436.

.. list-table:: Release 1.1 (run r22) against the base of release 1.2 (run r23)
   :header-rows: 1

   * - figure
     - run r22
     - run r23 base
   * - threshold-voltage ECO swaps
     - 8
     - 8, the same cells
   * - setup at SS, hold at FF (every mode)
     - +31.9 ps, +3.23 ps
     - +31.9 ps, +3.23 ps
   * - static drop VDD / VSS
     - 1.24% / 1.29%
     - 1.24% / 1.29%
   * - final database
     -
     - equal byte for byte

Logic difference
----------------

``eco/report_mask/diff.py`` on the base's final netlist and the patched
synthesis (1 min)::

   diff: base 62615 cells (874419 without pins skipped), patched 57896 cells, 178 masters
   diff: self-check passed on 12238 compared pins

It finds 9 new registers (``report_mask[0..8]``), 19 changed ones
(``threshold_pending[0..8]``, ``reply_data[0..8]`` and ``flags[7]``, the
write_rejected bit) and 410 new gates, of which about 465 of 489 cone cells
in the first version belonged to ``reply_data``: synthesis rebuilt the read
multiplexer of reply bits 8:0, so the walk reused none of its base gates.
A first version also reused nets of other units. On a trial database of it
sign-off's equivalence check failed::

   fail registers: 5 of 9175 registers' next states differ from the synthesised netlist:
   u_sequencer.threshold_pending[2], [4], [5], [7], [8]

All five had taken ``u_realign/_1220_``, an internal gate output of the
realign unit whose signature matched on all 81,920 vectors. With reuse
limited to nets of the same name or with a pin in the sequencer, the
check passed on the next trial's global-route database (``--only
equiv,frozen``)::

   PASS  equiv        6 of 6 items passed, 106 s
   PASS  frozen       5 of 5 items passed, 264 s
   figures: cells_added 419, cells_removed 0, cells_resized 0, cells_moved 0, nets_rerouted 412

ECO stage
---------

The stage reached its detailed route in both the trial (on run r22's final
database) and run r23, with the same global-route database byte for
byte::

   eco: 1743 fillers removed under new cells (fillers_removed.txt), 233 single-site fillers added beside them
   eco: chains after: 572 573 576 576 575 573 573 573 572 573 573 573 572 573 573 573
   eco: 419 cells added, 1743 fillers removed, 831 nets rerouted

The legalizer moved no new cell more than 2.2 um from its start. The new
flops sit on configuration leaves 1, 3, 8, 9, 10 and 11, whose flops lie in
chains 2, 3 and 4, which take three each. On the global-route estimate the
scan links into and out of the new flops have hold slack of +28 ps or more.
The worst setup on that estimate fell to +8.1 ps at
``u_seed_store/read_address[5]`` (the base's own estimate: about +33 ps).
The path was not traced; the new cells load sequencer nets on it.

Detailed route
~~~~~~~~~~~~~~

The first trial kept every net's guides and was stopped by the kernel at
37.7 GB in the router's guide set-up, after 21 min. With the guides of the
unchanged nets dropped, that set-up took under a second at 5.9 GB, but the
router still built its data for the whole die, and its iterations ran at
35 to 39 GB::

   iteration   0      1    2    3    4    5    6    7    8    9   10
   violations  2,666  647  549  354  300  273  256  225  211  208  207
   time (min)  26.2   26.7 2.9  2.6  2.4  3.1  3.4  3.4  2.9  3.3  5.3

It was stopped by hand at 20:11 after the tenth repair iteration, with 207
violations left (M2 metal spacing 61, M2 shorts 57, M1 metal spacing 39,
M2 end-of-line keep-outs 27), because the session had no time left for
the ECO's sign-off and hand-off. No ECO database, DEF, GDS or netlist was
written, and the ECO's sign-off, own checks and hand-off did not run.

The violations are on M1 and M2, where the new cells' pins are. One
possible cause was that base nets run M1 or M2 wires over the sites freed
from fillers, which the router keeps fixed. That was checked afterwards on
the stage's global-route database: in its DEF no M1 or M2 segment of a net
that kept its wires overlaps any of the 419 new cells (a count over 234,197
M2 segments). The cause is therefore still open. The router's report of
the markers was not written, since the run was stopped; the next run should
let the router write its report after a fixed number of iterations and
place the markers against the new cells.

Not run
-------

- The ECO's sign-off, its own checks (scan flush, four-state reset, BIST
  faults, Vt mix on the ECO netlist), its IR map and the hand-off from the
  ECO database.
- A second run of the ECO stage to show that it writes the same database.
  The global-route databases of the trial and of run r23 were equal.
- The bench patch was run on the patched RTL through ``signoff run
  signoff/bitonto_itc_report_mask.toml --only design,bench,coverage,mutants``
  (10 of 10 runs, lines 99.06%, branches 98.27%, mutants 30 of 30 and 20 of
  20), but not as gate-level runs, since there is no ECO netlist.
