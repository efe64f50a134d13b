Run r04: first trial of the clock tree and global routing at LANES = 9
======================================================================

The placed database of run r03 (LANES = 9, on the RTL before the abort,
counter and egress fixes) went through the new clock-tree and routing
scripts, on 8 threads. It was a trial of the back-end scripts. Its netlist
predates the scan-port and reset fixes, so its figures are not those of the
current design.

Clock tree
----------

The tree took 4 min 14 s. The mean register leaf arrives at 421.6 ps at SS and
227.4 ps at FF. Every SRAM clock pin was hung on the register tree ahead of
it, as the plan asks (40 to 60 ps at SS):

.. list-table::
   :header-rows: 1

   * - macro
     - lead at SS (ps)
     - lead at FF (ps)
   * - lane buffers 0 to 8
     - 38.3 to 51.5
     - 15.0 to 24.2
   * - expected signatures
     - 49.0
     - 26.5
   * - seed banks 0 and 1
     - 45.9, 40.1
     - 20.6, 14.8

After repair the report read::

   worst slack max -79.5
   tns max -159.0
   worst slack min 2.6

The two setup misses were the rst_n paths to the synchronizer
(``rst_n (input) u_reset_sync/stage1 ... /RESETN -79.47``). Every other
setup path had at least 44 ps.

Global route
------------

Global routing finished with no overflow (the script stops on any). After
repair on the global-route parasitics::

   worst slack max -94.1
   tns max -188.1
   worst slack min -1.1
   tns min -1.1

Again only the rst_n paths missed setup. The next worst setup path had
2.7 ps (``scan_in[13]`` into ``u_ingress/cfg_data[125]/SI``), and the worst
data path 13.9 ps. One hold path missed by 1.05 ps at FF, a scan path
inside the voter (``u_voter/flags[1805]`` to ``u_voter/read_data[1797]/SI``).

Diagnosis and fix
-----------------

rst_n carried an input delay counted from the mean clock arrival, which
after the tree adds about 420 ps, while its one-period bound to the
synchronizer ignores clock latency. The input delay was removed from rst_n
in the flow, func and bist constraints, which leaves the bound alone on its
paths. ``signoff run --early`` on a placed database still passes lock,
placement, sdc, constrained and exceptions with that change. The fix has not
yet been through the clock tree.

Detailed route
--------------

Detailed routing took 2 h 20 min on 8 threads. Violations fell from 18,853
after the first iteration to 26 after the fourth and stayed at 9 to 11. The
9 left are M4 spacing markers at every pair of abutting macros: the
``rd_out[0]`` pin of the upper macro lies 0.048 um above its bottom edge,
against the M4 obstruction of the macro below. No router setting removes
them, so the macro script must leave a gap between stacked macros, covered
by a placement blockage, and place, clock tree and route must run again.

The router process exited before writing its database, after it had been
interrupted by hand to skip its last iterations, so this run left no routed
database. The routing script then stopped on any violation left; it now
writes the database and prints the count, and sign-off's routing check fails
on markers.

Not run
-------

Fill, GDS, timing on extracted wires and the sign-off run.
