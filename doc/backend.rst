BITONTO-ITC back end
====================

The back end takes the placed ``bitonto_itc`` database through the clock
tree, routing, fill and the final views that sign-off reads. Each stage is
one OpenROAD session of 8 threads, started by make and hung on a stamp of
its inputs like the stages before it, and each saves its database under
``build/``. The flow SDC (``constraints/flow.sdc``) is read throughout,
with both corners loaded (SS for setup and FF for hold).

.. list-table::
   :header-rows: 1

   * - target
     - script
     - reads
     - writes
   * - ``cts``
     - ``flow/cts.tcl``
     - ``build/place/placed.odb``
     - ``build/cts/cts.odb``
   * - ``route``
     - ``flow/route.tcl``
     - ``build/cts/cts.odb``
     - ``build/route/global.odb``, ``build/route/route.odb``
   * - ``final``
     - ``flow/final.tcl``
     - ``build/route/route.odb``
     - ``build/final/bitonto_itc.odb``, ``.def`` and ``.gds``
   * - ``eco``
     - ``flow/eco.tcl``
     - ``build/final/bitonto_itc.odb``, and the parasitics and hold reports
       of a sign-off run of it limited to extraction and slack
     - ``build/signoff_pre/``, ``build/eco/bitonto_itc.odb``, ``.def`` and
       ``.gds``
   * - ``signoff``
     - ``signoff run signoff/bitonto_itc.toml -D stage=eco/bitonto_itc``
     - the synthesized netlist and the ECO database and GDS
     - ``build/signoff/bitonto_itc/``

Clock tree
----------

The tree is built from BUFx12_ASAP7_75t_L alone, root and branches, with
sink clustering. The platform estimates clock wires at 51 ohm/um, so the
tree is built and timed with the RC of M5, on which it is routed together
with M4, M6 and M7. Every register leaf hangs either on the free tree or
behind one of the 11 clock gates (ICGx1), each of which gets a balanced
branch of its own. The tree builder balances the gated branches against the
free one with delay buffers at the root of the free tree.

The SRAM clock pins are disconnected before the tree is built, because the
tree builder would put the macros on a separate tree clocked far ahead of
the registers. They are hung on the register tree afterwards, as described
in the next section.

A register at a port is timed against the mean register arrival, since
every port budget counts from it. After the tree is built, an ungated port
register more than 25 ps off the mean is moved to the leaf-net pin within
40 um whose arrival lies nearest the mean. Nets that drive clock buffers are
not taken, because global-route repair may buffer such a net as a long
wire, and a register on it then sees the trunk's slew (run r08: 163.8 ps at
TT on one register clock pin, against a limit of 60 ps).

SRAM clock lead
---------------

Each macro clock pin is driven by its own buffer, placed 3 um from the pin.
That buffer is reached from the free register tree by a chain of BUFx12
repeaters at most 40 um apart. The chain is needed because each macro clock
pin loads 25 fF, and several of them on one long M5 net give clock slews of
several hundred picoseconds at SS. The tree pins near the north macros all
arrive late, so every chain starts further south, nearer the trunk of the
tree.

The tap is chosen in three steps, all at SS on estimated wires:

#. The tap is the tree pin whose arrival, plus 35 ps for each stage, puts
   the macro pin 50 ps ahead of the mean register leaf.
#. Once the chains exist, a macro more than 3 ps off the lead has the
   first repeater of its chain moved to the tree pin within 60 um that suits
   the delay measured through the chain. This is repeated up to three
   times.
#. The buffer at the macro is sized from BUFx4 to BUFx16f in LVT and SLVT,
   twice, for the last few picoseconds.

The lead is the mean late arrival of the register clock pins minus the late
arrival at the macro clock pin at SS, and the same with early arrivals at FF.
The figures below are those of the database after timing repair, on
estimated wires.

.. list-table::
   :header-rows: 1

   * - macro
     - lead at SS (ps)
     - lead at FF (ps)
   * - lane 0 to lane 8
     - 44.2 to 52.2
     - 17.9 to 26.8
   * - expected signatures
     - 49.0
     - 28.1
   * - seed store bank 0
     - 53.8
     - 24.8
   * - seed store bank 1
     - 49.3
     - 16.9

Repair after the tree
---------------------

Once the tree exists, ``::clock_tree_built`` is set and the SDC is read
again, so that every port delay is taken from the register nearest the mean
clock arrival at each corner. Setup is then repaired with a margin of 10 ps
and hold with a margin of 10 ps, at both corners at once, followed by
detailed placement. After global routing the design is repaired again on
the parasitics of the global routes, for slew and capacitance first, then
for setup and hold. The margins come from the gap between this repair and
sign-off's extracted timing in run r08:

.. list-table::
   :header-rows: 1

   * - repair
     - run r08, after repair / at sign-off
     - margin from run r10
   * - slew
     - at most 320 ps / 471 ps on nets that span a lane column
     - 35% of the limit (208 ps)
   * - capacitance
     - no miss
     - 20%
   * - setup
     - -2.4 ps / -4.9 ps
     - 10 ps
   * - hold, register to register
     - +4.4 ps / no miss
     - 10 ps
   * - hold, input ports
     - at least +4.4 ps / -5.7 ps at FF on scan_in[14] and [15]
     - 10 ps, and the minimum input delay 10 ps early

Sign-off takes the port budgets from the mean register arrival of each
corner on its own, while the flow loads both corners in one session, which
is why input hold needs its own margin. In run r10 these margins did not
converge on global-route parasitics: setup ended at -10.3 ps on a NoC input
whose hold repair had lengthened it, and hold at -7.3 ps on a scan hop.

Routing
-------

Signals route on M2 to M7 and clocks on M4 to M7. M8 and M9 carry the power
grid alone. The global router keeps the platform's adjustment of 0.25 on
M2 to M7 and stops with an error while any overflow is left, so that
detailed routing never starts on a congested design. The detailed router
runs with its default settings. The routed database is written with any
violations that are left, so that they can be inspected in it, and the
routing check of sign-off fails on them.

Fill and views
--------------

Every row is filled with the plain fillers FILLER and FILLERxp5 in the three
threshold voltages, around the tap cells, which stay in place. Decap cells
are not used, because placed after routing they can break the spacing to
signal wires. The GDS is streamed by KLayout from the DEF with the
platform's layer map and the three cell libraries, which keeps every cell as
an instance. KLayout reads the LEF files named in the technology file
relative to the DEF, and without them the GDS loses its vias with only a
warning, so the flow writes a run-time copy of the platform's ``asap7.lyt``
next to the DEF that names every LEF by its absolute path. The fakeram
macros have no layout in the kit and stay empty cells.

ECO stage
---------

The ECO stage repairs the routed database on the parasitics that sign-off
extracts from it. ``make signoff`` therefore runs sign-off twice. The first
run, ``signoff run signoff/bitonto_itc.toml --only parasitics,slack --out
build/signoff_pre``, extracts the final database and times it in every mode
at every corner. The ECO then repairs the final database from the SS and FF
parasitics and the hold reports of that run, and the second run signs off
the ECO database and GDS with ``-D stage=eco/bitonto_itc``, followed by the
project's own checks on the ECO netlist.

The ECO runs as a chain of OpenROAD sessions, each reading the database
that the one before wrote, because the router keeps the design that it read
first in a session: ``flow/eco.tcl`` (repairs and the first route),
``flow/eco_check.tcl`` and ``flow/eco_round.tcl`` once a round, and
``flow/eco_finish.tcl`` (fill and views). The procedures that the steps share
are in ``flow/eco_route.tcl`` and ``flow/eco_session.tcl``.

The first step reads the flow SDC and removes the fillers. It then, in order:

- moves every register whose clock pin the tree stage hung on a trunk net
  (a clock net that also drives clock buffers) to the leaf net whose driver
  lies nearest to it. A later repair can buffer such a trunk as a long wire,
  and the register then sees the trunk's slew (run r08: 163.8 ps against
  60 ps at TT on the end of chain 14);
- gives port registers that arrive late a faster clock. Sign-off holds every
  register on a port path within 5% of the period (47.15 ps) of the mean
  register clock arrival. In run r10, 11 of 612 port registers were up to
  64 ps late, because their leaf buffers hung at the far end of a 115 um net
  behind the long-wire buffer ``wire8991`` and of the 145 um net
  ``clknet_5_14_0_clk_regs``: at SS the leaf buffer's input slewed 116 ps
  and the buffer took 48 ps. For each port register more than 40 ps after
  the mean of this session's register arrivals at SS, every leaf buffer on
  the net that feeds its leaf and lies more than 60 um from that net's
  driver is moved behind a new repeater halfway between them; where three
  or more such registers share a leaf, they get a leaf buffer of their own
  at their centroid, fed from the repeater. Both are BUFx16f in SLVT. The
  session's arrivals on sign-off's parasitics put run r10's worst port
  register 4 ps above sign-off's own figure, and the next port register at
  29 ps, so 40 ps picks out the 11 and no other. In run r12 the session
  put all 11 within 1.5 ps of the mean, but the new nets had no wires
  then. Routed, the port leaf buffer took 39.7 ps at FF to its 10
  registers, and sign-off measured 48.7 ps at SS and 47.3 ps at FF, one
  register over at each corner, and a hold miss of 4.9 ps on the scan
  input of lane 1's check flop;
- repairs slew and capacitance, then setup with a margin of 5 ps and hold
  with a margin of 5 ps, at both corners. Pin swaps, gate cloning and
  buffer removal are left out, because they change the loads of nets that
  keep their wires;
- puts one more BUFx2 in front of each endpoint of a violated path in
  sign-off's TT and FF hold reports of every mode. Sign-off takes each port
  budget from the register nearest the mean clock arrival at one corner at
  a time, while this session loads both corners with one SDC, so a port
  path can still miss hold at sign-off after the repair here has met it.
  The stage stops when no hold report is found, when a violated path in a
  report has no endpoint pin that it can read, and when a name is not one
  pin of the database.

Cells that were not added, resized or moved to another clock net are
locked during legalization. The wires of every net on a new, resized or
moved cell, and of each trunk net that lost a register, are removed, and
the global router routes these nets again incrementally.

Only these nets are then detailed-routed. A plain ``detailed_route`` on
the repaired database works over the whole die whatever has changed: its
first three iterations cut the die into tiles of 7 gcells and build, in
every tile, the routing grid and the rule checker from all the metal there,
routed wires included, and it reads the guides of every net and analyses
the pins of every cell. In run r09 its first iteration alone took 36.5 min
and 34 GB on 8 threads, about as long as the first iteration of the main
route. For the ECO's route, every net that keeps its wire is held instead:

- the net is made special, so that the router neither routes it nor reads
  its wire, and its guides are set aside, since the router stops on guides
  of a special net;
- its wire is copied shape for shape as special wiring, which the router
  takes as fixed metal. The copies carry a shape type, because a special
  box without one is extended by half its width at both ends;
- its wire is detached, because the router's write-back removed the wires
  of special nets.

The access points in the database are removed as well, because the router
crashed writing its own back over them. The router is then stepped by
``drt::step_dr``: one pass over the die with the stock first iteration,
which routes every net without a wire, and then the stock schedule's repair
iterations, which work only around violations, until none is left or the
list ends. The stock schedule would pass over the whole die twice more.
Afterwards the copies are removed and every held net gets its wire, its
flag and its guides back. The stage stops if the router has written a wire
on a held net.

The router does not judge every rule between a new wire and a held net's
fixed copy. Run r10's ECO route reported one violation, while sign-off's
routing check, which reads every net as a routed net, found nine markers in
its database, each between a rerouted and a held net: corner spacing on M2,
M4 and M5, end-of-line keep-out and spacing on M4 around ``net5815``, and
an M2 short between ``net5815`` and ``buffer_rdata[1762]``. Each route is
therefore followed by a round of checks. Each route writes the 20 um tiles
of the die that a guide of a rerouted net touches, grown by 2 um, as check
boxes of up to three tiles along a row, and ``flow/eco_check.tcl`` runs the
router's own checker (``drt::check_drc -box``) over each box twice, on the
round's database and on the final database before the ECO. One box per net
does not serve, because the clock nets span most of the die: in run r12 the
merged boxes became one box over 64% of it, and the checker passed 49 GB on
the final database, which holds the fill. The second run is needed because,
with the flow's guides and gcell grid, the checker reports markers that
sign-off does not: 8 in three boxes of run r10's final database, whose
routing passed sign-off with none. Only markers that the round's database
has and the final one has not count. Where some are left,
``flow/eco_round.tcl`` removes the wires of every net on such a marker and
of every net whose guides come within 1 um of one, routes them globally and
then held as above, and the next round checks again. After the third round
the stage goes on with what is left, which sign-off then reports. In run
r12 the 36 boxes of the first round (72 tiles, half the die) took 598 s on
the final database and 531 s on the round's, at about 7 GB each. The
checker gave 532 markers on the final database, mostly end-of-line
keep-out, and 543 on the round's, 11 of them new: two M2 shorts, two
corner-spacing markers and end-of-line and minimum-width markers on M3
beside a clock leaf net and ``store_check``. The second round rerouted
the 495 nets on or near them with no router violation left, and removed
both shorts, but its check found 101 new markers. Sign-off's routing check
of run r12's ECO database, which was filled from the second round without
a third, found 33 of them (corner spacing on M2, M4 and M5, end-of-line
rules on M3 and M5). Rerouting the neighbours of each marker as well adds
new wires beside held copies faster than it removes markers, so the rounds
do not converge on this block as they stand.

The design is then filled, and the database, the DEF and the GDS are
written under ``build/eco/``. They are written also when nothing has
changed, so that sign-off always reads the ECO database.

In a trial on run r08's database (run r11, 4 threads), the ECO made the
same repairs as in run r09, rerouted 135 nets and held 66,273 nets as
1,312,113 fixed shapes. Pin access took 3 min 51 s, and the pass over the
die 17 min 30 s with 583 violations and 21.8 GB at most, against 36.5 min on
8 threads and 1,550 violations for the first of three such passes in run
r09. The memory does not depend on the thread count: the router keeps each
batch of 1,024 tiles with their rule checkers until the batch ends, about
9 GB above the session for tiles of 7 gcells on this block. With 583
violations the router's first repair iteration still went over the whole
die, and it covered a fifth of it in 11.5 min at 33 GB, so the trial was
stopped there. The stage is therefore not yet practical on this block: no
ECO database was written, and its violations and slack after the ECO were
not measured.

Results
-------

The clock latency is taken at the register clock pins with the tree built
and the wires estimated, as the late arrival at SS and the early arrival at
FF. Skew is the spread of those arrivals over the 9,040 register leaves.

.. list-table::
   :header-rows: 1

   * - figure
     - SS
     - FF
   * - mean register latency (ps)
     - 421.7
     - 227.5
   * - register latency, least to most (ps)
     - 375.5 to 522.0
     - 208.1 to 307.7
   * - register latency, 1st to 99th percentile (ps)
     - 398.2 to 457.4
     - 217.6 to 242.2

The tree holds 990 buffers from the tree builder, 773 dummy loads, and 66
buffers in the SRAM chains (54 repeaters and the 12 buffers at the macros).
Timing repair added 3,533 hold buffers after the tree and 407 after global
routing, against the 2,200 that were budgeted.
The extra buffers follow the spread of the register latencies, which the
tree builder leaves at about 60 ps between the 1st and 99th percentiles and
146 ps in all.

The slacks below are those of the flow SDC, in which ``scan_en`` is free, so
that the shift paths get hold repair at the functional clock. The setup WNS
excludes the two ``rst_n`` paths to the synchronizer, which are described
under Open issues.

.. list-table::
   :header-rows: 1

   * - stage
     - setup WNS at SS (ps)
     - hold WNS at FF (ps)
     - hold TNS at FF (ps)
   * - after the tree, before repair
     - 40.5
     - -69.5
     - -16,240
   * - after the tree and repair
     - 44.3
     - 2.6
     - 0
   * - after global routing, before repair
     - -1.2
     - -12.8
     - -25.8
   * - after global routing and repair
     - 2.7
     - -1.1
     - -1.1

Global routing finished without overflow in 1 minute, at 17.5% of the
routing resources and 988,718 um of wire.

.. list-table::
   :header-rows: 1

   * - layer
     - usage (%)
   * - M2
     - 15.7
   * - M3
     - 28.5
   * - M4
     - 14.4
   * - M5
     - 22.3
   * - M6
     - 5.1
   * - M7
     - 12.1

Detailed routing ran for 2 hours 20 minutes on 8 threads, most of it in
the first three iterations, which pass over the whole block. It left 9
violations, which no later iteration removed. The process then exited before
writing the database, so no routed database, final database, GDS or timing on
extracted wires exists from this run. The script now writes the database
with whatever violations are left.

.. list-table::
   :header-rows: 1

   * - iteration
     - violations after it
     - time (min)
   * - 0
     - 18,853
     - 40
   * - 1
     - 2,224
     - 45
   * - 2
     - 1,173
     - 20
   * - 3
     - 26
     - 8
   * - 4 to 21
     - 9 to 11
     - under 1, or about 5 for a pass over stubborn tiles

Open issues
-----------

The 9 routing violations are M4 spacing markers between the ``rd_out[0]``
pin of a macro and the macro directly below it. That pin lies 0.048 um above
the bottom edge of its macro, and where two macros abut, the wire into it
cannot keep its spacing to the M4 obstruction of the lower macro. All 9
abutting pairs show it (lanes 0 and 1 to 3 and 4 in the west column, lanes 5
to 8 and the expected-signature memory in the east column, and both seed
store banks). No setting of the router can remove them. Stacked macros must
be placed with a gap that holds at least the M4 spacing and a wire, covered
by a placement blockage.

The ``rst_n`` paths to both synchronizer stages missed setup by about 80 ps
after the tree (94 ps on global routes) in this run. The input delay of
``rst_n`` counted from the mean clock arrival (about 400 ps at SS), while its
``set_max_delay`` ignores clock latency. The input delay of ``rst_n`` has
since been removed from the flow, func and bist constraints, which has not
yet been through the clock tree.
