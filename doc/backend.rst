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
     - ``flow/eco_clock.tcl``, then ``flow/eco.tcl`` (both source
       ``flow/eco_view.tcl``)
     - ``build/final/bitonto_itc.odb``, and the SS and FF parasitics
       of a sign-off run of it limited to extraction and slack
     - ``build/signoff_pre/``, ``build/eco/bitonto_itc.odb``, ``.def`` and
       ``.gds``
   * - ``signoff``
     - ``signoff run signoff/bitonto_itc.toml -D stage=eco/bitonto_itc``
     - the synthesized netlist and the ECO database and GDS
     - ``build/signoff/bitonto_itc/``

Clock tree
----------

The tree is built from BUFx12_ASAP7_75t_L, root and branches, with sink
clustering, and its leaf buffers are then sized to their loads (below). The platform estimates clock wires at 51 ohm/um, so the
tree is built and timed with the RC of M5, on which it is routed together
with M4, M6 and M7. Every register leaf hangs either on the free tree or
behind one of the 11 clock gates (ICGx1), each of which gets a balanced
branch of its own. The tree builder balances the gated branches against the
free one with delay buffers at the root of the free tree.

The tree builder is run without its obstruction handling and with a buffer
every 60 um. With that handling on, the builder moved each branch buffer
that fell on a macro to the macro's edge, so the leaves of the channel
between the seed stores and the west lane-buffer column were driven from the
south band over nets of 100 to 150 um. Those leaves came out about 60 ps
after the mean register arrival in run r12, routed, and the port registers
among them broke the port skew limit. Without it the buffers are legalized
beside the macro, nearer their leaves. On run r12's placement the latest
channel leaf at the end of the tree stage, on estimated wires, moved from
68.6 ps to 44.3 ps after the mean at SS and from 61.9 ps to 39.6 ps at FF.

The builder keeps its dummy loads. In run r20 it added 757 of them to
balance its branches, and they drew 0.53 mW at sign-off while driving
nothing. Built without them on run r20's placement, the tree cut the clock
power on the flow's estimate from 7.18 mW to 6.54 mW. On global-route
parasitics, before repair, the worst hold, on the ``noc_rx_data`` inputs,
then read -19.8 ps against -2.4 ps with the dummy loads, and the repair ended at
-2.7 ps of setup on ``noc_rx_data[84]`` against +15.4 ps. The loads are kept
for that margin.

Each leaf buffer then takes the smallest of BUFx4f, BUFx5, BUFx6f, BUFx8
and BUFx10 (LVT) that keeps the mean arrival at its registers within 2 ps
of the BUFx12's at SS and at FF, with an output slew no worse than the
worst leaf slew of the BUFx12 tree (32.2 ps at SS on run r21's placement).
The 108 leaves that clock port registers keep their BUFx12. Each size is
tried on all leaves at once, with the wires estimated again in full, since
the estimate that follows one swapMaster moved other trees by 5 ps and did
not return when the swap was undone. The leaves that the final mix puts
outside the window, because a smaller leaf loads its parent net less, are
tried again at every size, twice. A leaf that is then over the slew bound
at every size goes back to BUFx12 (one leaf on run r27's placement,
``clkbuf_leaf_29_u_realign/bypass_clk``). On run r21's placement 574 of the 700
leaves took a smaller buffer (201 BUFx5, 310 BUFx8, 44 BUFx10, 19 BUFx4f),
the furthest leaf ended 4.4 ps from its first arrival, and the clock power
on the flow's estimate at the end of the tree stage fell from 7.20 mW to
6.37 mW, with the worst port register 35.8 ps from the mean against
36.1 ps.

Each tree buffer is then moved over the nearest M5 strap pair in its own
row, before legalization. A BUFx12 of the tree draws three to ten times the
current of a register, and the M2 rails carry that current up to 5.4 um to
the nearest pair. The worst VSS node of run r20 lay under three leaf buffers
halfway between two pairs, 9.3 mV from ground against 6.3 and 7.5 mV at the
pairs on either side. On run r20's placement 962 of the 968 tree buffers
ended within 1 um of a pair's centre after legalization, against 202 before.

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

The tree builder itself can leave a register on a net that also drives
tree buffers. Every such register, port register or not, is moved to the
leaf-net pin within 40 um whose arrival lies nearest the mean. In run r24
one register was left on ``clknet_5_21__leaf_clk_regs``, 90 um from its
driver, and saw 118.2 ps of clock slew at TT after routing.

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

Scan chains by clock leaf
-------------------------

The place stage cuts the chains by height before any clock tree exists, so
about half of the scan hops joined flops on different leaf nets, and the
hold repair after the tree buffered about one such hop in two. Once the tree
is built, ``flow/scan_order.tcl`` stitches the chains again. Each chain
keeps its ports and its two end flops on the free-running clock. The other
scan flops are grouped by the net at their clock pin, the groups are cut by
height into two rows a chain and taken east along the lower row and west
along the upper one, and within a group each flop follows the one nearest
it. A group is split only where a chain is full, so the chains hold 572 or
573 flops. Every SI pin is joined straight to the QN net of the flop before
it, and placement buffers left without a load are removed. All lists are
kept in name order, so two runs stitch the same chains.

.. list-table::
   :header-rows: 1

   * - clock-tree stage, 8 threads
     - chains by height
     - chains by leaf
   * - scan hops between leaves
     - 4,450 of 9,148
     - 877
   * - hold buffers inserted
     - 3,348
     - 1,871
   * - scan hop wire, pin to pin
     - 24,952 um
     - 27,531 um

Repair after the tree
---------------------

Once the tree exists, ``::clock_tree_built`` is set and the SDC is read
again, so that every port delay is taken from the register nearest the mean
clock arrival at each corner. Setup is then repaired with a margin of 19 ps
and hold with a margin of 8 ps, at both corners at once, followed by
detailed placement. These two margins are the gaps measured on run r20's
final netlist between this stage's placement estimate and sign-off's
parasitics (``probes/stage_gap``, func constraints), each added to what
sign-off must keep:

.. list-table::
   :header-rows: 1

   * - check
     - endpoints within 10 ps of sign-off's worst
     - estimate minus sign-off, median (5% to 95%)
     - margin
   * - setup at SS
     - 66
     - +10.1 ps (+7.8 to +12.3)
     - 9 + 10.1, so 19 ps
   * - hold at FF
     - 275
     - +5.2 ps (-0.6 to +17.6)
     - 3 + 5.2, so 8 ps

The sign-off side of the probe reads sign-off's SPEF with the func
constraints in OpenROAD, and its worst slacks (setup +13.4 ps, hold
+3.7 ps) lie within 0.8 ps of sign-off's own. On run r20's placement the
two margins left 1,631 hold buffers at this stage against 1,818 with 10 ps
each, and global-route repair, with the setup margin kept during its hold
repair (below), then ended at +20.9 ps of setup and +9.9 ps of hold with
69,214 instances, against +15.4 ps, +7.7 ps and 69,348 in run r20.

The gap is not the same for every kind of endpoint. On run r21 the SRAM
inputs read their hold 9.8 ps above sign-off at this stage (median of 122,
16.8 ps at the 95th percentile) and 13.3 ps above it after global routing
(median of 109, 20.4 ps), against -5.4 and +0.1 ps (tree) and -4.5 and
+0.5 ps (global route) at register data and scan inputs. The macros' clocks
come out about 7 ps later against the register leaves once extracted, and
51 of the 70 endpoints within 10 ps of sign-off's worst hold before the ECO
were SRAM inputs. Both hold repairs therefore give the SRAM clock pins a
hold uncertainty of their own for the repair alone, 8 ps plus the 95th
percentile of that gap plus 3 ps, less the stage's hold margin: 20 ps after
the tree and 22 ps after global routing. On run r21's placement with the
sized leaves, global-route repair then ended at +29.1 ps of setup and
+7.6 ps of hold with 69,125 instances.

After global routing the design is repaired again on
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
     - 19 ps after the tree (above), 16 ps after global routing (runs r18
       and r19: +15.6 ps after repair, +9.3 ps at sign-off)
   * - hold, register to register
     - +4.4 ps / no miss
     - 8 ps after the tree (above), 10 ps after global routing
   * - hold, input ports
     - at least +4.4 ps / -5.7 ps at FF on scan_in[14] and [15]
     - 10 ps, and the minimum input delay 10 ps early

Sign-off takes the port budgets from the mean register arrival of each
corner on its own, while the flow loads both corners in one session, which
is why input hold needs its own margin. In run r10 these margins did not
converge on global-route parasitics: setup ended at -10.3 ps on a NoC input
whose hold repair had lengthened it, and hold at -7.3 ps on a scan hop.
The hold repair after global routing therefore keeps the setup margin of
16 ps. On run r20's placement with this flow's tree it otherwise ended
setup at +6.3 ps on ``noc_rx_data[81]``, and at +0.3 ps on
``noc_rx_data[83]`` (a third hold buffer on that input) with the tree-stage
margins of 10 ps.

Routing
-------

Signals route on M2 to M7 and clocks on M4 to M7. M8 and M9 carry the power
grid alone. The global router keeps the platform's adjustment of 0.25 on
M3 to M7 and 0.5 on M2, because it counts little of the M2 rails and none
of the V1 landings at the cell pins, where two thirds of the detailed
router's first-pass violations lay (route cost notes in runs/). It stops with an error while any overflow is left, so that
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
at every corner. The ECO stage then repairs the final database with the
SS, TT and FF parasitics of that run loaded, and the second run signs off the
ECO database and GDS with ``-D stage=eco/bitonto_itc``, followed by the
project's own checks on the ECO netlist.

The ECO only swaps cells between threshold-voltage flavours. The R, L and
SL flavour of an ASAP7 cell have the same outline, pins and routing-layer
obstructions, and differ only in the VT layer, so a swap keeps every wire
and via, the database needs no legalization and no routing, and the
parasitics that sign-off extracted stay exact. The ECOs of runs r09 to r12
added and resized cells and rerouted the nets on them, and each one left
spacing markers between the rerouted nets and their neighbours, which the
router did not see (see the records of runs r09, r11 and r12).

The ECO sessions time the design as sign-off does (``flow/eco_view.tcl``).
They read sign-off's own copies of the SEQ Liberty files and the func
constraints. Sign-off times each corner in a session of its own, so its port
budgets count from the register nearest that corner's mean clock arrival.
OpenSTA keeps one reference pin for the maximum and minimum delays of a
port, the one set last, so a session with all corners counts both from one
register. The view takes the register whose SS and FF arrivals lie nearest
those of sign-off's SS and FF registers (0.07 to 0.39 ps apart on the
databases of runs r24 and r25, in either session). Until run r24 the view set the minimum delays from the FF
register after the maximum delays from the SS one, so setup at SS was timed
from the FF register, 14.1 ps early on run r24's database, and a scan input
path read +8.5 ps where sign-off read -5.6 ps. The scan hops, which func
leaves to shift mode, are timed for hold only, because their setup belongs
to the 10 ns shift clock. Paths from the scan_in ports keep their setup,
because func times them against the 613 ps port budget and their hold
buffers take most of what is left. On run r24's final database the view
read setup and hold within 0.25 ps of sign-off's at SS, TT and FF.

The margins are taken from the measured gap. Before any swap the session
compares its worst setup and hold at each corner with sign-off's figures
for the same database (``build/signoff_pre/report.json``), and the setup
margin of 5 ps and hold margin of 3 ps each grow by the most that the
session reads above sign-off at any corner. The stage runs in two
sessions. The first (``flow/eco_clock.tcl``) makes the clock swaps for port
registers and writes ``build/eco/clock.odb``. Those swaps move the register
tree against the register that the port budgets count from, sign-off then
takes another register, and OpenSTA can neither replace nor unset a port
delay with a reference pin, so the second session (``flow/eco.tcl``) reads
the swapped database, sets the budgets again and makes the setup and hold
swaps with the first session's margins. The kinds of swap, in order:

#. Port registers more than 43 ps from the mean register clock arrival at
   either corner, measured as sign-off does (the mean of every register's
   clock latency, midway between early and late), get faster clock buffers
   if late and slower ones if early. Going from the register's leaf buffer
   towards the root, a buffer is swapped one flavour where that brings the
   register nearer the mean, leaves no port register further from it than
   the worst so far, and lowers neither the worst hold slack below its
   margin nor the worst setup slack by more than 1 ps. A faster buffer near
   the root moves half the tree against the gated branches: without the
   hold condition, the swaps on run r12's database broke hold at SS by 9 ps
   between the free tree and the realign bypass branch. Where such swaps
   are due, the paths from the inputs are first made faster, as for setup
   below, to 12 ps over the setup margin, because the root swaps move the
   register tree up to about 10 ps earlier against the budgets' register
   and the inputs pay for it in setup. On run r24's final database this
   took 37 hold buffers from RVT to LVT, and the root swaps then left the
   worst port register 44.8 ps from the mean, against 47.8 ps without.
#. For each endpoint below the setup margin, the cells of its worst path
   are made one flavour faster, one at a time, where that raises the
   endpoint's slack and leaves each output of the cell at least the hold
   margin at both corners, or no lower where it already was.
#. For each endpoint below the hold margin at either corner, the cells of
   its worst path, the launching register included and the capturing one
   left out, are made one flavour slower where that raises the endpoint's
   hold slack and leaves each output of the cell at least the setup margin.
#. For each endpoint still below the hold margin, the clock buffers that
   clock only the launching register are made one flavour slower and those
   that clock only the capturing register one flavour faster, leaf buffers
   first. A swap is kept where it raises the endpoint's hold slack, lowers
   neither the worst hold slack below its margin nor the worst setup slack
   below its margin, and leaves no port register further from the mean
   than the worst so far or the 43 ps target.

Setup, hold and the clock swaps for hold alternate for up to four passes. The swaps are listed in
``build/eco/swaps.txt`` (instance, old and new cell), and the database, the
DEF and the GDS are written under ``build/eco/``, also when nothing has
changed, so that sign-off always reads the ECO database. The worst slacks
that the guards compare are read from a path search over all corners. The
session's own tracked worst slack (``sta::worst_slack_cmd``) went stale
after the hold trials of run r21, in which swaps were tried and undone: it
read setup -1161.8 ps while a path search in the same session read
+26.1 ps at SS, as did sign-off, and the tracker itself read +26.1 ps
again once ``sta::arrivals_invalid`` had been called. Swaps cannot fix
everything: a port register whose lateness comes from wire delay gains
little at FF from faster buffers, and the clock swaps for hold stop at the
flavours at either end. What remains is reported by sign-off.

The clock swaps for hold were added for a scan hop of run r16 whose data
cells were all RVT after the third kind of swap. Its two registers hang on
leaves whose parent nets span about 100 um and 180 um, and sign-off's extraction
put them 70 ps apart at FF where the route stage's global-route estimate
had 37 ps. On r16's final database the ECO made four clock buffers on the
two branches slower or faster and raised the hop from -11.2 ps to +6.1 ps
in its own view.

Functional ECO of release 1.2
-----------------------------

Release 1.2 adds REPORT_MASK to the sequencer (doc/interface.rst) as an ECO
on release 1.1's final database, after its threshold-voltage ECO, so that
the base's placement, clock tree, grid and pins stay as they are. The ECO
is not part of the build or CI. Its stage and sign-off run at commit
6c21a8c, whose Makefile has their targets, on release 1.1's database.
``eco/report_mask/`` holds the patches to the RTL, the bench and the model,
which ``eco/report_mask/sources.sh`` applies to copies under
``build/report_mask/src``, and the scripts of the ECO stage. The patches
apply to the current sources too (``make report-mask-check``). The patched
RTL is synthesised with the base's ``flow/config.mk`` and
``DONT_USE_CELLS``, the sources alone replaced.

The logic difference is found by ``eco/report_mask/diff.py``. It simulates
the base's final netlist and the patched synthesis as combinational logic
cut at every flop, latch, macro and port, with 65,536 random vectors at a
one probability of 0.5 and 8,192 each at 0.1 and 0.9, and compares each
register's next state. Registers whose next state differs are the changed
ones, and registers of the patched synthesis only are the new ones. Each of
their input cones is walked back in the patched netlist to nets whose
signature a base net of the same name, or a base net with a pin in the
sequencer, shares. The gates passed on the way are the new cells. A second
simulation with other vectors checks the patched base against the
synthesis before the difference is written. Nets of other units were
first reused as well, and one of them matched on every vector and
differed in five registers' next state under sign-off's equivalence
check, which is the proof. The synthesis rebuilt the read multiplexer of
reply bits 8:0, so those bits take new gates for the whole multiplexer
rather than one more input each.

``eco/report_mask/eco.tcl`` then works on the base's final database:

- new cells and nets are created by name, and each changed register's D
  pin is moved to its new cone (ahead of any hold buffers in front of it);
- each new cell starts at the mean of its nets' centres, fillers within
  4 um of every start point are taken out, every base cell is locked, and
  the legalizer places the new cells in the free sites. The fillers
  removed under new cells are listed in ``fillers_removed.txt``, the
  others go back unchanged, and single-site fillers close the gaps;
- each new flop is an SDFHx1 on the nearest leaf of the configuration
  clock gate's branch, at most three to a leaf, and goes into that leaf's
  chain just ahead of one of its flops, so that both of its scan links join
  flops of one leaf. The leaves' flops lie in chains 2, 3 and 4, so those
  get three new flops each and every chain keeps its scan_in and scan_out;
- the wires of every net whose pins changed are removed and routed again,
  globally from the base's global-route state and then in detail. The
  guides of unchanged nets are dropped first. With them kept, the router's
  guide set-up on this database grew past 37 GB and was stopped by the
  kernel.

In run r23 the detailed route of the 831 nets did not converge. It left
207 violations on M1 and M2 after eleven iterations and was stopped, so the
stage wrote no database (runs/r23_report_mask.rst).

Sign-off of the ECO (``signoff/bitonto_itc_report_mask.toml``) includes the
same locked limits, compares equivalence with the patched synthesis, and
holds ports, pins, pin order, outline and placement to the base's final
database in its frozen table. Its goals bound cells added, removed,
resized and moved and nets rerouted from the difference.

Results
-------

The figures in this section are those of the back-end trial (run r04) and
were not taken again for later runs; the run records in ``runs/`` give
the figures of each later run, run r13's among them.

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
